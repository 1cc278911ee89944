include = "signoff/tbl_part.limits.toml"
design = "designs/tbl_part.json"

[files]
synth = "build/tbl_part/results/asap7/tbl_part/base/1_2_yosys.v"
odb = "build/tbl_part/results/asap7/tbl_part/base/6_final.odb"
gds = "build/tbl_part/results/asap7/tbl_part/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tbl_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tbl_part.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the four chains are stitched by placement after synthesis"

[[timing.port]]
name = "bc_*"
input_ns = [0.070, 0.450]

[[timing.port]]
name = "ds_*"
input_ns = [0.070, 0.450]

[[timing.port]]
name = "wv_*"
input_ns = [0.070, 0.450]

[[timing.port]]
name = "ws_*"
input_ns = [0.070, 0.450]

[[timing.port]]
name = "rst_n"
input_ns = [0.070, 0.450]

[[timing.port]]
name = "wb_*"
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
