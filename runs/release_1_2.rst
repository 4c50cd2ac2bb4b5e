Release 1.2 run
===============

The release 1.2 layout holds the asynchronous clear of the port handshake
flops (commit 35d7b97) on release 1.1's outline (commit cda46f3). The 1.6:1
die tried first is recorded in ``outline_aspect.rst``.

It was built in one build folder, ``/var/cache/vdc/rel12b_build``, from a
clean clone, in five passes of ``make signoff VDC_THREADS=12`` and one of
``make views VDC_THREADS=12`` (the fifth). The first
ran every stage from an empty folder. Each later pass followed a commit that
changed only the post-route stages, and the content stamps reran only the
changed stages and those after them; the stamps of synthesis up to the
route stage were unchanged, so their databases are the first pass's:

========= ======== ============================================ ===============================
pass      commit   stages run                                   end
========= ======== ============================================ ===============================
1         cda46f3  all, from 18:27                              sign-off failed slew (tie net)
                                                                and setup at SS by 0.21 ps
2         c6fa1fa  post-route ECO and later                     ECO route left 86 markers;
                                                                stopped in the views
3         6b91562  post-route ECO and later                     sign-off failed routing on one
                                                                corner spacing; stopped in the
                                                                own checks
4         cf84682  route check (new stage) and later, from      sign-off failed routing on the
                   01:06                                        same corner spacing; own
                                                                checks and rule reports pass
5         4ee172d  route check and later, from 02:53, up to     the marker stayed; no sign-off
                   the views                                    run
6         2b36bca  route check and later, from 04:17            SIGNOFF PASS; rule reports and
                                                                own checks pass
========= ======== ============================================ ===============================

The release sign-off then ran from a checkout of 76d42ff, which adds the
sixth pass's ``runs/signoff.csv``, with ``build/`` linked to the same build
folder, and gave SIGNOFF PASS (section Sign-off).

Beside the passes ran, at times, the function checks of ``signoff`` on 3
cores, ``make check-mutant`` and ``.ci/run`` from other clones (section CI).

Commit 4ee172d differs from ce593d4, whose route check first stopped on a
script error (its step variable was overwritten by ``flow/route.tcl``), only
by that fix and by drafts of these documents. Commit f8a9e28 added
``runs/signoff.csv`` from the fourth pass's ``--record``; commit 76d42ff
replaces it with the sixth pass's, which the release sign-off compares its
figures with (``record``, within 2%).

Sign-off
--------

The release sign-off, ``signoff run signoff/vdc.toml --release --out
build/signoff/vdc-release`` from the checkout of 76d42ff, said::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  routing      6 of 6 items passed, 3544 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS vdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran from 06:09 to 07:08, beside ``.ci/run`` on 8 threads (section CI),
and its figures are pass 6's (``record`` compares 24 of them with
``runs/signoff.csv`` within 2%). Release 1.2 is signed off at commit
76d42ff.

Pass 6's ``make signoff`` (``signoff run signoff/vdc.toml --record`` in the
clone, where lock is N/A since no lock folder lies beside it) said::

   SIGNOFF PASS vdc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  routing      6 of 6 items passed, 3905 s

Figures of pass 6 (``build/signoff/vdc-make/report.json``). Between pass 4
and pass 6 the route check laid two signal nets again and the stages after
it (fill, GDS, views) ran again (section Post-route changes):

- setup at SS +3.93 ps (``axi_arready`` to ``u_mshr.axi_araddr[24]``; pass 4
  +5.15 ps), TT +97.1 ps, FF +143.3 ps; hold +7.9 ps at SS, +6.2 ps at TT,
  +5.7 ps at FF, the same in shift mode; scan shift setup +4.64 ns at SS;
