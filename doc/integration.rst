Vertex block decompressor integration notes
===========================================

The chip holds four copies of ``vdc``, one in each shader engine. Each copy is
a hard block with its own clocks, resets, supply pins and scan chains, and the
copies share nothing inside their outlines. A copy talks to the vertex assembly
of its shader engine on the east edge, to the L2 fabric on the north edge and
to the register fabric on the south edge. ``make views`` writes the files of a
copy into ``build/vdc/views/`` from the final database, and the README lists
them (section Hand-off views).

Figures that depend on a run are collected in tables marked *release run*.
They come from release 1.2 (``runs/release_1_2.rst``, passes of ``make
signoff`` in one build folder): from the sign-off output, own checks and
hand-off set of its sixth pass (commit 2b36bca), which the release sign-off
from commit 76d42ff judged, as each table says. Release 1.1's figures are in
``runs/release_1_1.rst``. Where a figure of release 1.1 differs, the text
gives both. The README gives the state of sign-off; the open items
that reach the chip are listed at the end.

Outline
-------

The outline was fixed at RTL freeze and does not change between passes.

====================== =====================================================
item                   figure
====================== =====================================================
die                    279.442 x 176.151 um (1.586:1, 49,224 um2), origin at
                       the lower left corner
core                   275.346 x 171.990 um from (2.052, 2.160), holds every
                       cell of the block
memory row             ten SRAM macros along the north edge of the core
layers                 signals on M1 to M7, supply on M8 and M9
====================== =====================================================

The abstract is ``CLASS BLOCK`` with ``SIZE 279.442 BY 176.151``. The block is
placed in R0 or MX, whose reserved M7 tracks stay at x0 + 0.016 + 0.192 *n*
from the block's placed origin x0, or in MY or R180, which put them at
x0 + 0.066 + 0.192 *n*. It is never rotated by 90 degrees, because M7 runs
vertically. The chip chooses x0 so that these tracks fall on the M7 tracks it
keeps for top-level routing.

Pins
----

Signal pins lie on the die edge, 0.084 um deep, and are reached from outside
the outline on their own layer. The pin placer sets them one routing track
apart, so each interface takes a short stretch of its edge, and the chip must
fan its wires out from there. Pins are placed in every run, so their positions
are taken from the LEF of the pass that is delivered. Edges and layers stay.

*Release run*, from the LEF abstract written from its final database by
``flow/trials/pin_table.py`` (the same edges, layers and positions as in the
fourth, seventh and ninth passes and the release 1.0 run):

=================== ===== ===== ====== ================ ======================
interface           ports edge  layer  pins             centres along the edge
                                       on the layer     (um)
=================== ===== ===== ====== ================ ======================
request ``vi_``     104   east  M4     104              y 79.836 to 84.780
result ``vo_``      395   east  M4, M6 251, 144         y 71.964 to 88.976
L2 read ``axi_``    324   north M5     324              x 132.444 to 276.396
register ``ahb_``   86    south M5     86               x 3.036 to 145.500
clocks, resets      4     south M5     4                ``clk`` 139.752,
                                                        ``hresetn`` 141.852,
                                                        ``hclk`` 143.388,
                                                        ``rst_n`` 144.684
scan                33    west  M4     33               y 87.420 to 88.956
=================== ===== ===== ====== ================ ======================

Pin shapes are 0.084 x 0.024 um on M4, 0.024 x 0.084 um on M5 and 0.069 x
0.032 um on M6. The ``clk`` pin is 0.024 x 0.200 um and sits at the middle of
the south edge under the tag memories. The supply pins are described under
Power.

Keep-outs
---------

- No chip cell is placed inside the outline.
- Over the block, chip signals use only the reserved M7 tracks, and the chip
  places no via inside the outline. M1 to M6, the other two M7 tracks of every
  0.192 um period, and M8 and M9 belong to the block.
- The abstract lists the block's shapes one by one, unbloated, instead of
  covering whole layers, so a router reading it sees gaps between the block's
  shapes. The chip therefore puts routing blockages over the outline on M1 to
  M6, M8 and M9, and on M7 everywhere except the reserved tracks.
