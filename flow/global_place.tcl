source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/2_floorplan.odb
pad_wide_cells

# target density
set density 0.55
if {[info exists ::env(VDC_GPL_DENSITY)] && $::env(VDC_GPL_DENSITY) ne ""} {
  set density $::env(VDC_GPL_DENSITY)
}

# band under the memory row
# A partial blockage 20 um high across the core under the memory row, held in global
# placement only, since the taps across it would cut it apart for the detailed placer.
# In trial placements it took functional-mode WNS at SS from -192 to -83 ps, with global
# route overflow unchanged. VDC_GPL_BAND = {height max_density} overrides it, and an empty
# value leaves it out.
set band ""
set band_setting {20 30}
if {[info exists ::env(VDC_GPL_BAND)]} {
  set band_setting $::env(VDC_GPL_BAND)
}
if {$band_setting ne ""} {
  lassign $band_setting band_height band_density
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set macro_bottom [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
    }
  }
  set band [odb::dbBlockage_create $block [$core xMin] \
    [expr {$macro_bottom - round($band_height * $dbu)}] [$core xMax] $macro_bottom]
  $band setMaxDensity $band_density
  puts [format "band under the memory row: %.1f um at %s%%" $band_height $band_density]
}

# the placer's trial repairs are dropped, so the cells that leave this stage are those that
# entered it and the utilization at the start of placement can be read here
puts "global placement density $density"
global_placement -timing_driven -routability_driven -density $density -keep_resize_below_overflow 0
report_design_area
if {$band ne ""} {
  odb::dbBlockage_destroy $band
}

# scan chains by location
set ::env(VDC_SCAN_STEP) stitch
source $::env(VDC_SCAN_TCL)

# the scan port buffers join the supply nets
global_connect

write_db $build_dir/3_1_global_place.odb