- clocks 16 of 16: slew at TT 35.1 ps (limit 60), port-register skew
  21.1 ps at SS (limit 47.2, 930 registers) and 3.2 ps on ``hclk`` (83
  registers), mean arrival of ``clk`` 354.1 ps at SS, 255.7 ps at TT,
  201.5 ps at FF, of ``hclk`` 81.6 ps at SS and 45.7 ps at FF; clock skew
  59.0 ps in sign-off's figure;
- electrical 13 of 13: 0 pins over at any corner in either mode, worst slew
  302 ps at SS (limit 320), worst capacitance 17.35 fF (limit 23.04);
- IR drop VDD 1.25% (8.76 mV), VSS 1.14% (7.98 mV), both at the west tag
  memory; power 130.3 mW at TT on the workload, 84.9 mW of it in the
  memories;
- routing 6 of 6: 0 violations, 0 shorts, 0 opens of 97,729 signal nets, 0
  nets above M7, 883,365 um of wire; DRC 0 on the 101 of 504 windows that
  the deck runs; LVS 7 of 7;
- bench 16 of 16, hit latency 12, 3,600 vertices in 1,200 cycles at 3
  lanes; coverage lines 100%, branches 99.74%; mutants 100%, control 95%;
  gate-level simulation 24 of 24; equivalence 6 of 6; rtl 7 of 7;
  crossings 9 of 9;
- size: 86,491 cells in sign-off's count of the synthesized netlist, 96,135
  standard cells placed in the final database; die 49,224 um2.

Pass 6's rule reports and own checks (``make rules``, ``make checks``,
``CHECKS PASS``)::

   PASS: no block shape on reserved M7 tracks in build/vdc/6_final.odb
   PASS: all trunk wire of 364 nets on M6-M7 apart from pin access in build/vdc/6_final.odb
   RESET_X PASS: control outputs known in 948 clk and 357 hclk samples after reset
   SCAN_SHIFT PASS: 16 chains, 12777 flops, 911 shift cycles at 100 MHz, every bit at scan_out after its chain length
   SKEW PASS clk slow: skew 61.3 ps over 12700 sinks, latency 338.8 to 400.1 ps, 1988 tree buffers, limit 80.0 ps
   SKEW INFO hclk slow: skew 6.3 ps over 87 sinks, latency 82.0 to 88.3 ps, 9 tree buffers
   SKEW PASS clk fast: skew 45.0 ps over 12700 sinks, latency 186.7 to 231.7 ps, 1988 tree buffers, limit 80.0 ps
   SKEW INFO hclk fast: skew 5.2 ps over 87 sinks, latency 44.5 to 49.7 ps, 9 tree buffers
   SLVT PASS: 6838 of 96135 standard cells are SLVT (7.11%, limit 32%) in build/vdc/6_final.odb
   OUTLINE PASS: utilization and die aspect at the start of placement within bounds or listed as open, outline of build/vdc/6_final.odb recorded
   MODEL_CHECK PASS: the slow and fast timing models of build/vdc/views match the flat netlist

The model check's largest judged difference is 1.3 ps at SS (``vo_data[237]``,
clock-to-output) and 1.1 ps at FF; its output hold figure, shown and not
judged, is largest on ``scan_out[4]`` (27.9 ps at SS, 14.2 ps at FF). The
views check: ``SCAN_VIEW PASS: 16 chains, 12777 flops, the same cells in the
same order as build/vdc/views/vdc.v``. These lines are the same as pass 4's.

Stages
------

Functional mode at SS with the flow's constraints; setup and hold in ps,
TNS in ns. The end times are those of each stage's database:

======================== ======= ======== ======== ======= ==============================
stage                    ended   setup    TNS      hold    other
======================== ======= ======== ======== ======= ==============================
synthesis                18:31                             86,491 cells in sign-off's
                                                           count
floorplan, scan          18:34                             16 chains
placement, repaired      19:01   -24.7    -1.77    n/a     87,031 cells, 50.7%
clock tree, hold repair  19:14   -8.7     -0.09    +4.8
global route, repaired   19:36   -26.8    -1.48    +7.3    3,805 edges over before
                                                           repair, 3,732 after
