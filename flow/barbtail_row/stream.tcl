set build $::env(BUILD_DIR)
set flow_home $::env(FLOW_HOME)
set platform_dir $::env(PLATFORM_DIR)
set views $::env(PROJECT_DIR)/views
set macro_lef [expr {[info exists ::env(BARBTAIL_LEF)] ? $::env(BARBTAIL_LEF) : "$views/barbtail.lef"}]
set macro_gds [expr {[info exists ::env(BARBTAIL_GDS)] ? $::env(BARBTAIL_GDS) : "$::env(PROJECT_DIR)/build/barbtail/6_final.gds"}]
if {![file exists $macro_gds]} {
  error "stream: the macro's GDS $macro_gds does not exist"
}

# KLayout technology
# KLayout looks for the technology's LEF files relative to the folder of the DEF, and a DEF that misses them streams
# without its signal vias and with warnings only.
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef $macro_lef]
exec python3 $flow_home/util/generate_klayout_tech.py --template $platform_dir/sg13g2.lyt \
  --output $build/6_final.lyt --lef-files {*}$lefs --reference-dir $build --map-files $platform_dir/sg13g2.map

# stream
# The strips come whole from the macro's GDS, memories included. The kit's memory layouts hold empty BITKIT cells of
# their own, which def2stream.py is told to accept.
set cell_gds [list $platform_dir/gds/sg13g2_stdcell.gds $macro_gds]
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_1P_BITKIT_16x2_.*}
set stream_log $build/logs/6_final_stream.log
if {[catch {exec klayout -zz -rd design_name=barbtail_row -rd in_def=$build/6_final.def -rd in_files=[join $cell_gds] \
    -rd seal_file= -rd out_file=$build/6_final.gds -rd tech_file=$build/6_final.lyt -rd layer_map= \
    -r $flow_home/util/def2stream.py >& $stream_log}]} {
  error "stream: KLayout failed, see $stream_log"
}

# stream check
# The layout must have barbtail_row as its only top cell, no empty cell but the memories' own, the four strips with
# their own geometry, and vias from the technology LEF in the top cell.
set check {
import sys
import klayout.db as db

gds = sys.argv[1]
layout = db.Layout()
layout.read(gds)
errors = []
tops = [cell.name for cell in layout.top_cells()]
if tops != ["barbtail_row"]:
    errors.append(f"top cells are {tops}, not barbtail_row")
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT_16x2_")]
if empty:
    errors.append(f"{len(empty)} empty cells, first {empty[:10]}")
top = layout.cell("barbtail_row")
placed = {}
for instance in top.each_inst() if top is not None else []:
    placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()
strip = layout.cell("barbtail")
if strip is None or strip.bbox().empty():
    errors.append("barbtail has no geometry")
if placed.get("barbtail", 0) != 4:
    errors.append(f"barbtail is placed {placed.get('barbtail', 0)} times, not 4")
lef_vias = sum(count for name, count in placed.items() if name.startswith("VIA_Via"))
if lef_vias == 0:
    errors.append("the top cell holds no via of the technology LEF")
print(f"stream check: {len(tops)} top cell, {layout.cells()} cells, {placed.get('barbtail', 0)} strips, "
      f"{lef_vias} technology vias in the top cell")
for error in errors:
    print(f"stream check: {error}")
sys.exit(1 if errors else 0)
}
if {[catch {exec python3 -c $check $build/6_final.gds} message]} {
  error $message
}
puts $message
puts [format "stream: 6_final.gds is %.1f MB" [expr {[file size $build/6_final.gds] / 1e6}]]
