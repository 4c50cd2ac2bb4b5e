Clock wire off the trunk layers
===============================

The clock-layer report (``flow/report_clock_layers.tcl``) failed on the
fourth pass's final database with 127 trunk pieces off M6 and M7 away from
pins, on 61 of the 297 trunk nets (84.6 um of the 11,691 um of trunk wire).
The databases of that pass (``build/release4``: ``4_cts.odb``,
``5_1_global_route.odb``, ``6_final.odb``) were read to find the cause.

Global route is not the cause. Every trunk net's guides lie on M6 and M7,
except in the grid cells that hold one of its own pins. The same 297 nets are
marked clock in all three databases, all carry the ``clock_trunk`` rule, and
none was made by repair after the tree. Nets that drive clock gates are
routed as trunks too, since the ICG clock pin is not a register clock pin in
the library.

Detailed routing moves the wire off the layers:

=================================== ============================================
grouping                            pieces
=================================== ============================================
layer                               M5 91, M4 22, M3 11, M2 3
shape                               89 detours (a lower-layer piece joining two
                                    M6 points with no pin), 38 runs from a pin
                                    that go on past 1 um
guide where the piece lies          M6 82, M7 5, both 2, none 38
tree                                lane gate trees 49, crossbar line trees 41,
                                    register-file tree 28, top of ``clk`` 9
place                               over or within 5 um of a memory 7, elsewhere
                                    120
y from 40 to 70 um                  100 of 127, where 64% of the global route's
                                    overflow lay
=================================== ============================================

So the router leaves the guide's layer where M6 is crowded, in the lane band
that also held most of the global route's overflow. One example is
``clknet_leaf_3_clk``, which runs on M6 at y 59.344 um, drops to M4 from x
93.12 to 95.69 um and comes back up to M6.

The report's pin-access allowance of 1 um stands. The tree cells' pins are
M1 shapes (the ICGx2 clock pin also has a 0.406 um M2 shape), and a stacked
via from V1 to V5 that lands in the pin box moves at most one track on each
layer to reach its grid: 0.036 + 0.048 + 0.048 + 0.064 = 0.196 um. The pieces
found lie 1.02 to 16.9 um from the nearest pin.

Not done: a step that destroys and reroutes the trunk nets with stray pieces
after detailed routing was written and started on a copy of the routed
database, but stopped at 10% of the router's first pass (3 threads), so it is
not in the flow. The global route now removes its overflow (``route_5.rst``),
which takes away the crowding that these detours sit in; the clock-layer
report on a route from that global route has not been run yet.

Seventh pass and a reroute without the trunk rule
-------------------------------------------------

The seventh pass (``pass_7.rst``) ends with 165 trunk pieces off M6 and M7
away from pins, on 80 of its 338 trunk nets, the same count on the routed
database (``5_route.odb``) and on the final one. A copy of the report that
lists every piece (the report lists its first 20), made and summed by
``flow/trials/clock_layers_all.sh``, gave:

=================================== ======================= ===================
grouping                            routed as in the flow   trunks laid again
                                                            without the rule
=================================== ======================= ===================
pieces, nets                        165 on 80               102 on 45
layer                               M5 120, M4 32, M3 11,   M5 83, M4 14, M3 4,
                                    M2 2                    M2 1
length                              114 under 0.25 um,      74 under 0.25 um,
                                    26 to 1 um, 25 over     20 to 1 um, 8 over
wire in the pieces                  135.7 um                66.1 um
y from 40 to 80 um (lane band)      113                     76
tree                                lane gate trees 112,    lanes 75,
                                    register file 31, top   register file 16,
                                    of ``clk`` 21, MSHR 1   top of ``clk`` 11
trunk wire on M2 to M5              1,040.9 um              773.8 um
=================================== ======================= ===================

The short M5 pieces are the landings of via stacks where the route leaves M6
for M4 away from a pin, and the M4 and M3 pieces are the runs between them.

