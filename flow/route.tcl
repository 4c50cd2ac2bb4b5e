source [file join [file dirname [info script]] common.tcl]

# The detailed route runs in three steps, each in a process of its own, since the router reads
# the design once per process (VDC_ROUTE_STEP):
#   trunks        the clock trunk nets alone, on the global route, before any signal net is laid
#   trunk_repair  the trunk nets that still run below M6 away from their pins, laid again
#   signals       every other net, with the trunk wires held as FIXED wiring, which the router
#                 keeps and routes around
# The trunks so take their M6 and M7 tracks first, as the clock-layer rule needs
# (runs/clock_layers.rst, sixth attempt).
set step $::env(VDC_ROUTE_STEP)
set guides_file $build_dir/5_route_guides.txt
set trunks_db $build_dir/5_route_trunks.odb
set repaired_trunks_db $build_dir/5_route_trunk_repair.odb

# a clock trunk net drives only buffers, inverters and clock gates, as the clock-layer report
# defines it
proc is_trunk_net {net} {
  if {[$net getSigType] ne "CLOCK"} { return 0 }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|ICG)x} [$master getName]]} { return 0 }
    incr loads
  }
  return [expr {$loads > 0}]
}

proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[is_trunk_net $net]} { lappend nets $net }
  }
  return $nets
}

# the given nets' wires as stored, opcode for opcode with its operand, the wire type left out:
# the basis of the opcode count and the checksum that show the trunk wires unchanged by the
# hold and by the signal route
proc wire_digest {nets} {
  package require md5
  set token [md5::MD5Init]
  set count 0
  foreach net $nets {
    md5::MD5Update $token "[$net getName]\n"
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    for {set i 0} {$i < [$wire length]} {incr i} {
      md5::MD5Update $token "[expr {[$wire getOpcode $i] & 0x1f}] [$wire getData $i]\n"
      incr count
    }
  }
  return [list $count [string tolower [md5::Hex [md5::MD5Final $token]]]]
}

# nets whose wire begins with a FIXED path, which the router reads as a fixed net
proc fixed_nets {nets} {
  set fixed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    $decoder next
    if {[$decoder getWireType] eq "FIXED"} { incr fixed }
    $decoder -delete
  }
  return $fixed
}

# writes a net's wire again, path for path, with every path FIXED. Anything the encoding
# does not carry over unchanged (a point property, a wire colour, a rule) stops
# the stage rather than being dropped. A patch rectangle's four offsets are read from the
# stored opcodes (14, then three operands), since the decoder does not give them to Tcl.
proc hold_wire {net} {
  set wire [$net getWire]
  set rects {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set op [$decoder next]] != 12} {
    # a via's mask colour cannot be read from Tcl; the router as set up here gives none
    if {[$decoder getColor] ne "NULL"} {
      error "[$net getName]: a mask colour in the wire"
    }
    switch $op {
      0 { lappend ops [list path [$decoder getLayer]] }
      1 { lappend ops [list junction [$decoder getJunctionValue]] }
      2 { lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer]] }
      4 {
        if {[$decoder getProperty] != 0} { error "[$net getName]: a point property in the wire" }
        lappend ops [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
      }
      5 {
        if {[$decoder getProperty] != 0} { error "[$net getName]: a point property in the wire" }
        lappend ops [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      }
      6 { lappend ops [list via [$decoder getVia] [$decoder getJunctionId]] }
      7 { lappend ops [list tech_via [$decoder getTechVia] [$decoder getJunctionId]] }
      8 {
        set rects [lassign $rects rect]
        lappend ops [list rect {*}$rect]
      }
      9 { lappend ops [list iterm [$decoder getITerm]] }
      10 { lappend ops [list bterm [$decoder getBTerm]] }
      default { error "[$net getName]: opcode $op in the wire, which the hold does not carry" }
    }
  }
  $decoder -delete
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions {}
  foreach item $ops {
    set args [lassign $item kind]
    switch $kind {
      path { $encoder newPath [lindex $args 0] FIXED }
      junction { $encoder newPath [dict get $junctions [lindex $args 0]] FIXED }
      short { $encoder newPathShort [dict get $junctions [lindex $args 0]] [lindex $args 1] FIXED }
      point { dict set junctions [lindex $args 2] [$encoder addPoint [lindex $args 0] [lindex $args 1]] }
      point_ext {
        lassign $args x y ext id
        dict set junctions $id [$encoder addPoint $x $y $ext]
      }
      via { dict set junctions [lindex $args 1] [$encoder addVia [lindex $args 0]] }
      tech_via { dict set junctions [lindex $args 1] [$encoder addTechVia [lindex $args 0]] }
      rect { $encoder addRect {*}$args }
      iterm { $encoder addITerm [lindex $args 0] }
      bterm { $encoder addBTerm [lindex $args 0] }
    }
  }
  $encoder end
  $encoder -delete
}

