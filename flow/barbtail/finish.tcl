set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/load.tcl
set build $::env(BUILD_DIR)
set flow_home $::env(FLOW_HOME)

source $::env(PROJECT_DIR)/flow/diodes.tcl

global_connect
check_placement -verbose
check_memories
check_memory_diodes
check_supplies
report_stage 6_final

# layout and netlist
# The netlist leaves out the fill cells, which have no ports.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/6_final.v

# KLayout technology
# KLayout looks for the technology's LEF files relative to the folder of the DEF, and a DEF that misses them streams
# without its signal vias and with warnings only.
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
foreach sram $srams {
  lappend lefs $sram_dir/lef/$sram.lef
}
exec $::env(PYTHON_EXE) $flow_home/util/generate_klayout_tech.py --template $platform_dir/sg13g2.lyt \
  --output $build/6_final.lyt --lef-files {*}$lefs --reference-dir $build --map-files $platform_dir/sg13g2.map

# stream
# The kit's memory layouts hold empty BITKIT cells of their own, which def2stream.py is told to accept.
set cell_gds [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach sram $srams {
  lappend cell_gds $sram_dir/gds/$sram.gds
}
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_1P_BITKIT_16x2_.*}
set stream_log $build/logs/6_final_stream.log
if {[catch {exec klayout -zz -rd design_name=barbtail -rd in_def=$build/6_final.def -rd in_files=[join $cell_gds] \
    -rd seal_file= -rd out_file=$build/6_final.gds -rd tech_file=$build/6_final.lyt -rd layer_map= \
    -r $flow_home/util/def2stream.py >& $stream_log}]} {
  error "stream: KLayout failed, see $stream_log"
}

# stream check
# The layout must have barbtail as its only top cell, each memory with geometry and placed as often as in the
# database, vias of the technology LEF in the top cell, and no empty cell other than those empty in the kit's files.
set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr memories [[$inst getMaster] getName]
  }
}
set check {
import sys
import klayout.db as db

gds, top_name, counts = sys.argv[1:4]
memories = {name: int(count) for name, count in (item.split(":") for item in counts.split())}
kit_empty = set()
for path in sys.argv[4:]:
    kit = db.Layout()
    kit.read(path)
    kit_empty.update(cell.name for cell in kit.each_cell() if cell.is_empty())
layout = db.Layout()
layout.read(gds)
errors = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    errors.append(f"top cells are {tops}, not {top_name}")
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in kit_empty]
if empty:
    errors.append(f"{len(empty)} empty cells, first {empty[:10]}")
top = layout.cell(top_name)
placed = {}
for instance in top.each_inst():
    placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()
for name, count in memories.items():
    cell = layout.cell(name)
    if cell is None or cell.bbox().empty():
        errors.append(f"memory {name} has no geometry")
    if placed.get(name, 0) != count:
        errors.append(f"memory {name} is placed {placed.get(name, 0)} times, not {count}")
lef_vias = sum(count for name, count in placed.items() if name.startswith("VIA_Via"))
if lef_vias == 0:
    errors.append("the top cell holds no via of the technology LEF")
print(f"stream check: {layout.cells()} cells, {sum(memories.values())} memories, {lef_vias} technology vias "
      f"in the top cell, {len(kit_empty)} cells empty in the kit")
for error in errors:
    print(f"stream check: {error}")
sys.exit(1 if errors else 0)
}
set counts [join [lmap {name count} $memories {string cat $name : $count}]]
if {[catch {exec $::env(PYTHON_EXE) -c $check $build/6_final.gds barbtail $counts {*}$cell_gds} message]} {
  error $message
}
puts $message
puts [format "stream: 6_final.gds is %.1f MB" [expr {[file size $build/6_final.gds] / 1e6}]]
