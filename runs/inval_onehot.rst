One-hot invalidation wake-up
============================

After every cell of the fourth pass's failing paths was moved to SLVT on its
routed database (``eco_2.rst``), the error invalidation's commit still failed
setup at SS by 31.7 ps on 4 endpoints, with every cell of its worst path on
SLVT. The worst path runs from ``u_tag_pipe.inval_commit_id[3]`` to
``u_mshr.inval_set[4]`` through 26 cells, 10 of them repair buffers (cells
610 ps, buffers 262 ps, wire 193 ps).

The tag stage sent the invalidation's MSHR number in binary (``inval_op_id``),
and each of the 16 MSHRs decoded it (``inval_commit & (inval_commit_id ==
m)``) into its wake-up, which feeds the next invalidation request (priority
pick and 16:1 selects into ``inval_set``, ``inval_bank``, ``inval_way``) and
the free picks. The same register also drives the reorder queue's 32 entries,
so its output sits behind a buffer tree. From clock to ``wake`` the sign-off
path took 430 to 781 ps: four buffers, four gates and 71 ps of wire.

The tag stage now keeps a one-hot copy (``inval_op_oh``, 16 flops, zero when
no invalidation commits) beside the binary number, and the MSHRs take the
wake-up straight from their bit. The queue still takes the binary number. No
latency or throughput changed (+21/-8 lines in ``vdc_tag_pipe``,
``vdc_mshr``, ``vdc``).

Synthesized with the flow's synthesis settings and timed with OpenSTA at SS
with an ideal clock and no wires (whole ``vdc`` in functional mode; the
"before" netlist is the placement run ``place5``'s):

=============================================== ================= =================
figure                                          before            after
=============================================== ================= =================
commit registers to the invalidation request    22 cells, 680 ps  19 cells, 585 ps
commit registers to the free picks              18 cells, 704 ps  18 cells, 617 ps
``vdc_mshr`` alone, commit to the request       20 cells, 487 ps  19 cells, 422 ps
cells / cell area of ``vdc``                    85,728 / 22,068   86,421 / 22,093
=============================================== ================= =================

Checks of the change, in a clone with its own build folder:

- ``signoff run --only lock,design,bench``: lock 2 of 2, design 14 of 14,
  bench 16 of 16, hit latency 12 cycles, 3,600 vertices in 1,200 cycles,
  backpressure 1,400 beats in 2,058 ready cycles, as before.
- ``signoff run --only mutants,coverage``: mutants 30 of 30, lines 888 of
  888, branches 378 of 379 (the miss is the same ``else`` in
  ``rtl/vdc_ahb_slave.sv``). Control mutants 18 of 20: control mutant 106 was
  the decode that this change removes, and the draw took the next mutant in
  its place, 109 (``rtl/vdc_lane.sv:171``, ``g_lane[1].u_lane.parse_valid``
  stuck at 1), which survives beside 90. Mutant 109 is open: it has neither a
  test that kills it nor a proof that the ports cannot show it.
- ``checks/reset_x.sh``: PASS. ``make check-mutant``: PASS (the change
  touches none of its cut points).
- A Yosys equivalence proof (``equiv_make``, ``equiv_simple -seq 2``,
  ``equiv_induct -seq 2``) of the old against the new tag stage and MSHRs at
  three lanes proved all 4,095 signal pairs, and failed on the 16 ``wake``
  bits with the ``inval_take`` qualifier left out. It is not kept in the
  repository.

The change was then run through placement, the clock tree and the global-route
stage (``build/place6``, commit d1df133 up to placement and 68c5c31 from the
tree on, 8 threads), beside the fifth pass, which has the tag compare change
but not this one (``route_6.rst``). Placed timing is in functional mode with
placement estimates; after the tree in the flow's constraints; at global
route on the route's parasitics after repair:

==================== ============== ============== ==============
stage                place5 / pass_5 place6         note
==================== ============== ============== ==============
placement, func      -33.9 / -3.5   -49.0 / -10.5  WNS ps / TNS ns
tree                 -35.1 / -2.9   -24.4 / -1.1
global route         -44.9 / -2.0   -34.8 / -1.2   grv2 for pass_5
overflow at GR       3,405          3,633          edges
hold at GR (FF)      +6.7           +9.9           ps
==================== ============== ============== ==============

Placement moved the other way from the later stages. Its worst families are
the lanes' data paths, at -34 ps in ``place5`` and -49 ps here although
neither change touches the lanes, and no invalidation family is among the
worst at any stage. At global route the worst path runs from the crossbar's
line register into lane 1's funnel step (-34.8 ps). The reorder queue's head
select (the release loop, -13.2 ps after the swap on the fourth pass) is not
changed and is not among the five worst paths at global route.

Detailed routing of ``place6`` (7 threads, beside the fifth pass's route and
post-route stage) ended with no marker after eight passes, in 2 h 22 min::

   pass        0        1       2       3     4    5    6    7
   markers     32,206   4,854   3,173   106   15   3    3    0

The clock-layer report on that route fails with 138 trunk pieces off M6 and
M7 of 339 trunk nets. The post-route stage (flow of 0f14920, 7 threads) then
gave, on extracted parasitics::

                                  before   repaired
   setup slow wns (ps)             -40.8      -15.3
   hold fast wns (ps)                4.9        7.8
   max slew violators slow             9          0
   cells added: 18
   cells moved to SLVT: 341
   SLVT share: 7.19%
   nets to route: 32

Against the fifth pass without the change (-54.4 ps before, -43.1 ps after
the swap), no invalidation or AXI ``arready`` family is left among the worst.
The worst after the swap are the output skid's ``skid_busy`` broadcast to the
memory enables and to the reorder queue's ``candidate_info`` (-15.3 and
-12.3 ps) and the tag stage's ``pass_fresh`` into ``push_slot`` (-13.4 ps),
34 endpoints in all. The electrical repair, now aimed 5% inside the slew
limit, added 16 buffers on 12 nets. The stage's route of its 32 nets was
stopped at landing, so it has not been seen to end.