# Closes M2 to M5 to the given trunk nets except within 0.9 um of their pins, inside the
# clock-layer report's 1 um pin-access allowance, and returns the blockages. With the trunks
# alone on the global route and no blockage, the router left 31 pieces on M4 and M5 where an
# M6 strap of the grid took most of the M6 tracks of a guide's gcell row, and the trunk
# changed track or ran below it (runs/clock_layers.rst, sixth attempt). One rectangle per
# layer covers each band of rows in which the open windows do not change.
proc close_lower_layers {nets} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set margin [expr {round(0.9 * [$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set base [[$block getCoreArea] yMin]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set windows {}
  set edges [list [$die yMin] [$die yMax]]
  foreach net $nets {
    set boxes {}
    foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    foreach box $boxes {
      # the window's rows, rounded inward so that it stays within the margin
      set y0 [expr {$base + int(ceil(double([$box yMin] - $margin - $base) / $row)) * $row}]
      set y1 [expr {$base + int(floor(double([$box yMax] + $margin - $base) / $row)) * $row}]
      set y0 [expr {max($y0, [$die yMin])}]
      set y1 [expr {min($y1, [$die yMax])}]
      if {$y1 <= $y0} { error "no window rows for a pin of [$net getName]" }
      lappend windows [list [expr {[$box xMin] - $margin}] $y0 [expr {[$box xMax] + $margin}] $y1]
      lappend edges $y0 $y1
    }
  }
  set edges [lsort -integer -unique $edges]
  set bands {}
  for {set k 0} {$k < [llength $edges] - 1} {incr k} {
    set y0 [lindex $edges $k]
    set y1 [lindex $edges [expr {$k + 1}]]
    set open {}
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$wy0 <= $y0 && $wy1 >= $y1} { lappend open [list $wx0 $wx1] }
    }
    set closed {}
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $open] {
      lassign $span a b
      if {$a > $x} { lappend closed [list $x [expr {min($a, [$die xMax])}]] }
      set x [expr {max($x, $b)}]
    }
    if {$x < [$die xMax]} { lappend closed [list $x [$die xMax]] }
    if {[llength $bands] > 0 && [lindex $bands end 2] eq $closed && [lindex $bands end 1] == $y0} {
      lset bands end 1 $y1
    } else {
      lappend bands [list $y0 $y1 $closed]
    }
  }
  set blockages {}
  foreach name {M2 M3 M4 M5} {
    set layer [$tech findLayer $name]
    foreach band $bands {
      lassign $band y0 y1 closed
      foreach span $closed {
        lassign $span x0 x1
        if {$x1 > $x0} { lappend blockages [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1] }
      }
    }
  }
  puts "pin windows of [llength $nets] trunk nets: [llength $windows]; blockages below M6:\
    [llength $blockages] in [llength $bands] bands"
  return $blockages
}

# trunk nets with a wire piece below M6 more than 1 um from every pin of the net, by the rule
# of the clock-layer report
proc stray_nets {nets} {
  set block [ord::get_db_block]
  set access [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  set stray {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getBBox] }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set found 0
    while {!$found && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] in {M6 M7 M8 M9}} continue
        set nearest ""
        foreach box $pins {
          set dx [expr {max(0, max([$box xMin] - [$shape xMax], [$shape xMin] - [$box xMax]))}]
          set dy [expr {max(0, max([$box yMin] - [$shape yMax], [$shape yMin] - [$box yMax]))}]
          set gap [expr {max($dx, $dy)}]
          if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
        }
        if {$nearest eq "" || $nearest > $access} {
          set found 1
          break
        }
      }
    }
    if {$found} { lappend stray $net }
  }
  return $stray
}

