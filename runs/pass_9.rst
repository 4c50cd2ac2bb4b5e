Ninth pass
==========

``make signoff VDC_THREADS=12`` from a clean clone of commit 2f678c2 (the
wide-leaf cut beside the old leaf buffer of f68d157, and the later capture
clock in the post-route stage), build folder ``/var/cache/vdc/release10``.
It started at 01:31 and ran without a stop through detailed routing (03:28).
The clone was brought forward twice while it ran, and the post-route stage
was started again once:

- at 02:59, during detailed routing, to f1d98a1, whose post-route stage
  corrects the port budgets' reference when the capture step delays it
  (``eco_3.rst``);
- at 03:37 the run was stopped in the post-route stage's route session,
  because the capture step's first bound had left three of eight failing
  registers alone (``eco_3.rst``); the clone went to 7fbc29b (the bound from
  the skew target). Two restarts within the next minute were stopped at
  once: commit 005396d had put a trial knob into the global route script,
  which made that stage's inputs differ. The knob moved to a trial wrapper
  (a15b88e), the stage script is again byte for byte that of 2f678c2, and
  the global route stage's output, whose stamp the stopped restarts had
  rewritten, was marked newer than that stamp by hand (``touch``) so that
  it was not run again. The stopped restarts had already emptied the stage's
  log, so ``logs/5_1_global_route.log`` of this pass holds 24 seconds of a
  stopped run; its reports are those of the real run.
- ``make signoff`` then ran from 03:38:56 to its end on a15b88e: the
  post-route stage, finish, views, sign-off, rule reports and own checks.

Every script of the stages before the post-route stage is the same in
2f678c2 and a15b88e, so a clean run of a15b88e on 12 threads would make the
same databases. Other work on the machine: the capture-clock trials of
``eco_3.rst`` and the global route trials of ``clock_layers.rst``, on 3 to
4 threads.

Stages
------

Functional mode at SS with the flow's constraints; setup and hold in ps,
TNS in ns:

======================== ======= ======== ======== ======= ==============================
stage                    ended   setup    TNS      hold    other
======================== ======= ======== ======== ======= ==============================
synthesis                01:34                             86,446 cells
floorplan, scan          01:37                             16 chains, 12,775 flops swapped
global placement         01:53
placement, repaired      02:05   -18.4    -1.27    n/a     87,171 cells, 50.7%, 52 fan-out
                                                           trees with 1,702 buffers
clock tree, hold repair  02:23   -19.9    -0.41    +10.8   10 wide leaves cut with 32
                                                           buffers, 5,993 hold buffers
global route, repaired   02:41   -23.7    -0.25    +9.9    3,817 edges over before repair,
                                                           3,856 after; 258 hold buffers
detailed route           03:28                             eight passes in 43 min, 0 markers
post-route repair        04:05   -5.7              +6.3    extracted: -29.3 before, hold
                                                           -6.8 before; 205 cells to SLVT;
                                                           7 registers on a later clock;
                                                           route 0 markers
======================== ======= ======== ======== ======= ==============================

Placement and the tree are those of the tree-stage trial of f68d157
(``place_5.rst``) and of the global route trial ``grflow``
(``clock_layers.rst``), figure for figure. The worst path after global
route runs from ``u_request.group_mask[2]`` into ``u_queue.lock_if_load[1]``
(-23.7 ps), against -53.9 ps into a data memory's enable in the eighth pass.
Global route overflowed by 3,856 edges (4,041 in the eighth pass); design
review R4 stays open.

Post-route stage
----------------

After the swaps eight registers failed setup at SS (worst -7.6 ps). The
capture step (``eco_3.rst``) gave seven of them a later clock on five new
buffers; ``u_mshr.inval_set[1]`` (-5.1 ps) was left, its hold at FF 14.8 ps
under the 15 ps bound. The session's repaired figure (-5.7 ps) is that
register.

A timing session with the flow's constraints on this stage's database and
a fresh extraction of it (the script of ``eco_3.rst``) gave setup at SS
-4.99 ps on that one endpoint and +0.76 ps next, hold +6.33 ps at FF and
+10.68 ps at SS.

Sign-off
--------