trunk route              19:47                             364 trunk nets alone, M2-M5
                                                           closed except 2,377 pin
                                                           windows; 0 markers; 2 nets
                                                           with pieces below M6
trunk repair             19:57                             those 2 nets again with their
                                                           own 11 windows, the rest held;
                                                           0 markers, 0 nets left
signal route             20:45                             43 min 9 s, 0 markers; trunk
                                                           wires unchanged
post-route repair        23:38   +5.6              +5.8    pass 3; extracted: -25.3
                                                           before, hold -4.7 before;
                                                           slew violators 18 before, 0
                                                           after; 4 tie cells, 24 cells
                                                           added, 450 cells to SLVT
                                                           (7.11%), no later capture
                                                           clock
post-route route         23:56                             pass 3; 41 nets, 0 markers, no
                                                           pin-access restart
route check              01:21                             pass 4; check_drc 395 markers
                                                           raw, 2 beside a trunk; 2 nets
                                                           laid again, 0 router markers,
                                                           392 raw after, 0 beside a trunk
route check              03:10                             pass 5; 2 nets laid again under
                                                           2 obstructions, 0 router
                                                           markers; 393 raw after, 1
                                                           beside a trunk: the same
route check              04:34                             pass 6; the check before in a
                                                           process of its own; 2 nets laid
                                                           again under 2 obstructions, 0
                                                           router markers; 392 raw after,
                                                           0 beside a trunk
======================== ======= ======== ======== ======= ==============================

The route stage's checks printed::

   trunk route: 0 unrouted trunk nets, 0 other nets with wires, router violations: 0
   trunk nets with pieces below M6 away from their pins: 2
   trunk repair: 0 unrouted trunk nets, 0 with pieces below M6 away from their pins, router violations: 0; held trunk wires 188802 b876f635f2c736a94169ad92abcb82a3, then 188802 b876f635f2c736a94169ad92abcb82a3
   trunk wires held as FIXED: 364 nets, opcodes and checksum 189840 e4402056ff71facce8c763f34e1d81ce
   trunk wires after the signal route: opcodes and checksum 189840 e4402056ff71facce8c763f34e1d81ce, 364 FIXED
   router violations: 0

First pass: what failed
-----------------------

The first pass's sign-off failed two checks::

   FAIL  electrical   7 of 13 items passed, 1603 s
         fail slew/func/SS: 5 pins over; worst u_mshr.axi_arvalid$_DFFE_PN0P_/SETN 0.6969 ns (at most 0.32), scan_mux_8_241/B1 0.6925 ns (at most 0.32)
   FAIL  slack        44 of 45 items passed, 1609 s
         fail setup/func/SS: -0.00021 ns (at least 0), vo_ready to u_output.vo_data[380]$_DFFE_PP_/D; 2 of 26812 endpoints miss, by 0.00029 ns in all

The slew items failed alike at every corner in both modes.

Slew. Synthesis maps every constant to one tie cell (``hilomap
-singleton``), and that net also holds the SETN pins of every flop with an
asynchronous reset and the scan mux on ``axi_rready``'s constant D. Before
the reset change those were only the two reset synchronizer flops. Now the
net ran from the tie cell at (240, 8) um to the handshake flops at (144,
116), (201, 86) and (257, 77), and a TIEHI cannot drive that wire within
320 ps. The flow's repair skips tie nets, and the post-route stage left the
five pins (18 slew violators before it, 5 after).

Setup. The post-route stage ended at +0.2 ps on its own extraction, taken
before its changes; sign-off's extraction gave -0.21 ps on two endpoints of
the result register, from ``vo_ready``. The stage aimed its threshold-voltage
swaps at 0 ps, a smaller margin than the difference between the two
extractions.

Post-route changes
------------------

