read_db $::env(VIEWS_DATABASE)
set views $::env(VIEWS_DIR)

# abstract
# The writer's abstract has no antenna areas and is kept aside until they are in, so that a failed run leaves no
# abstract without them.
write_abstract_lef -bloat_occupied_layers $views/barbtail_plain.lef
source $::env(PROJECT_DIR)/flow/views_antenna.tcl

# netlist without fill
set spacers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend spacers [$master getName]
    }
  }
}
write_verilog -remove_cells $spacers $views/barbtail.v
