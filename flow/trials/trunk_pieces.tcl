# Trial, not part of the flow: for each trunk piece that the clock-layer report lists away from
# pins, prints the net's wire shapes, guides and pins within 1.5 um of the piece, so that the
# cause of the piece can be read (crowding, guides or pin access).
# env: VDC_DB (routed odb), LIST (a clock-layer report log); run from the project's root.
read_db $::env(VDC_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set near [expr {round(1.5 * $dbu)}]
proc um {v} { return [format %.3f [expr {$v / 1000.0}]] }
proc touches {x0 y0 x1 y1 bx0 by0 bx1 by1 margin} {
  return [expr {$x1 >= $bx0 - $margin && $x0 <= $bx1 + $margin && $y1 >= $by0 - $margin && $y0 <= $by1 + $margin}]
}
foreach line [split [exec grep "away from pins" $::env(LIST)] \n] {
  if {![regexp {away from pins: (\S+) (M\d) ([0-9.]+) um at \(([0-9.]+) ([0-9.]+)\)} $line -> name layer len lx ly]} continue
  set net [$block findNet $name]
  set px [expr {round($lx * $dbu)}]
  set py [expr {round($ly * $dbu)}]
  puts "== $name $layer $len um at ($lx $ly)"
  set paths [odb::dbWirePathItr]; $paths begin [$net getWire]
  set path [odb::dbWirePath]; set ps [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $ps]} {
      set s [odb::dbWirePathShape_shape_get $ps]
      if {[$s isVia]} {
        lassign [$s getViaXY] vx vy
        if {![touches $vx $vy $vx $vy $px $py $px $py $near]} continue
        set via [$s getTechVia]
        set via [expr {$via eq "NULL" ? [[$s getVia] getName] : [$via getName]}]
        puts "   via  $via at ([um $vx] [um $vy])"
      } else {
        if {![touches [$s xMin] [$s yMin] [$s xMax] [$s yMax] $px $py $px $py $near]} continue
        puts "   wire [[$s getTechLayer] getName] ([um [$s xMin]] [um [$s yMin]]) ([um [$s xMax]] [um [$s yMax]])"
      }
    }
  }
  foreach guide [$net getGuides] {
    set b [$guide getBox]
    if {![touches [$b xMin] [$b yMin] [$b xMax] [$b yMax] $px $py $px $py 0]} continue
    puts "   guide [[$guide getLayer] getName] ([um [$b xMin]] [um [$b yMin]]) ([um [$b xMax]] [um [$b yMax]])"
  }
  foreach iterm [$net getITerms] {
    set b [$iterm getBBox]
    if {![touches [$b xMin] [$b yMin] [$b xMax] [$b yMax] $px $py $px $py [expr {4 * $near}]]} continue
    puts "   pin  [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getMaster] ([um [$b xMin]] [um [$b yMin]]) ([um [$b xMax]] [um [$b yMax]])"
  }
}