Commit c6fa1fa, in the post-route stage (``flow/eco.tcl``):

- Each cell pin more than 20 um from its tie cell moves to a new tie cell of
  the same master, placed at the pin's cell and legalized with the ECO's
  other cells, shared by the pins of that net within 20 um of it.
- The threshold-voltage swaps aim at 5 ps of setup slack at SS instead of
  0 ps.

Pass 2 split the tie net so, with the four ports left on the synthesis tie
cell at (240, 8) um. The net from it to its ports on the north edge (x 139
to 140 um) was laid again, and the incremental global route gave it one M5
guide from y 7 to 172 um at x 142 um, through the lane band and beside the
west pins of ``u_bank[1].u_tag.u_macro`` (x 144.774 um). The ECO route
restarted twice on pins of that memory without an access point (DRT-1231,
``rd_out[0]`` and ``rd_out[1]``) and ended with 86 markers; that net is named
22 times in their report. The pass was stopped.

Commit 6b91562:

- A tie net with ports keeps them, and its tie cell moves to their centre:
  ``_155295_`` went to (139.5, 173.9) um, in the channel between the two tag
  memories, and the 20 um count from there.
- The ECO's legalization frees a cell that the ECO moved as well as added or
  resized ones.
- The tie report names the new cell of each pin.
- Where the router ends with markers, the signal nets under them lose their
  wires and the router runs again, twice at most. Pass 3 had no marker, so
  this did not run.

Pass 3's post-route report::

                                  before   repaired
   setup slow wns (ps)             -25.3        5.6
   hold fast wns (ps)               -4.7        5.8
   max slew violators slow            18          0
   instances                      101813     101837
   cells added: 24
   tie cells added: 4, for 8 pins
     tie_split_0 (TIEHIx1_ASAP7_75t_L) at 143.0 7.6 um for the net axi_arburst[0]
       scan_mux_1_568/B1, 172.1 um from _155295_, to tie_split_0
     tie_split_1 (TIEHIx1_ASAP7_75t_L) at 146.4 115.8 um for the net axi_arburst[0]
       scan_mux_8_241/B1, 67.2 um from _155295_, to tie_split_1
       u_core_reset.rst_n_out$_DFF_PN0_/SETN, 173.1 um from _155295_, to tie_split_0
       u_core_reset.stage1$_DFF_PN0_/SETN, 172.3 um from _155295_, to tie_split_0
       u_mshr.axi_arvalid$_DFFE_PN0P_/SETN, 65.9 um from _155295_, to tie_split_1
       u_mshr.axi_rready$_DFF_PN0_/SETN, 67.9 um from _155295_, to tie_split_1
     tie_split_2 (TIEHIx1_ASAP7_75t_L) at 257.4 77.5 um for the net axi_arburst[0]
       u_output.vo_valid$_DFFE_PN0P_/SETN, 216.9 um from _155295_, to tie_split_2
     tie_split_3 (TIEHIx1_ASAP7_75t_L) at 201.2 85.9 um for the net axi_arburst[0]
       u_request.vi_ready$_DFF_PN0_/SETN, 152.4 um from _155295_, to tie_split_3
     _155295_ moved to 139.5 173.9 um, by its 4 ports
   cells moved to SLVT: 450
   capture clock buffers: 0
   SLVT share: 7.11%
   nets to route: 41
   cells moved for pin access: 0
   wires cleared for pin access: 0 nets
   router runs again for markers: 0, wires cleared on 0 signal nets
   router violations: 0

The distances are from the centre of the tie cell's ports. The swaps took
five rounds (147 endpoints under 5 ps in the first, 432 cells; the
worst slack went -4.2, +1.7, +3.0, +3.1, +5.6 ps).

Pass 3's sign-off passed electrical (13 of 13) and slack (45 of 45, setup
+5.1 ps at SS) and failed one check::

   FAIL  routing      5 of 6 items passed, 3088 s
         fail rules/Corner_Spacing/M5: 1 in .../signoff/vdc-make/routing/violations.txt: clknet_6_47__leaf_clk_regs and net28772 at 274.068 76.411 um

