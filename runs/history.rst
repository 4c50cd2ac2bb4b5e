Project history kept from the README
====================================

This record holds the history, the release 1.0 figures and the notes that
the README carried up to release 1.0 and the tenth pass. They were moved here
so that the README keeps only the current release's figures. Every figure is
as the README gave it, with the run named there.

Release 1.0 targets and results
-------------------------------

``signoff run signoff/vdc.toml --release`` on the release run's build says
**SIGNOFF PASS** (29 checks pass, 5 not applicable), and release 1.0 is
made. The project's clock-layer rule report still fails and global route
still overflows; both stay open (below). The figures below come from
``release_1``, the release run (``runs/release_1.rst``): ``make signoff`` on 12
threads from a clean clone of commit 045e1af into an empty build folder,
then ``signoff run signoff/vdc.toml --release`` on its build from commit
079ba67, which differs from 045e1af only in ``signoff/pending``. The sign-off
inside ``make signoff`` said SIGNOFF FAIL on one item only: the pending row for
setup slack, under which nothing failed any more (every timing item passed).
Other runs are named where they are used (see ``runs/runs.rst``).

On a replaced machine, ``make signoff`` from a clean clone of commit 86e879f
(release 1.0 with its documents) into an empty build folder said
**SIGNOFF PASS** itself (28 checks pass), with every figure of the release
run unchanged, and ``--release`` on its build passed too (``release_1b``,
``runs/release_1b.rst``). The current flow (commit 4a3b6b6 onward) lays the
clock trunks with M7 guides beside their M6 guides; its tenth pass also says
SIGNOFF PASS, with the figures of the release run except those listed in
section After release 1.0 (``pass_10``, ``runs/pass_10.rst``).

