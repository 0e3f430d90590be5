read_db $::env(VIEWS_DATABASE)
set views $::env(VIEWS_DIR)

# abstract
write_abstract_lef -bloat_occupied_layers $views/barbtail.lef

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
