source [file join [file dirname [info script]] common.tcl]

# design rule check of the routed block beside the clock trunks
# The signal route holds the clock trunks' wires as FIXED wiring and lays every other net
# around them (flow/route.tcl), and it can end with no marker of its own where
# drt::check_drc on the finished wiring finds a spacing error between a trunk wire and a
# signal wire: in release 1.2's run a corner spacing on M5 between the trunk net
# clknet_6_47__leaf_clk_regs, at its pin access to a leaf buffer, and the signal net
# net28772 beside it, which sign-off's routing check failed (runs/release_1_2.rst). The
# router's own check does not report it, so each such marker gets a routing obstruction on its
# layer, 0.05 um wider than the marker on every side, while the router lays the signal nets
# of the marker again; the obstructions are then removed.
# The router keeps the design that it read at its first command in a process and does not
# see wires cleared or obstructions laid after that: its log reads the design once, at the
# first check_drc. In release 1.2's fourth and fifth passes check_drc ran before the route in
# one process; in the fifth the route wrote net28772 back with the same wires, and in the
# fourth a check_drc after the route in that process did not see the marker
# (runs/release_1_2.rst). So each router command here runs in a process of its own
# (VDC_ROUTE_CHECK_STEP): before, which runs check_drc on the ECO's database; repair, which
# reads that report, clears the wires, lays the obstructions, routes and writes the database;
# and check, which runs check_drc on the written database.
# The raw count of check_drc on the whole block, with the block's own fine gcell grid, also
# holds markers that sign-off's routing check does not report, so the stage judges nothing:
# it reports the counts, and sign-off judges the routing.
# the trunk procedures of the route stage; with no step, route.tcl stops after defining them
set ::env(VDC_ROUTE_STEP) none
catch {source [file join [file dirname [info script]] route.tcl]}
foreach name {is_trunk_net trunk_nets wire_digest} {
  if {[info procs $name] eq ""} {
    error "flow/route.tcl did not define $name"
  }
}

# markers of one check_drc report: each as its rule, layer and net names
proc read_markers {file} {
  if {![file exists $file]} {
    error "no check_drc report $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set markers {}
  foreach chunk [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    set lines [split $chunk \n]
    set rule [string trim [lindex $lines 0]]
    set nets {}
    foreach {-> name} [regexp -all -inline {net:(\S+)} $chunk] {
      if {$name ni $nets} { lappend nets $name }
    }
    set layer ""
    set box {}
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $chunk \
           -> x0 y0 x1 y1 layer]} {
      set box [list $x0 $y0 $x1 $y1]
    }
    lappend markers [list $rule $layer $nets $box]
  }
  return $markers
}

# the trunk markers of one check, as report lines, with the signal nets and the markers
proc trunk_markers {markers} {
  set block [ord::get_db_block]
  set lines {}
  set nets {}
  set found {}
  foreach marker $markers {
    set trunk 0
    set signals {}
    foreach name [lindex $marker 2] {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      if {[is_trunk_net $net]} {
        set trunk 1
      } elseif {[$net getSigType] eq "SIGNAL"} {
        lappend signals $name
      }
    }
    if {$trunk && [llength $signals] > 0} {
      lappend found $marker
      lappend lines "  [lindex $marker 0] on [lindex $marker 1] at [lindex $marker 3]: [join [lindex $marker 2] {, }]"
      foreach name $signals {
        if {$name ni $nets} { lappend nets $name }
      }
    }
  }
  return [list $found $nets $lines]
}

set check_step $::env(VDC_ROUTE_CHECK_STEP)
if {$check_step in {before check}} {
  if {$check_step eq "before"} {
    read_db $build_dir/5_2_eco.odb
    set check_file $report_dir/5_3_check_drc_before.rpt
  } else {
    read_db $build_dir/5_3_route_check.odb
    set check_file $report_dir/5_3_check_drc_after.rpt
  }
  file delete -force $check_file
  drt::check_drc -output_file $check_file
  set markers [read_markers $check_file]
  lassign [trunk_markers $markers] found nets marker_lines
  set report [open $report_dir/5_3_route_check.rpt [expr {$check_step eq "before" ? "w" : "a"}]]
  foreach line [concat [list "check_drc $check_step: [llength $markers] markers on the whole block, [llength $found] of them between a trunk net and a signal net"] $marker_lines] {
    puts $report $line
    puts "route check: $line"
  }
  close $report
  exit
}
if {$check_step ne "repair"} {
  error "VDC_ROUTE_CHECK_STEP is '$check_step', not before, repair or check"
}

read_db $build_dir/5_2_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines {}
# the markers of the check before, which ran in its own process
lassign [trunk_markers [read_markers $report_dir/5_3_check_drc_before.rpt]] found nets marker_lines

set cleared 0
foreach name $nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
lappend lines "wires cleared on $cleared signal nets: [join $nets {, }]"
if {$cleared > 0} {
  set obstructions {}
  foreach marker $found {
    set layer [[ord::get_db_tech] findLayer [lindex $marker 1]]
    if {$layer eq "NULL" || [llength [lindex $marker 3]] != 4} {
      error "marker without a layer or a box: $marker"
    }
    lassign [lindex $marker 3] x0 y0 x1 y1
    set grow 0.05
    lappend obstructions [odb::dbObstruction_create $block $layer \
      [expr {round(($x0 - $grow) * $dbu)}] [expr {round(($y0 - $grow) * $dbu)}] \
      [expr {round(($x1 + $grow) * $dbu)}] [expr {round(($y1 + $grow) * $dbu)}]]
  }
  lappend lines "routing obstructions: [llength $obstructions], one a marker"
  set held_before [wire_digest [trunk_nets]]
  file delete -force $report_dir/5_3_route_drc.rpt
  detailed_route -droute_end_iter 20 -output_drc $report_dir/5_3_route_drc.rpt -verbose 1
  set router 0
  if {[file exists $report_dir/5_3_route_drc.rpt]} {
    set router [llength [read_markers $report_dir/5_3_route_drc.rpt]]
  }
  lappend lines "router: $router markers"
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set held_after [wire_digest [trunk_nets]]
  lappend lines "trunk wires: opcodes and checksum $held_before, then $held_after"
  if {$held_after ne $held_before} {
    error "the route check's router changed trunk wires"
  }
}
if {![design_is_routed]} {
  error "unrouted nets after the route check"
}

set report [open $report_dir/5_3_route_check.rpt a]
foreach line $lines {
  puts $report $line
  puts "route check: $line"
}
close $report
write_db $build_dir/5_3_route_check.odb