+--------------------------+----------------------------+--------------------------------------------------------------+---------------+
| target                   | specification              | measured                                                     | run           |
+==========================+============================+==============================================================+===============+
| core clock at SS, 0.63   | 943 ps                     | setup +0.76 ps in functional mode at sign-off, no endpoint   | ``release_1`` |
| V, 100 C                 |                            | failing (worst ``u_request.group_line[101]``; -5.0 ps on 1   |               |
|                          |                            | endpoint in ``pass_9``). TT +114.2 ps, FF +161.3 ps          |               |
+--------------------------+----------------------------+--------------------------------------------------------------+---------------+
| core clock by stage      | 943 ps                     | -18.4 ps after placement, -19.9 ps after the tree, -23.7 ps  | ``release_1`` |
|                          |                            | after global route and its repair, -29.3 ps on extracted     |               |
|                          |                            | parasitics, +0.8 ps after the post-route stage (205 cells to |               |
|                          |                            | SLVT, 8 registers on a later clock)                          |               |
+--------------------------+----------------------------+--------------------------------------------------------------+---------------+
| scan shift               | 100 MHz                    | setup +4.65 ns at SS and hold +9.0 ps at SS in ``shift``     | ``release_1`` |
|                          |                            | mode                                                         |               |
+--------------------------+----------------------------+--------------------------------------------------------------+---------------+
| hold                     | 0 ps at FF                 | +6.3 ps at FF; worst at any corner +6.3 ps (FF), met in both | ``release_1`` |
|                          |                            | modes                                                        |               |
+--------------------------+----------------------------+--------------------------------------------------------------+---------------+
| uncertainty, port        | 28/8 ps, 380/500/1250 ps,  | constraints pass (sdc 21 of 21, constrained 19 of 19,        | ``release_1`` |
| budgets, derates         | 5%                         | exceptions 3 of 3)                                           |               |
+--------------------------+----------------------------+--------------------------------------------------------------+---------------+
| outline and start        | 1.6:1, 48%, die at most    | 1.601, 48.14% at the start of placement (die 279.442 x       | ``release_1`` |
| utilization              | 49,250 um2                 | 176.151 um, 49,224 um2; core 275.346 x 171.990 um)           |               |
+--------------------------+----------------------------+--------------------------------------------------------------+---------------+
| size                     | 90,000 cells planned, at   | 86,436 in sign-off's count of the synthesized netlist,       | ``release_1`` |
|                          | most 135,000               | 87,171 placed                                                |               |
+--------------------------+----------------------------+--------------------------------------------------------------+---------------+
| signal layers, supply    | M1 to M7, M8 and M9        | 0 nets above M7, 0 supply nets above M9                      | ``release_1`` |
| layers                   |                            |                                                              |               |
+--------------------------+----------------------------+--------------------------------------------------------------+---------------+
| global route overflow    | none                       | 3,856 edges (3,817 before repair). The router's extra        | ``release_1`` |
|                          |                            | iterations reach 0 only by detours that took setup at SS     |               |
|                          |                            | from -44.9 to -443.7 ps in an earlier trial                  |               |
|                          |                            | (``runs/route_6.rst``), so the flow does not use them;       |               |
|                          |                            | design review R4 stays open                                  |               |
+--------------------------+----------------------------+--------------------------------------------------------------+---------------+
| detailed route           | clean                      | 0 markers after 49 min, and 0 after the post-route stage's   | ``release_1`` |
|                          |                            | incremental route of 43 nets; routing 0 violations, 0        |               |
|                          |                            | shorts, 0 opens of 97,748 signal nets                        |               |
+--------------------------+----------------------------+--------------------------------------------------------------+---------------+
| reserved M7 tracks       | no block shape             | report PASS on the final database                            | ``release_1`` |
+--------------------------+----------------------------+--------------------------------------------------------------+---------------+
| clock wire above leaf    | M6 and M7 only             | report FAIL: 81 trunk pieces of 338 trunk nets off M6 and M7 | ``release_1`` |
| buffers                  |                            | away from pins, 44.0 um in all, 47 of them M5 steps between  |               |
|                          |                            | two M6 runs, 58 in the lane trees. With the current flow's   |               |
|                          |                            | M7 guides, 46 pieces on 18 nets (``pass_10``), the best      |               |
|                          |                            | figure                                                       |               |
+--------------------------+----------------------------+--------------------------------------------------------------+---------------+
| core clock skew          | 80 ps                      | own check PASS: 70.5 ps at SS and 41.1 ps at FF over 12,700  | ``release_1`` |
|                          |                            | sinks; sign-off's port skew 22.9 ps at SS (at most 47.2 ps)  |               |
+--------------------------+----------------------------+--------------------------------------------------------------+---------------+
| clock slew               | 60 ps at TT                | 44.6 ps, 0 of 12,777 clock pins over                         | ``release_1`` |
+--------------------------+----------------------------+--------------------------------------------------------------+---------------+
| slew, capacitance        | Liberty limits             | 0 pins over at any corner in either mode (worst slew 303.9   | ``release_1`` |
|                          |                            | ps at SS against 320)                                        |               |
+--------------------------+----------------------------+--------------------------------------------------------------+---------------+
| SLVT share               | at most 32%                | 6.16% (5,922 of 96,154 cells)                                | ``release_1`` |
+--------------------------+----------------------------+--------------------------------------------------------------+---------------+
| static IR drop           | at most 2% per rail        | VDD 1.25% (8.76 mV), VSS 1.14% (7.98 mV), both at the west   | ``release_1`` |
|                          |                            | tag memory                                                   |               |
+--------------------------+----------------------------+--------------------------------------------------------------+---------------+
| hit latency              | at most 14 cycles          | 12                                                           | bench         |
|                          |                            |                                                              | ``workload``, |
|                          |                            |                                                              | ``release_1`` |
+--------------------------+----------------------------+--------------------------------------------------------------+---------------+
| hit throughput           | LANES vertices a cycle     | 3,600 vertices in 1,200 cycles at 3 lanes                    | bench         |
|                          |                            |                                                              | ``workload``, |
|                          |                            |                                                              | ``release_1`` |
+--------------------------+----------------------------+--------------------------------------------------------------+---------------+
| testbench, mutants,      | signoff bars               | bench 16 of 16 items; mutants 100%, control 95% (19 of 20),  | ``release_1`` |
| coverage                 |                            | lines 100%, branches 99.7%. The surviving control mutant 90  |               |
|                          |                            | is proven equal at the ports from reset by                   |               |
|                          |                            | ``make check-mutant`` (run on 40e4fce with the models'       |               |
|                          |                            | update of 2087ecb, not run again; the RTL has not changed    |               |
|                          |                            | since), under the assumptions in                             |               |
|                          |                            | ``runs/mutant_equivalence.rst``                              |               |
+--------------------------+----------------------------+--------------------------------------------------------------+---------------+
| gate-level simulation,   | signoff bars               | gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7                   | ``release_1`` |
| equivalence              |                            |                                                              |               |
+--------------------------+----------------------------+--------------------------------------------------------------+---------------+
| DRC, LVS                 | SIGNOFF PASS               | DRC: 0 violations on the 101 of 504 windows that the deck    | ``release_1`` |
|                          |                            | runs; LVS: 7 of 7 items pass                                 |               |
+--------------------------+----------------------------+--------------------------------------------------------------+---------------+
| timing models            | within 5 ps of the block   | ``make check-model`` PASS at SS and FF, largest judged       | ``release_1`` |
|                          | (the integration notes'    | difference 1.8 ps                                            |               |
|                          | tolerance)                 |                                                              |               |
+--------------------------+----------------------------+--------------------------------------------------------------+---------------+
| power                    | estimate                   | 130.1 mW at TT on the testbench's workload, 84.9 mW of it in | ``release_1`` |
|                          |                            | the memories                                                 |               |
+--------------------------+----------------------------+--------------------------------------------------------------+---------------+
| sign-off                 | SIGNOFF PASS               | **SIGNOFF PASS** with ``--release`` (29 pass; frozen,        | ``release_1`` |
|                          |                            | antenna, rebuilt, levels, faults not applicable); in         |               |
|                          |                            | ``make signoff`` SIGNOFF FAIL only on the stale slack row of |               |
|                          |                            | ``signoff/pending``                                          |               |
+--------------------------+----------------------------+--------------------------------------------------------------+---------------+