Every other check passed (26 in all). ``drt::check_drc`` on the whole
routed database of the route stage, before the ECO, found the same marker,
so the signal route made it and the router's own count (0) did not show it.
``clknet_6_47__leaf_clk_regs`` is a trunk net, which the signal route holds
as FIXED wiring, and the marker lies at its pin access to the leaf buffer
``clkbuf_leaf_356_clk_regs``; ``net28772`` runs from an inverter to the
output buffer ``output28773``. The same check on the whole block reports
395 markers in all, most of them ones that sign-off's routing check, which
checks the block in tiles at three grid offsets, does not report, so the raw
count is no measure of the routing.

Commit cf84682 adds the route check stage (``flow/route_check.tcl``, between
the post-route stage and fill): ``drt::check_drc`` on the whole block; the
signal nets that share a marker with a trunk net lose their wires and are
laid again with the trunks held, whose digest must not change; the check
runs again. It judges nothing and reports both raw counts. Pass 4::

   check_drc before: 395 markers on the whole block, 2 of them between a trunk net and a signal net
     Corner Spacing on M5: net28772, clknet_6_47__leaf_clk_regs
     Lef58EolKeepOut on M4: net28898, clknet_6_32__leaf_clk_regs
     Min Width on M4: net28898
   wires cleared on 2 signal nets: net28772, net28898
   router: 0 markers
   trunk wires: opcodes and checksum 189840 e4402056ff71facce8c763f34e1d81ce, then 189840 e4402056ff71facce8c763f34e1d81ce
   check_drc after: 392 markers on the whole block, 0 of them between a trunk net and a signal net

That did not remove the marker: pass 4's sign-off failed routing on the
same corner spacing at the same place, and ``drt::check_drc`` on a 20 um box
around it in pass 4's written database found it too. The router had laid
``net28772`` again where it was; the check in the same process after the
router did not report it. Commit ce593d4 (with the fix of 4ee172d) gives
each marker between a trunk net and a signal net a routing obstruction on
its layer, 0.05 um beyond the marker, while the router lays the signal nets
again, removes the obstructions, and runs the second check in a process of
its own on the written database.

Pass 5::

   check_drc before: 395 markers on the whole block, 2 of them between a trunk net and a signal net
     Corner Spacing on M5 at 274.0560 76.3950 274.0800 76.4280: net28772, clknet_6_47__leaf_clk_regs
     Lef58EolKeepOut on M4 at 169.5710 20.6160 169.5710 20.6400: net28898, clknet_6_32__leaf_clk_regs
   wires cleared on 2 signal nets: net28772, net28898
   routing obstructions: 2, one a marker
   router: 0 markers
   trunk wires: opcodes and checksum 189840 e4402056ff71facce8c763f34e1d81ce, then 189840 e4402056ff71facce8c763f34e1d81ce
   check_drc after: 393 markers on the whole block, 1 of them between a trunk net and a signal net
     Corner Spacing on M5 at 274.0560 76.3950 274.0800 76.4280: net28772, clknet_6_47__leaf_clk_regs

The marker stayed. An odb session on pass 5's ``5_3_route_check.odb`` read
the wires around it: the trunk runs on M5 at x 274.044 um from y 75.792 to
76.368 um, where a VIA56 takes it up to M6, and ``net28772`` lands a VIA45
at (274.092, 76.476) um, one M5 track east and 108 nm above the trunk's via,
from M4 pieces at y 76.188 and 76.476 um. The marker is the corner between
the trunk's via pad and that via's M5 pad. The same session read
``net28772`` in pass 5's ``5_2_eco.odb``: its wires there are the same as
after the route check, piece for piece.

