source [file join [file dirname [info script]] common.tcl]

# design rule check of the routed block beside the clock trunks
# The signal route holds the clock trunks' wires as FIXED wiring and lays every other net
# around them (flow/route.tcl), and it can end with no marker of its own where
# drt::check_drc on the finished wiring finds a spacing error between a trunk wire and a
# signal wire: in release 1.2's run a corner spacing on M5 between the trunk net
# clknet_6_47__leaf_clk_regs, at its pin access to a leaf buffer, and the signal net beside
# it, which sign-off's routing check failed (runs/release_1_2.rst). Here check_drc runs on the
# whole block, the signal nets in a marker with a trunk net lose their wires, the router lays
# them again around the held trunks, and check_drc runs once more. Its raw count on the whole
# block, with the block's own fine gcell grid, also holds markers that sign-off's routing
# check does not report, so the stage judges nothing: it reports both counts, and sign-off
# judges the routing.
# the trunk procedures of the route stage; with no step, route.tcl stops after defining them
set ::env(VDC_ROUTE_STEP) none
catch {source [file join [file dirname [info script]] route.tcl]}
foreach name {is_trunk_net trunk_nets wire_digest} {
  if {[info procs $name] eq ""} {
    error "flow/route.tcl did not define $name"
  }
}
read_db $build_dir/5_2_eco.odb
set block [ord::get_db_block]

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
    regexp {on Layer (\S+)} $chunk -> layer
    lappend markers [list $rule $layer $nets]
  }
  return $markers
}

# the signal nets that share a marker with a trunk net
proc trunk_neighbours {markers} {
  set block [ord::get_db_block]
  set found {}
  set count 0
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
      incr count
      foreach name $signals {
        if {$name ni $found} { lappend found $name }
      }
    }
  }
  return [list $count $found]
}

set lines {}
set check_file $report_dir/5_3_check_drc_before.rpt
drt::check_drc -output_file $check_file
set markers [read_markers $check_file]
lassign [trunk_neighbours $markers] beside nets
lappend lines "check_drc before: [llength $markers] markers on the whole block, $beside of them between a trunk net and a signal net"
foreach marker $markers {
  if {[lsearch -exact $nets [lindex $marker 2 0]] >= 0 || [lsearch -exact $nets [lindex $marker 2 1]] >= 0} {
    lappend lines "  [lindex $marker 0] on [lindex $marker 1]: [join [lindex $marker 2] {, }]"
  }
}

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
  set held_before [wire_digest [trunk_nets]]
  file delete -force $report_dir/5_3_route_drc.rpt
  detailed_route -droute_end_iter 20 -output_drc $report_dir/5_3_route_drc.rpt -verbose 1
  set router 0
  if {[file exists $report_dir/5_3_route_drc.rpt]} {
    set router [llength [read_markers $report_dir/5_3_route_drc.rpt]]
  }
  lappend lines "router: $router markers"
  set held_after [wire_digest [trunk_nets]]
  lappend lines "trunk wires: opcodes and checksum $held_before, then $held_after"
  if {$held_after ne $held_before} {
    error "the route check's router changed trunk wires"
  }
  set check_file $report_dir/5_3_check_drc_after.rpt
  drt::check_drc -output_file $check_file
  set markers [read_markers $check_file]
  lassign [trunk_neighbours $markers] beside nets
  lappend lines "check_drc after: [llength $markers] markers on the whole block, $beside of them between a trunk net and a signal net"
}
if {![design_is_routed]} {
  error "unrouted nets after the route check"
}

set report [open $report_dir/5_3_route_check.rpt w]
foreach line $lines {
  puts $report $line
  puts "route check: $line"
}
close $report
write_db $build_dir/5_3_route_check.odb