RTL freeze and changes after it
-------------------------------

RTL freeze: the RTL of commit f5259e4 is frozen. Later RTL changes need a
reason from a report, a review or a failing test. Six have been made. Commit
05d1257 loads two MSHR registers one entry at a time, because the four-state
reset check could not build the frozen RTL in Icarus. Commit 84971e9 holds the
request skid in two banks with a bank pointer, because the placement report's
worst family ran from the tag stage's late hit select into the enables of the
whole skid (``runs/place_4.rst``). The tag stage now compares the write-back row
and the held row each from its register and selects the result with the set
match, because the fourth pass's sign-off left the commit decision into the
load enables failing on SLVT throughout (``runs/tag_compare.rst``). Commit
d1df133 sends the invalidation's MSHR number to the MSHRs one-hot from a
register of its own, because the same sign-off left the invalidation's
commit into the MSHRs' wake-up failing on SLVT throughout
(``runs/inval_onehot.rst``). Commit 40e4fce gives the reorder queue its release
room from a register of its own in the output skid, and the tag stage's hit
and commit outcome a copy of the fresh-row flag, because the post-route stage
on the one-hot change left both families behind large fan-out trees
(``runs/register_copies.rst``). Cycle behaviour is unchanged by each. Commit
35d7b97 gives the port handshake flops (``vi_ready``, ``vo_valid``,
``axi_arvalid``, ``axi_rready``) an asynchronous clear from the synchronized
reset, held off while ``scan_en`` is high, because a handshake offered at the
edge before still completed at the first ``clk`` edge after ``rst_n`` fell; the
testbench's core reset test now fails on the RTL before it. The outline at
freeze is recorded in ``runs/pass_1.rst``.

What was closed at release 1.0
------------------------------

What is closed: the specification, interface and review documents (R1 to
R17, each with its test or run), the cache protocol models (``make model``),
the RTL with its testbench, reference model, mutants (the survivor proven
equal at the ports) and coverage, and in ``release_1`` setup and hold at every
corner in both modes, electrical, clocks (slew and port skew), the project's
skew check, LVS, DRC on the judged windows, routing with no marker, IR drop,
the reserved tracks, the SLVT share, the outline, scan shift through all 16
chains and the timing models' check. The flow runs from a clean checkout
through synthesis, scan, placement, clock tree, routing, the post-route
stage, fill, GDS, the hand-off views and a whole ``signoff`` run without a
stop.

