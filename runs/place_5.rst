Placement and tree trials for the eighth pass
=============================================

Three misses of the seventh pass (``pass_7.rst``) were taken to the earliest
stage that shows them: the ``vo_ready`` family and the queue's head check
(setup at SS) at placement, and the clock slew at TT after the tree. Every
trial started from the seventh pass's global placement
(``3_1_global_place.odb`` of its build folder): the flow files that make it
(synthesis, floorplan, global placement, scan) are unchanged since that
pass's commit, so a clean run makes the same database. The trials ran the
changed ``flow/place.tcl`` and ``flow/cts.tcl`` by hand outside ``make``,
with 3 to 12 threads, in build folders of their own.

Figures are the flow's own reports: functional mode at the slow corner with
placement parasitics and ideal clocks after placement, propagated clocks
after the tree. The ``vo_ready`` and queue paths were read with
``report_checks`` in a session of their own on each database.

The cause read first
--------------------

The ``vo_ready`` family at the seventh pass's placement (+2.4 ps there,
-12.4 ps at sign-off)::

   Startpoint: vo_ready (input port clocked by clk)
   Endpoint: u_output.vo_data[106]$_DFFE_PP_
     57  57.65  48.11  31.20  494.91 ^ wire29691/Y (BUFx16f_ASAP7_75t_SL)
      8   8.97  43.11  58.48  553.39 v _117140_/Y (INVx6_ASAP7_75t_SL)
     20  24.78  24.51  30.82  584.21 v load_slew29577/Y (BUFx16f_ASAP7_75t_SL)
     43  40.01  21.94  45.14  629.35 v load_slew29572/Y (BUFx24_ASAP7_75t_SL)
      2   8.26  19.94  72.70  702.05 v load_slew29569/Y (BUFx16f_ASAP7_75t_SL)
     25  36.92  35.64  44.50  746.54 v wire29568/Y (BUFx16f_ASAP7_75t_R)
      8   8.74  26.14  89.10  835.64 v clone34523/Y (BUFx8_ASAP7_75t_SL)
                                  2.39   slack (MET)

The electrical repair (``repair_design``: 5,365 buffers on 1,298 nets)
buffers the load enable, which reaches about 390 registers, as a chain: each
buffer drives the next one and some loads on the way. The result registers
lie over 148 um of the east edge (y 12.6 to 160 um) while the ``vo_`` pins
lie within 16 um (y 72 to 88 um). The worst internal path (the queue's head
check) passes two such chains as well (``pass_7.rst``).

The capturing register's clock was read as 58 ps earlier than the launch
reference in ``pass_7.rst``. Measured the way the constraints measure it
(the mean of early and late latency over all registers at SS, after the
tree), the result registers lie between 8.7 ps after and 0.5 ps before the
mean, so that reading was the gap between the late launch and the early
capture branch, not a register far from the mean; no step was added for it.

Placement trials
----------------

===================================== ========== ========== =========== ===========
trial                                 WNS (ps)   TNS (ns)   vo_ready    cells
                                                            family (ps)
===================================== ========== ========== =========== ===========
seventh pass's flow                   -20.3      -1.36      +2.4        86,413
result register at its pins           -21.4      -1.65      -15.6       86,408
the same, fan-out trees on nets of    -55.4      -6.06      not read    86,775
more than 24 loads
the same, fan-out trees on nets of    -18.4      -1.27      +83.0       87,171
more than 128 loads (adopted)
===================================== ========== ========== =========== ===========

