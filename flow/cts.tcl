source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/3_place.odb
pad_wide_cells

# partial blockages
# They steer global placement only, and are removed so that tree and hold buffers beside the
# tag pins can be placed in the tag channel (runs/flow_history.rst, clock tree).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100.0 && [$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}

# clock wire estimates
# trunks run on M6 and M7, whose resistance is a quarter of the platform's default clock wire
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement

# memory clock pins
# the tree builder would give the memories a macro tree of their own, clocked well ahead
# of the flops, so their clock pins leave the net here and join the register tree below
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "memory [$inst getName] has no connected clock pin"
  }
  lappend memory_pins $iterm [[$iterm getNet] getName]
  $iterm disconnect
}
puts "memory clock pins set aside: [expr {[llength $memory_pins] / 2}]"

# tree
# no dummy loads, because in this two-corner session the tree builder picks dummy cells
# that it cannot find a master for, and stops (CTS-0118)
repair_clock_inverters
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The tree builder's branch buffers are placed freely and legalized after, because kept off the
# memories (the builder's default) they hang the sinks in the west channel on a long wire from
# a buffer under the tag memories, at a cost in setup slack, skew and global-route overflow
# (runs/flow_history.rst, clock tree).
set tree_options {-no_obstruction_aware}
if {[info exists ::env(VDC_CTS_ARGS)]} {
  set tree_options $::env(VDC_CTS_ARGS)
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -apply_ndr none -repair_clock_nets -dont_use_dummy_load {*}$tree_options

# walks a clock from its port through buffers, inverters and clock gates, and returns
# {net gated} pairs for every net of the tree, where gated means behind a clock gate
proc clock_tree_nets {port} {
  set block [ord::get_db_block]
  set start [[$block findBTerm $port] getNet]
  set found [list $start 0]
  set queue [list $start 0]
  while {[llength $queue]} {
    set queue [lassign $queue net gated]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)x} $master]} {
        set next_gated $gated
      } elseif {[regexp {^ICGx} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set next_gated 1
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lappend found [$output getNet] $next_gated
        lappend queue [$output getNet] $next_gated
      }
    }
  }
  return $found
}

# a leaf net drives at least one cell that is not part of the tree
proc is_leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|ICG)x} [$master getName]]} {
      return 1
    }
  }
  return 0
}

# wide leaves
# The tree builder ends a gated tree's last level on whatever sinks fall in its box, so a leaf
# can spread its registers wide enough to take their clock slew over the specification's 60 ps
# at typical. A leaf whose sinks and driver span more than leaf_span_limit (half-perimeter) and
# that drives registers only is cut: its sinks are halved at the median of the longer side
# until each group spans at most leaf_group_limit, and each group gets a leaf buffer of its
# own at its centroid, so that the long wire ends at a buffer and not at a register
# (runs/flow_history.rst, clock tree).
set leaf_span_limit 50.0
set leaf_group_limit 25.0
set leaf_split_buffer BUFx8_ASAP7_75t_L
proc point_span {points} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}
proc leaf_groups {sinks limit} {
  if {[llength $sinks] < 2 || [point_span $sinks] <= $limit} {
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
  return [concat [leaf_groups [lrange $sinks 0 [expr {$half - 1}]] $limit] \
    [leaf_groups [lrange $sinks $half end] $limit]]
}
set split_leaves 0
set split_buffers 0
foreach port {clk hclk} {
  foreach {net gated} [clock_tree_nets $port] {
    if {![is_leaf_net $net]} continue
    set points {}
    set sinks {}
    set tree_load 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(BUF|INV|ICG)x} [$master getName]]} {
        set tree_load 1
      }
      lappend sinks [list $iterm $x $y]
    }
    # leaves that also drive tree cells or memories are left as the tree builder made them
    if {$tree_load || [point_span $points] <= $leaf_span_limit} continue
    set before [point_span $points]
    set name [$net getName]
    set groups [leaf_groups $sinks $leaf_group_limit]
    # A leaf driven by a tree buffer is replaced by one buffer of the same cell for each
    # group, all fed from the net above it, so that its registers keep their level in the
    # tree and do not become the latest sinks (runs/flow_history.rst, clock tree). Any other
    # leaf gets the group buffers under its driver.
    set driver [[$net getFirstOutput] getInst]
    set parent ""
    if {[regexp {^BUFx} [[$driver getMaster] getName]]} {
      set parent [[$driver findITerm A] getNet]
    }
    foreach group $groups {
      set cx 0.0
      set cy 0.0
      foreach sink $group {
        set cx [expr {$cx + [lindex $sink 1]}]
        set cy [expr {$cy + [lindex $sink 2]}]
      }
      set cx [expr {round($cx / [llength $group])}]
      set cy [expr {round($cy / [llength $group])}]
      if {$parent ne ""} {
        set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$split_buffers]
        set branch [odb::dbNet_create $block clknet_split_$split_buffers]
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $branch
        }
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $branch
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
      } else {
        set pins {}
        foreach sink $group {
          set iterm [lindex $sink 0]
          lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        insert_buffer -buffer_cell $leaf_split_buffer -load_pins $pins \
          -location [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]] \
          -buffer_name clkbuf_split_$split_buffers -net_name clknet_split_$split_buffers
      }
      incr split_buffers
    }
    # the old leaf buffer drives nothing now
    if {$parent ne ""} {
      [$driver findITerm A] disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    puts [format "leaf %s: %.1f um, %d sinks in %d groups" $name $before [llength $sinks] [llength $groups]]
    incr split_leaves
  }
}
puts "wide leaves cut: $split_leaves, with $split_buffers leaf buffers"