Setup at SS
-----------

Setup at SS, open until the release run, closed with a thin margin
(+0.76 ps): four RTL changes after freeze, the SLVT plan, the post-route
stage, the result register at its pins with fan-out trees (``pass_8``) and a
later capture clock in the post-route stage (``runs/eco_3.rst``) took the
miss from -65 ps on 200 endpoints (``pass_4``) to -29 ps (``pass_7``), -5.5 ps
on 3 (``pass_8``), -5.0 ps on 1 (``pass_9``) and then to none, once the capture
step judged its hold bound on the failing pin only (commit 86c6d09).

Open classes and their attempts
-------------------------------

What is open, each in ``signoff/pending`` or the design review:

- **Clock wire off M6 and M7**, 46 pieces in ``pass_10``, the best (81 in
  the release run, 70 in ``pass_8``, 165 in ``pass_7``). Of the release run's
  81, 47 were M5 steps between two M6 runs of a trunk and most of the rest
  detours from M6 to M4 in the lane band, where M6 is crowded by long signal
  runs. Five attempts: the trunks laid again without the M6 spacing rule
  (102 pieces), a full pass without it (70), fewer signals on M6 in the
  lane band at global route (stopped there: 10.6 ps of setup and 557 more
  overflowed edges), the trunks laid again before the signals beside them
  (73 pieces and 49 router markers, not taken), and an M7 guide beside each
  M6 guide of a trunk, which the route stage now adds (46 pieces, 0
  markers). A clock-first detailed route on an earlier pass's global route
  was stopped after one 45-minute pass without a result
  (``runs/clock_layers.rst``). The class stays open under the three-attempt
  rule.
- **Global route overflow**, 3,856 edges, design review R4; in the fifth
  pass two thirds of it lay in the lane band, where the memory row's read
  and fill buses meet the crossbar and the lanes (``runs/route_6.rst``). Detailed routing ends with no marker in spite of
  it. Three attempts missed: partial blockages in every memory channel
  (21,996 edges to 3,109 in ``pass_2``), the router's extra iterations (no
  overflow, but detours took setup at SS to -443.7 ps, ``runs/route_6.rst``)
  and fewer signals on M6 in the lane band (4,413 edges,
  ``runs/clock_layers.rst``). The class stays open under the three-attempt
  rule; it is the project's own row in ``signoff/pending``, since no check of
  ``signoff`` fails on it.

Release 1.0
-----------

Release 1.0 is commit 079ba67. Its build is that of the release run
``release_1`` (``runs/release_1.rst``): ``make signoff`` from a clean clone of
045e1af into an empty build folder, whose stage inputs are those of 079ba67
(the two commits differ only in ``signoff/pending``), and ``signoff run
signoff/vdc.toml --release`` on that build from 079ba67, which says
SIGNOFF PASS (29 checks pass; frozen, antenna, rebuilt, levels and faults
not applicable), from 14:12 to 15:07.

Delivered, all built by ``make signoff`` (which runs ``make views`` after GDS)
from the final database into ``build/vdc/views/``, none committed:

- ``vdc.gds``, the layout, streamed by ``flow/stream_gds.py`` from the final DEF;
- ``vdc.lef``, the abstract, by ``write_abstract_lef``, with every reserved M7
  track left open and checked so by the reserved-track report;
- ``vdc.v``, the final netlist without physical cells (``write_verilog
  -remove_cells``);
- ``vdc_func.sdc`` and ``vdc_shift.sdc``, the constraints of both modes as read on
  the final database (``write_sdc``);
- ``vdc_slow.spef`` and ``vdc_fast.spef``, OpenRCX extraction, one session a
  corner;
- ``vdc_slow.lib`` and ``vdc_fast.lib``, timing models by ``write_timing_model``,
  one session a corner, from the functional SDC without ``set_driving_cell``,
  checked against the flat netlist by ``make check-model`` (1.8 ps at most,
  tolerance 5 ps);
