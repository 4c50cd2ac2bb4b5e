# Trial, not part of the flow: the clock trunk nets' wires on one database, as the route
# stage's checks count them (opcodes and checksum, wire type left out), so that the route,
# the post-route stage and the final database can be compared run by run.
# Prints the number of trunk nets, a checksum of their names and the wires' digest, nets
# taken in name order. env: VDC_DB, plus the flow's PLATFORM_DIR, BUILD_DIR, VDC_SDC and
# VDC_THREADS; run from the project's root, one process a database.
# no step: route.tcl defines its procedures and stops at the step's name
set ::env(VDC_ROUTE_STEP) none
catch {source flow/route.tcl}
read_db $::env(VDC_DB)
set trunks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [trunk_nets]]
package require md5
set names [string tolower [md5::md5 -hex [join [lmap net $trunks {$net getName}] "\n"]]]
puts "trunk wires of $::env(VDC_DB): [llength $trunks] trunk nets, names $names,\
  wires [wire_digest $trunks], FIXED [fixed_nets $trunks]"
exit
