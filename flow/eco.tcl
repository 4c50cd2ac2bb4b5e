source [file join [file dirname [info script]] common.tcl]

set step $::env(VDC_ECO_STEP)
set route_spef $build_dir/5_route.spef
set repaired_db $build_dir/5_2_eco_repaired.odb

# destroys the wires of the named signal nets, so that the router lays them again
proc clear_wires {names} {
  set block [ord::get_db_block]
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

# cells within one row of the given cell, touching it or one site from it
proc touching_cells {inst} {
  set box [$inst getBBox]
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set found {}
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || [[$other getMaster] isBlock]} continue
    set near [$other getBBox]
    if {[$near xMax] >= [$box xMin] - $site && [$near xMin] <= [$box xMax] + $site &&
        [$near yMax] >= [$box yMin] && [$near yMin] <= [$box yMax]} {
      lappend found $other
    }
  }
  return $found
}

# moves a cell along its row to the nearest place with a free site on each side, away from
# the given cell, and destroys the wires of its nets
proc move_along_row {inst away} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set avoid [$away getBBox]
  set core [$block getCoreArea]
  set taken {}
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax]} continue
    set margin [expr {[[$other getMaster] isBlock] ? 1000 : $site}]
    lappend taken [list [expr {[$near xMin] - $margin}] [expr {[$near xMax] + $margin}]]
  }
  lassign [$inst getLocation] x y
  for {set step 1} {$step <= 100} {incr step} {
    foreach sign {-1 1} {
      set left [expr {$x + $sign * $step * $site}]
      set right [expr {$left + $width}]
      if {$left < [$core xMin] || $right > [$core xMax]} continue
      if {$right >= [$avoid xMin] - $site && $left <= [$avoid xMax] + $site} continue
      set free 1
      foreach span $taken {
        if {$right > [lindex $span 0] && $left < [lindex $span 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setLocation $left $y
        set nets {}
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
        }
        clear_wires $nets
        return 1
      }
    }
  }
  return 0
}

# extraction
# Extraction rewrites every wire of the database and drops the router's patches, so it has a
# session of its own that keeps nothing but the parasitics.
if {$step eq "extract"} {
  read_db $build_dir/5_route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $route_spef
  exit
}