- Every edge carries pins, so no two copies abut. The space between a copy and
  its neighbours must hold the fan-out of the facing pins. The east edge takes
  499 wires in about 17 um of edge.

Reserved M7 tracks
------------------

The M7 tracks at x = 0.016 + 0.192 *n* um from the die origin, for *n* = 0 to
1455, belong to the chip. Each is 0.032 um wide and runs the full height of the
die. No wire, via, pin, supply strap, fill or cell shape of the block touches
one of them. The reserved-track report of the final database
(``reserved_tracks.rpt``) counts each of these kinds and passes only at zero,
and the abstract view stops when an M7 shape of the LEF reaches a reserved
track. Both passed in the release 1.2 run, as in the fourth, seventh and
ninth passes and the release 1.0 and 1.1 runs.

The block's own M7 shapes lie on the two tracks between, at x = 0.080 and
0.144 + 0.192 *n* um. The flow gives them the minimum width of 0.032 um, with
the clock tree's wide rule kept to M6 and the M7 supply straps at 0.032 um on
those tracks every 2.88 um, but no report measures these widths. A chip wire
on a reserved track must therefore have the minimum width and default spacing.
It crosses the block on M7 alone, entering and leaving at the north and south
edges.

Power
-----

The supply pins are the block's M9 straps, which run north to south over the
core. The grid underneath is described in the specification (section Power).

==== ===== ======== =================== ======== ====== =================
net  layer width    first strap, x (um) pitch    straps y extent (um)
==== ===== ======== =================== ======== ====== =================
VDD  M9    1.6 um   3.252 to 4.852      10.8 um  26     2.151 to 174.159
VSS  M9    1.6 um   8.652 to 10.252     10.8 um  25     2.151 to 174.159
==== ===== ======== =================== ======== ====== =================

The chip's grid connects to every strap of both nets along its whole length,
from the layer above M9. Sign-off computes the block's static drop with every
M9 pin shape as an ideal source over its full length, so the figures below
hold only for a chip grid that feeds the straps in that way. A chip that
reaches the straps only at the ends would add drop along 172 um of M9 that no
run has analysed.

The specification allows 2% of the supply per rail. The drops of the block and
of the chip's grid add, so the chip's grid may drop at most the difference
between that limit and the block's own drop, at the M9 pins of each copy and
at the same workload.

*Release run*, sign-off run (``build/signoff/vdc-make``), static drop at the
typical corner and 0.7 V (the same figures as in releases 1.0 and 1.1):

==== ============ ============================= ============================
rail limit        drop inside the block          left for the chip's grid
==== ============ ============================= ============================
VDD  14.0 mV (2%) 8.76 mV (1.25%), at the west  5.2 mV (0.75%)
                  tag memory, (126.3, 163.3) um
VSS  14.0 mV (2%) 7.98 mV (1.14%), at the west  6.0 mV (0.86%)
                  tag memory, (126.3, 163.0) um
==== ============ ============================= ============================

*Release run*, the power that the drop was computed with, from the same run at
the typical corner on the testbench's workload, with ``clk`` at 943 ps and
``hclk`` at 2.5 ns:

========== =========== ===================================================
one copy   four copies item
========== =========== ===================================================
45.4 mW    181.4 mW    standard cells
30.9 mW    123.8 mW    SRAM macros, as their typical Liberty views give it
54.0 mW    216.0 mW    SRAM macros, as the specification assumes (6 mW a
                       data macro, 3 mW a tag macro)
130.3 mW   521.1 mW    total
186 mA     745 mA      current at 0.7 V
========== =========== ===================================================

Clocks
------

``clk`` (943 ps) enters at the middle of the south edge and ``hclk`` (2.5 ns)
beside it, both on M5. The two clocks are asynchronous to each other, and every
path between them is bounded inside the block. The ``clk`` period must not
exceed the ``hclk`` period. With a slower ``clk``, the register port's first
request after a core reset can reach the core while it still ignores requests,
and that access then never ends. In scan shift both clocks run at 10 ns.