The trial (``flow/trials/clock_reroute.tcl``, not part of the flow, with
``VDC_KEEP_NDR=0``, on a copy of the pass's ``5_route.odb``, 3 threads) took the M6 double-spacing rule
``clock_trunk`` off every trunk net, destroyed the trunk nets' wires and ran
the detailed router again with the other nets in place: 53 minutes, 429
markers after the first pass and none after the last. It removed 63 of the
165 pieces, so the rule's spacing is one cause, but 102 pieces remain, three
quarters of them in the lane band where M6 is most crowded, and the report
still fails. The trial laid the trunks after every other net, which a flow
run does not, so its count is not what the flow would give with the rule
off. The specification (section Clock tree) allows the rule on M6 and does
not require it. The flow keeps it for now: without it the report would still
fail and the trunks would lose their double spacing on M6. A full pass with
the rule off in ``flow/cts.tcl`` is the next step on this class; none has
run.

Eighth pass, and a third attempt at global route
------------------------------------------------

The eighth pass (``pass_8.rst``) ran with the M6 rule off: 70 pieces on 40 of
348 trunk nets, 56 of them in the lane band (y 40 to 80 um), 44 shorter than
0.25 um. That was the second completed attempt on this class (the reroute
above was the first).

Where a trunk leaves M6 in the lane band, M6 is full of long signal runs. On
the eighth pass's final DEF, at the 21.8 um M4 run of ``clknet_leaf_3_clk``
(x 70.9 to 92.7 um, y 65.47 um), the M6 tracks from y 64.85 to 66.19 um
carry, beside four clock nets, the signal runs ``_010732_`` (x 81.1 to
164.7 um), ``_010376_`` (69.5 to 121.5 um), ``_019557_`` (79.2 to 94.6 um),
``net31977`` and ``net29844`` (each about 15 um) and ``rel_load[4]``
(listed by ``flow/trials/layer_at.py``).

Third attempt: fewer signals on M6 in the lane band. The global route stage
run through ``flow/trials/gr_band_m6.tcl`` with ``VDC_GR_BAND_M6=0.5`` (M6
capacity in the band y 40 to 80 um halved, the rest of the die at the flow's
0.25) ran beside the same stage without it, both on the tree of commit
f68d157 (the eighth pass's placement with the wide-leaf cut beside the old
buffer), 4 threads each. (The trial ran the wrapper's lines inside a copy of
the stage script; the wrapper, written after it, has not been run.) Guides in
the band from
``flow/trials/band_guides.tcl`` (width plus height of each guide box, um):

=========================== ============== ===================
figure                      flow           M6 in the band 0.5
=========================== ============== ===================
signal guides on M6, band   30,208         14,889
clock guides on M6, band    6,794          6,582
clock guides on M4, band    2,175          2,014
overflow before repair      3,817          4,398
overflow after repair       3,856          4,413
setup at SS (ps), wns / tns -23.7 / -248.9 -34.3 / -567.5
hold at FF (ps)             +9.9           +10.0
=========================== ============== ===================

The knob halves the signals' M6 in the band, but moves them onto M2 to M5
(M3 overflow 1,373 to 1,768 edges) and costs 10.6 ps of worst setup and
twice the total negative slack at SS on global-route parasitics, while
setup is the sign-off's last open slack item. Most of the eighth pass's
pieces are via landings shorter than 0.25 um, so fewer signals on M6 would
make fewer pieces, not none. The attempt was stopped at global route and
not taken into the flow; no detailed route ran with it, so its effect on
the report is not measured. The class stays open with 70 pieces as its best
figure (eighth pass), after two completed attempts and this one, which was
judged at global route only.

Fourth attempt: trunks laid before the signals beside them
----------------------------------------------------------

On the routed database of the repeated release run (``release_1b.rst``,
``5_route.odb``, the same figures as the release run: 81 pieces on 47 of the
338 trunk nets), ``flow/trials/clock_first.tcl`` (3 threads) cleared the
wires of the 47 trunk nets with stray pieces and of the 362 signal nets with
M6 or M7 wire within 1 um of a piece (30,448 um of wire), and ran the
detailed router again. The router's source orders the nets of each of its
windows by a priority that is higher for nets of signal type CLOCK, so the
trunks were expected to take their M6 tracks back before the signals. The
router stopped once on DRT-1231 (a pin without access point on a scan
enable net that had not been cleared); that net was cleared too and the
router ran again, as the post-route stage does.

=============================== ============ =====================
figure                          routed       trial
=============================== ============ =====================
trunk pieces off M6 and M7      81 on 47     73 on 34
router markers                  0            49 after 20 passes,
                                             unchanged over the
                                             last passes
=============================== ============ =====================

The markers (17 shorts, 16 end-of-line keep-outs, 7 cut spacings, 5 metal
spacings, 4 end-of-line spacings) lie on M2 to M4 and V3 among signal nets,
where the cleared signals went once off M6. The trunks kept most of their
pieces. The trial is not taken into the flow.

Reading the pieces again
------------------------

``flow/trials/stray_ends.tcl`` names, for each stray M5 piece of the same
database, the layers that the net's wire has at the piece's two ends:

=========================== =========
ends of the M5 piece        pieces
=========================== =========
M6 and M6                   47
M4 and M6                   11
M4 and M4                   5
=========================== =========

So 47 of the 81 pieces are not detours to M4 but vertical steps of a
horizontal M6 run, 24 of them two M6 pitches long (0.128 um), 8 three
pitches and 5 four, and four vertical runs of 1.5 to 3.7 um, all made on M5
below where the trunk layer for vertical wire is M7 above. Every trunk net's
guides lie on M6 in the grid cells of its horizontal runs and on M7 only
where it runs vertically, so in those cells a step on M7 is as far outside
the guide as one on M5.

Fifth attempt: an M7 guide beside every M6 guide of a trunk
-----------------------------------------------------------

``flow/trials/trunk_m7_guides.tcl`` ran the route stage on the repeated
release run's global route (``5_1_global_route.odb``, 12 threads, as the
flow) with an M7 guide added beside each M6 guide of the 338 trunk nets
(5,654 guides):

=============================== ============ =====================
figure                          route stage  with M7 guides
=============================== ============ =====================
trunk pieces off M6 and M7      81 on 47     46 on 18
M5 pieces between two M6 runs   47           14
router markers                  0            0 (20 passes)
route stage time                about 21 min about 23 min
=============================== ============ =====================

