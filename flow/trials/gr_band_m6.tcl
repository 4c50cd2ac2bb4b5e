# Trial, not part of the flow: the global route stage with M6 capacity in the lane band
# (y 40 to 80 um, the core's width) taken down to VDC_GR_BAND_M6 (for example 0.5), the rest of
# the die at the flow's 0.25 (runs/clock_layers.rst, third attempt). Run from a trial folder
# with the flow's environment, like the stage: openroad -exit flow/trials/gr_band_m6.tcl
# The stage's layer adjustment is the first moment with the block loaded, so the region
# adjustment follows it there.
if {![info exists ::env(VDC_GR_BAND_M6)] || $::env(VDC_GR_BAND_M6) eq ""} {
  error "VDC_GR_BAND_M6 is not set"
}
rename set_global_routing_layer_adjustment flow_layer_adjustment
proc set_global_routing_layer_adjustment {args} {
  flow_layer_adjustment {*}$args
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set_global_routing_region_adjustment [list [expr {[$core xMin] / double($dbu)}] 40 \
    [expr {[$core xMax] / double($dbu)}] 80] -layer M6 -adjustment $::env(VDC_GR_BAND_M6)
  puts "M6 in the lane band at $::env(VDC_GR_BAND_M6)"
}
source [file join [file dirname [info script]] .. global_route.tcl]