- ``vdc_scan.def``, the 16 scan chains as DEF SCANCHAINS, walked through
  ``vdc.v`` cell for cell;
- ``reserved_tracks.rpt`` (PASS) and ``clock_layers.rpt`` (FAIL), the rule
  reports of the final database.

``doc/integration.rst`` is the integration note for the chip team.

Open in release 1.0, with reason and best figure:

- the clock-layer rule report fails: 81 pieces of clock trunk wire (44.0 um)
  off M6 and M7 away from pins (46 with the later flow of ``pass_10``, not in
  release 1.0); five attempts missed (``runs/clock_layers.rst``);
- global route overflow, 3,856 edges (design review R4); detailed routing,
  DRC on the judged windows and LVS are clean in spite of it;
- setup at SS holds by +0.76 ps only, so any change before the post-route
  stage needs a new full pass and sign-off;
- power, IR drop and every path through an SRAM rest on the memories'
  typical views and are estimates.

After release 1.0
-----------------

The route stage now adds an M7 guide beside each M6 guide of the clock trunk
nets (commit 4a3b6b6, ``runs/clock_layers.rst``). Its tenth pass, ``pass_10``
(``runs/pass_10.rst``), ran ``make signoff`` on 12 threads from a clean clone of
4a3b6b6, in a copy of the ``release_1b`` build, so that only the route stage
and those after it ran again (the stages before it have the same inputs).
Its sign-off said **SIGNOFF PASS** (28 checks pass), and ``signoff run
signoff/vdc.toml --release`` on its build from commit 7612eeb (its figures in
``runs/signoff.csv``) said SIGNOFF PASS (29 checks pass). Every own check passed,
the reserved-track report passed and the clock-layer report failed with 46
pieces. Its figures equal the release run's except:

+------------------------------------+--------------------------------+--------------------------------+
| figure                             | ``release_1``                  | ``pass_10``                    |
+====================================+================================+================================+
| setup at SS, TT, FF                | +0.76, +114.2, +161.3 ps       | +0.59, +114.3, +161.9 ps       |
+------------------------------------+--------------------------------+--------------------------------+
| hold at FF, SS                     | +6.3, +9.0 ps                  | +5.5, +8.9 ps                  |
+------------------------------------+--------------------------------+--------------------------------+
| port-register skew at SS           | 22.9 ps                        | 23.3 ps                        |
+------------------------------------+--------------------------------+--------------------------------+
| clock skew, own check, SS and FF   | 70.5, 41.1 ps                  | 70.9, 43.7 ps                  |
+------------------------------------+--------------------------------+--------------------------------+
| SLVT share                         | 6.16% (5,922 cells)            | 6.17% (5,931 cells)            |
+------------------------------------+--------------------------------+--------------------------------+
| wire, vias                         | 884,052 um, 1,089,467          | 884,003 um, 1,088,294          |
+------------------------------------+--------------------------------+--------------------------------+
| clock-layer report                 | FAIL, 81 pieces on 47 nets     | FAIL, 46 pieces on 18 nets     |
+------------------------------------+--------------------------------+--------------------------------+

Release 1.0 stays commit 079ba67 with the release run's build, and the
integration notes describe it. No release has been made from the current
flow: its hand-off views were built in ``pass_10`` but not compared with
release 1.0's beyond the figures above, and ``doc/integration.rst`` was not
read again against them.

Sign-off notes at release 1.0
-----------------------------

``vdc`` is one flat level, so the timing that ``signoff`` reports is already
flat and no timing of a hierarchy is added.

