Release 1.1 run
===============

``make signoff VDC_THREADS=12`` from a clean clone of commit 06275c6, build
folder ``/var/cache/vdc/rel11`` (empty at the start; the machine had been
replaced, so no earlier build was left), from 04:01 to 06:07 (2 h 6 min).
Every stage ran from its inputs, and the clone was not changed while it ran.
Beside it, for its first 11 minutes, a dry run of ``make -j2 ci`` on 3
threads ran from another clone in another build folder (section CI). An
earlier attempt of this run from commit bcee9df (whose stage inputs are
those of 06275c6) was stopped by a machine restart in its sign-off run;
every stage figure it had printed up to then is the one below.

``make signoff`` ended with exit status 0. Its sign-off run said::

   SIGNOFF PASS vdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both rule reports and the project's checks passed (section Project's checks
and rule reports).

The pending list was then brought to the run's misses (commit cf714c4, which
takes the ``clock_layers`` row out of ``signoff/pending``, brings the
overflow row's wording to this run, and writes ``runs/signoff.csv`` from
this run's ``--record``; it also changes two trial scripts outside the
flow). The clone was moved to that commit with ``git pull``, and ``signoff
run signoff/vdc.toml --release --out build/signoff/vdc-release`` ran on the
same build (section Release sign-off). No stage input differs between
06275c6 and cf714c4, so the build is the one that cf714c4 makes.

Stages
------

Functional mode at SS with the flow's constraints; setup and hold in ps,
TNS in ns. The end times are those of each stage's database:

======================== ======= ======== ======== ======= ==============================
stage                    ended   setup    TNS      hold    other
======================== ======= ======== ======== ======= ==============================
synthesis                04:02                             86,436 cells in sign-off's
                                                           count
floorplan, scan          04:04                             16 chains
placement, repaired      04:16   -18.4    -1.27    n/a     87,171 cells, 50.7%
clock tree, hold repair  04:25   -19.9    -0.41    +10.8
global route, repaired   04:36   -23.7    -0.25    +9.9    3,817 edges over before repair,
                                                           3,856 after; database MD5
                                                           ff929f80..., that of the
                                                           release 1.0 run repeated
                                                           (``release_1b.rst``)
trunk route              04:42                             338 trunk nets alone, M2-M5
                                                           closed except 2,295 pin
                                                           windows; 0 markers; 6 nets
                                                           with pieces below M6
trunk repair             04:48                             those 6 nets again with their
                                                           own 48 windows, the rest held;
                                                           0 markers, 0 nets left
signal route             05:13                             22 min 31 s, 937,173 guides
                                                           restored, 0 markers after 8
                                                           passes (32,097 in the first);
                                                           trunk wires unchanged
post-route repair        05:25   +1.5              +6.7    extracted: -23.7 before, hold
                                                           -8.2 before; 17 cells added,
                                                           69 cells to SLVT, no later
                                                           capture clock; route of 31
                                                           nets, 0 markers
fill, GDS                05:26
hand-off views           05:31                             the set of ``make views``
sign-off (``--record``)  06:01                             then rule reports and own checks
======================== ======= ======== ======== ======= ==============================

The route stage's checks printed, in its three logs
(``5_route_trunks.log``, ``5_route_trunk_repair.log``, ``5_route.log``)::

   trunk route: 0 unrouted trunk nets, 0 other nets with wires, router violations: 0
   trunk nets with pieces below M6 away from their pins: 6
   trunk repair: 0 unrouted trunk nets, 0 with pieces below M6 away from their pins, router violations: 0; held trunk wires 178185 55b1d8ab12f7e56a97c958979ac3bf2c, then 178185 55b1d8ab12f7e56a97c958979ac3bf2c
   trunk wires held as FIXED: 338 nets, opcodes and checksum 182181 a31213984ac18282f4720dc9e172e139
   trunk wires after the signal route: opcodes and checksum 182181 a31213984ac18282f4720dc9e172e139, 338 FIXED
   router violations: 0

These are the figures of the earlier attempt from bcee9df, line for line,
and those of the trial on the repeated release run's global route at 3
threads for the trunk steps (``clock_layers.rst``, sixth attempt). The
routed database ``5_route.odb`` has MD5 2b965ade2e3a6347cdfa90e4ae316adc.

Trunk wires after the route stage. ``flow/trials/trunk_wires_kept.tcl``,
run after the sign-off run on the routed, post-route and final databases
(one process each, one thread), takes the trunk nets in name order and
digests their wires as the route stage does::

   trunk wires of build/vdc/5_route.odb: 338 trunk nets, names ddda9233d09f488e98281a5ed0f2629c, wires 182181 62742e29c28c7bc14e9e13027bf7e356, FIXED 338
   trunk wires of build/vdc/5_2_eco.odb: 338 trunk nets, names ddda9233d09f488e98281a5ed0f2629c, wires 182181 62742e29c28c7bc14e9e13027bf7e356, FIXED 338
   trunk wires of build/vdc/6_final.odb: 338 trunk nets, names ddda9233d09f488e98281a5ed0f2629c, wires 182181 62742e29c28c7bc14e9e13027bf7e356, FIXED 338

