Placement trials for the second pass
====================================

Three placements were run from one floorplan on a new build machine, with the
RTL of the freeze and the one later MSHR change (05d1257), the scan fix of
dac885f, and the flow of f19e0f7 with two settings made adjustable in
``flow/global_place.tcl``. Each placement ended with a global route of the
placed cells, without extra iterations. The base ran on 8 threads and the
other two on 3 threads each. Timing is at SS, in the flow's constraints and
in functional mode (``flow/report_mode_timing.tcl``), with wires estimated
from placement. Overflow is from ``flow/congestion_grid.py``.

============================ ======== ======== ======== ======== ==========
run                          cells    flow WNS func WNS func TNS overflow
============================ ======== ======== ======== ======== ==========
base, density 0.55           85,266   -167     -192     -222     18,319
density 0.48                 85,641   -164     -170     -217     15,287
band 20 um at 30%, 0.55      85,672   -54      -83      -56      18,019
============================ ======== ======== ======== ======== ==========

WNS in ps, TNS in ns, overflow in global-route edges.

The base is the flow of the first pass, which had placed at -58 ps (flow) and
-65 ps (func) with the RTL of the freeze. The same scripts now gave -167 ps,
so the repair after placement moves by about 100 ps with small changes of its
input. The band's gain rests on this one pair of runs and may in part be such
variation. Its worst family is the same as the base's, the tag stage's write
select into the request line and skid registers, 83 ps short against 192::

   base   98   -192.1  u_tag_pipe.write_valid -> u_request.group_line
   base  100   -189.5  u_tag_pipe.write_valid -> u_request.skid_line
   band  100    -83.0  u_tag_pipe.write_loaded -> u_request.skid_line
   band   89    -72.4  u_tag_pipe.write_loaded -> u_request.group_line

Congestion no longer lies south of the memory row as in the first pass, but
in the two inner data channels along the memory pin edges (x 100 to 120 um
and 160 to 180 um, y 100 to 160 um, overflow per 20 um square from the base)::

   y \ x       80     100     120     140     160     180
     140        0    4138      99     256    1935       0
     120        0    4252       0       0    2427       0
     100        0    2121       0       0    2347       0

Those channels held 4,600 and 6,200 cells that do not belong to a named unit,
mostly XOR, AND-OR and buffer cells. A lower density spread the logic further
south but left the channels as full. The band under the memory row (see
``place_3_band.png`` against ``place_3_base.png``) emptied the strip at the
macros' lower edge and pushed the reorder queue up into the channels.

The second pass keeps the band and adds a partial blockage of 25% to every
data channel, as the tag channel has had since the first pass (3f0f6f9).
The two together were not tried as a trial placement. The second pass is
their first run.

.. image:: place_3_band.png

Channel blockages against timing
--------------------------------

The second pass placed with both the band and the channel blockages
(``pass_2.rst``), and two more trial placements followed, on the netlist of
the second pass (``nochan``) and on the earlier one (``d45c``):

============================ ======== ======== ======== ======== ==========
run                          cells    flow WNS func WNS func TNS overflow
============================ ======== ======== ======== ======== ==========
pass_2: band, channels 25%   85,221   -168     -174     -159     1,674
nochan: band only            85,497   -73      -80      -57      19,512
d45c: band, channels, 0.45   85,806   -158     -165     -226     1,506
pinstrip: band, pin strips   85,561   -90      -97      -103     10,092
============================ ======== ======== ======== ======== ==========

The channel blockages take the placed route's overflow from about 19,000 to
under 2,000 edges and cost about 90 ps of setup slack, in both pairs. With
them, the cache control (tag pipeline, MSHRs, request skid and reorder queue)
is pushed south of the memory row and apart. A lower density changed
neither figure much.

The last trial (``pinstrip``) replaced the channel blockages by strips 6 um
wide at 20% along each data memory's pin edge. It lands between the two, and
its overflow still lies inside the two inner channels (x 100 and 160 um, y
120 to 160 um), not only along the pin edges.
