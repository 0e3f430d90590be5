include = "signoff/barbtail.limits.toml"
design = "designs/barbtail.json"
patience = 3

[files]
synth = "build/barbtail/1_synth.v"
odb = "build/barbtail/6_final.odb"
gds = "build/barbtail/6_final.gds"

# views committed for the chip and the test row, which must equal those rebuilt from this database
[[rebuilt]]
committed = "views/barbtail.lef"
built = "build/barbtail/views/barbtail.lef"

[[rebuilt]]
committed = "views/barbtail_slow.lib"
built = "build/barbtail/views/barbtail_slow.lib"

[[rebuilt]]
committed = "views/barbtail_typ.lib"
built = "build/barbtail/views/barbtail_typ.lib"

[[rebuilt]]
committed = "views/barbtail_fast.lib"
built = "build/barbtail/views/barbtail_fast.lib"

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

# clock domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.send_toggle", "u_config_cdc.ack_toggle", "u_config_cdc.copy_wanted", "u_config_cdc.status_toggle", "u_config_cdc.status_seen"]
reason = "the toggles and the copy request of the configuration and status transfers, each through its own sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.holding*", "u_config_cdc.status_hold*"]
reason = "held words, taken only once their toggle has passed its synchronizer"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_regs.*", "u_config_cdc.holding_set", "u_config_cdc.send_toggle", "u_config_cdc.was_busy", "u_config_cdc.commit_*", "u_config_cdc.status_seen", "u_config_cdc.status_fabric*"]
modes = ["func"]
reason = "the fabric releases hresetn on an hclk edge, and the slave times it as recovery and removal against hclk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets reach the core registers through reset_sync. The fabric reset clears u_send_sync, ack_toggle and toggle_seen of the configuration transfer in any order; the core takes the held word only after the toggles have differed on two clk edges in a row, so a skewed clear, which lasts one edge, loads nothing, and the held word has no reset and changes only as a transfer starts"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode passes the reset pins straight to the registers, and the tester holds them during a shift"

# outputs and inputs that the register file does not need
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register file completes every transfer in one cycle with an OKAY response, so it never inserts a wait state or an error"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every register is a 32-bit word taken whole, so the byte address and the transfer size are not used, and htrans[1] alone tells a NONSEQ or SEQ transfer from IDLE and BUSY"

# release 1.1: power with the bench workload at the typical corner
[[goal]]
figure = "power_mw"
max = 53.0
