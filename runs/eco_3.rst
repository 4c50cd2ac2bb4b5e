Later capture clock after the threshold-voltage swaps
=====================================================

The eighth pass (``pass_8.rst``) ended with setup at SS -5.5 ps on three
endpoints after the post-route stage's SLVT swaps: ``u_queue.candidate_info[63]``
and ``[59]`` (the queue's head check into its release candidate) and
``u_mshr.inval_set[1]``. Their logic was already SLVT where the swap could
reach it, and the registers had room on the other side of their clock: hold
at FF 31.9, 22.0 and 18.0 ps, and the paths that they launch 724, 723 and
149 ps of setup slack at SS.

The step
--------

Commit 2f678c2 added a step to the repair session of the post-route stage
(``flow/eco.tcl``, after the swaps and before the hold repair): a register
that still fails setup at SS gets one BUFx4 between its leaf net and its
clock pin, where hold at FF into it is above 15 ps, the paths that it
launches have more than 25 ps of setup slack at SS, its clock arrives at SS
at least 30 ps before the latest sink of its clock (so that the block's skew
does not grow), and its leaf keeps another sink (so that no leaf becomes a
trunk net). The hold repair then runs on the result as on every endpoint, and
the changed nets are laid again by the stage's incremental route. No timing
exception is involved.

First trial
-----------

On a copy of the eighth pass's routed database and parasitics
(``5_route.odb``, ``5_route.spef``), the stage's repair and route sessions of
2f678c2 on 4 threads, then an extraction of the result and a timing session
with the flow's constraints (``flow`` mode, both corners, that extraction):

::

   capture clock: u_queue.candidate_info[63]$_DFF_P_/D: setup -5.5 ps, hold FF 31.9 ps, launched 724.5 ps, clock 385.9 ps of latest 430.9 ps: later clock
   capture clock: u_queue.candidate_info[59]$_DFF_P_/D: setup -3.0 ps, hold FF 22.0 ps, launched 723.3 ps, clock 386.4 ps of latest 430.9 ps: later clock
   capture clock: u_mshr.inval_set[1]$_DFF_P_/D: setup -2.7 ps, hold FF 18.0 ps, launched 149.5 ps, clock 373.4 ps of latest 430.9 ps: later clock
   nets to route: 38; router: 273 markers after the first pass, 0 after the last

=============================== ================= =================
figure (extracted)              eighth pass       first trial
=============================== ================= =================
setup at SS, worst              -5.54 ps          +0.05 ps
setup at SS, total              -11.32 ps         0
hold at FF, worst               +5.15 ps          -5.41 ps
hold at SS, worst (flow mode)   +10.04 ps         -8.60 ps
=============================== ================= =================

The same timing session on the eighth pass's own ``5_2_eco.odb`` gave -5.54
ps and +5.15 ps, the sign-off's figures, so the session judges as sign-off
does. Setup closed, but hold opened on one path: ``scan_in[0]`` through
``scan_in_buffer_0`` into ``u_queue.rel_slot[14]/SI``, which the eighth
pass's hold repair had fixed with a buffer (-8.1 ps in its log) and this
repair left alone (its worst hold at the start was +3.9 ps elsewhere).

The cause is the port budgets' reference. The SDC's input delays count from
the clock arrival at one register nearest the mean, chosen when the
constraints are read (``at_mean_arrival``). On the routed database that
register was ``u_queue.candidate_info[59]``, one of the three that the step
delayed, so in the repair session every ``clk`` input port launched about
11 ps later once the buffer was in, and hold on the port paths looked that
much better. A new session (the timing session above, and sign-off) chooses
another register (``u_queue.info[20][16]``, 0.4 ps from the old one) and finds
the path at -5.4 ps.

The fix: when the step delays a register that is the session's reference pin,
the minimum input delays of the ports that count from it come down by the
delay that the register gained at SS (commit f1d98a1). On the same copy, the
repair session of f1d98a1 logged::

   capture clock: clk: the reference pin of clk, u_queue.candidate_info[59]$_DFF_P_/CLK, is 26.0 ps later at SS; the minimum input delay of its 385 ports is -26.0 ps
   [INFO RSZ-0046] Found 12 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -17.709 | -22.914 | u_queue.rel_slot[14]$_DFFE_PP_/SI

so the hold repair saw the port path again, 9.6 ps worse than the eighth
pass's own repair saw it (-8.1 ps), since the gain at SS is larger than at
FF. Its route session was stopped at its first pass by mistake (a command
meant for the pass's own stage also matched it), so this version has no
extracted figures from the eighth pass's database; the ninth pass is its
judgement.

Ninth pass, first version of the bound
--------------------------------------

The ninth pass (``pass_9.rst``) reached its post-route stage with the
scripts of f1d98a1. After the swaps, eight registers still failed setup at
SS; the step's report::

   u_queue.candidate_info[63]$_DFF_P_/D: setup -7.6 ps, hold FF 30.1 ps, launched 722.1 ps, clock 383.1 ps of latest 408.2 ps: left
   u_queue.candidate_info[59]$_DFF_P_/D: setup -7.1 ps, hold FF 22.3 ps, launched 723.9 ps, clock 383.9 ps of latest 408.2 ps: left
   u_mshr.inval_set[5]$_DFF_P_/D: setup -5.4 ps, hold FF 22.3 ps, launched 176.0 ps, clock 370.2 ps of latest 408.2 ps: later clock
   u_mshr.inval_set[1]$_DFF_P_/D: setup -5.1 ps, hold FF 14.8 ps, launched 151.7 ps, clock 370.2 ps of latest 408.2 ps: left
   u_queue.candidate_info[64]$_DFF_P_/D: setup -3.2 ps, hold FF 17.0 ps, launched 653.2 ps, clock 383.0 ps of latest 408.2 ps: left
   u_queue.candidate_info[67]$_DFF_P_/D: setup -3.2 ps, hold FF 31.7 ps, launched 649.8 ps, clock 371.0 ps of latest 408.2 ps: later clock
   u_mshr.inval_set[3]$_DFF_P_/D: setup -1.8 ps, hold FF 36.1 ps, launched 143.7 ps, clock 377.1 ps of latest 408.2 ps: later clock
   u_mshr.inval_set[6]$_DFF_P_/D: setup -0.2 ps, hold FF 32.4 ps, launched 150.8 ps, clock 377.1 ps of latest 408.2 ps: later clock

With the wide-leaf cut beside the old buffer (f68d157) the latest sink came
down to 408.2 ps in this session (430.9 ps on the eighth pass's database),
and three registers failed the bound "30 ps before the latest sink" by 0.9
to 4.9 ps. That bound keeps the latest arrival where it is, which is more
than the skew target asks. The stage was stopped in its route session, and
the bound became the skew target itself: the register's clock with 30 ps
added stays within 80 ps of the earliest sink of its clock, on the session's
derated arrivals, which spread 5% wider than the skew check measures them
(commit 7fbc29b). ``u_mshr.inval_set[1]`` stays left by the hold bound (14.8
ps against 15). The post-route stage then ran again from the routed
database.

Ninth pass, bound from the skew target
--------------------------------------

The stage's repair session of 7fbc29b on the ninth pass's routed database::

   u_queue.candidate_info[63]$_DFF_P_/D: setup -7.6 ps, hold FF 30.1 ps, launched 722.1 ps, clock 383.1 ps, earliest 337.2, latest 408.2 ps: later clock
   u_queue.candidate_info[59]$_DFF_P_/D: setup -7.1 ps, hold FF 22.3 ps, launched 723.9 ps, clock 383.9 ps, earliest 337.2, latest 408.2 ps: later clock
   u_mshr.inval_set[5]$_DFF_P_/D: setup -5.4 ps, hold FF 22.3 ps, launched 176.0 ps, clock 370.2 ps, earliest 337.2, latest 408.2 ps: later clock
   u_mshr.inval_set[1]$_DFF_P_/D: setup -5.1 ps, hold FF 14.8 ps, launched 151.7 ps, clock 370.2 ps, earliest 337.2, latest 408.2 ps: left
   u_queue.candidate_info[64]$_DFF_P_/D: setup -3.2 ps, hold FF 17.0 ps, launched 653.2 ps, clock 383.0 ps, earliest 337.2, latest 408.2 ps: later clock
   u_queue.candidate_info[67]$_DFF_P_/D: setup -3.2 ps, hold FF 31.7 ps, launched 649.8 ps, clock 371.0 ps, earliest 337.2, latest 408.2 ps: later clock
   u_mshr.inval_set[3]$_DFF_P_/D: setup -1.8 ps, hold FF 36.1 ps, launched 143.7 ps, clock 377.1 ps, earliest 337.2, latest 408.2 ps: later clock
   u_mshr.inval_set[6]$_DFF_P_/D: setup -0.2 ps, hold FF 32.4 ps, launched 150.8 ps, clock 377.1 ps, earliest 337.2, latest 408.2 ps: later clock
   capture_clkbuf_0 on clknet_leaf_25_clk_regs: 2 registers
   capture_clkbuf_1 on clknet_leaf_29_clk_regs: 1 registers
   capture_clkbuf_2 on clknet_leaf_572_clk_regs: 1 registers
   capture_clkbuf_3 on clknet_leaf_58_clk_regs: 1 registers
   capture_clkbuf_4 on clknet_leaf_571_clk_regs: 2 registers

The reference pin of the port budgets was not among them this time, so no
input delay changed. The hold repair then started from -12.8 ps at
``u_queue.rel_slot[14]/SI`` (from ``scan_in[0]``) and ended at +6.3 ps at FF;
the incremental route of 41 nets ended with 0 markers. On the extracted
final database (``pass_9.rst``): setup at SS -5.0 ps on
``u_mshr.inval_set[1]`` alone, hold +6.3 ps at FF and +9.0 ps at SS, and the
skew check 70.5 ps at SS. In the extracted timing the buffer added 23.7 ps
to ``u_mshr.inval_set[5]``'s capture clock at SS.

So the step closed seven of eight failing registers without opening hold
or skew. The last one, ``u_mshr.inval_set[1]``, has 14.8 ps of hold at FF, and
a BUFx4 on its clock would leave about the hold repair's 5 ps margin or
less, so the repair would put a hold buffer on its data pin, through which
the failing path also runs. Not tried: an earlier launch clock for its
start register ``u_mshr.done_id[1]`` (one level up its tree), which the
launch register's own hold and capture paths would have to allow.

Hold judged on the failing pin
------------------------------

The sentence above about a hold buffer on the data pin was wrong. A timing
session on the ninth pass's post-route database with its extracted
parasitics (the flow's constraints, both corners) gave the hold at FF into
each pin of ``u_mshr.inval_set[1]``::

   hold FF to D: 68.852493 from u_mshr.set[6][1]$_DFFE_PP_/QN
   hold FF to SI: 14.387589 from u_mshr.first_pick[6]$_SDFF_PN0_/QN
   hold FF to SE: 204.759460 from scan_en

The 14.8 ps that the step read was the scan input's, from the previous
register of its chain. A hold buffer for that path goes on the scan net
between ``u_mshr.first_pick[6]`` and this register's scan input, which the
failing path (into the data pin) does not use. Commit 86c6d09 judges the
hold bound on the failing pin only and leaves the register's other pins to
the hold repair, as on every endpoint; the report line gives both figures.

Trial of 86c6d09 on a copy of the ninth pass's routed database and
parasitics (``5_route.odb``, ``5_route.spef``), the stage's repair and route
sessions on 3 threads (06:14 to 07:21, beside the release run on 12), then
an extraction and the timing session of the earlier trials::

   capture clock: u_mshr.inval_set[1]$_DFF_P_/D: setup -5.1 ps, hold FF 68.9 ps (any pin 14.8 ps), launched 151.7 ps, clock 370.2 ps, earliest 337.2, latest 408.2 ps: later clock
   capture clock: capture_clkbuf_2 on clknet_leaf_572_clk_regs: 2 registers
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -12.791 | -12.791 | u_queue.rel_slot[14]$_DFFE_PP_/SI
       final |       0 |       5 |            0 |    +0.0% |   6.326 |   0.000 | u_crossbar.lane_line[119]$_DFF_P_/SI
   eco: 43 nets to route, ...
   [INFO DRT-0199]   Number of violations = 0.
   setup slow wns 0.76 tns 0.00; hold fast wns 6.33; hold slow wns 10.68
   clk arrival (derated) 337.233032 .. 411.276703

The other seven registers were judged as in the ninth pass.
``u_mshr.inval_set[1]`` now shares ``capture_clkbuf_2`` with
``u_mshr.inval_set[5]``. The hold repair made the same five buffers as in
the ninth pass.

=============================== ================= =================
figure (extracted)              ninth pass        trial of 86c6d09
=============================== ================= =================
setup at SS, worst              -4.99 ps          +0.76 ps
setup at SS, total              -0.005 ns         0
hold at FF, worst               +6.33 ps          +6.33 ps
hold at SS, worst (flow mode)   +10.68 ps         +10.68 ps
``clk`` arrivals at SS, derated 337.2 to 411.3 ps 337.2 to 411.3 ps
=============================== ================= =================

The worst setup endpoint is now ``u_request.group_line[101]`` (+0.76 ps),
and the latest sink (``u_queue.candidate_info[64]``, already on a later
clock) is unchanged, so the skew does not grow. The trial ran on 3 threads;
the release run takes the step on 12 threads from its own routed database,
and its sign-off is the judgement.
