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
