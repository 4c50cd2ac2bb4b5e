# Trial, not part of the flow: sums the global route's guides in the lane band (y 40 to 80 um)
# by layer, clock nets and signal nets apart, on the database named by VDC_DB. A guide box
# counts its width plus its height in um, so the figures compare runs and are not wire lengths.
read_db $::env(VDC_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set y0 [expr {40 * $dbu}]
set y1 [expr {80 * $dbu}]
set sums [dict create]
set guides 0
foreach net [$block getNets] {
  set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  foreach guide [$net getGuides] {
    incr guides
    set box [$guide getBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    set size [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($dbu)}]
    set key "$kind [[$guide getLayer] getName]"
    if {![dict exists $sums $key]} {
      dict set sums $key 0.0
    }
    dict set sums $key [expr {[dict get $sums $key] + $size}]
  }
}
if {$guides == 0} {
  error "no guides in $::env(VDC_DB)"
}
foreach key [lsort [dict keys $sums]] {
  puts [format "%-12s %10.0f" $key [dict get $sums $key]]
}