# memories onto the register tree
# each memory gets a leaf buffer of its own beside its pin, driven from the net above the
# nearest ungated leaf buffer, so that it is clocked with the flops of that branch.
# a memory clock pin loads as much as 40 flops, hence the strong buffer
set memory_buffer BUFx16f_ASAP7_75t_L
set memory 0
foreach {iterm clock_net} $memory_pins {
  set inst [$iterm getInst]
  set port [[lindex [[$block findNet $clock_net] getBTerms] 0] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach {net gated} [clock_tree_nets $port] {
    if {$gated || [$net getBTerms] ne "" || ![is_leaf_net $net]} continue
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated leaf buffer of $port for [$inst getName]"
  }
  set parent [[$best findITerm A] getNet]
  $iterm connect $parent

  # the buffer goes into the channel on the pin side, clear of the halo
  set bbox [$inst getBBox]
  set side [expr {$pin_x - [$bbox xMin] < [$bbox xMax] - $pin_x ? -1 : 1}]
  set x [expr {$pin_x / double($dbu) + 3.0 * $side}]
  set y [expr {$pin_y / double($dbu)}]
  insert_buffer -buffer_cell $memory_buffer -load_pins [get_pins [$inst getName]/clk] \
    -location [list $x $y] -buffer_name clkbuf_memory_$memory -net_name clknet_memory_$memory
  puts [format "%s beside its pin, fed from %s, %.1f um from the nearest leaf buffer" [$inst getName] \
    [$parent getName] [expr {$best_distance / double($dbu)}]]
  incr memory
}
global_connect

# trunk nets
# Trunks carry no double-spacing rule, because its spacing drives the router off M6 where that
# layer is crowded, and the specification's section Clock tree allows the rule and does not
# require it (runs/flow_history.rst, clock tree).
set trunks 0
set leaves 0
foreach port {clk hclk} {
  foreach {net gated} [clock_tree_nets $port] {
    $net setSigType CLOCK
    if {[is_leaf_net $net]} {
      incr leaves
    } else {
      incr trunks
    }
  }
}
puts "clock nets: $trunks trunk, $leaves leaf"

# timing with the tree
# port budgets follow the tree, so the constraints are read again once it exists
read_constraints 1
estimate_parasitics -placement
report_cts -out_file $report_dir/4_cts_tree.rpt

# repair at both corners
# the hold margin covers the gap between placement estimates and extracted fast-corner hold
# Setup repair is held to the worst tenth of the failing endpoints, ten passes each, because
# with thousands failing a walk of every one in turn gains nothing after the first few hundred
# passes (runs/flow_history.rst, clock tree).
set hold_margin 15
repair_timing -setup -repair_tns 10 -max_passes 10 -verbose

# hold buffers
# The delay cells, which the platform bars with every other fractional-drive cell, are freed
# for hold repair alone, so that it picks the slowest cell for its area and not many buffers of
# full drive (runs/flow_history.rst, clock tree).
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin -verbose
# the repair's own count and table gave 460 where the database held 6,799, so they are counted here
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold_buffers }
}
puts "hold buffers in the database: $hold_buffers"

join_fence_groups
detailed_placement -max_displacement {1000 200}
check_placement -verbose
write_db $build_dir/4_cts.odb

# reports
estimate_parasitics -placement
report_design_area
set report [open $report_dir/4_cts.rpt w]
puts $report [format "setup slow: wns %.1f ps, tns %.1f ps" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts $report [format "setup fast: wns %.1f ps" [sta::worst_slack -max -corner fast]]
puts $report [format "hold fast: wns %.1f ps" [sta::worst_slack -min -corner fast]]
puts $report [format "hold slow: wns %.1f ps" [sta::worst_slack -min -corner slow]]
close $report
foreach corner {slow fast} {
  report_clock_latency -scenes $corner > $report_dir/4_cts_latency_$corner.rpt
}
report_checks -path_delay max -corner slow -group_path_count 5 > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $report_dir/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_cts_drv.rpt
