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
# Every global_route call sets the router's iteration count, and repair reroutes each net
# that it changes with it. After a route with up to 100 iterations, repair on the fourth
# pass's clock tree made no progress in 40 minutes, each buffer waiting on whole-grid passes
# of the router, so the route that repair reads has none.
set_global_routing_layer_adjustment M2-M7 0.25
set overflow [route_globally 0 -congestion_report_file $report_dir/5_1_congestion.rpt]
puts "global route overflow before repair: $overflow"

# repair on global-route parasitics
# On the first pass's route, with 21,996 overflowed edges, repair stopped on a net without a
# complete route (RSZ-0074 on scan_out[0], then shared with 15 tied outputs) and the
# incremental route after it ran for nine minutes without end. Repair is left out above
# 5,000 overflowed edges, a quarter of that.
estimate_parasitics -global_routing
set repair_overflow 5000
if {[info exists ::env(VDC_GR_REPAIR_OVERFLOW)] && $::env(VDC_GR_REPAIR_OVERFLOW) ne ""} {
  set repair_overflow $::env(VDC_GR_REPAIR_OVERFLOW)
}
if {$overflow <= $repair_overflow} {
  set repair_note "repair on global-route parasitics"
  # The second pass's sign-off, on extracted parasitics, found 315 pins over the 320 ps slew
  # limit at SS (worst 418 ps) after this repair had cleared them on global-route estimates,
  # so the repair aims 20% inside the limit. The fifth pass still had 17 pins over it once
  # routed, which the post-route stage repairs. Aimed 30% inside, the repair put 1,126 buffers
  # in place of 655 on the one-hot wake-up's tree and lengthened the repeater chains of the
  # output skid's broadcast to the memory enables, which then failed by 50.5 ps.
  set slew_margin 20
  repair_design -slew_margin $slew_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_1_congestion_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 10 -max_passes 10 -verbose
  # The fourth pass's 18 slew misses at sign-off were inputs of gates that setup repair had
  # cloned here after the electrical repair above (clone41894/A, 356 ps at SS), so the
  # electrical repair runs again on the cloned gates' nets.
  repair_design -slew_margin $slew_margin
  # On the fourth pass, hold at FF on extracted parasitics came out 20 ps below its figure
  # here on memory write-data pins (-10 ps against a margin of 10 ps), and every other
  # endpoint kept its margin. For this repair the memories' clock pins get 15 ps more hold
  # uncertainty than the SDC's 8 ps, which covers that gap and the 5 ps that the post-route
  # stage keeps. A pin's uncertainty replaces its clock's.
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
# overflow that it leaves goes to detailed routing. On the fifth pass's repaired cells, up to
# 100 extra iterations took the overflow from 3,405 edges to none in 18 minutes, but did it by
# detours: 727 nets got guides longer than twice their span plus 50 um (up to 14 times, on
# tag-memory write data and read data), clock nets among them, and on those parasitics setup
# at SS fell from -44.9 to -443.7 ps and hold at FF from +6.7 to -37.5 ps. With 30% of the
# nets marked critical it was -544.8 ps. VDC_GR_FINAL_ITERATIONS sets the count for trials.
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
