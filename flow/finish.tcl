# Filler cells, final database, GDS, layout picture and hand-off views

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set reports $flow_dir/reports
file mkdir $reports $flow_dir/logs

proc stage_fail {message} {
  puts stderr "ERROR: $message"
  exit 1
}

read_db $flow_dir/5_4_patch.odb
set block [ord::get_db_block]

# Filler cells
# Fillers only: decap cells placed after routing can break spacing to the wires. Each Vt has its own
# fillers, because the placer fills a gap with the implant of the cells beside it.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      stage_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# Final database and DEF
# Both are written before any extraction, which would drop the router's patches.
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def

# Netlist and abstract
write_verilog -remove_cells $fillers $flow_dir/6_final.v
write_abstract_lef -bloat_occupied_layers $flow_dir/6_final.lef

# GDS
# The flow's own DEF-to-GDS merge runs in place. Its technology file must name the LEFs relative to the
# DEF's folder, or the signal vias are lost with only a warning. The fakeram macros have no GDS in the
# platform, so their cells stay empty, as in the stock flow.
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach name {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
              fakeram_256x128 fakeram_256x64} {
  lappend lefs $platform_dir/lef/$name.lef
}
set cell_gds [lmap vt {L R SL} {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $flow_dir/klayout.lyt \
  --lef-files {*}$lefs --reference-dir $flow_dir --use-relative-paths
set ::env(GDS_ALLOW_EMPTY) {fakeram_256x(128|64)}
if {[catch {exec klayout -zz -rd design_name=home_buffer -rd in_def=$flow_dir/6_final.def \
      -rd in_files=$cell_gds -rd seal_file= -rd out_file=$flow_dir/6_final.gds \
      -rd tech_file=$flow_dir/klayout.lyt -rd layer_map= \
      -r $::env(FLOW_HOME)/util/def2stream.py >& $flow_dir/logs/gds.log} result]} {
  stage_fail "GDS merge failed, see $flow_dir/logs/gds.log: $result"
}
set channel [open $flow_dir/logs/gds.log]
set log [read $channel]
close $channel
if {[regexp {\[ERROR\][^\n]*} $log error]} {
  stage_fail "GDS merge: $error"
}

# Layout picture
# Only the routing layers M3 to M7 are drawn, each in its own colour. The M1 and M2 rails and the cell layers
# would cover the whole core at this scale, and the M8 and M9 grid would hide the routes. The SRAM macros have
# no layout in the kit, so they show as gaps.
set picture {
import sys
import klayout.lay as lay
gds, png = sys.argv[1:3]
colours = {30: 0x30b030, 40: 0xe08000, 50: 0xd02090, 60: 0x00a0c0, 70: 0x806000}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(gds, False)
view.max_hier()
layout = view.cellview(0).layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in colours and info.datatype == 0:
        layer = lay.LayerProperties()
        layer.source = f"{info.layer}/0@1"
        layer.fill_color = colours[info.layer]
        layer.frame_color = colours[info.layer]
        layer.dither_pattern = 1
        view.insert_layer(view.end_layers(), layer)
box = view.cellview(0).cell.dbbox()
view.zoom_box(box)
view.save_image(png, 800, round(800 * box.height() / box.width()))
}
exec $::env(PYTHON_EXE) -c $picture $flow_dir/6_final.gds $flow_dir/6_final.png
puts "finish: [file size $flow_dir/6_final.gds] bytes of GDS, picture $flow_dir/6_final.png"
