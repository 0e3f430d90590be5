include = "signoff/barbtail.limits.toml"
design = "designs/barbtail.json"

[files]
synth = "build/barbtail/1_synth.v"
odb = "build/barbtail/6_final.odb"
gds = "build/barbtail/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/barbtail_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/barbtail_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, from scan_in to scan_out"

# port budgets beyond the specification's functional ones
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "west_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "east_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"
