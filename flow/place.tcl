source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/3_1_global_place.odb
pad_wide_cells

# partial blockages
# They steer global placement only. The detailed placer takes them as full blockages, so it
# failed on endcaps under them in the first pass and, with the data channel blockages, on
# 2,373 cells that it could not move out of the channels.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100.0 && [$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}
# port buffers
# Every input meets a buffer of its own before any logic. The second pass's sign-off found 37
# inputs (the AHB address among them) driving logic directly, and its one hold miss, -6.9 ps
# on scan_in[5], ran from a port straight into a scan input. Every output leaves through a
# buffer at its pin, so that the wire from the register stays inside the block's timing: the
# fourth pass's timing models, which take no wire resistance between the driver and the pin,
# gave a clock-to-output up to 16 ps shorter than the netlist with the port load there.
buffer_ports -inputs -outputs
estimate_parasitics -placement

# electrical repair and setup at both corners
set design_options {}
if {[info exists ::env(VDC_REPAIR_DESIGN_ARGS)]} {
  set design_options $::env(VDC_REPAIR_DESIGN_ARGS)
}
repair_design {*}$design_options
repair_timing -setup -repair_tns 100

join_fence_groups
detailed_placement
check_placement -verbose
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def

# reports
report_design_area
set report [open $report_dir/3_place.rpt w]
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $report [format "cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "setup slow: wns %.1f ps, tns %.1f ps" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts $report [format "setup fast: wns %.1f ps" [sta::worst_slack -max -corner fast]]
close $report
report_checks -path_delay max -corner slow -group_path_count 5 > $report_dir/3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_drv.rpt

# congestion trial
# a global route of the placed cells, kept out of the checkpoint, without extra iterations,
# so that its overflow compares placements as first routed
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_iterations 0 -verbose \
  -congestion_report_file $report_dir/3_place_congestion.rpt