- **Result register at its pins.** The ``u_output.vo_`` registers, each with
  the cell that drives its data input when that cell drives nothing else,
  are moved after global placement into a box of 30 um along the east edge
  at the ``vo_`` pins (394 registers, 194.2 um2, x 256.8 to 276.4 um, y 58.1
  to 88.1 um, under the memory row's halo) and the detailed placer makes
  them legal. On its own it made the family worse: the repair still built a
  chain (five buffers of 28 to 48 loads in a row) and one more gate level
  came in front of the register.
- **Fan-out trees on nets of more than 24 loads**, before the electrical
  repair: 668 nets, 3,561 buffers. The worst path (``u_tag_pipe.write_loaded``
  into ``u_queue.count[0]``, -55.4 ps) passed three of the new buffers, on
  nets that the timing repair had driven directly before. Rejected.
- **Fan-out trees on nets of more than 128 loads** (52 nets, ``scan_en``
  among them, 1,702 buffers, groups of at most 24 loads cut at the median of
  the longer side, a BUFx8 at each group's centroid): the ``vo_ready``
  family rose to +83.0 ps and the worst placed path of the queue's head
  check (``u_queue.head[11]`` into ``u_queue.candidate_info[60]``) was
  -3.5 ps. Adopted with the result register at its pins.
- ``repair_design -buffer_gain 4.0`` (the resizer's own gain buffering,
  which the tool reports as deprecated) was tried first and not finished:
  called after ``estimate_parasitics`` it stopped with EST-0104, and called
  before it inserted 17,580 buffers on 21,690 nets; it was stopped during its
  timing repair, since that many buffers would have taken the utilization
  well past the fixed outline's and the 128-load trees were already placed.

Tree trials
-----------

The wide-leaf step in ``flow/cts.tcl`` cuts every leaf that drives registers
only and spans more than 50 um with its driver (half-perimeter): its sinks are
halved at the median of the longer side until each group spans at most 25 um,
and each group gets a BUFx8 at its centroid. On the placement with the result
register at its pins (no fan-out trees) it cut 8 leaves with 25 buffers (10
leaves with 32 buffers with the trees),
among them ``clknet_4_5_0_u_crossbar.g_lane[2].g_quarter[3].line_clk``
(82.3 um, 10 sinks, 7 groups), the leaf of the seventh pass's slew miss. The
same run had no M6 spacing rule on the trunks.

============================== =========== =========== =========== ==============
tree stage                     WNS (ps)    TNS (ns)    hold FF     hold buffers
============================== =========== =========== =========== ==============
seventh pass                   -18.3       -0.63       +0.9        6,380
result register at its pins    -16.6       -0.45       +9.2        6,106
the same with fan-out trees    -19.9       -0.41       +11.2       6,006
over 128 loads (adopted)
============================== =========== =========== =========== ==============

With the fan-out trees, the tree stage's setup repair started from -345.7 ps
on the clock gates' enables: the synchronized reset reaches the lanes' clock
gates (held open in reset) through one of the new trees, and those gates'
clocks arrive about 250 ps before the registers'. The repair took it to
-19.9 ps (``u_core_reset.rst_n_out`` into lane 1's clock gate).

The clock slew at TT is a sign-off figure and was not measured in the
trials; the flow has no typical corner. It is judged in the eighth pass.

Two first versions were stopped and replaced before these figures: a tree
step that looked each load pin up by name took more than ten minutes on the
first net list and was rewritten to connect the database objects directly,
and a leaf step that gave a buffer only to the half farther from the driver
left the driver's own half as wide as before (82.3 to 81.7 um) and was
replaced by the cut into groups above.

Wide leaves cut beside the old leaf buffer
------------------------------------------

The eighth pass (``pass_8.rst``) showed that the cut above costs skew: its
group buffers hang under the old leaf buffer, one level below every other
register, and the project's skew check gave 85.0 ps at SS against 80 ps,
with ``u_crossbar.lane_line[1508]`` of the cut leaf the latest sink. The cut
was changed (commit after cb19877): a leaf driven by a tree buffer is
replaced by one buffer of the same cell for each group, all fed from the net
above the old buffer, which is removed; a leaf with any other driver keeps
the buffers under its driver. The tree stage on the same placement (the
adopted one, 14 threads, 00:18 to 00:38):

========================== =========== =========== ========= ======================================
tree stage                 WNS (ps)    TNS (ns)    hold FF   clk latency at SS (flow's estimate)
========================== =========== =========== ========= ======================================
seventh pass               -18.3       -0.63       +0.9      302.1 to 425.3 ps (123.2), latest a memory
cut under the leaf buffer  -19.9       -0.41       +11.2     302.0 to 434.0 ps (131.9), latest
                                                             ``u_crossbar.lane_line[1500]``
cut beside it              -19.9       -0.41       +10.8     302.0 to 425.8 ps (123.7), latest a memory
========================== =========== =========== ========= ======================================

The same 10 leaves were cut into 32 groups. The flow's latency report uses
placement parasitics and is not the skew check's figure; the check runs on
the views of a full pass. The ninth pass (``pass_9.rst``) ran with this cut:
the skew check gave 70.5 ps at SS (85.0 ps in the eighth pass, with the cut
under the leaf buffer) and sign-off's clock slew at TT stayed at 44.6 ps.
