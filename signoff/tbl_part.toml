include = "signoff/tbl_part.limits.toml"
design = "designs/tbl_part.json"

[files]
synth = "build/tbl_part/results/asap7/tbl_part/base/1_synth.v"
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
