include = "signoff/barbtail_row.limits.toml"
design = "designs/barbtail_row.json"
patience = 3

[files]
synth = "build/barbtail_row/1_synth.v"
odb = "build/barbtail_row/6_final.odb"
gds = "build/barbtail_row/6_final.gds"

[[macro]]
name = "barbtail"
lef = "views/barbtail.lef"
gds = "build/barbtail/6_final.gds"
lib = { slow = "views/barbtail_slow.lib", typical = "views/barbtail_typ.lib", fast = "views/barbtail_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/barbtail_row_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/barbtail_row_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "each instance's scan chains are stitched after its global placement, from scan_in to scan_out"

# port budgets, those of each instance
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [-0.35, 2.98]
output_ns = [-0.35, 2.98]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "east_*"
modes = ["func"]
input_ns = [-0.35, 2.98]
output_ns = [-0.35, 2.98]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "depth_*"
modes = ["func"]
input_ns = [0.0, 4.26]
output_ns = [0.0, 4.26]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "hresetn*"
modes = ["func"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"

# scan_in keeps the shift budget in both modes, while scan_out is timed in the shift mode only, because nothing samples
# it while scan_en is low
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0.0, 40.0]
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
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

# resets of the instances
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
to = ["u_strip*.rst_n", "u_strip*.hresetn"]
reason = "each instance synchronizes its core reset and times hresetn against hclk inside, and the row passes every reset pin to its instance through one buffer"