proc count_markers {report} {
  set markers 0
  if {[file exists $report]} {
    set drc [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
  }
  return $markers
}

# The router's passes are capped, so that a congested database still reaches a layout within
# a working day, and what is left stands in the marker count (runs/runs.rst, fourth pass).
set end_iteration 20
if {[info exists ::env(VDC_DR_END_ITER)] && $::env(VDC_DR_END_ITER) ne ""} {
  set end_iteration $::env(VDC_DR_END_ITER)
}

if {$step eq "trunks"} {
  load_stage $build_dir/5_1_global_route.odb 1
  if {![grt::have_routes]} {
    error "5_1_global_route.odb holds no global route"
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set trunks [trunk_nets]

  # An M7 guide beside each M6 guide of a trunk net, so that a vertical step of a horizontal
  # trunk run may lie on M7 inside the guide rather than on M5 below it (runs/clock_layers.rst,
  # fifth attempt).
  set trunk_guides 0
  foreach net $trunks {
    set have {}
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $m7} continue
      set box [$guide getBox]
      dict set have "[$box xMin] [$box yMin] [$box xMax] [$box yMax]" 1
    }
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $m6} continue
      set box [$guide getBox]
      set key "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      if {[dict exists $have $key]} continue
      odb::dbGuide_create $net $m7 $m6 $box 0
      dict set have $key 1
      incr trunk_guides
    }
  }
  puts "trunk nets: [llength $trunks], M7 guides added beside M6 guides: $trunk_guides"

  # The router lays the nets that have guides. The guides of every other net are written to a
  # file, for the signal step, and taken from the database.
  set trunk_set {}
  foreach net $trunks { dict set trunk_set $net 1 }
  set file [open $guides_file w]
  set moved 0
  foreach net [$block getNets] {
    if {[dict exists $trunk_set $net]} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      puts $file [list [$net getName] [[$guide getLayer] getName] \
        [expr {$via eq "NULL" ? "-" : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
      odb::dbGuide_destroy $guide
      incr moved
    }
  }
  close $file
  puts "guides of other nets set aside: $moved"

  set blockages [close_lower_layers $trunks]
  detailed_route -droute_end_iter $end_iteration -output_drc $report_dir/5_route_trunks_drc.rpt \
    -output_maze $report_dir/5_route_trunks_maze.log -drc_report_iter_step 10 -verbose 1
  set unrouted 0
  foreach net $trunks {
    if {[$net getWire] eq "NULL"} { incr unrouted }
  }
  set others 0
  foreach net [$block getNets] {
    if {![dict exists $trunk_set $net] && [$net getWire] ne "NULL"} { incr others }
  }
  set markers [count_markers $report_dir/5_route_trunks_drc.rpt]
  puts "trunk route: $unrouted unrouted trunk nets, $others other nets with wires, router violations: $markers"
  if {$unrouted > 0 || $others > 0} {
    error "the trunk route left $unrouted trunk nets unrouted and laid $others other nets"
  }
  foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
  puts "trunk nets with pieces below M6 away from their pins: [llength [stray_nets $trunks]]"
  write_db $trunks_db
} elseif {$step eq "trunk_repair"} {
  # A trunk may still run below M6 inside the pin window of another trunk net. Those nets are
  # laid again alone, with the windows of their own pins only, while every other trunk is held.
  load_stage $trunks_db 1
  set block [ord::get_db_block]
  set trunks [trunk_nets]
  set stray [stray_nets $trunks]
  set held_nets {}
  foreach net $trunks {
    if {$net ni $stray} { lappend held_nets $net }
  }
  puts "trunk nets with pieces below M6 away from their pins: [llength $stray]"
  set before [wire_digest $held_nets]
  foreach net $held_nets { hold_wire $net }
  foreach net $stray { odb::dbWire_destroy [$net getWire] }
  set markers 0
  if {[llength $stray] > 0} {
    set blockages [close_lower_layers $stray]
    detailed_route -droute_end_iter $end_iteration -output_drc $report_dir/5_route_trunk_repair_drc.rpt \
      -output_maze $report_dir/5_route_trunk_repair_maze.log -verbose 1
    foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
    set markers [count_markers $report_dir/5_route_trunk_repair_drc.rpt]
  }
  set after [wire_digest $held_nets]
  set unrouted 0
  foreach net $trunks {
    if {[$net getWire] eq "NULL"} { incr unrouted }
  }
  set left [stray_nets $trunks]
  puts "trunk repair: $unrouted unrouted trunk nets, [llength $left] with pieces below M6 away from\
    their pins, router violations: $markers; held trunk wires $before, then $after"
  if {$unrouted > 0 || $after ne $before} {
    error "the trunk repair left $unrouted trunk nets unrouted or changed the held trunks"
  }
  write_db $repaired_trunks_db
} elseif {$step eq "signals"} {
  load_stage $repaired_trunks_db 1
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set trunks [trunk_nets]

  # the other nets' guides back in the database
  set file [open $guides_file]
  set restored 0
  set rect [odb::new_Rect 0 0 0 0]
  while {[gets $file line] >= 0} {
    lassign $line name layer via x0 y0 x1 y1 congested to_term jumper
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "guide of net $name, which the database does not hold" }
    set via [expr {$via eq "-" ? "NULL" : [$tech findLayer $via]}]
    $rect init $x0 $y0 $x1 $y1
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via $rect $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
    incr restored
  }
  close $file
  puts "guides restored: $restored"

  # the trunk wires held
  set before [wire_digest $trunks]
  foreach net $trunks { hold_wire $net }
  set held [wire_digest $trunks]
  set fixed [fixed_nets $trunks]
  if {$held ne $before || $fixed != [llength $trunks]} {
    error "holding the trunk wires: opcodes and checksum $before, then $held; $fixed FIXED"
  }
  puts "trunk wires held as FIXED: $fixed nets, opcodes and checksum $held"

  detailed_route -droute_end_iter $end_iteration -output_drc $report_dir/5_route_drc.rpt \
    -output_maze $report_dir/5_route_maze.log -drc_report_iter_step 10 -verbose 1
  if {![design_is_routed]} {
    error "unrouted nets after detailed routing"
  }
  set after [wire_digest $trunks]
  set fixed [fixed_nets $trunks]
  puts "trunk wires after the signal route: opcodes and checksum $after, $fixed FIXED"
  if {$after ne $held || $fixed != [llength $trunks]} {
    error "the signal route changed the trunk wires: $held, then $after; $fixed FIXED"
  }
  check_antennas -report_file $report_dir/5_route_antennas.rpt
  puts "router violations: [count_markers $report_dir/5_route_drc.rpt]"
  report_design_area
  write_db $build_dir/5_route.odb
} else {
  error "VDC_ROUTE_STEP is '$step', not trunks, trunk_repair or signals"
}
