# register groups that load on a shared enable get a clock gate ahead of the flop mapping
# A flop behind a gate of the RTL keeps its enable as logic, since a second gate in series would bring its branch
# too late to balance. clockgate works on whole modules only, so those flops lose their enables first.
proc dfflibmap {args} {
  dffunmap -ce-only t:\$_*DFF*E* w:clk w:hclk %u {%x1:+[C]} %d
  clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
