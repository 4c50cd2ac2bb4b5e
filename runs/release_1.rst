Release run
===========

``make signoff VDC_THREADS=12`` from a clean clone of commit 045e1af, build
folder ``/var/cache/vdc/release11`` (empty at the start; the machine had been
replaced, so no earlier build was left), from 09:37:54 to 13:08:27 (3 h 31
min), with nothing else running on the machine except the short read-only
sessions named below. Every stage ran from its inputs, and the clone was not
changed while it ran. ``make signoff`` ended with exit status 2: its sign-off
run said SIGNOFF FAIL, only on the pending row ``vdc:slack``, under which
nothing failed any more, and the clock-layer report failed.

The pending list was then brought to the run's misses (commit 079ba67, which
changes ``signoff/pending`` only), the clone was moved to that commit with
``git pull --ff-only``, and ``signoff run signoff/vdc.toml --release --out
build/signoff/vdc-release`` ran on the same build (section Release sign-off).
No stage input differs between 045e1af and 079ba67, so the build is the one
that 079ba67 makes.

The routed database (``5_route.odb``) is byte for byte that of an earlier
attempt of this run from 86c6d09, which was stopped by a machine restart in
its post-route stage, and every stage figure before the post-route stage is
that of the ninth pass (``pass_9.rst``): the flow repeats exactly at 12
threads.

Stages
------

Functional mode at SS with the flow's constraints; setup and hold in ps,
TNS in ns. The end times are those of each stage's database:

======================== ======= ======== ======== ======= ==============================
stage                    ended   setup    TNS      hold    other
======================== ======= ======== ======== ======= ==============================
synthesis                09:40                             86,446 cells
floorplan, scan          09:52                             16 chains, 12,775 flops swapped
placement, repaired      10:00   -18.4    -1.27    n/a     87,171 cells, 50.7%
clock tree, hold repair  10:13   -19.9    -0.41    +10.8
global route, repaired   10:29   -23.7    -0.25    +9.9    3,817 edges over before repair,
                                                           3,856 after
detailed route           11:22                             48 min 56 s, 0 markers
post-route repair        11:50   +0.8              +6.3    extracted: -29.3 before, hold
                                                           -6.8 before; 205 cells to SLVT;
                                                           8 registers on a later clock (5
                                                           buffers); route of 43 nets, 0
                                                           markers
fill, GDS                11:53
hand-off views           12:02                             the set of ``make views``
sign-off (``--record``)  12:58                             then rule reports and own checks
======================== ======= ======== ======== ======= ==============================

The post-route stage's report, the capture step of commit 86c6d09
(``eco_3.rst``): all eight registers that failed setup at SS after the SLVT
swaps got a later clock, ``u_mshr.inval_set[1]`` among them (setup -5.1 ps,
hold at FF 68.9 ps on its data pin, 14.8 ps on its scan input, which the
hold repair then covered). This is the result of the stage's trial on the
ninth pass's routed database (``eco3b`` in ``runs.rst``), line for line.

Sign-off in ``make signoff``
----------------------------

