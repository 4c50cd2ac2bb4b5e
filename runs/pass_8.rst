Eighth pass
===========

One ``make signoff VDC_THREADS=12`` from a clean clone of commit 028c355
(the result register at its pins, fan-out trees on nets of more than 128
loads, wide clock leaves cut and no M6 rule on the trunks; trials in
``place_5.rst``), with the build folder under ``/var/cache/vdc/release9``.
It started at 20:09 and ended at 00:16 (4 h 7 min) without a stop; its
exit status is 2 because the rule reports and the project's checks failed
(below). Other work on the
machine: until 20:51 the placement and tree trials of ``place_5.rst`` and a
detailed route of one of them (stopped at its second pass, no result), a CI
dry run of a29fccc on 3 threads (21:31 to 21:56, passed), the scan_en
latency script on the seventh pass's views, and from 22:41 the clock-layer
listing on this pass's routed database and the capture-clock trial below,
on 1 to 2 threads.

Stages
------

Functional mode at SS with the flow's constraints; setup and hold in ps,
TNS in ns:

======================== ======= ======== ======== ======= ==============================
stage                    ended   setup    TNS      hold    other
======================== ======= ======== ======== ======= ==============================
synthesis                20:13                             86,446 cells (``synth_stat``)
floorplan, scan          20:16
global placement         20:33                             16 chains, 12,777 flops
placement, repaired      20:46   -18.4    -1.27    n/a     87,171 cells, 50.7%; result
                                                           register box; 52 fan-out trees,
                                                           1,702 buffers
clock tree, hold repair  21:05   -19.9    -0.41    +11.2   1,897 tree buffers, 19 roots;
                                                           10 wide leaves cut with 32
                                                           buffers; 6,006 hold buffers
global route, repaired   21:26   -53.9    -0.22    +9.7    3,823 edges over before repair,
                                                           4,041 after; 180 hold buffers
detailed route           22:23                             eight passes, 0 markers
post-route repair        22:52   -5.5              +5.7    extracted: -37.1 before, hold
                                                           -5.0 before; slew 4 -> 0
======================== ======= ======== ======== ======= ==============================

Placement and tree match the trials of ``place_5.rst`` figure for figure.
Global placement took 17 minutes against 10 in the seventh pass, because the
trials ran beside it.

Global route
------------

The worst path after the global route's repair runs from the queue's
``from_push`` register into the chip enable of data memory
``u_bank[1].u_data[3]`` (-53.9 ps), through two buffer chains of the
electrical repair (nets under 128 loads, which get no tree). Global route
overflowed by 3,823 edges before its repair and 4,041 after, against 3,638
and 3,835 in the seventh pass; a trial with the result register at its pins
and no fan-out trees had 3,478 and 3,633 (``place_5.rst``), so the trees'
1,702 buffers cost about 400 edges. Design review R4 stays open.

Detailed route
--------------

Markers after each pass, 52 min 36 s on 12 threads, peak 19.9 GB::

   pass      0       1      2      3    4   5   6   7
   markers   24,937  5,359  4,208  112  16  6   6   0

Post-route stage
----------------

On extracted parasitics (``5_2_eco.rpt``)::

                                  before   repaired
   setup slow wns (ps)             -37.1       -5.5
   hold fast wns (ps)               -5.0        5.7
   max slew violators slow             4          0
   instances                      101844     101862
   cells added: 18
   cells moved to SLVT: 165
   SLVT share: 5.92%
   nets to route: 32

The SLVT swap moved 165 cells in its first round (60 failing endpoints,
worst -5.5 ps) and none in its second (3 failing). The incremental route of
the 32 nets ended with no marker (263 after its first pass, then 10, 9 and
0), in 17 min 30 s. The three endpoints left failing at the flow's estimate:
``u_queue.candidate_info[63]`` (-5.5 ps) and ``[59]`` (-3.0 ps), from
``u_queue.head[18]``, and ``u_mshr.inval_set[1]`` (-2.7 ps).

Sign-off
--------

``signoff run signoff/vdc.toml --record`` in ``make signoff``
(``build/signoff/vdc-make``), 23:02 to 00:04, with the seventh pass's rows in
``signoff/pending``::

   SIGNOFF FAIL vdc (not signed off): 26 passed; failed: clocks; open: slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

- Slack: setup -5.543 ps at SS in functional mode, 3 of 26,817 endpoints,
  0.011 ns in all, worst ``u_queue.head[18]`` into
  ``u_queue.candidate_info[63]`` (the queue's head check into the release
  candidate), the same three endpoints as the post-route stage's estimate.
  The ``vo_ready`` family, 39 failing endpoints in the seventh pass, passes:
  the port's setup figure in the timing model check is 73.4 ps at SS. TT
  +117.7 ps, FF +162.3 ps. Hold passes at every corner and in both modes,
  worst +3.05 ps (SS, ``scan_in[14]``), +5.15 ps at FF. The shift mode
  passes (setup +4.65 ns).
