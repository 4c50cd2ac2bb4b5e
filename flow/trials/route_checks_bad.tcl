# Trial, not part of the flow: shows that the route stage's own checks fail on a bad input.
# 1. wire_digest: one trunk net's wire is changed (its wire destroyed) after the digest is
#    taken; the digest must differ.
# 2. fixed_nets: a routed database whose trunk wires are ROUTED must count fewer FIXED nets
#    than trunk nets.
# 3. stray_nets: on the trunk route without blockages (31 pieces on 14 nets by the clock-layer
#    report) it must find nets.
# env: VDC_DB (a trunk-routed odb with ROUTED wires), plus the flow's PLATFORM_DIR, BUILD_DIR,
#      VDC_SDC and VDC_THREADS; run from the project's root.
# no step: route.tcl defines its procedures and stops at the step's name
set ::env(VDC_ROUTE_STEP) none
catch {source flow/route.tcl}
read_db $::env(VDC_DB)
set trunks [trunk_nets]
set failures 0
set fixed [fixed_nets $trunks]
puts "fixed_nets on ROUTED trunk wires: $fixed of [llength $trunks]\
  ([expr {$fixed < [llength $trunks] ? "fails, as it should" : "PASSES: the check is blind"}])"
set stray [stray_nets $trunks]
puts "stray_nets: [llength $stray] nets ([expr {[llength $stray] > 0 ? "fails, as it should" : "PASSES: the check is blind"}])"
set before [wire_digest $trunks]
odb::dbWire_destroy [[lindex $trunks 0] getWire]
set after [wire_digest $trunks]
puts "wire_digest: $before, then $after after one wire destroyed\
  ([expr {$before ne $after ? "fails, as it should" : "PASSES: the check is blind"}])"