*Release run*, insertion from the clock pin to the registers and SRAM clock
pins, measured without derates by the project's skew check with the hand-off
parasitics, and the mean arrival at the registers from the sign-off run:

====== ====== ======================= ======= ================
clock  corner insertion, earliest to  skew    mean at the
              latest                          registers
====== ====== ======================= ======= ================
clk    SS     338.8 to 400.1 ps       61.3 ps 354.1 ps
clk    FF     186.7 to 231.7 ps       45.0 ps 201.5 ps
hclk   SS     82.0 to 88.3 ps         6.3 ps  81.6 ps
hclk   FF     44.5 to 49.7 ps         5.2 ps  45.7 ps
====== ====== ======================= ======= ================

The registers at the ports lie within 21.1 ps (``clk``, 930 registers) and
3.2 ps (``hclk``, 83 registers) of that mean at SS. In release 1.2, as in
release 1.1, no register gets a later clock than its leaf: the post-route
stage met setup without its later capture clock (in release 1.0 eight
registers inside the block had one, exchanging no data with the ports).

The port budgets count from the mean arrival at the block's registers. The
chip therefore balances each of its registers that exchange data with a copy
(at vertex assembly, the L2 fabric and the register fabric) against that
copy's clock pin plus the mean insertion, not against the clock pin itself.
In the chip's clock tree synthesis the ``clk`` and ``hclk`` pins of each copy
are sinks with the mean insertion as their pin delay. The insertion falls from
354 ps at SS to 202 ps at FF, and a chip tree of other cells and wires scales
differently, so the chip checks setup and hold at both corners. The copies
exchange no signal with each other and need no balance between them beyond
what the chip's own logic asks.

Resets
------

================ ================= ========================== =================
reset            domain            assertion and release      shortest pulse
================ ================= ========================== =================
``rst_n``        core, L2 port,    asserted asynchronously,   three ``hclk``
                 stream table and  released on ``clk``        periods
                 registers         through a two-flop reset
                                   synchronizer
``hresetn``      AHB-Lite slave    asserted and released on   four ``hclk``
                                   ``hclk``, timed like an    periods
                                   AHB-Lite input (1.25 ns)
================ ================= ========================== =================

Both clocks must run while ``rst_n`` is asserted, and ``hclk`` while
``hresetn`` is asserted. The path from ``rst_n``
to the synchronizer is bounded to one ``clk`` period inside the block and has
no hold check.

``rst_n`` alone ends every group in the block without a result beat, abandons
every read outstanding on L2 and returns the stream table to zero.
``vi_ready``, ``vo_valid``, ``axi_arvalid`` and ``axi_rready`` fall as soon as
``rst_n`` falls, so nothing is transferred on the request, result or L2 port at
the ``clk`` edge after the assertion. The core
leaves reset at the second ``clk`` edge after ``rst_n`` rises, and
``vi_ready`` rises at the 131st edge, after the walk that clears the tags. The
register port answers every access with ERROR while it sees the core in reset,
and serves accesses about two ``hclk`` cycles after the core leaves it.

``hresetn`` alone resets the AHB-Lite slave. An access in progress is
abandoned, a write takes effect whole or not at all, and the request, result
and L2 ports go on. A transfer in the first cycle after the release is taken.

At power-on the chip holds both resets with both clocks running, releases
``hresetn`` first on an ``hclk`` edge, and releases ``rst_n`` after it. This is
the order of the testbench's start, and each reset has been run alone and in
mid-traffic after that. Either reset may later be pulsed alone.

The L2 side of each copy's AXI port is reset with that copy's ``rst_n``. When
``rst_n`` is asserted, L2 drops every read outstanding from the copy and
returns no beat for a read issued before the reset.

Scan
----

Scan is full, in 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
14 run on ``clk`` and chain 15 on ``hclk``, so no chain crosses a clock. The
scan flops have only an inverted output, so a chain with an odd number of flops
returns its input inverted. The cell order is in ``vdc_scan.def``, which the
views target checks against the netlist cell by cell.