``signoff run signoff/vdc.toml --record`` inside ``make signoff``, with
``signoff/pending`` as the eighth pass left it (slack, clock layers, skew)::

   OPEN  slack        41 of 42 items passed, 1317 s
         fail setup/func/SS: -0.004986 ns (at least 0), u_mshr.done_id[1]$_DFFE_PP_/QN to u_mshr.inval_set[1]$_DFF_P_/D; 1 of 26817 endpoints miss, by 0.004986 ns in all
   PASS  clocks       16 of 16 items passed, 2636 s
   SIGNOFF OPEN vdc (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passes: lock, size, design, structure, bench (16 of 16),
crossings, placement, equivalence, coverage (lines 100%, branches 99.74%),
mutants (100%, control 95%), gate-level simulation (24 of 24), LVS (7 of
7), grid, the comparison with the RTL, power (130.1 mW at TT on the
workload, 84.9 mW of it in the memories), DRC (0 on the windows that the
deck runs), electrical (0 pins over at any corner; worst slew 303.9 ps at
SS against 320), parasitics, corners, macros, IR drop (VDD 1.25%, 8.76 mV;
VSS 1.14%, 7.98 mV; both at the west tag memory), routing (0 violations, 0
shorts, 0 opens of 97,747 signal nets), exceptions, constraints, sdc and the
goals (hit latency 12, 1 vertex a lane and cycle, die 49,224 um2).

Slack items: setup at SS -5.0 ps on one endpoint (above), +114.2 ps at TT,
+161.5 ps at FF; hold +9.0 ps at SS, +9.1 ps at TT, +6.3 ps at FF, in both
modes; scan shift setup +4.65 ns at SS. Clocks: slew at TT 44.6 ps (limit
60), port-register skew 22.9 ps at SS (limit 47.2), mean arrival of ``clk``
349.2 ps at SS and 200.6 ps at FF.

The failing path runs from ``u_mshr.done_id[1]`` into
``u_mshr.inval_set[1]``, the MSHRs' wake-up register, whose logic the
post-route stage had already moved to SLVT where it could. The capture step
left the register alone because its hold at FF was 14.8 ps, under the 15 ps
bound that keeps the hold repair from putting a buffer on the path that the
step is meant to speed up.

Project's checks and rule reports
---------------------------------

``make checks`` on the views (``CHECKS PASS``)::

   RESET_X PASS: control outputs known in 948 clk and 357 hclk samples after reset
   SCAN_SHIFT PASS: 16 chains, 12777 flops, 911 shift cycles at 100 MHz, every bit at scan_out after its chain length
   SKEW PASS clk slow: skew 70.5 ps over 12700 sinks, latency 321.2 to 391.7 ps, 1947 tree buffers, limit 80.0 ps
   SKEW PASS clk fast: skew 41.1 ps over 12700 sinks, latency 190.4 to 231.5 ps, 1947 tree buffers, limit 80.0 ps
   SLVT PASS: 5922 of 96153 standard cells are SLVT (6.16%, limit 32%) in build/vdc/6_final.odb
   OUTLINE PASS: utilization and aspect at the start of placement within bounds, outline of build/vdc/6_final.odb recorded
   MODEL_CHECK PASS: the slow and fast timing models of build/vdc/views match the flat netlist

The skew at SS came down from 85.0 ps to 70.5 ps: with the group buffers
beside the old leaf buffer, the cut registers keep their level in the tree,
and the seven later capture clocks stay inside the spread (their bound is
the skew target from the earliest sink).

Rule reports: reserved tracks PASS; clock layers FAIL::

   FAIL: 338 trunk nets, 81 trunk pieces off M6-M7 away from pins, 0 unrouted trunks in build/vdc/6_final.odb

``flow/trials/clock_layers_all.sh`` on the final database::

   pieces 81 nets 47
   by layer {'M5': 63, 'M3': 5, 'M4': 13}
   length: <0.25 60  0.25-1 13  >=1 8 total um 44.0
   y bands of 20 um [(0, 6), (20, 2), (40, 25), (60, 32), (80, 14), (100, 2)]
   tree {'lane': 58, 'clk top': 10, 'regs': 13}

More pieces than the eighth pass (70) but less wire in them (44.0 um
against 71.0 um): 60 are via landings shorter than 0.25 um, and 57 lie in the
lane band.

Layout
------

.. image:: pass_9.png

The final database, registers coloured by unit as the legend gives, other
cells grey.