``signoff run signoff/vdc.toml --record`` with ``signoff/pending`` of
045e1af (rows ``vdc:slack`` and the project's ``clock_layers``)::

   FAIL  slack        42 of 43 items passed, 1378 s
           fail pending/*: nothing fails under the pending row vdc:slack: remove the row
   SIGNOFF FAIL vdc (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every timing item of the slack check passes; the one failed item is the
stale pending row. Figures of this run (``build/signoff/vdc-make/report.json``):

- setup at SS +0.763 ps (``u_request.g_port[2].index[24]`` into
  ``u_request.group_line[101]``), TT +114.2 ps, FF +161.3 ps; hold +9.0 ps
  at SS, +9.1 ps at TT, +6.3 ps at FF, the same in shift mode; scan shift
  setup +4.65 ns at SS;
- clocks 16 of 16: slew at TT 44.6 ps (limit 60), port-register skew 22.9 ps
  at SS (limit 47.2), mean arrival of ``clk`` 349.2 ps at SS, 253.2 ps at TT,
  200.6 ps at FF, of ``hclk`` 78.8 ps at SS and 44.6 ps at FF;
- electrical: 0 pins over at any corner in either mode, worst slew 303.9 ps
  at SS (limit 320), worst capacitance 20.5 fF (limit 23.04);
- IR drop VDD 1.25% (8.76 mV), VSS 1.14% (7.98 mV), both at the west tag
  memory; power 130.1 mW at TT on the workload, 84.9 mW of it in the
  memories (30.9 mW from their Liberty views, 54.0 mW assumed by the
  specification), 45.1 mW in the standard cells;
- routing: 0 violations, 0 shorts, 0 opens of 97,748 signal nets, 0 nets
  above M7, 884,052 um of wire; DRC 0 on the 101 of 504 windows that the
  deck runs; LVS 7 of 7;
- bench 16 of 16, hit latency 12, 3,600 vertices in 1,200 cycles at 3 lanes;
  coverage lines 100%, branches 99.74%; mutants 100%, control 95%;
  gate-level simulation 24 of 24; equivalence 6 of 6;
- size: 86,436 cells in sign-off's count of the synthesized netlist, 96,154
  standard cells placed in the final database; die 49,224 um2.

Release sign-off
----------------

``signoff run signoff/vdc.toml --release --out build/signoff/vdc-release``
on the same build, with ``signoff/pending`` of 079ba67 (the project's
``clock_layers`` row only), started 14:12:16::

   PASS  slack        42 of 42 items passed, 1774 s
   PASS  clocks       16 of 16 items passed, 3092 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS vdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ended at 15:07:31 (55 min) with exit status 0. Every check of the
``make signoff`` run passed again with the same figures, and ``record``,
which ``--release`` adds, compared them with ``runs/signoff.csv``.

Project's checks and rule reports
---------------------------------

``make checks`` inside ``make signoff`` (``CHECKS PASS``)::

   RESET_X PASS: control outputs known in 948 clk and 357 hclk samples after reset
   SCAN_SHIFT PASS: 16 chains, 12777 flops, 911 shift cycles at 100 MHz, every bit at scan_out after its chain length
   SKEW PASS clk slow: skew 70.5 ps over 12700 sinks, latency 321.2 to 391.7 ps, 1947 tree buffers, limit 80.0 ps
   SKEW PASS clk fast: skew 41.1 ps over 12700 sinks, latency 190.4 to 231.5 ps, 1947 tree buffers, limit 80.0 ps
   SLVT PASS: 5922 of 96154 standard cells are SLVT (6.16%, limit 32%) in build/vdc/6_final.odb
   OUTLINE PASS: utilization and aspect at the start of placement within bounds, outline of build/vdc/6_final.odb recorded
   MODEL_CHECK PASS: the slow and fast timing models of build/vdc/views match the flat netlist

The model check's largest judged difference is 1.8 ps at SS and 1.4 ps at
FF (``axi_araddr[18]``, clock-to-output), against its 5 ps tolerance. The
scan view check: ``SCAN_VIEW PASS: 16 chains, 12777 flops, the same cells in
the same order as build/vdc/views/vdc.v``.

Rule reports: reserved tracks PASS; clock layers FAIL::

   PASS: no block shape on reserved M7 tracks in build/vdc/6_final.odb
   FAIL: 338 trunk nets, 81 trunk pieces off M6-M7 away from pins, 0 unrouted trunks in build/vdc/6_final.odb

``flow/trials/clock_layers_all.sh`` on the final database::

   pieces 81 nets 47
   by layer {'M5': 63, 'M3': 5, 'M4': 13}
   length: <0.25 60  0.25-1 13  >=1 8 total um 44.0
   y bands of 20 um [(0, 6), (20, 2), (40, 25), (60, 32), (80, 14), (100, 2)]
   tree {'lane': 58, 'clk top': 10, 'regs': 13}

The same pieces as in the ninth pass: the clock tree and the routes before
the post-route stage are the same, and the stage's five capture buffers
added no stray piece.

Read-only sessions beside the run
---------------------------------

While the run went on, three short sessions read its databases without
writing to them: ``flow/trials/extracted_timing.tcl`` on ``4_cts.odb`` (a
test of the new trial script on 3 threads; it stopped with an error, as it
should on a database with no routed wire), and after the run the layout
picture, the clock-layer listing above, ``flow/trials/pin_table.py`` and
``flow/trials/scan_en_latency.tcl``, whose figures are in the integration
notes.

Layout
------

.. image:: release_1.png

The final database, registers coloured by unit as the legend gives, other
cells grey, drawn by ``flow/layout_boxes.tcl`` and ``flow/layout_image.py``.