``scan_en`` is 1 for the whole shift and 0 in functional operation, and both
clocks shift at 100 MHz. The tester holds ``rst_n`` high while shifting,
because the two flops of the reset synchronizer reset asynchronously. Half of
each shift period is left outside the block for ``scan_in`` and ``scan_out``,
and in functional mode half of the functional period.
``scan_en`` is held constant in both timed modes, so neither the constraints
nor the timing model time it. It drives the scan enable of every scan flop and
the test enable of the 16 clock gates through buffers. In the fourth pass
its last pin switched 2.8 ns after the block pin at SS and 2.0 ns at FF,
measured with OpenSTA on the hand-off netlist and parasitics, without derates
and outside any make target. ``flow/trials/scan_en_latency.tcl`` (the same
kind of measurement, ideal clocks) gave 2.73 ns at SS and 1.92 ns at FF on
the seventh pass's views, where ``scan_en`` ran through a chain of 22
buffers, 479 ps at SS and 314 ps at FF on the eighth pass's, where it has
a buffer tree, 457 ps at SS and 292 ps at FF on the ninth pass's and
the release 1.0 run's, and 461 ps at SS and 296 ps at FF on the release 1.1
run's, where the latest check ended at a lane's clock gate. On the release
1.2 run's views it gave 574.3 ps at SS and 345.2 ps at FF, ending at the
asynchronous clear of ``axi_arvalid``, which ``scan_en`` reaches through the
OR with the synchronized reset (a scan flop's pin may be later than the
latest check by at most the difference of the setup times). The tester
therefore changes ``scan_en`` at least one shift period before the next
active edge of either clock.

*Release run*, from ``vdc_scan.def`` (12,777 flops), as in the seventh and
ninth passes and the release 1.0 and 1.1 runs (the views check counts the
flops of each chain without its scan muxes):

======= ========== ======== ==========================================
clock   flops each output   chains
======= ========== ======== ==========================================
clk     846        as sent  0, 2, 3, 4, 5, 6, 7, 8, 10, 11, 12, 13, 14
clk     847        inverted 1
clk     845        inverted 9
hclk    87         inverted 15
======= ========== ======== ==========================================

Chain 1 holds the two flops of the reset synchronizer, and chains 5, 6 and 8
the port handshake flops (``vi_ready``, ``vo_valid``, ``axi_arvalid`` and
``axi_rready``). Each of these six has an asynchronous reset and sits behind a
scan mux, which the DEF lists as a cell of the chain. One load of all chains takes
847 shift cycles, 8.47 us at 100 MHz.

Timing model
------------

The timing models ``vdc_slow.lib`` (SS, 0.63 V, 100 C) and ``vdc_fast.lib``
(FF) are written for the functional mode from ``vdc_func.sdc``. They hold
neither the port driver nor the 5% on-chip variation derate, since the model
is written without ``set_driving_cell`` and ``write_timing_model`` sets the
derates aside. The chip applies its own drivers and derates. There is no model
of the shift mode.

The budgets that the constraints and the model assume:

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - ports
     - clock
     - external delay
     - at the pins
   * - ``vi_``, ``vo_``
     - clk
     - 380 ps
     - input or output register
   * - ``axi_``
     - clk
     - 500 ps
     - input or output register
   * - ``ahb_``, ``hresetn``
     - hclk
     - 1.25 ns
     - address decode into the data-phase registers
   * - ``scan_in``, ``scan_out``
     - clk or hclk
     - half the period
     - chain flop or its output buffer

Every budget applies to input and output alike, with a minimum of 0, and
counts from the mean clock arrival at the registers. Each port is driven by a
BUFx2_ASAP7_75t_R and loaded with 4 fF. ``axi_arlen``, ``axi_arsize`` and
``axi_arburst`` are constant (1, 5 and INCR), and bits 5:0 of ``axi_araddr``
are 0. L2 must never interleave the beats of two reads (read data interleaving
depth 1), must send exactly two beats for each read, and must send no beat for
an ID without a read outstanding. ``axi_rready`` is high in every cycle out of
reset.

