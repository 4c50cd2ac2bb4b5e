Seventh pass
============

One ``make signoff`` from a clean clone of commit 40e4fce (the register
copies of ``register_copies.rst``), on 12 threads, with the build folder
under ``/var/cache/vdc/release8``. It started at 13:12 and ended at 17:20
(4 h 8 min) without a stop. The other work on the machine was a CI dry run
on 3 threads (until 13:31), ``make check-mutant`` (13:55 to 14:27), from the
end of detailed routing the clock reroute trial of ``clock_layers.rst`` on 3
threads (15:28 to 16:30), and from 17:14 a second ``signoff run`` on the
same build (below).

Stages
------

Functional mode at SS with the flow's constraints; setup and hold in ps,
TNS in ns:

======================== ======= ======== ======== ======= ==============================
stage                    ended   setup    TNS      hold    other
======================== ======= ======== ======== ======= ==============================
synthesis                13:15                             86,446 cells (``synth_stat``)
floorplan, scan          13:18                             12,775 flops made scan flops
global placement         13:28                             16 chains, 12,777 flops
placement, repaired      13:37   -20.3    -1.36    n/a     86,413 cells, 50.5%
clock tree, hold repair  13:52   -18.3    -0.63    +0.9    1,900 tree buffers, 19 roots
global route, repaired   14:13   -50.4    -1.17    +10.6   3,638 edges over before repair,
                                                           3,835 after; 276 hold buffers
detailed route           15:23                             eight passes, 0 markers
post-route repair        15:29   -29.0             +5.8    extracted: -28.9 before, hold
                                                           -10.5 before; slew 3 -> 0
======================== ======= ======== ======== ======= ==============================

The placement matches the trial of ``register_copies.rst`` (3 threads), figure
for figure.

Detailed route
--------------

Markers after each pass, 1 h 6 min on 12 threads, peak 19.9 GB::

   pass      0       1      2      3    4   5   6   7
   markers   31,753  4,734  3,183  73   3   2   2   0

Global route still overflowed by 3,835 edges (M6 976, M4 827, M7 820, M3
630, M5 368, M2 214), so design review R4 stays open, but detailed routing
ends clean, as in the fifth pass and ``place6``.

Post-route stage
----------------

On extracted parasitics (``5_2_eco.rpt``)::

                                  before   repaired
   setup slow wns (ps)             -28.9      -29.0
   hold fast wns (ps)              -10.5        5.8
   max slew violators slow             3          0
   instances                      101527     101536
   cells added: 9
   cells moved to SLVT: 203
   SLVT share: 5.87%
   nets to route: 17

The SLVT swap moved 203 cells in its first round and none in its second: the
worst path was SLVT from end to end already. The incremental route of the 17
nets ended with no marker (218 markers after its first pass, then 2, 2 and
0), in 34 minutes.

The worst path after the stage, as the sign-off run also gives it, is the
reorder queue's head check into the release candidate::

   Startpoint: u_queue.head[18]$_SDFFE_PN0P_
   Endpoint: u_queue.candidate_info[63]$_DFF_P_
   375.06  375.06   clock network delay (propagated)
    68.68  443.74 ^ u_queue.head[18]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
   ...     (three buffers, an inverter and a BUFx16f: 215 ps)
    86.89  746.11 v _122181_/Y (AO22x1_ASAP7_75t_SL)
   ...     (OR4, OR5, AND2x6, five buffers and an INVx11: 295 ps)
   114.18 1229.93 ^ _124377_/Y (AND4x2_ASAP7_75t_SL)
   ...
   320.98 1263.98   clock network delay (propagated)
    31.96 1267.94   clock reconvergence pessimism
          -28.96   slack (VIOLATED)

Every cell on it is SLVT. The launching register's clock arrives 54 ps after
the capturing one's (22 ps after pessimism removal), and 11 buffers carry the
head entry and the release decision across the queue, whose registers spread
over the south-west of the die (layout below). It is wire and clock skew on
a loop that the specification (section Hit pipeline) keeps in one cycle, not a
new logic family. At global route the worst path was another: from
``u_mshr.loaded`` into ``u_tag_pipe.queue_set`` (-50.4 ps), which detailed
routing and the stage repaired.

