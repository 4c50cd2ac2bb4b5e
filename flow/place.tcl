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
# result register beside its pins
# vo_ready selects the load enable of every bit of the result register (specification,
# section Output and skid), and the global placer spreads those registers over 148 um of
# the east edge, pulled towards the lanes, while their pins lie within 16 um. In the seventh
# pass the enable reached them through a chain of eight buffers and an inverter, 389 ps, and
# the family missed setup by up to 12.4 ps at sign-off. The registers of the vo_ ports, each
# with the cell that drives its data input when that cell drives nothing else (the enable
# select), are moved into a box at the pins here, keeping their order along the edge, and
# the detailed placer makes them legal. The skid entries and the result select stay where
# the placer put them.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin_low {}
set pin_high {}
foreach bterm [$block getBTerms] {
  if {![string match vo_* [$bterm getName]]} continue
  lassign [$bterm getFirstPinLocation] found x y
  set pin_low [expr {$pin_low eq "" ? $y : min($pin_low, $y)}]
  set pin_high [expr {$pin_high eq "" ? $y : max($pin_high, $y)}]
}
set macro_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
  }
}
set units {}
set unit_area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^u_output\.vo_} [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set unit [list $inst]
  set d [$inst findITerm D]
  if {$d ne "NULL" && [$d getNet] ne "NULL"} {
    set net [$d getNet]
    set driver [$net getFirstOutput]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr sinks }
    }
    if {$driver ne "NULL" && $sinks == 1 && [llength [$net getBTerms]] == 0} {
      set driver_inst [$driver getInst]
      if {![[$driver_inst getMaster] isSequential] && ![$driver_inst isFixed]} {
        lappend unit $driver_inst
      }
    }
  }
  foreach cell $unit {
    set master [$cell getMaster]
    set unit_area [expr {$unit_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  lassign [$inst getLocation] x y
  lappend units [list $y $x $unit]
}
if {[llength $units] < 300} {
  error "result register not found by name ([llength $units] registers), the netlist must keep u_output.vo_ names"
}
# a box of 30 um along the edge at a third of the cells' area, held under the memory row's halo
set box_height 30.0
set box_width [expr {$unit_area / 0.33 / $box_height}]
set box_top [expr {min(($pin_low + $pin_high) / 2.0 / $dbu + $box_height / 2, $macro_bottom / double($dbu) - 2.0)}]
set box_bottom [expr {$box_top - $box_height}]
set box_right [expr {[$core xMax] / double($dbu) - 1.0}]
set box_left [expr {$box_right - $box_width}]
set units [lsort -real -index 0 $units]
set columns [expr {max(1, int(ceil(sqrt([llength $units] * $box_width / $box_height))))}]
set rows [expr {int(ceil([llength $units] / double($columns)))}]
set index 0
for {set row 0} {$row < $rows} {incr row} {
  set line [lsort -real -index 1 [lrange $units [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]]]
  set column 0
  foreach unit $line {
    set x [expr {$box_left + ($column + 0.5) * $box_width / $columns}]
    set y [expr {$box_bottom + ($row + 0.5) * $box_height / $rows}]
    set offset 0.0
    foreach cell [lindex $unit 2] {
      $cell setLocation [expr {round(($x - $offset) * $dbu)}] [expr {round($y * $dbu)}]
      set offset [expr {$offset + 1.0}]
    }
    incr column
  }
}
puts [format "result register: %d registers with their enable cells, %.1f um2, box x %.1f-%.1f y %.1f-%.1f um" \
  [llength $units] $unit_area $box_left $box_right $box_bottom $box_top]

# port buffers
# Every input meets a buffer of its own before any logic. The second pass's sign-off found 37
# inputs (the AHB address among them) driving logic directly, and its one hold miss, -6.9 ps
# on scan_in[5], ran from a port straight into a scan input. Every output leaves through a
# buffer at its pin, so that the wire from the register stays inside the block's timing: the
# fourth pass's timing models, which take no wire resistance between the driver and the pin,
# gave a clock-to-output up to 16 ps shorter than the netlist with the port load there.
buffer_ports -inputs -outputs
estimate_parasitics -placement

# fan-out trees
# The electrical repair below buffers a long net of many loads as a chain, each buffer
# driving the next and some loads along the way. In the seventh pass the load enable that
# vo_ready selects reached the result register through eight buffers and an inverter in a
# row, 389 ps, and that family failed setup at sign-off (runs/pass_7.rst). Nets of more than
# hfn_min_loads loads (clock nets aside) get a tree here first: the loads are cut in two at
# the median of the longer side until each group has at most hfn_fanout loads, each group
# gets a buffer at its centroid, and the net's new buffers are grouped again in the same way.
# On the seventh pass's global placement with the result register at its pins, this took the
# vo_ready family from -15.6 to +83.0 ps after placement and the stage from -21.4 to -18.4 ps;
# trees on every net over 24 loads took the stage to -55.4 ps, since they put a buffer level
# on critical nets of few loads (runs/place_5.rst).
set hfn_fanout 24
set hfn_min_loads 128
set hfn_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
proc hfn_groups {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [concat [hfn_groups [lrange $sinks 0 [expr {$half - 1}]] $limit] \
    [hfn_groups [lrange $sinks $half end] $limit]]
}
# a net that reaches a clock pin (CLK of registers and clock gates, clk of memories) is a clock
# net, whose tree is the tree stage's: it returns no sinks
proc hfn_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] in {CLK clk}} { return {} }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}
set hfn_nets 0
set hfn_buffers 0
set wide {}
foreach net [$block getNets] {
  if {[$net getSigType] in {CLOCK POWER GROUND}} continue
  if {[$net getFirstOutput] eq "NULL" || [llength [$net getBTerms]] > 0} continue
  if {[string match TIE* [[[[$net getFirstOutput] getInst] getMaster] getName]]} continue
  if {[llength [hfn_sinks $net]] > $hfn_min_loads} { lappend wide $net }
}
foreach net $wide {
  incr hfn_nets
  while {[llength [set sinks [hfn_sinks $net]]] > $hfn_fanout} {
    foreach group [hfn_groups $sinks $hfn_fanout] {
      set cx 0.0
      set cy 0.0
      foreach sink $group {
        set cx [expr {$cx + [lindex $sink 1]}]
        set cy [expr {$cy + [lindex $sink 2]}]
      }
      set buffer [odb::dbInst_create $block $hfn_master hfn_$hfn_buffers]
      set branch [odb::dbNet_create $block hfn_net_$hfn_buffers]
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [expr {round($cx / [llength $group])}] [expr {round($cy / [llength $group])}]
      $buffer setPlacementStatus PLACED
      incr hfn_buffers
    }
  }
}
global_connect
puts "fan-out trees: $hfn_nets nets over $hfn_min_loads loads, $hfn_buffers buffers"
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