The post-route stage's incremental route and the fill left the trunk wires
as the signal route left them (the checksum differs from the route log's
only by the net order). The flow itself does not compare them after the
route stage; the clock-layer report on the final database is the check
that it runs.

What moved. The global route is the release 1.0 run's, so its overflow
(3,856 edges) and congestion map are unchanged; the trunks take their
tracks only in detailed routing. Against release 1.0 the final wire is
881,566 um (884,052), vias 1,062,324 (1,089,467), and M6 carries
100,041 um. Setup at SS on extracted parasitics before the post-route
repair is -23.7 ps (-29.3 in release 1.0), so the signals that lost M6
tracks to the trunks did not make the worst paths worse. After the repair
the worst setup path at SS runs from a tag memory's read data
(``u_bank[0].u_tag.u_macro/rd_out[16]``) into
``u_tag_pipe.compare_tag[105]`` (+1.52 ps); in release 1.0 it was a request
path into ``u_request.group_line[101]`` (+0.76 ps). Hold at FF is worst on
a scan input (``u_crossbar.lane_line[891]``, +6.7 ps).

Sign-off in ``make signoff``
----------------------------

``signoff run signoff/vdc.toml --record`` with ``signoff/pending`` of
06275c6 (the project's rows ``clock_layers`` and ``gr_overflow``, neither a
check of ``signoff``) said SIGNOFF PASS, 28 passed. Figures of this run
(``build/signoff/vdc-make/report.json``):

- setup at SS +1.52 ps (``u_bank[0].u_tag.u_macro/rd_out[16]`` to
  ``u_tag_pipe.compare_tag[105]``), TT +110.7 ps, FF +158.9 ps; hold
  +8.8 ps at SS, +8.5 ps at TT, +6.7 ps at FF, the same in shift mode; scan
  shift setup +4.65 ns at SS;
- clocks 16 of 16: slew at TT 45.5 ps (limit 60), port-register skew
  23.4 ps at SS (limit 47.2), mean arrival of ``clk`` 348.8 ps at SS,
  252.8 ps at TT, 200.3 ps at FF, of ``hclk`` 79.0 ps at SS and 44.8 ps at
  FF; clock skew 67.3 ps in sign-off's figure;
- electrical: 0 pins over at any corner in either mode, worst slew 302 ps
  at SS (limit 320), worst capacitance 20.2 fF (limit 23.04);
- IR drop VDD 1.25% (8.76 mV), VSS 1.14% (7.98 mV), both at the west tag
  memory; power 130.0 mW at TT on the workload, 84.9 mW of it in the
  memories (30.9 mW from their Liberty views, 54.0 mW assumed by the
  specification), 45.1 mW in the standard cells;
- routing: 0 violations, 0 shorts, 0 opens of 97,743 signal nets, 0 nets
  above M7, 881,566 um of wire; DRC 0 on the 101 of 504 windows that the
  deck runs; LVS 7 of 7;
- bench 16 of 16, hit latency 12, 3,600 vertices in 1,200 cycles at 3
  lanes; coverage lines 100%, branches 99.74%; mutants 100%, control 95%;
  gate-level simulation 24 of 24; equivalence 6 of 6; rtl 7 of 7;
- size: 86,436 cells in sign-off's count of the synthesized netlist, 96,149
  standard cells placed in the final database; die 49,224 um2.

The trunk wires stay FIXED wiring in the final database and its DEF. The
sign-off's extraction (parasitics 3 of 3), LVS (7 of 7) and routing checks
read them as routed nets, and so did the views' extraction and the timing
models, whose check against the flat netlist passed (section Project's
checks and rule reports).

Release sign-off
----------------

``signoff run signoff/vdc.toml --release --out build/signoff/vdc-release``
on the same build, with ``signoff/pending`` of cf714c4 (the project's
``gr_overflow`` row only), from 06:08:22 to 06:37:19 (29 min)::

   PASS  slack        42 of 42 items passed, 915 s
   PASS  clocks       16 of 16 items passed, 1492 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS vdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ended with exit status 0. Every check of the ``make signoff`` run passed