Cause. The router reads the design from the database at its first command
in a process and keeps that copy for later commands: in pass 5's repair log
it reads the design once (``DRT-0150``), at the ``check_drc`` that ran
before the route. The route that followed therefore worked on the copy, in
which ``net28772`` still had its wires and no obstruction lay, and wrote
the net back as it was. The same holds for pass 4, where the ``check_drc``
after the route, in that process, did not see the marker either. The
reading rests on those logs and on the unchanged wires, and on an older
version of the router's source, which skips reading the design when one is
loaded; the installed version's source was not read.

Commit 2b36bca runs the check before the repair in a process of its own
(``VDC_ROUTE_CHECK_STEP=before``); the repair reads that report, clears the
wires, lays the obstructions and routes, with one router command in its
process, and the check after runs in a third. Pass 6::

   check_drc before: 395 markers on the whole block, 2 of them between a trunk net and a signal net
     Corner Spacing on M5 at 274.0560 76.3950 274.0800 76.4280: net28772, clknet_6_47__leaf_clk_regs
     Lef58EolKeepOut on M4 at 169.5710 20.6160 169.5710 20.6400: net28898, clknet_6_32__leaf_clk_regs
   wires cleared on 2 signal nets: net28772, net28898
   routing obstructions: 2, one a marker
   router: 0 markers
   trunk wires: opcodes and checksum 189840 e4402056ff71facce8c763f34e1d81ce, then 189840 e4402056ff71facce8c763f34e1d81ce
   check_drc check: 392 markers on the whole block, 0 of them between a trunk net and a signal net

The repair's log reads the design once, at its route; the router ended its
first iteration with 11 markers and its last with 0. In pass 6's database
``net28772`` now climbs to M6 east of the trunk, at x 274.332 um, and comes
back down to M5 at (274.092, 76.624) um, 256 nm above the trunk's via, so
its M5 no longer starts beside the trunk's end. Pass 6's sign-off passed
routing (6 of 6). The post-route stage's retry loop (``flow/eco.tcl``,
which clears the wires of nets under router markers and routes again in the
same process) has the same weakness; in this run it did not act, since its
first route left no marker.

Trunk wires after the route stage
---------------------------------

``flow/trials/trunk_wires_kept.tcl`` (one process a database, one thread),
which digests the trunk nets' wires as the route stage does, in name
order::

   trunk wires of build/vdc/5_route.odb: 364 trunk nets, names d0803fec5185bcd8172d1843ecc7b3dd, wires 189840 bf86e26b25ed88a3fa8eb90f386f71b9, FIXED 364
   trunk wires of build/vdc/5_2_eco.odb: 364 trunk nets, names d0803fec5185bcd8172d1843ecc7b3dd, wires 189840 bf86e26b25ed88a3fa8eb90f386f71b9, FIXED 364
   trunk wires of build/vdc/5_3_route_check.odb: 364 trunk nets, names d0803fec5185bcd8172d1843ecc7b3dd, wires 189840 bf86e26b25ed88a3fa8eb90f386f71b9, FIXED 364
   trunk wires of build/vdc/6_final.odb: 364 trunk nets, names d0803fec5185bcd8172d1843ecc7b3dd, wires 189840 bf86e26b25ed88a3fa8eb90f386f71b9, FIXED 364

The first two lines are of pass 3's databases and the last two of pass 4's;
the post-route stage, the route check and the fill left the trunk wires as
the signal route left them. The route check compares the digest around its
own route and stops if it changes; the post-route stage does not.
Pass 5's and pass 6's route checks printed the same trunk digest before
and after their routes (189840 e4402056ff71facce8c763f34e1d81ce); the trial
was not run on pass 5's databases. On pass 6's::

   trunk wires of build/vdc/5_3_route_check.odb: 364 trunk nets, names d0803fec5185bcd8172d1843ecc7b3dd, wires 189840 bf86e26b25ed88a3fa8eb90f386f71b9, FIXED 364
   trunk wires of build/vdc/6_final.odb: 364 trunk nets, names d0803fec5185bcd8172d1843ecc7b3dd, wires 189840 bf86e26b25ed88a3fa8eb90f386f71b9, FIXED 364