The route stage now adds these guides (``flow/route.tcl``). Of the
remaining 46 pieces, 14 are M5 steps between M6 runs, 16 are M5 pieces at
an M4 end (landings of detours from M6 to M4), and 12 lie on M4 and 4 on
M3; 31 lie in the lane trees and 33 between y 40 and 80 um, where M6 is most
crowded. The report still fails.

Sixth attempt: the trunks routed before the signals
----------------------------------------------------

In none of the five attempts did the trunks have M6 and M7 to themselves
when they were laid. The route stage now lays them first (``flow/route.tcl``,
three steps, each in an OpenROAD process of its own, since the detailed
router reads the design once per process). The trials ran the flow's own
script on the repeated release run's global route (``5_1_global_route.odb``
of ``release_1b``, MD5 as in that run), from a copy of the script, in
``/var/cache/vdc/tp``.

Trunk route alone. With the guides of every other net set aside in a file
(937,173 guides) and taken from the database, the router (12 threads)
laid the 338 trunk nets alone: 0 markers after three passes, 0 unrouted.
The clock-layer report on that database still failed, with 31 pieces away
from pins (it lists the first 20; ``stray_nets`` in the script counts 16
nets). ``flow/trials/trunk_pieces.tcl`` prints each piece with the net's
wire, guides and pins around it. The pieces come from the guides and the
power grid, not from crowding by signals:

- Every M6 guide is one gcell row (0.57 um) high. Where the row holds an M6
  strap of the grid (0.288 um wide, one every 2.7 um), only two or three of
  its nine M6 tracks are free. ``clknet_leaf_3_clk`` has its guide on such a
  row (y 64.98 to 65.55 um, VSS strap at 65.116 to 65.404 um) and ran 12 um
  on M4 beside the strap, with M5 steps up to M6 on the row above.
- Where a trunk changes M6 track by one pitch (0.064 um), two V56 or V67
  cuts one pitch apart break the cut spacing, so the router makes the step
  as M6-M5-M4-M5-M6 with a short M4 run between (``clknet_4_1__leaf_g_lane[0].u_lane.gated_clk``
  at x 42.8 um, y 54.2 um, next to the VSS strap at 54.316 um).

Lower layers closed. The trunk step then closes M2 to M5 with routing
blockages except in a window of 0.9 um around each trunk pin, inside the
report's 1 um pin-access allowance (2,295 windows, 46,556 rectangles in 607
bands of rows), and takes them away after the step. Trial at 3 threads:
0 markers, and 12 pieces left (7 nets). Each of these lay inside the window
of a pin of another trunk net (for example ``clknet_5_4_0_clk_regs`` at
x 114.9 um, y 14.3 um, in the window of ``clkbuf_leaf_658_clk_regs/A``),
since a blockage cannot tell the nets apart.

Repair of those nets. A second trunk step finds the trunk nets with a piece
below M6 more than 1 um from their own pins (the report's rule), holds every
other trunk as FIXED wiring, destroys those nets' wires, and lays them again
with the windows of their own pins only. Trial at 3 threads on the previous
database: 6 nets laid again (48 windows, 952 rectangles), 0 markers after
three passes, 0 nets left with stray pieces, and the held trunks unchanged
(178,185 opcodes, checksum 55b1d8ab...). The clock-layer report on that
database: PASS, 338 trunk nets, pin access below M6 7,452 pieces, 602.5 um
in all, longest 2.448 um.

Signal route with the trunks held. The third step restores the other nets'
guides, writes each trunk net's wire again with every path FIXED (the
router reads a net whose wire begins with a FIXED path as fixed and routes
around it) and compares the trunk wires before and after by opcode count
and MD5 of every opcode and operand. Trial (12 threads) on the trunk route
without blockages: the hold left the wires unchanged (181,296 opcodes,
checksum 991a68c7...), the signal route ended with 0 markers after eight
passes (32,041 in the first, 31,502 in the release run's), and the trunk
wires after it had the same count and checksum, all 338 still FIXED. The
post-route stage on that route (12 threads) repaired setup at SS from -24.2
to +1.6 ps and hold at FF from -8.0 to +6.4 ps on extracted parasitics
(release run: -29.3 to +0.8 and -6.8 to +6.3), 17 cells added, SLVT 6.02%,
31 nets routed again with 0 markers, and the trunk wires again unchanged.

``flow/trials/route_checks_bad.tcl`` shows the step's checks failing on bad
input: on the trunk route with ROUTED wires, ``fixed_nets`` counts 0 of 338
FIXED, ``stray_nets`` finds 16 nets, and after one trunk wire is destroyed
the digest changes (181,296 to 181,087 opcodes).

The three trunk steps at 12 threads, with the signal route after them, ran
first in the release run of release 1.1 (``release_1_1.rst``): 6 nets with
stray pieces after the trunk route, 0 after their repair, 0 router markers
in all three steps, trunk wires unchanged through the signal route, the
post-route stage and fill, and the clock-layer report on the final database
PASS. The class is closed, and its row has left ``signoff/pending``.
