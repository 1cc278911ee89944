include = ["signoff/tbl_top.limits.toml", "signoff/tbl_top.bumps.toml"]
design = "designs/tbl_top.json"

[files]
synth = "build/tbl_top/results/asap7/tbl_top/base/1_2_yosys.v"
odb = "build/tbl_top/results/asap7/tbl_top/base/6_final.odb"
gds = "build/tbl_top/results/asap7/tbl_top/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[macro]]
name = "tbl_part"
lef = "build/views/tbl_part.lef"
gds = "build/views/tbl_part.gds"
lib = { slow = "build/views/tbl_part_slow.lib", typical = "build/views/tbl_part_typical.lib", fast = "build/views/tbl_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tbl_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tbl_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's four chains are stitched by placement after synthesis"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "a format table entry holds bits 6:0 of the APB write data; the other bits are ignored (interface specification, APB registers)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous at the pin, synchronized by two flops in clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, synchronized by two flops in pclk and again in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge"]
modes = ["func"]
reason = "the APB bridge's four-phase request (pclk into clk) and acknowledge (clk into pclk), each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_misaligned", "u_apb.hold_word", "u_apb.hold_write", "u_apb.hold_wdata"]
to = ["u_apb.format_table", "u_apb.read_data", "u_apb.read_error"]
modes = ["func"]
reason = "request words held from the request's rise until the acknowledge returns; the core side takes them on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.read_data", "u_apb.read_error"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
modes = ["func"]
reason = "response words held while the acknowledge is up; the APB side takes them on the synchronised acknowledge"

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "l1_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "ret_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "wb_*"
modes = ["shift"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.250]
