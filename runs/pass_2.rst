Second full pass
================

The second pass ran ``make signoff`` in a clean clone of the repository with
an empty build folder, on 8 threads, with the RTL of the freeze and the one
later MSHR change (05d1257). It differs from the first pass in the flow:
synthesis keeps each array element's register name, the tie net of the
constant AXI outputs no longer carries a scan output's name, every data
channel has a partial placement blockage of 25%, a band 20 um high at 30%
lies under the memory row during global placement, the tree builder places
its branch buffers without regard to the memories, hold repair may use the
HB delay cells, global route repairs on its own parasitics when it overflows
by fewer than 5,000 edges, and detailed routing runs up to six passes.

The pass was started at 318ebd4. Three commits were pulled into the clone
while it ran, each before the stage that reads the changed file:

=========== ======== ==================================================
stages      commit   change
=========== ======== ==================================================
synthesis   318ebd4
to global
placement
(scripts of
a928572 are
the same)
placement   6fa7437  detailed placement failed on 2,373 cells that it
                     could not move out of the data channels, since it
                     takes a partial blockage as a full one. Placement
                     now drops the partial blockages before repair, and
                     ``make signoff`` was started again
clock tree  595f4a3  tree branch buffers placed freely (``tree_3.rst``),
                     and hold buffers counted in the database
global      1ecefd5  repair on global-route parasitics below 5,000
route to             overflowed edges
sign-off
=========== ======== ==================================================

Commit a928572 (the routing cap and a tree option for trials) was pulled
during global placement, before either file was read. No script of a stage
that had already run changed.

Synthesis and placement
-----------------------

Synthesis gave 85,362 standard cells (22,001 um2) and the ten memories. The
floorplan and scan checks and ``signoff run --early`` pass on the global
placement::

   PASS utilization: 48.14% (48 +- 0.5)
   PASS aspect: 1.603 (1.6 +- 0.01)
   PASS memory_facing: channels 24.37 24.37 24.37 24.37 10.06 um
   PASS reserved_m7: 1453 tracks, 0 without blockage, 0 power shapes on them
   clk chains: 836 to 837 flops, 0.1% apart
   SCAN PASS
   SIGNOFF PARTIAL vdc (not signed off): 5 passed (lock, placement, exceptions, constrained, sdc)

From ``3_place.rpt`` and ``flow/report_mode_timing.tcl``::

   cells 85221, cell area 11984.6 um2, macro area 11958.1 um2, core 47124.7 um2, utilization 50.8%
   setup slow: wns -168.3 ps, tns -146209.2 ps
   mode func: wns -174.2 ps, tns -159.2 ns
     102   -174.2  u_tag_pipe.write_loaded -> u_request.skid_line
      15   -164.4  u_mshr.loaded -> u_tag_pipe.push_slot
      16   -154.9  g_lane[2].u_lane.window_shift_c -> g_lane[2].u_lane.field_c
      23   -154.2  g_lane[1].u_lane.operand_magnitude_c -> g_lane[1].u_lane.encoded_c

The channel blockages emptied the memory channels (density 5 to 13% after
the tree, against 26 to 56% in the first pass), and the global route of the
placed cells overflowed by 1,674 edges, against 18,019 for the band alone
(``place_3.rst``). Timing after placement is 174 ps short, against 83 ps for
the band trial and 65 ps in the first pass. The reorder queue now sits at the
south edge, far from the tag pipeline, and the worst path, from the tag
stage's write select to the request skid enables, runs through chains of ten
or more slew and wire buffers that the electrical repair strung along the
enable net. The placement target of about -47 ps is missed by 127 ps.

.. image:: pass_2_place.png

Clock tree and global route
---------------------------

From ``4_cts.rpt``, ``report_clock_latency`` and ``flow/report_channels.tcl``::

   setup slow: wns -190.9 ps, tns -161118.1 ps
   hold fast: wns 6.0 ps
   hold buffers in the database: 6455
   clk skew 117.4 ps at SS (312.7 to 430.0 ps), 77.7 ps at FF, wires estimated
   hold buffers: 6455 in the block, 1454 in the channels

The latest sink is the memory ``u_bank[0].u_data[0]``, whose clock buffer is
fed from the nearest ungated leaf buffer, 69 um away, since the west channel
now holds few registers.

Global route overflowed by 3,109 edges on its first route (21,996 in the
first pass), so repair on its parasitics ran::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              951588        389575           40.94%             4 /  0 / 271
   M3             1278542        451006           35.28%             0 / 12 / 669
   M4              984838        313260           31.81%             3 /  0 / 582
   M5             1060673         72284            6.81%             0 /  5 / 285
   M6              811197        187322           23.09%             3 /  2 / 760
   M7              241644         12753            5.28%             1 /  2 / 542
   Total          5328482       1426200           26.77%            11 / 21 / 3109
   global route overflow: 3109
   repair on global-route parasitics
   setup slow: wns -234.2 ps, tns -209830.4 ps
   hold fast: wns 10.0 ps

