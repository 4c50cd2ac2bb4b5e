# Trial, not part of the flow: lay the clock trunk nets of a routed database again.
# It was run on a copy of the seventh pass's 5_route.odb (runs/clock_layers.rst).
# env: VDC_DB (routed odb), VDC_OUT (odb to write), VDC_KEEP_NDR (1 keeps the M6 double-spacing rule),
#      BUILD_DIR, PLATFORM_DIR, VDC_THREADS
source [file join [file dirname [info script]] .. common.tcl]
read_db $::env(VDC_DB)
set block [ord::get_db_block]
set nets {}
foreach port {clk hclk} {
  set start [[$block findBTerm $port] getNet]
  set queue [list $start]
  dict set nets [$start getName] $start
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV)x} $master] && !([regexp {^ICGx} $master] && [[$iterm getMTerm] getName] eq "CLK")} continue
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $nets [$next getName]]} continue
        dict set nets [$next getName] $next
        lappend queue $next
      }
    }
  }
}
proc is_trunk {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|ICG)x} [$master getName]]} { return 0 }
  }
  return 1
}
set keep [expr {[info exists ::env(VDC_KEEP_NDR)] && $::env(VDC_KEEP_NDR)}]
set cleared 0
set trunks 0
dict for {name net} $nets {
  if {![is_trunk $net]} continue
  incr trunks
  if {!$keep} { $net setNonDefaultRule NULL }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr cleared }
}
puts "trunk nets $trunks, wires cleared $cleared, rule kept $keep"
detailed_route -droute_end_iter 20 -output_drc $::env(BUILD_DIR)/clock_reroute_drc.rpt -verbose 1
write_db $::env(VDC_OUT)