# detailed route
# The router has a session without the timing data, which held 4 GB beside it on this block.
if {$step eq "route"} {
  read_db $repaired_db
  set block [ord::get_db_block]

  # pin access
  # The router can stop with DRT-1231 on a pin without access, also on flop pins that the ECO
  # has not touched, and every stop starts the route again. A cell of the ECO that touches the
  # cell of such a pin is therefore moved along its row to the nearest free place, or else the
  # pin's net loses its wires if it has fewer than 100 pins
  # (runs/flow_history.rst, post-route ECO).
  set eco_cells {}
  set cells_file [open $build_dir/5_2_eco_cells.txt]
  foreach name [split [string trim [read $cells_file]] "\n"] {
    dict set eco_cells $name 1
  }
  close $cells_file

  # With no net left without wires, the repair changed no wire (threshold-voltage swaps keep
  # every pin shape) and the route left no marker whose nets the repair cleared, so the routed
  # wires stand and the router does not run: on this block its first pass alone, with every
  # routed net kept, takes about 30 minutes.
  set to_route 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
      incr to_route
    }
  }
  if {$to_route == 0} {
    # the route's own markers stand, counted from its report
    set markers 0
    if {[file exists $report_dir/5_route_drc.rpt]} {
      set drc [open $report_dir/5_route_drc.rpt]
      set markers [regexp -all -line {^\s*violation type:} [read $drc]]
      close $drc
      file copy -force $report_dir/5_route_drc.rpt $report_dir/5_2_eco_drc.rpt
    } else {
      file delete -force $report_dir/5_2_eco_drc.rpt
    }
    puts "eco: no net to route, the router does not run"
    puts "router violations: $markers"
    set report [open $report_dir/5_2_eco.rpt a]
    puts $report "router: not run, no net without wires"
    puts $report "router violations: $markers (the route's own)"
    close $report
    check_antennas -report_file $report_dir/5_2_eco_antennas.rpt
    report_design_area
    write_db $build_dir/5_2_eco.odb
    exit
  }

  set end_iteration 20
  if {[info exists ::env(VDC_DR_END_ITER)] && $::env(VDC_DR_END_ITER) ne ""} {
    set end_iteration $::env(VDC_DR_END_ITER)
  }
  set access_nets 0
  set access_moves 0
  set marker_rounds 0
  set marker_cleared 0
  # markers left
  # Where the router ends with markers, the signal nets under them, other than clock nets,
  # lose their wires and the router runs again, twice at most, so that it can lay them away
  # from the wires that it held.
  for {set round 0} {1} {incr round} {
    for {set attempt 1} {1} {incr attempt} {
      file delete -force $report_dir/5_2_eco_drc.rpt
      utl::teeStringBegin
      set failed [catch {
        detailed_route -droute_end_iter $end_iteration -output_drc $report_dir/5_2_eco_drc.rpt \
          -output_maze $report_dir/5_2_eco_maze.log -verbose 1
      } message]
      set log [utl::teeStringEnd]
      if {!$failed} break
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
      if {$pins eq "" || $attempt == 5} {
        error $message
      }
      set fixed 0
      foreach {-> pin} $pins {
        if {[string match PIN/* $pin]} {
          set term [$block findBTerm [string range $pin 4 end]]
          set inst NULL
        } else {
          set term [$block findITerm $pin]
          set inst [expr {$term eq "NULL" ? "NULL" : [$term getInst]}]
        }
        if {$term eq "NULL"} continue
        set moved 0
        if {$inst ne "NULL"} {
          foreach neighbour [touching_cells $inst] {
            if {[dict exists $eco_cells [$neighbour getName]] && [move_along_row $neighbour $inst]} {
              incr moved
              puts "eco: [$neighbour getName] moved away from [$inst getName] for pin access"
            }
          }
        }
        incr access_moves $moved
        incr fixed $moved
        set net [$term getNet]
        if {$moved == 0 && $net ne "NULL" && [$net getITermCount] < 100} {
          incr access_nets [clear_wires [list [$net getName]]]
          incr fixed
        }
      }
      if {$fixed == 0} {
        error $message
      }
    }
    set markers 0
    set marker_nets {}
    if {[file exists $report_dir/5_2_eco_drc.rpt]} {
      set drc [open $report_dir/5_2_eco_drc.rpt]
      set text [read $drc]
      close $drc
      set markers [regexp -all -line {^\s*violation type:} $text]
      foreach {-> name} [regexp -all -inline -line {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend marker_nets $name
        }
      }
    }
    puts "eco: round $round of the router, $markers markers"
    if {$markers == 0 || $round == 2} break
    set cleared [clear_wires [lsort -unique $marker_nets]]
    if {$cleared == 0} break
    incr marker_rounds
    incr marker_cleared $cleared
    puts "eco: wires cleared on $cleared signal nets under the markers"
  }
  if {![design_is_routed]} {
    error "unrouted nets after the ECO's detailed routing"
  }
  check_antennas -report_file $report_dir/5_2_eco_antennas.rpt

  puts "router violations: $markers"
  set report [open $report_dir/5_2_eco.rpt a]
  puts $report "cells moved for pin access: $access_moves"
  puts $report "wires cleared for pin access: $access_nets nets"
  puts $report "router runs again for markers: $marker_rounds, wires cleared on $marker_cleared signal nets"
  puts $report "router violations: $markers"
  close $report
  report_design_area
  write_db $build_dir/5_2_eco.odb
  exit
}

# repair
if {$step ne "repair"} {
  error "VDC_ECO_STEP is $step, not extract, repair or route"
}
load_stage $build_dir/5_route.odb 1
pad_wide_cells
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "5_route.odb holds no global route"
}

# the kit has one set of extraction rules, so both corners get the same parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $route_spef
}

proc timing_figures {name} {
  global report_dir
  set report $report_dir/5_2_eco_slew_$name.rpt
  report_check_types -max_slew -violators -scenes slow > $report
  set file [open $report]
  set slew [regexp -all {\(VIOLATED\)} [read $file]]
  close $file
  return [list [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] $slew \
    [llength [[ord::get_db_block] getInsts]]]
}

proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $cells
}

proc same_footprint {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set other_boxes {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend other_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $boxes] ne [lsort $other_boxes]} {
      return 0
    }
  }
  return 1
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

proc swap_failing_paths {corner target max_share rounds} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set share [slvt_share]
    if {$share >= $max_share} {
      puts [format "vt: SLVT at %.2f%%, no more swaps" $share]
      break
    }
    set ends [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $target]
    set names {}
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        dict set names [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
    set count 0
    foreach name [dict keys $names] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set master [$inst getMaster]
      set master_name [$master getName]
      if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|HB)} $master_name]} continue
      if {![regsub {_ASAP7_75t_[LR]$} $master_name _ASAP7_75t_SL slvt_name]} continue
      set slvt [$db findMaster $slvt_name]
      if {$slvt eq "NULL" || ![same_footprint $master $slvt]} continue
      replace_cell $name $slvt_name
      incr count
    }
    puts [format "vt: round %d, %d endpoints under the target, %d cells to SLVT, wns %.1f ps" $round \
      [llength $ends] $count [sta::worst_slack -max -corner $corner]]
    incr swapped $count
    if {$count == 0} break
  }
  return $swapped
}

# legalization
# Cells that the ECO has neither added, resized nor moved stay where they are, so that the
# nets of the routed block keep their wires.
proc lock_unchanged {cells_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} continue
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
  return $locked
}

proc unlock {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

set before [timing_figures before]
set cells_before [cell_snapshot]

# tie nets
# Synthesis gives the block one tie-high and one tie-low cell, and repair_design leaves the
# nets of tie cells alone, so a constant pin far from its tie cell ends a long wire with a
# slow edge: in release 1.2's first run the set pins of the port handshake flops, 87 to 203 um
# from the tie-high cell, had 0.70 ns of slew against the 0.32 ns limit at every corner
# (runs/release_1_2.rst). Each cell pin farther than the reach from its tie cell moves to a
# tie cell of the same master placed at the pin's cell, shared with the other such pins of
# that net within the reach of the new cell. Ports stay on the synthesis tie cell, and where
# the net has ports, the reach counts from their centre and the tie cell moves there: its
# net is laid again in any case, and a tie cell left far from the ports would run a new wire
# the length of the die through the lane band and beside a tag memory's pins, which in a first
# try of this step left 86 router markers and two pins without access.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_tie_nets {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set ties {}
  foreach inst [$block getInsts] {
    if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
      lappend ties [$inst getName]
    }
  }
  set index 0
  set pins 0
  set report {}
  foreach name [lsort $ties] {
    set tie [$block findInst $name]
    set master [$tie getMaster]
    set output ""
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    lassign [inst_centre $tie] tx ty
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set tx 0
      set ty 0
      foreach port $ports {
        set box [$port getBBox]
        incr tx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr ty [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set tx [expr {$tx / [llength $ports]}]
      set ty [expr {$ty / [llength $ports]}]
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
    }
    # new tie cells of this net: name, net, centre
    set copies {}
    foreach load [lsort -index 0 $loads] {
      lassign $load pin_name iterm
      lassign [inst_centre [$iterm getInst]] x y
      if {abs($x - $tx) + abs($y - $ty) <= $reach} continue
      set target ""
      foreach {copy copy_net cx cy} $copies {
        if {abs($x - $cx) + abs($y - $cy) <= $reach} {
          set target $copy_net
          set target_name $copy
          break
        }
      }
      if {$target eq ""} {
        set copy [odb::dbInst_create $block $master tie_split_$index]
        set target [odb::dbNet_create $block tie_split_net_$index]
        [$copy findITerm [[$output getMTerm] getName]] connect $target
        lassign [[$iterm getInst] getLocation] lx ly
        $copy setLocation $lx $ly
        $copy setPlacementStatus PLACED
        set target_name tie_split_$index
        lappend copies $target_name $target $x $y
        lappend report [format "%s (%s) at %.1f %.1f um for the net %s" $target_name \
          [$master getName] [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}] [$net getName]]
        incr index
      }
      $iterm disconnect
      $iterm connect $target
      lappend report [format "  %s, %.1f um from %s, to %s" $pin_name \
        [expr {double(abs($x - $tx) + abs($y - $ty)) / $dbu}] $name $target_name]
      incr pins
    }
    # the tie cell goes to the centre of its ports, inside the core, for legalization
    if {[llength $copies] > 0 && [llength $ports] > 0} {
      set core [$block getCoreArea]
      set box [$tie getBBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set x [expr {min(max($tx - $width / 2, [$core xMin]), [$core xMax] - $width)}]
      set y [expr {min(max($ty - $height / 2, [$core yMin]), [$core yMax] - $height)}]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      lappend report [format "%s moved to %.1f %.1f um, by its %d ports" $name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $ports]]
    }
  }
  return [list $index $pins $report]
}

# electrical repair
# Repair buffers on Steiner trees and not on the nets' global route, which the guides of this
# database leave without some pins (RSZ-0074); each group of edits up to legalization falls
# inside an incremental global route, which lays the changed nets and writes their guides.
# The wires here are extracted, so the repair aims only 5% inside the limit, for the estimates
# on the nets that it changes (runs/flow_history.rst, post-route ECO).
est::set_parasitics_src placement
global_route -start_incremental
lassign [split_tie_nets 20.0] tie_cells tie_pins tie_report
foreach line $tie_report {
  puts "tie: $line"
}
repair_design -slew_margin 5
join_fence_groups
set locked [lock_unchanged $cells_before]
detailed_placement
unlock $locked
global_route -end_incremental -allow_congestion

# threshold voltage on failing paths
# Every cell on the worst path to an endpoint with less than 5 ps of setup slack at SS, other
# than flops, clock gates and delay cells, moves to the SLVT cell of the same footprint, in
# rounds, while SLVT stays under 30% of the cells against the 32% limit. The 5 ps are for
# the difference between this session's parasitics, extracted before the ECO, and sign-off's:
# aimed at 0 ps, release 1.2's first run read +0.2 ps here and -0.21 ps in sign-off, on the
# paths from vo_ready (runs/release_1_2.rst). Setup repair by resizing stops at its
# first move on the routed database (GRT-0703, no global route segment reaches the resized
# cell's pin), whereas the cells of one footprint have the same pin shapes at every threshold
# voltage, so no wire changes (runs/flow_history.rst, post-route ECO).
set slvt_cells [swap_failing_paths slow 5.0 30 10]

# later capture clock
# A register that still fails setup at SS after the swaps gets its clock one buffer later:
# a BUFx4, the smallest buffer of the tree, between its leaf net and its clock pin, shared by
# the failing registers of one leaf. This is done only where it cannot cost a check that
# passes:
# - hold at FF into the failing pin is above 15 ps, about 1.5 times the buffer's delay at FF;
#   hold into the register's other pins (its scan input and scan enable) is left to the hold
#   repair below, as on every endpoint, since its buffer goes on the net of that pin, which
#   is not on the failing path;
# - every path that the register launches has more than 25 ps of setup slack at SS, about
#   the buffer's delay there;
# - the register's clock at SS, 30 ps later, stays within 80 ps of the earliest sink of its
#   clock, the project's skew limit; this session's derates make every spread of arrivals 5%
#   wider than the skew check measures it, which is the margin;
# - its leaf net keeps at least one other sink, so that no leaf net becomes a trunk net that
#   drives nothing but the new buffer
# (runs/flow_history.rst, post-route ECO).
proc arrival_at {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e9} {
    return ""
  }
  return $arrival
}

proc worst_path_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc delay_capture_clocks {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set hold_room 15.0
  set launch_room 25.0
  set arrival_room 30.0
  set skew_limit 80.0
  set latest {}
  set earliest {}
  set clock_of {}
  foreach clock {clk hclk} {
    set high ""
    set low ""
    foreach pin [all_registers -clock_pins -clock $clock] {
      dict set clock_of [get_full_name $pin] $clock
      set arrival [arrival_at $pin]
      if {$arrival ne "" && ($high eq "" || $arrival > $high)} {
        set high $arrival
      }
      if {$arrival ne "" && ($low eq "" || $arrival < $low)} {
        set low $arrival
      }
    }
    dict set latest $clock $high
    dict set earliest $clock $low
  }
  # a later search frees the paths of an earlier one, so the endpoints are read first; names
  # hold brackets, which a pattern would read as a character class, so objects are kept
  set failing {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                  -group_path_count 1000 -endpoint_path_count 1] {
    lappend failing [get_property $path endpoint] [get_property $path slack]
  }
  set groups {}
  set report {}
  foreach {pin setup} $failing {
    set pin_name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      lappend report [format "%s: setup %.1f ps, a port, left" $pin_name $setup]
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master_name]} {
      lappend report [format "%s: setup %.1f ps, not a register, left" $pin_name $setup]
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    set leaf [$clock_iterm getNet]
    set clock_pin ""
    foreach candidate [get_pins -of_objects $cell] {
      if {[get_property $candidate name] eq "CLK"} {
        set clock_pin $candidate
      }
    }
    if {$clock_pin eq "" || ![dict exists $clock_of [get_full_name $clock_pin]]} {
      lappend report [format "%s: setup %.1f ps, no clock pin of clk or hclk, left" $pin_name $setup]
      continue
    }
    set arrival [arrival_at $clock_pin]
    set clock_name [dict get $clock_of [get_full_name $clock_pin]]
    set hold [worst_path_slack -path_delay min -corner fast -to $pin]
    set hold_other [worst_path_slack -path_delay min -corner fast -to $cell]
    set launched [worst_path_slack -path_delay max -corner slow -from $cell]
    set others 0
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
        incr others
      }
    }
    set ok [expr {$arrival ne "" && $clock_name ne "" && $hold > $hold_room &&
                  $launched > $launch_room && $others > 0 &&
                  $arrival + $arrival_room <= [dict get $earliest $clock_name] + $skew_limit}]
    lappend report [format "%s: setup %.1f ps, hold FF %.1f ps (any pin %.1f ps), launched %.1f ps, clock %s ps, earliest %s, latest %s ps: %s" \
      $pin_name $setup $hold $hold_other $launched \
      [expr {$arrival eq "" ? "none" : [format %.1f $arrival]}] [format %.1f [dict get $earliest $clock_name]] [format %.1f [dict get $latest $clock_name]] \
      [expr {$ok ? "later clock" : "left"}]]
    if {$ok} {
      dict set groups [$leaf getName] [$inst getName] 1
    }
  }
  # the registers that the port budgets count from in this session (see below)
  set references {}
  foreach key [array names ::clock_arrival::chosen] {
    set reference $::clock_arrival::chosen($key)
    lappend references [lindex [split $key ,] 0] $reference [arrival_at $reference]
  }
  set index 0
  dict for {leaf_name names} $groups {
    set leaf [$block findNet $leaf_name]
    set insts {}
    foreach name [dict keys $names] {
      lappend insts [$block findInst $name]
    }
    # the leaf keeps another sink besides the registers that move to the new net
    set others 0
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $insts [$iterm getInst]] < 0} {
        incr others
      }
    }
    if {$others == 0} {
      lappend report "$leaf_name: no other sink would be left, not changed"
      continue
    }
    set x 0
    set y 0
    foreach inst $insts {
      lassign [$inst getLocation] ix iy
      incr x $ix
      incr y $iy
    }
    set buffer [odb::dbInst_create $block $master capture_clkbuf_$index]
    set branch [odb::dbNet_create $block capture_clknet_$index]
    $branch setSigType CLOCK
    foreach inst $insts {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
    $buffer setPlacementStatus PLACED
    lappend report "capture_clkbuf_$index on $leaf_name: [llength $insts] registers"
    incr index
  }
  # port budgets
  # The SDC's input delays count from the clock arrival at one register near the mean, the
  # reference pin, and if this step delayed that register, every input port of its clock
  # launches later in this session, so hold on the port paths looks better than a new
  # session, which chooses another register, will find it. The minimum input delays of those
  # ports are taken down by the delay that the reference register gained at SS, which is more
  # than at FF, so that hold on the port paths is judged as sign-off will judge it or worse
  # (runs/flow_history.rst, post-route ECO).
  foreach {clock reference before} $references {
    set after [arrival_at $reference]
    if {$before eq "" || $after eq "" || $after - $before < 0.01} continue
    set clock_object [sta::find_clock $clock]
    set ports {}
    dict for {pin edges} $::clock_arrival::referenced {
      foreach edge [dict keys $edges] {
        if {[string match "$clock_object,*" $edge]} {
          lappend ports [get_ports [get_full_name $pin]]
          break
        }
      }
    }
    if {[llength $ports] == 0} {
      error "capture clock: the reference pin of $clock moved, but no port counts from it"
    }
    set_input_delay -min [expr {$before - $after}] -clock $clock -reference_pin $reference $ports
    lappend report [format "%s: the reference pin of %s, %s, is %.1f ps later at SS; the minimum input delay of its %d ports is %.1f ps" \
      $clock $clock [get_full_name $reference] [expr {$after - $before}] [llength $ports] [expr {$before - $after}]]
  }
  return [list $index $report]
}

# hold at both corners
global_route -start_incremental
lassign [delay_capture_clocks] capture_buffers capture_report
foreach line $capture_report {
  puts "capture clock: $line"
}
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5 -verbose

set repaired [timing_figures repaired]

# legalize and route the changes globally
join_fence_groups
set locked [lock_unchanged $cells_before]
detailed_placement
unlock $locked
global_route -end_incremental -allow_congestion
check_placement -verbose

# nets to route again
# The incremental router destroys the wires of the nets that it lays again. The wires of every
# net whose cells were added, removed, moved, resized or reconnected are destroyed here as well,
# so that no changed net keeps a stale wire.
set cells_after [cell_snapshot]
set changed [dict create]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    foreach {pin net} [lindex $state 3] {
      dict set changed $net 1
    }
    continue
  }
  set old [dict get $cells_before $name]
  set old_pins [lindex $old 3]
  set new_pins [lindex $state 3]
  set moved [expr {[lrange $old 1 2] ne [lrange $state 1 2]}]
  if {!$moved && [lindex $old 0] ne [lindex $state 0]} {
    set moved [expr {![same_footprint [[ord::get_db] findMaster [lindex $old 0]] \
      [[ord::get_db] findMaster [lindex $state 0]]]}]
  }
  if {$moved} {
    foreach {pin net} [concat $old_pins $new_pins] {
      dict set changed $net 1
    }
    continue
  }
  foreach {pin net} $new_pins {
    if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
      dict set changed $net 1
    }
  }
  foreach {pin net} $old_pins {
    if {![dict exists $new_pins $pin] || [dict get $new_pins $pin] ne $net} {
      dict set changed $net 1
    }
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    foreach {pin net} [lindex $state 3] {
      dict set changed $net 1
    }
  }
}
set changed_nets [clear_wires [dict keys $changed]]

set eco_cells {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 1] ne [lindex $state 1]} {
    lappend eco_cells $name
  }
}
set cells_file [open $build_dir/5_2_eco_cells.txt w]
puts $cells_file [join $eco_cells "\n"]
close $cells_file

# nets under the route's markers
set marker_nets {}
if {[file exists $report_dir/5_route_drc.rpt]} {
  set drc [open $report_dir/5_route_drc.rpt]
  foreach {-> name} [regexp -all -inline -line {net:(\S+)} [read $drc]] {
    lappend marker_nets $name
  }
  close $drc
}
set marker_nets [clear_wires [lsort -unique $marker_nets]]

set unrouted 0
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
    if {[llength [$net getGuides]] == 0} {
      puts "eco: [$net getName] has neither wires nor guides"
      incr unguided
    }
  }
}
if {$unguided > 0} {
  error "$unguided nets to route have no global route"
}
puts "eco: $unrouted nets to route, wires cleared on $changed_nets more changed nets and $marker_nets nets with router markers"

set report [open $report_dir/5_2_eco.rpt w]
puts $report [format "%-26s %10s %10s" "" before repaired]
foreach label {"setup slow wns (ps)" "hold fast wns (ps)" "max slew violators slow" "instances"} \
        index {0 1 2 3} pattern {%10.1f %10.1f %10d %10d} {
  puts $report [format "%-26s $pattern $pattern" $label [lindex $before $index] [lindex $repaired $index]]
}
puts $report "cells added: [expr {[lindex $repaired 3] - [lindex $before 3]}]"
puts $report "tie cells added: $tie_cells, for $tie_pins pins"
foreach line $tie_report {
  puts $report "  $line"
}
puts $report "cells moved to SLVT: $slvt_cells"
puts $report "capture clock buffers: $capture_buffers"
foreach line $capture_report {
  puts $report "  $line"
}
puts $report [format "SLVT share: %.2f%%" [slvt_share]]
puts $report "nets to route: $unrouted"
puts $report "wires cleared: $changed_nets changed nets beside the router's own, $marker_nets nets with router markers"
close $report
report_checks -path_delay max -corner slow -group_path_count 5 > $report_dir/5_2_eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $report_dir/5_2_eco_hold.rpt

write_db $repaired_db