Setup repair on the worst tenth of the failing endpoints ran about 3,100
passes in 35 minutes and left the worst path where it was (-232 ps).

Detailed route
--------------

Detailed routing ran its six passes in 1 hour 47 minutes on 8 threads (peak
19 GB) and converged to 9 markers (``5_route_drc.rpt``)::

   [INFO DRT-0199]   Number of violations = 32043.
   [INFO DRT-0199]   Number of violations = 4291.
   [INFO DRT-0199]   Number of violations = 3109.
   [INFO DRT-0199]   Number of violations = 70.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 9.

=================================== ===== =====================================
marker                              count where
=================================== ===== =====================================
Metal Spacing                       3     M2, the read-data pins of
                                          ``u_bank[1].u_data[1]`` against the
                                          memory's own shapes, x 101.0 um
Metal Spacing, EOL keep-out         2     M5, the ``clk`` pin against
                                          ``ahb_hrdata[8]`` on the south edge
Metal Spacing, EOL spacing, EOL     3     M3, one signal wire against VSS at
keep-out                                  x 142.9, y 101.0 um
Short                               1     M3, a signal wire against VSS at
                                          x 105.1, y 51.8 um
=================================== ===== =====================================

The ``clk`` pin is placed by hand at the middle of the south edge before the
pin placer runs, and the pin placer put ``ahb_hrdata[8]`` next to it. The
first pass's route had 48,167 markers after its one pass.

.. image:: pass_2.png

Views and sign-off
------------------

The abstract LEF, written with unbloated obstructions, passes its own
reserved-track check (``abstract: reserved M7 tracks open``), and the
Liberty and parasitics views were built, each corner in a session of its own.

The whole ``signoff run`` (``make signoff``, out folder
``build/signoff/vdc-make``) ended with SIGNOFF FAIL, 19 checks passed::

   PASS  lock, size, design, bench, crossings, coverage, gatesim, placement,
         mutants, grid, power, macros, parasitics, corners, exceptions,
         constrained, clocks, sdc, goals
   FAIL  structure, equiv, rtl: only "nothing fails under the pending row"
   OPEN  slack        setup/func/SS -211 ps, 2280 of 26527 endpoints, 176 ns in all
                      u_tag_pipe.write_loaded to u_request.skid_line[100]
                      setup/func/TT -25 ps, vo_ready to u_output.vo_data[104]
                      hold -6.0 to -6.9 ps at SS, TT and FF, scan_in[5] to a lane 2 SI pin
   OPEN  electrical   315 slew misses at SS in both modes, worst 0.418 ns against 0.32
                      37 ports meet logic with no buffer: ahb_haddr[2] and 36 more
   OPEN  drc          V7.M7.EN.1: 40 markers, at (131.79, 2.38) and along y 2.38
   OPEN  lvs          1 short: VSS to net32812
   OPEN  ir           VDD 3.65%, 25.5 mV at clkbuf_6_55__f_clk_regs (159.6, 150.9); VSS passes
   OPEN  routing      4 of 12 items passed: the router's markers as 7 rule items, 1 short

Structure, equivalence and the RTL comparison pass all their other items,
against the 15 constant AXI outputs and 130 reorder queue registers of the
first pass. The RTL comparison proved 39,911 of 40,136 points and left 225
output skid entries to 20,000 random cycles.

The rule reports and the project's own checks, run by ``make signoff`` after
the command::

   PASS: no block shape on reserved M7 tracks in build/vdc/6_final.odb
   FAIL: 323 trunk nets, 195 trunk pieces off M6-M7 away from pins, 0 unrouted trunks
   RESET_X PASS: control outputs known in 948 clk and 357 hclk samples after reset
   SCAN_SHIFT PASS: 16 chains, 12632 flops, 901 shift cycles at 100 MHz
   SKEW PASS clk slow: skew 58.2 ps over 12555 sinks, latency 328.2 to 386.4 ps
   SKEW PASS clk fast: skew 47.9 ps over 12555 sinks, latency 183.0 to 230.9 ps
   SLVT PASS: 3535 of 94208 standard cells are SLVT (3.75%, limit 32%)
   OUTLINE die 278.965 x 175.853 um 49056.8 um2, core 274.860 x 171.450 um 47124.7 um2, aspect 1.603
   CHECKS PASS

The skew check read the slow-corner parasitics that the views step extracted,
which the first pass's check had not. Its 58 ps at SS against the 117 ps that
``report_clock_latency`` gave after the tree is also a change of wire model,
and the two were not compared on one database. The signoff figures were
recorded in ``runs/signoff.csv`` (``--record``).
