set platform_dir $::env(PLATFORM_DIR)
set corner $::env(VIEWS_CORNER)
set spef $::env(VIEWS_DIR)/barbtail_$corner.spef
file delete $spef
read_db $::env(VIEWS_DATABASE)

# cut resistances
# The database keeps the flow's estimate of 2 ohms a cut, so the cuts are set back to the technology LEF's values
# before extraction, as the sign-off extraction does.
set tech_lef [odb::dbDatabase_create]
odb::read_lef $tech_lef $platform_dir/lef/sg13g2_tech.lef
foreach layer [[$tech_lef getTech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    [[ord::get_db_tech] findLayer [$layer getName]] setResistance [$layer getResistance]
  }
}

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules

# The rules are nominal only. The slow view takes 12% more capacitance and the fast view 12% less, the spread that
# sign-off applies to these rules, and the resistance stays nominal at every corner.
set capacitance_factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
adjust_rc -res_factor 1.0 -cc_factor $capacitance_factor -gndc_factor $capacitance_factor
write_spef $spef

# write_spef only reports an unrouted database, so the missing file stops the run here
if {![file exists $spef]} {
  error "parasitics: nothing was extracted from [file tail $::env(VIEWS_DATABASE)]"
}
