# Trial, not part of the flow: on a repaired post-route database (VDC_DB) with the route's SPEF
# (VDC_SPEF), gives the registers that still fail setup at SS a later clock, one BUFx4 between
# their leaf net and their clock pins, where their hold at FF and the setup of the paths that
# they launch leave room, and reports the worst slacks before and after. Run from the project's
# root with the flow's environment; it writes nothing back.
source [file join [file dirname [info script]] .. common.tcl]
load_stage $::env(VDC_DB) 1
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VDC_SPEF)
}
set block [ord::get_db_block]
set hold_room 15.0
set launch_room 25.0
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc figures {} {
  return [format "setup slow %.1f ps, hold fast %.1f ps, failing setup endpoints %d" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] \
    [llength [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]]]
}
puts "before: [figures]"
set groups {}
# a later search frees the paths of an earlier one, so the endpoints and slacks are read first
set failing {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  lappend failing [get_property $path endpoint] [get_property $path slack]
}
foreach {pin setup} $failing {
  set cell [get_cells -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} { puts "skip [get_full_name $pin]: not a register"; continue }
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL"} { puts "skip [get_full_name $pin]: no CLK pin"; continue }
  set hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $cell -group_path_count 1] 0] slack]
  set launched [find_timing_paths -path_delay max -corner slow -from $cell -group_path_count 1]
  set out [expr {[llength $launched] ? [get_property [lindex $launched 0] slack] : 1e9}]
  set verdict [expr {$hold > $hold_room && $out > $launch_room ? "later clock" : "left"}]
  puts [format "%s: setup %.1f, hold at FF %.1f, launched paths %.1f ps: %s" [get_full_name $pin] $setup $hold $out $verdict]
  if {$verdict eq "left"} continue
  dict lappend groups [[$clock_iterm getNet] getName] $inst
}
set index 0
dict for {net_name insts} $groups {
  set net [$block findNet $net_name]
  set x 0
  set y 0
  foreach inst [lsort -unique $insts] {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  set insts [lsort -unique $insts]
  set buffer [odb::dbInst_create $block $master clkbuf_skew_$index]
  set branch [odb::dbNet_create $block clknet_skew_$index]
  $branch setSigType CLOCK
  foreach inst $insts {
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
  $buffer setPlacementStatus PLACED
  puts "clkbuf_skew_$index on $net_name: [llength $insts] registers"
  incr index
}
# the new nets are a few um long and carry no parasitics; the others keep the route's SPEF
puts "after: [figures]"
