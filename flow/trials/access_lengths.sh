#!/usr/bin/env bash
# Trial, not part of the flow: the clock-layer report counts a trunk piece below M6 as pin
# access when it lies within 1 um of a pin of its own net, whatever its length. This runs a
# copy of flow/report_clock_layers.tcl, changed only to count the pin-access pieces longer
# than that allowance and list the ten longest with their lower left corners, on one database.
# Its list, each line prefixed with 'away from pins: ', is the LIST that
# flow/trials/trunk_pieces.tcl reads.
# usage, from the project's root with the flow's environment (BUILD_DIR, PLATFORM_DIR,
# VDC_SDC, VDC_THREADS): flow/trials/access_lengths.sh build/vdc/6_final.odb
set -euo pipefail
db=$1
copy=$(mktemp /tmp/access_lengths.XXXXXX.tcl)
python3 - flow/report_clock_layers.tcl "$copy" <<'PY'
import sys
s = open(sys.argv[1]).read()
a = "      set longest_access [expr {max($longest_access, $length)}]"
if s.count(a) != 1:
    sys.exit("the report's pin-access line is not found once: the trial no longer fits the report")
s = s.replace(a, a + """
      if {$length > $access} {
        incr ::over_pieces
        set ::over_length [expr {$::over_length + $length}]
        lappend ::over_list [format "%s %s %.3f um at (%.3f %.3f)" $name $layer [expr {$length / double($dbu)}] \
          [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
      }""")
s = "set ::over_pieces 0\nset ::over_length 0\nset ::over_list {}\n" + s
s += """
puts "pin-access pieces longer than the allowance: $::over_pieces, [format %.1f [expr {$::over_length / double($dbu)}]] um in all"
foreach line [lrange [lsort -real -decreasing -index 2 $::over_list] 0 9] { puts "  $line" }
"""
open(sys.argv[2], "w").write(s)
PY
VDC_DB=$db openroad -no_init -no_splash -exit "$copy"
rm -f "$copy"