The ``vo_ready`` family, read after the pass with OpenSTA on the final
database, the hand-off SPEF and ``vdc_func.sdc`` (no derates, so -16.2 ps
here against sign-off's -12.4 ps)::

   Startpoint: vo_ready (input port clocked by clk)
   Endpoint: u_output.vo_data[238]$_DFFE_PP_
   366.29  366.29   clock network delay (propagated)
   380.00  746.29 ^ input external delay
    22.60  775.66 ^ input28153/Y (BUFx2_ASAP7_75t_SL)
   ...     (two NOR2, then eight buffers and an inverter: 389 ps)
    53.45 1218.87 v _120308_/Y (AO32x1_ASAP7_75t_SL)
   308.13 1251.13   clock network delay (propagated)
          -16.18   slack (VIOLATED)

The load enable that ``vo_ready`` selects fans out through a tree of eight
buffers and an inverter to the result register, 389 ps in all, and the
capturing register's clock arrives 58 ps before that of the register the
input budget counts from. It is fan-out and clock arrival, not logic depth.
The fourth pass had passed this family; the output buffers added since
(d300a75) sit between these registers and their pins, which may have moved
the registers further from ``vo_ready``'s pin, but that was not checked.

Sign-off
--------

``signoff run signoff/vdc.toml --record`` in ``make signoff``
(``build/signoff/vdc-make``), 49 minutes, with the fourth pass's rows in
``signoff/pending``::

   SIGNOFF FAIL vdc (not signed off): 23 passed; failed: routing, lvs,
   clocks, electrical; open: slack; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

- Routing, LVS and electrical fail only on their stale rows ("nothing fails
  under the pending row ... remove the row"): routing has 0 violations, 0
  shorts and 0 opens of 97,428 nets, LVS passes its other 7 items, and no
  pin is over the slew or capacitance limit at any corner (worst slew 298 ps
  at SS against 320).
- Slack: setup -28.955 ps at SS in functional mode, 54 of 26,817 endpoints,
  0.322 ns in all; TT +81.6 ps and FF +125.5 ps. Of the 54 endpoints (from
  the run's ``timing/func/SS/sta.tsv``), 14 are the queue's release
  candidate (head check, worst -29.0 ps), one is an MSHR register, and 39
  are ``u_output.vo_data`` registers reached from the input port
  ``vo_ready`` (worst -12.4 ps, ``vo_data[238]``). ``vo_ready`` selects
  the result register's load enable (``load`` in ``vdc_output``) between
  two values taken from registers, and that enable reaches every bit of the
  register. Hold passes at every corner
  and mode, worst +5.85 ps at FF. The shift mode passes.
- Clocks: clock slew at TT is 75.9 ps against 60 ps on 4 of 12,777 clock
  pins, in both modes, at ``u_crossbar.lane_line[1508]``. The pins are on
  the leaf net of lane 2's quarter 3 line clock: one BUFx12f at (107.8,
  88.0) um drives 10 registers spread over x 93.9 to 135.8 um and y 88.0 to
  128.8 um, from the lane band into the data channel between two memories.
  The tree stage clustered registers on both sides of the memory row's edge
  into one leaf. Port skew passes (24.5 ps at SS against 47.2 ps).
- DRC passes every judged rule on the 101 of 504 windows that the deck runs
  (0 violations). IR drop: VDD 1.252% (8.76 mV), VSS 1.140% (7.98 mV), both
  at the west tag memory. Power 129.5 mW at TT on the testbench's workload,
  44.6 mW of it in standard cells and 84.9 mW in the memories (30.9 mW from
  their Liberty and 54.0 mW that the specification assumes).
- Goals: hit latency 12 cycles, 1.0 vertex a lane and cycle; die 49,224 um2.

``signoff/pending`` now holds exactly the misses above: slack, clocks and
the clock-layer report. With it (commit 6053353, a clone in
``/work/open8`` on the same build folder), a second ``signoff run
signoff/vdc.toml --out build/signoff/vdc-open``, started at 17:14 and
ended at 18:10, gave::

   SIGNOFF OPEN vdc (not signed off): 27 passed; open: slack, clocks;
   not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures (slack -28.955 ps, clock slew 75.9 ps), routing,
LVS and electrical passing, and record 24 of 24 figures equal to
``runs/signoff.csv`` as the first run wrote it.

Rule reports and own checks
---------------------------

From ``make signoff`` on the final database::

   PASS: no block shape on reserved M7 tracks in build/vdc/6_final.odb
   FAIL: 338 trunk nets, 165 trunk pieces off M6-M7 away from pins, 0 unrouted trunks
   RESET_X PASS: control outputs known in 948 clk and 357 hclk samples after reset
   SCAN_SHIFT PASS: 16 chains, 12777 flops, 911 shift cycles at 100 MHz
   SKEW PASS clk slow: skew 68.2 ps over 12700 sinks, latency 310.3 to 378.5 ps
   SKEW PASS clk fast: skew 39.1 ps over 12700 sinks, latency 184.7 to 223.8 ps
   SLVT PASS: 5630 of 95834 standard cells are SLVT (5.87%, limit 32%)
   OUTLINE PASS: utilization 48.14%, aspect 1.601
   MODEL_CHECK PASS: the slow and fast timing models of build/vdc/views match the flat netlist
   CHECKS PASS

The model check passes for the first time: the largest difference in a
judged figure is 1.1 ps (clock-to-output of ``vo_data[188]`` at SS), against
16.3 ps at SS and 18.8 ps at FF in the fourth pass. The buffer at every
output pin (d300a75) removed the block's wire between the output driver and
the pin, which the model cannot hold (``doc/integration.rst``, section
Timing model). The output hold figure, which the model does not carry, is
shown and not judged: the model overstates it by up to 37.7 ps
(``scan_out[4]`` at SS).

The clock-layer pieces are analysed in ``clock_layers.rst``. The hand-off
set (``make views``) was written from the final database, and the scan view
matched the netlist cell for cell (16 chains, 12,777 flops).

Layout
------

.. image:: pass_7.png

The final database, registers coloured by unit as the legend gives, other
cells grey (``flow/layout_boxes.tcl`` and ``flow/layout_image.py`` on
``6_final.odb``, run after the pass).
