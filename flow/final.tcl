source [file dirname [info script]]/settings.tcl

proc physical_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

read_views ss
# The top's routed database has been through its ECO stage. The kit
# update's ECO names its own database.
if {[info exists ::env(FINAL_SOURCE)]} {
  read_db $::env(FINAL_SOURCE)
} elseif {$level eq "lorcha_rast"} {
  read_db $build_dir/5_eco.odb
} else {
  read_db $build_dir/5_route.odb
}

# database, DEF and netlist
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [physical_masters] $build_dir/6_final.v

# layout
# KLayout reads the LEFs of the technology file relative to the DEF, so a
# run-time copy names them by full path.
set lefs [concat [list $tech_lef] $cell_lefs]
set gds_files [glob $platform/gds/asap7sc7p5t_28_{L,SL}_*.gds]
foreach macro $level_macros($level) {
  if {$macro eq "rast_lane"} {
    lappend lefs $lane_build_dir/rast_lane.lef
    lappend gds_files $lane_build_dir/6_final.gds
  } else {
    lappend lefs $platform/lef/$macro.lef
  }
}
foreach file $gds_files {
  if {![file readable $file]} {
    error "no layout $file"
  }
}
set source [open $platform/KLayout/asap7.lyt]
set technology [read $source]
close $source
set entries [join [lmap lef $lefs {string cat "<lef-files>" $lef "</lef-files>"}] "\n   "]
regsub {<lef-files>[^<]*</lef-files>} $technology $entries technology
regsub {<base-path>[^<]*</base-path>} $technology "<base-path>$platform/KLayout</base-path>" technology
set target [open $build_dir/klayout.lyt w]
puts $target $technology
close $target

# The kit ships no layout for the fakeram SRAMs, which stay empty cells as in
# the stock flow. Every other cell must find its layout.
set merge {
import re
import sys
import klayout.db as db

technology_file, def_file, top_name, out_file, allow_empty = sys.argv[1:6]
technology = db.Technology()
technology.load(technology_file)
layout = db.Layout()
layout.read(def_file, technology.load_layout_options)
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds_file in sys.argv[6:]:
    layout.read(gds_file, options)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(layout.cell(top_name))
missing = [cell.name for cell in result.each_cell() if cell.is_empty() and not re.match(allow_empty, cell.name)]
for name in missing:
    print("no layout for cell " + name)
# no timestamps, so that a rebuild gives the same bytes
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out_file, save_options)
sys.exit(1 if missing else 0)
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python -c $merge $build_dir/klayout.lyt $build_dir/6_final.def $level $build_dir/6_final.gds {fakeram.*} \
  {*}$gds_files >@ stdout 2>@ stderr
