source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/5_3_route_check.odb 1
set block [ord::get_db_block]

# fill
# plain fillers only, because decap cells placed after routing can break spacing to the wires.
# the placer matches the filler's threshold voltage to the cells beside the gap, so every one used is listed
set fillers {}
foreach vt $::env(VDC_VT) {
  set tag [string range $vt 0 end-2]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# every row site must hold a cell, taps and fillers included
set row_sites 0
foreach row [$block getRows] {
  incr row_sites [$row getSiteCount]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cell_sites 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cell_sites [expr {[$master getWidth] / $site_width}]
}
if {$cell_sites != $row_sites} {
  error "rows hold $row_sites sites, cells cover $cell_sites"
}
puts "rows filled: $row_sites sites"

# the database and DEF go out before any extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v
report_design_area
