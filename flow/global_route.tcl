source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/4_cts.odb 1
pad_wide_cells

# runs the global router with the given number of extra iterations and returns its total
# overflow. Overflow is reported and kept, not fatal, so that a congested database still
# reaches a layout and every check downstream.
proc route_globally {iterations args} {
  utl::redirectStringBegin
  global_route -allow_congestion -congestion_iterations $iterations -verbose {*}$args
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    error "no overflow total in the global router's report"
  }
  return $overflow
}

# first route, for the repair's parasitics
# The route that repair reads has no extra iterations, because repair reroutes each net that
# it changes with the same iteration count, and with iterations each buffer waits on
# whole-grid passes of the router (runs/flow_history.rst, global route).
set_global_routing_layer_adjustment M2-M7 0.25
set overflow [route_globally 0 -congestion_report_file $report_dir/5_1_congestion.rpt]
puts "global route overflow before repair: $overflow"

# repair on global-route parasitics
# Repair is left out above 5,000 overflowed edges, a quarter of an overflow at which it stops
# on a net without a complete route and the incremental route after it does not end
# (runs/flow_history.rst, global route).
estimate_parasitics -global_routing
set repair_overflow 5000
if {[info exists ::env(VDC_GR_REPAIR_OVERFLOW)] && $::env(VDC_GR_REPAIR_OVERFLOW) ne ""} {
  set repair_overflow $::env(VDC_GR_REPAIR_OVERFLOW)
}
if {$overflow <= $repair_overflow} {
  set repair_note "repair on global-route parasitics"
  # The repair aims 20% inside the slew limit, because pins that it clears on global-route
  # estimates can be over the limit on extracted parasitics; the few still over it once routed
  # go to the post-route stage, and a wider aim costs setup on the repeater chains that it
  # lengthens (runs/flow_history.rst, global route).
  set slew_margin 20
  repair_design -slew_margin $slew_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_1_congestion_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 10 -max_passes 10 -verbose
  # The electrical repair runs again on the nets of the gates that setup repair clones after
  # it, whose inputs can be over the slew limit (runs/flow_history.rst, global route).
  repair_design -slew_margin $slew_margin
  # For this repair the memories' clock pins get 15 ps more hold uncertainty than the SDC's
  # 8 ps (a pin's uncertainty replaces its clock's), because hold at FF into memory write-data
  # pins comes out 20 ps lower on extracted parasitics than here; the 15 ps covers that gap and
  # the 5 ps that the post-route stage keeps (runs/flow_history.rst, global route).
  set memory_clocks [get_pins -of_objects [get_cells -hierarchical *u_macro] \
    -filter "direction == input && is_clock"]
  set_clock_uncertainty -hold 23 $memory_clocks
  repair_timing -hold -hold_margin 10 -verbose
  unset_clock_uncertainty -hold $memory_clocks
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_1_congestion_timing.rpt
} else {
  set repair_note "repair on global-route parasitics not run, the route has $overflow overflowed edges"
}
check_placement -verbose

# route for detailed routing
# The guides come from a route of the repaired cells without extra iterations, and the
# overflow that it leaves goes to detailed routing, because extra iterations clear the overflow
# only by detours that leave setup and hold far worse (runs/flow_history.rst, global route).
# VDC_GR_FINAL_ITERATIONS sets the count for trials.
set final_iterations 0
if {[info exists ::env(VDC_GR_FINAL_ITERATIONS)] && $::env(VDC_GR_FINAL_ITERATIONS) ne ""} {
  set final_iterations $::env(VDC_GR_FINAL_ITERATIONS)
}
set final_overflow [route_globally $final_iterations \
  -congestion_report_file $report_dir/5_1_congestion_final.rpt]
puts "global route overflow: $final_overflow"
estimate_parasitics -global_routing

set report [open $report_dir/5_1_global_route.rpt w]
puts $report "global route overflow before repair: $overflow"
puts $report "global route overflow: $final_overflow"
puts $report $repair_note
puts $report [format "setup slow: wns %.1f ps, tns %.1f ps" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold fast: wns %.1f ps" [sta::worst_slack -min -corner fast]]
close $report
report_checks -path_delay max -corner slow -group_path_count 5 > $report_dir/5_1_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $report_dir/5_1_hold.rpt

# antennas
# the kit's technology LEF has no antenna rules, so this is expected to find nothing
if {[check_antennas -report_file $report_dir/5_1_antennas.rpt] > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
}

write_db $build_dir/5_1_global_route.odb