The ``signoff`` command of this machine (version 1.6d) is the sign-off, and
only SIGNOFF PASS signs the block off. Its whole run in ``make signoff`` of
``release_1`` (``runs/release_1.rst``) passes lock, size, structure, design,
bench, crossings, equivalence, coverage, gate-level simulation of the final
netlist, placement, mutants, LVS's items, power, grid, the comparison with
the RTL, parasitics, macros, corners, electrical, routing, DRC, IR drop,
exceptions, constraints, sdc, clocks and the goals (hit latency 12, 1.0
vertex a lane and cycle, die 49,224 um2), and every timing item of slack.
Its verdict is SIGNOFF FAIL on one item: ``signoff/pending`` still held the
ninth pass's slack row, under which nothing failed, and a pending row with
nothing under it must be removed. DRC runs on 101 of the die's 504 windows,
as ``signoff`` draws them, and LVS traces metal to the cells' pins (ASAP7 has
no LVS deck), with the memories as their LEF pins. Power and IR drop rest on
the memories' typical views and on the memory power that the specification
assumes, so both are estimates.

``signoff run signoff/vdc.toml --release`` on the same build from commit
079ba67 (pending list: the project's clock-layer row only) says SIGNOFF
PASS: 29 checks pass, slack 42 of 42 and clocks 16 of 16 among them. This
is the block's sign-off. The clock-layer rule report is the project's, not
the command's, and stays open.

Of the project's own checks on the run, all pass: the four-state reset
check, scan shift through all 16 chains (12,777 flops), clock skew with the
views' extracted parasitics (70.5 ps at SS, 41.1 ps at FF), the SLVT share,
the outline and the timing models. Of the rule reports, the reserved-track
report passes and the clock-layer report fails.

``signoff/pending`` now holds two rows, both the project's own: the
clock-layer report, with the tenth pass's figure, and the global route's
overflow (added after the tenth pass's ``--release`` run, which read the
clock-layer row only; ``signoff`` judges neither). The slack row was removed
after the release run's ``make signoff`` showed nothing under it.

The outline is fixed at the one computed at RTL freeze (die 279.442 x
176.151 um, 49,224 um2 against a goal of at most 49,250 um2); the floorplan
script states it, and the outline check measures the utilization at the start
of placement against 48%.

CI timings
----------

``.ci/run`` installs what it needs and runs ``make -j2 ci`` with 8 threads. Run
on a fresh clone of b2c17f4 with an empty HOME and nothing else on the
machine, it passed in 24 minutes, over the 20 minutes that CI aims at (lock
is N/A in a clone with no lock folder beside it). A dry run of ``make -j2 ci``
on a fresh clone of 40e4fce with 3 threads, beside ``pass_7`` on 12, passed in
18 minutes, and one of a29fccc (empty HOME, 3 threads, beside ``pass_8`` on 12)
in 25 minutes. ``.ci/run`` on a fresh clone of de9fbad with an empty HOME and
8 threads, with nothing else running, passed in 20 min 44 s.
On the replaced machine of release 1.1, ``.ci/run`` on a fresh clone of
cf714c4 with an empty HOME (and only the machine's tool variables
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` passed on) and 8 threads,
with nothing else running, passed in 11 min 44 s (lock N/A, as above);
``make -j2 ci`` on 3 threads beside the release 1.1 run's first stages had
passed in 11 min 22 s (``release_1_1.rst``). For the release 1.2 run,
``.ci/run`` on a fresh clone of 75783e7 with an empty HOME and 8 threads,
beside that run's clock tree and global route on 12 threads and ``make
check-mutant``, passed in 24 min 36 s (lock N/A); it was not run alone, and
not on the commits after 75783e7, which change only records and documents.
``.ci/run`` on a fresh clone of 6b91562 with an empty HOME (``FLOW_HOME`` and
``PYTHON_EXE`` passed on) and 8 threads, beside the third pass of the
release 1.2 run's post-route stages on 12 threads, passed in 26 min 42 s
(lock N/A). ``.ci/run`` on a fresh clone of 49335d3, the same way, with only
a four-thread routing trial in a scratch session beside it, passed in
19 min 31 s (lock N/A). ``.ci/run`` on a fresh clone of 76d42ff, the
same way, beside the release 1.2 sign-off (``signoff run --release``),
passed in 33 min 51 s (lock N/A), over the 20-minute aim with the sign-off
beside it; it was not run alone. On a fresh clone of 2e4abce, which changes only
records and documents after 76d42ff, with nothing else running, it passed in
21 min 5 s (lock N/A).