again, and ``record``, which ``--release`` adds, compared the figures with
``runs/signoff.csv`` of cf714c4 (written from this run's ``--record``).

Project's checks and rule reports
---------------------------------

``make checks`` inside ``make signoff`` (``CHECKS PASS``)::

   RESET_X PASS: control outputs known in 948 clk and 357 hclk samples after reset
   SCAN_SHIFT PASS: 16 chains, 12777 flops, 911 shift cycles at 100 MHz, every bit at scan_out after its chain length
   SKEW PASS clk slow: skew 69.3 ps over 12700 sinks, latency 321.3 to 390.6 ps, 1942 tree buffers, limit 80.0 ps
   SKEW INFO hclk slow: skew 8.0 ps over 87 sinks, latency 79.2 to 87.2 ps, 9 tree buffers
   SKEW PASS clk fast: skew 43.2 ps over 12700 sinks, latency 190.2 to 233.4 ps, 1942 tree buffers, limit 80.0 ps
   SKEW INFO hclk fast: skew 7.1 ps over 87 sinks, latency 43.2 to 50.3 ps, 9 tree buffers
   SLVT PASS: 5786 of 96149 standard cells are SLVT (6.02%, limit 32%) in build/vdc/6_final.odb
   OUTLINE PASS: utilization and aspect at the start of placement within bounds, outline of build/vdc/6_final.odb recorded
   MODEL_CHECK PASS: the slow and fast timing models of build/vdc/views match the flat netlist

The model check's largest judged difference is 1.8 ps at SS and 1.5 ps at
FF (``axi_araddr[18]``, clock-to-output), against its 5 ps tolerance; its
output hold figure, shown and not judged, is largest on ``scan_out[4]``
(37.2 ps at SS, 19.1 ps at FF). The scan view check: ``SCAN_VIEW PASS: 16
chains, 12777 flops, the same cells in the same order as
build/vdc/views/vdc.v``.

Rule reports, both PASS::

   PASS: no block shape on reserved M7 tracks in build/vdc/6_final.odb
   PASS: all trunk wire of 338 nets on M6-M7 apart from pin access in build/vdc/6_final.odb

The clock-layer report's listing (``clock_layers.rpt``)::

   clock nets: 338 trunk, 1631 leaf; trunk layers M6 M7, pin access within 1.0 um
   trunk wire by layer:
     M2        78.1 um
     M3       182.2 um
     M4       199.1 um
     M5       143.1 um
     M6      7358.0 um
     M7      7185.7 um
   pin access below M6: 7452 pieces, 602.5 um in all, longest 2.448 um

The report counts a trunk piece below M6 as pin access when its gap to a
pin of its own net is at most 1 um, whatever the piece's length; the
allowance is unchanged. ``flow/trials/access_lengths.sh`` on the final
database (after the release sign-off) lists the pin-access pieces longer
than 1 um (the ten longest; five are shown here)::

   pin-access pieces longer than the allowance: 26, 37.3 um in all
     u_crossbar.g_lane\[0\].g_quarter\[2\].line_clk M4 2.448 um at (125.277 65.472)
     clknet_3_3_0_u_crossbar.g_lane\[2\].g_quarter\[0\].line_clk M3 1.980 um at (35.784 59.886)
     clknet_6_13__leaf_clk_regs M3 1.890 um at (84.492 17.766)
     clknet_4_1__leaf_g_lane\[0\].u_lane.gated_clk M3 1.869 um at (55.872 43.686)
     clknet_4_7__leaf_g_lane\[2\].u_lane.gated_clk M3 1.800 um at (99.396 105.606)

So 26 of the 7,452 pieces that the report takes as pin access are longer
than 1 um (up to 2.448 um), each within 1 um of a pin of its own net. The
five longest were read with ``flow/trials/trunk_pieces.tcl`` (its list made
from the lines above, as the trial's header says). Each joins two pins of
its net that lie about 2 um apart without going up to M6: a lane quarter's
clock gate output (GCLK) to the first buffer 2.4 um east on M4; a buffer's
output to the next buffer's input 2 um north on M3; and three M3 runs from
a pin's via stack to a leaf buffer's input in the next row, beside the same
net's M6 and M7 run. The other 21 were not read; the report passes all 26
by its definition.

Read-only sessions after the run
--------------------------------

After the sign-off run, while the release sign-off ran, sessions read the
build without writing to its databases: ``flow/trials/trunk_wires_kept.tcl``
(above), ``flow/layout_boxes.tcl`` with ``runs/readme_picture.py`` for the
picture below, ``flow/trials/pin_table.py`` on ``vdc.lef`` (the pin table
of the integration notes, unchanged) and ``flow/trials/scan_en_latency.tcl``
at both corners (461 ps at SS, 296 ps at FF, to a lane's clock gate).

CI
--

``make -j2 ci VDC_THREADS=3`` on a fresh clone of 06275c6 with an empty
HOME, beside this run's first stages on 12 threads, passed in 11 min 22 s
(lock N/A in a clone with no lock folder beside it; design, bench,
coverage, mutants, placement, the floorplan checks, the scan check,
exceptions, constrained and sdc pass). After the release sign-off,
``.ci/run`` itself (it installs its packages and runs the same on 8
threads), on a fresh clone of cf714c4 with an empty HOME and nothing else
running, passed in 11 min 44 s (``history.rst``, CI timings).

Layout
------

.. image:: release_1_1.png

The final database, cropped to the die and the legend: the ten SRAMs in
blue, registers coloured by unit as the legend gives, other cells grey,
drawn by ``flow/layout_boxes.tcl`` and ``runs/readme_picture.py``.