``vdc_func.sdc`` and ``vdc_shift.sdc`` count each budget from one register
near the mean arrival of its clock (``-reference_pin``), so they apply to the
flat netlist. A top that holds the model moves each budget to the clock pin by
that register's clock arrival, as the check below does.

``make check-model`` compares each model with the block's own timing. The flat
netlist with the corner's parasitics and ``vdc_func.sdc`` gives the reference,
and the model sits in a top of its own under the same constraints. On both
sides the driver and the derates are left out, as in the model, and a budget
that counts from a register inside the block is moved to the clock pin by that
register's clock arrival. The check compares the setup and hold slack of every
input and the late clock-to-output of every output of the ``vi_``, ``vo_``,
``axi_``, ``ahb_`` and ``scan_`` ports.

The tolerance is 5 ps. It lies below the 8 ps hold uncertainty, the smallest
margin that the constraints carry, so a model error within it stays smaller
than any margin the chip's timing of the block relies on.

*Release run*, ``make check-model`` on the hand-off set, worst difference
(model less netlist slack, or model less netlist clock-to-output) of each
figure:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - figure
     - SS
     - FF
     - worst port
   * - input setup, 433 ports
     - 0.0 ps
     - 0.0 ps
     -
   * - input hold, 433 ports
     - 0.0 ps
     - 0.0 ps
     -
   * - late clock-to-output, 485 ports
     - 1.3 ps
     - 1.1 ps
     - ``vo_data[237]``
   * - output hold, largest overstatement, not judged
     - 27.9 ps
     - 14.2 ps
     - ``scan_out[4]``

The check passes at both corners (in release 1.1 with 1.8 and 1.5 ps on
``axi_araddr[18]`` and an output hold overstatement of 37.2 and 19.1 ps). In the fourth pass it failed on the
clock-to-output (16.3 ps at SS on 7 ports, 18.8 ps at FF on 23), because the
model's clock-to-output table is indexed by the load at the pin but cannot
hold the resistance of the block's own wire between an output driver and its
pin; ``scan_out[15]``'s driver then sat about 240 um from its pin. From commit
d300a75 on, placement puts a buffer at every output pin, and the seventh pass
is the first full pass with it.

``write_timing_model`` writes the late clock-to-output only, so the chip's
hold check on a block output uses the late figure and is optimistic by the
output hold figure above. That figure is shown by the check and not judged.
Until the model carries an early clock-to-output, early chip timing with the
model adds 40 ps to the hold requirement of every path from a block output,
which covers the largest overstatement above at the 4 fF load. Chip sign-off
times the copies flat with ``vdc.v`` and the SPEF of each corner, which the
hand-off set holds for that purpose.

Estimates
---------

Both SRAM macros have timing and power views at the typical corner only, so
these figures rest on typical data and are estimates:

- the power of the SRAM macros, and with it the static drop and the total
  power above
- every path that starts or ends at an SRAM
- the clock insertion at the SRAM clock pins, which uses their typical pin
  capacitance

The port arcs of the model start or end at registers and pass through no SRAM,
but the clock insertion inside them shares the tree that drives the SRAM clock
pins.

Open items of release 1.2
-------------------------

These items of the release run concern the chip. The README lists the whole
state of sign-off.

- The die is 1.586:1, not the specification's 1.6:1 (section Outline).
- Setup at SS in functional mode holds by +3.93 ps on the worst endpoint
  (``u_mshr.axi_araddr[24]``, from ``axi_arready``). Every hold check passes
  at every corner, and the timing models match the block within 1.3 ps.
- The timing models carry the late clock-to-output only, so the model check
  shows the output hold figure without judging it (section Timing model):
  the chip adds 40 ps to the hold requirement of each path from a block
  output, or times the copies flat.
- Global route overflows by 3,732 edges; detailed routing ends with no
  marker, and routing, DRC on the judged windows and LVS pass.

Both rule reports pass in release 1.2, as in release 1.1: no block shape
lies on a reserved M7 track, and every clock trunk wire lies on M6 and M7
apart from pin access. In release 1.0 the clock-layer report failed with 81
trunk pieces off M6 and M7 (``runs/release_1.rst``).