- Clocks: every item passes, and the check fails only on the pending row
  that the seventh pass left ("nothing fails under the pending row
  vdc:clocks: remove the row"). Clock slew at TT is 44.6 ps against 60 ps
  (75.9 ps in the seventh pass), port skew 22.6 ps at SS against 47.2 ps.
- Routing 0 violations; LVS 7 of 7; DRC 0 violations on the 101 of 504
  windows that the deck runs; electrical 0 pins over at any corner (worst
  slew 304 ps at SS against 320); IR drop VDD 1.252% (8.76 mV), VSS 1.140%
  (7.98 mV), at the west tag memory; power 130.1 mW at TT on the
  testbench's workload (84.9 mW of it in the memories); bench, mutants,
  coverage, gate-level simulation, equivalence and the comparison with the
  RTL pass as before.
- Figures recorded in ``runs/signoff.csv`` (``--record``): 96,160 placed
  cells, 884,177 um of wire, SLVT 5.92%.

With ``signoff/pending`` set to this pass's misses (slack, and the
project's clock-layer report and skew check), the verdict on this build
would be SIGNOFF OPEN only if nothing else changed; that second run was not
made in this session.

Project checks and rule reports
-------------------------------

- Reserved tracks: PASS. Clock layers: FAIL, 70 pieces (below).
- Reset (four-state), scan shift through all 16 chains (12,777 flops, 911
  cycles), SLVT share (5.92%), outline (48.14%, 1.601) and the timing
  models (slow and fast within 5 ps of the flat netlist on every judged
  figure) pass.
- Skew: FAIL at SS, 85.0 ps over 12,700 sinks against 80 ps (latency 325.3
  to 410.4 ps); FF 50.6 ps passes. The latest sink is
  ``u_crossbar.lane_line[1508]``, a register of the leaf that the wide-leaf
  cut split into seven groups: the cut puts a buffer level under the old
  leaf buffer, so its registers arrive one buffer later than the rest. The
  seventh pass's skew was 68.2 ps. The cut that fixed the clock slew thus
  cost the skew target; a cut that gives each group a buffer beside the old
  leaf buffer, fed from the same net, would keep the level count, and has
  not been tried.

scan_en latency, from ``flow/trials/scan_en_latency.tcl`` on this pass's
views (no derates, ideal clocks, outside any make target): the worst
scan-enable check ends at lane 1's clock gate, reached 479.3 ps after the
pin at SS and 313.8 ps at FF (2,732.0 and 1,915.6 ps on the seventh pass's
views, where the electrical repair had buffered ``scan_en`` as a chain of
22 buffers). The latest pin is at most the difference of the setup times
later than that.

Clock wire off M6 and M7
------------------------

``flow/trials/clock_layers_all.sh`` on the routed database
(``5_route.odb``), every piece listed::

   FAIL: 348 trunk nets, 70 trunk pieces off M6-M7 away from pins, 0 unrouted trunks
   pieces 70 nets 40
   by layer {'M5': 55, 'M4': 10, 'M3': 4, 'M2': 1}
   length: <0.25 44  0.25-1 16  >=1 10 total um 71.0
   y bands of 20 um [(0, 3), (20, 2), (40, 24), (60, 32), (80, 8), (140, 1)]
   tree {'regs': 11, 'lane': 50, 'clk top': 9}

Against 165 pieces (135.7 um) in the seventh pass and 102 when that pass's
trunks were laid again without the rule (``clock_layers.rst``). 56 of the 70
lie between y 40 and 80 um, the lane band, and 44 are shorter than 0.25 um,
the landings of via stacks where a trunk leaves M6 for M4 or M5.

Capture-clock trial
-------------------

``flow/trials/capture_skew.tcl`` (not part of the flow) took the repaired
database of the post-route stage with the route's SPEF and gave each register
that still failed setup at SS a BUFx4 between its leaf net and its clock pin,
where its hold at FF and the paths that it launches left room (15 and 25 ps).
All three qualified (hold at FF 31.9, 22.0 and 18.0 ps; launched paths 724.5,
723.3 and 149.5 ps). The timing after the change gave -22.7 ps and 59
failing endpoints, but the three changed leaf nets kept the parasitics of
their routed wires, which no longer match them, and the new nets had none,
so the figure does not show what the change does; it was not read further.
A step of this kind needs the changed nets routed and extracted again before
it is judged.

Layout
------

.. image:: pass_8.png

The final database, registers coloured by unit as the legend gives, other
cells grey. The result register sits in its box at the ``vo_`` pins (east
edge, just under the memory row); the skid entries stay along the east edge
below it.