So the signed-off layout holds the signal route's trunk wires.

``flow/trials/access_lengths.sh`` on pass 3's final database::

   pin access below M6: 7723 pieces, 613.4 um in all, longest 2.520 um
   pin-access pieces longer than the allowance: 29, 41.8 um in all
     clknet_6_46__leaf_clk_regs M3 2.520 um at (261.648 63.396)
     clknet_6_46__leaf_clk_regs M3 2.250 um at (262.152 68.256)
     clknet_4_10__leaf_g_lane\[1\].u_lane.gated_clk M3 1.890 um at (255.816 49.716)
     clknet_6_41__leaf_clk_regs M3 1.890 um at (272.700 31.626)
     clknet_6_10__leaf_clk_regs M2 1.836 um at (140.472 10.476)

So 29 of the 7,723 pieces that the clock-layer report takes as pin access
are longer than 1 um, up to 2.520 um; none was read one by one.

Read-only sessions
------------------

While the sign-off runs went on, sessions read the build without writing to
its databases: the trials above, ``flow/trials/pin_table.py`` on pass 3's
and pass 4's ``vdc.lef`` (the pin table of the integration notes,
unchanged), ``flow/trials/scan_en_latency.tcl`` at both corners on pass 4's
views (574.3 ps at SS, 345.2 ps at FF, to the asynchronous clear of
``axi_arvalid``), ``drt::check_drc`` on the whole routed database before
and after the post-route stage (pass 3) and on a box around the marker
(pass 3 and pass 4), and an odb session that read the tie cells' places in
pass 4's final database (``_155295_`` at (139.59, 173.07) um, between the
tag memories). On pass 6's build: ``pin_table.py`` on ``vdc.lef`` (the same
table), ``scan_en_latency.tcl`` at both corners (574.3 ps at SS, 345.2 ps at
FF, to the same pin), ``trunk_wires_kept.tcl`` (above), an odb session that
read the wires of ``net28772`` and ``net28898`` in pass 5's and pass 6's
databases, and the layout picture drawn again from pass 6's final database
(section Layout).

CI
--

``.ci/run`` on a fresh clone of 6b91562 with an empty HOME (``FLOW_HOME``
and ``PYTHON_EXE`` passed on) and 8 threads passed in 26 min 42 s, beside
pass 3's post-route stages on 12 threads (lock N/A in a clone with no lock
folder beside it; design, bench, coverage, mutants, placement, the floorplan
checks, the scan check, exceptions, constrained and sdc pass). The commits
after it change only the post-route stages, which CI does not run, and
records. ``.ci/run`` on a fresh clone of 49335d3, with only a four-thread
routing trial in a scratch session beside it, passed in 19 min 31 s. That
trial (net28772 laid again under a 1 um square M5 obstruction round the
marker, on a copy of pass 5's database) had not ended its pin access after
20 minutes and was stopped, so it gave no result.

``.ci/run`` on a fresh clone of 76d42ff, the same way, beside the release
sign-off, passed in 33 min 51 s (lock N/A). On a fresh clone of 2e4abce,
which changes only records and documents after 76d42ff, with nothing else
running, it passed in 21 min 5 s (lock N/A).

Layout
------

.. image:: release_1_2.png

The final database, cropped to the die and the legend: the ten SRAMs in
blue, registers coloured by unit as the legend gives, other cells grey,
drawn by ``flow/layout_boxes.tcl`` and ``runs/readme_picture.py``.
The picture, drawn again from pass 3's and from pass 6's final databases at
900 pixels, is the same file byte for byte as the one drawn from the first
pass: the tie cells lie below a pixel, and the picture draws cells, not
wires.
