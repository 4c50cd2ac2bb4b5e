Flow decisions and the runs behind them
=======================================

This record holds the history once kept in the comments of the flow scripts
``flow/global_route.tcl``, ``flow/cts.tcl`` and ``flow/eco.tcl``: the passes,
trials and figures behind each decision. It was moved here so that the
comments give only the action and its reason. Each subsection is named after
the step of its script, and the comment at that step cites this record by its
section.

Global route
------------

First route, for the repair's parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every ``global_route`` call sets the router's iteration count, and repair
reroutes each net that it changes with it. After a route with up to 100
iterations, repair on the fourth pass's clock tree made no progress in 40
minutes, each buffer waiting on whole-grid passes of the router, so the route
that repair reads has no extra iterations.

Script: flow/global_route.tcl, first route, for the repair's parasitics

Repair on global-route parasitics: overflow limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the first pass's route, with 21,996 overflowed edges, repair stopped on a
net without a complete route (RSZ-0074 on ``scan_out[0]``, then shared with
15 tied outputs) and the incremental route after it ran for nine minutes
without end. Repair is left out above 5,000 overflowed edges, a quarter of
that.

Script: flow/global_route.tcl, repair on global-route parasitics: overflow limit

Repair on global-route parasitics: slew margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second pass's sign-off, on extracted parasitics, found 315 pins over the
320 ps slew limit at SS (worst 418 ps) after the repair on global-route
parasitics had cleared them on global-route estimates, so the repair aims 20%
inside the limit. The fifth pass still had 17 pins over it once routed, which
the post-route stage repairs. Aimed 30% inside, the repair put 1,126 buffers
in place of 655 on the one-hot wake-up's tree and lengthened the repeater
chains of the output skid's broadcast to the memory enables, which then
failed by 50.5 ps.

Script: flow/global_route.tcl, repair on global-route parasitics: slew margin

Repair on global-route parasitics: electrical repair after setup repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fourth pass's 18 slew misses at sign-off were inputs of gates that setup
repair had cloned in the global route stage after the electrical repair
(``clone41894/A``, 356 ps at SS), so the electrical repair runs again on the
cloned gates' nets.

Script: flow/global_route.tcl, repair on global-route parasitics: electrical repair after setup repair

Repair on global-route parasitics: hold uncertainty at the memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the fourth pass, hold at FF on extracted parasitics came out 20 ps below
its figure in the global route stage on memory write-data pins (-10 ps
against a margin of 10 ps), and every other endpoint kept its margin. For the
hold repair of that stage the memories' clock pins get 15 ps more hold
uncertainty than the SDC's 8 ps, which covers that gap and the 5 ps that the
post-route stage keeps. A pin's uncertainty replaces its clock's.

Script: flow/global_route.tcl, repair on global-route parasitics: hold uncertainty at the memories

Route for detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The guides come from a route of the repaired cells without extra iterations,
and the overflow that it leaves goes to detailed routing. On the fifth pass's
repaired cells, up to 100 extra iterations took the overflow from 3,405 edges
to none in 18 minutes, but did it by detours: 727 nets got guides longer than
twice their span plus 50 um (up to 14 times, on tag-memory write data and read
data), clock nets among them, and on those parasitics setup at SS fell from
-44.9 to -443.7 ps and hold at FF from +6.7 to -37.5 ps. With 30% of the nets
marked critical it was -544.8 ps.

Script: flow/global_route.tcl, route for detailed routing

Clock tree
----------

Partial blockages
~~~~~~~~~~~~~~~~~

The partial blockages steer global placement only, and the clock tree stage
removes them. Tree and hold buffers beside the tag pins must be placeable in
the tag channel, where the first pass left 61 hold buffers unplaced.

Script: flow/cts.tcl, partial blockages

Tree
~~~~

The tree builder keeps its branch buffers off the memories by default, and
then hung the sinks in the west channel on a 114 um wire from a buffer under
the tag memories. Placed freely and legalized after, the tree on the same
placement gave 42 ps more setup slack, 23 ps less skew and 1,400 fewer
overflowed global-route edges.

Script: flow/cts.tcl, tree

Wide leaves
~~~~~~~~~~~

The tree builder ends a gated tree's last level on whatever sinks fall in its
box, and in the seventh pass one buffer of lane 2's quarter 3 line clock drove
10 registers spread 42 x 41 um across the memory row's edge: clock slew
75.9 ps at typical against the specification's 60 ps. A leaf whose sinks and
driver span more than ``leaf_span_limit`` (half-perimeter) and that drives
registers only is cut: its sinks are halved at the median of the longer side
until each group spans at most ``leaf_group_limit``, and each group gets a
leaf buffer of its own at its centroid, so that the long wire ends at a buffer
and not at a register. That pass had 9 such leaves of 1,612, the widest
82.7 um; no leaf of 50 um or less had a clock slew miss.

Script: flow/cts.tcl, wide leaves

Wide leaves: buffers of a cut leaf
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A leaf driven by a tree buffer is replaced by one buffer of the same cell for
each group, all fed from the net above it, so that its registers keep their
level in the tree; in the eighth pass a buffer under the old one made them the
latest sinks and the skew 85.0 ps at SS. Any other leaf gets the group buffers
under its driver.

Script: flow/cts.tcl, wide leaves: buffers of a cut leaf

Trunk nets
~~~~~~~~~~

Trunks carry no double-spacing rule. Up to the seventh pass they had one on
M6, and on that pass's routed database the trunks laid again without it left
102 pieces off M6 and M7 where the flow's route left 165
(``runs/clock_layers.rst``): the rule's spacing drove the router off M6 where
that layer is crowded. The specification's section Clock tree allows the rule
and does not require it.

Script: flow/cts.tcl, trunk nets

Repair at both corners
~~~~~~~~~~~~~~~~~~~~~~

Setup repair walks every failing endpoint in turn. With thousands failing it
gained nothing after its first few hundred passes (``cts_2``,
``runs/cts_2.rst``), so it is held to the worst tenth, ten passes each.

Script: flow/cts.tcl, repair at both corners

Hold buffers
~~~~~~~~~~~~

The platform bars every fractional-drive cell, the delay cells too, and the
first pass took 12,377 buffers of full drive for hold, 4,911 of them in the
memory channels. The delay cells are freed for hold repair alone, which then
picks the slowest for its area.

Script: flow/cts.tcl, hold buffers

Post-route ECO
--------------

Pin access
~~~~~~~~~~

On the fourth pass's block the router stopped with DRT-1231 in its first and
in its third pass, each time on a flop pin that the ECO had not touched, and
every stop starts the route again. A cell of the ECO that touches the cell of
such a pin is moved along its row to the nearest free place. Otherwise the
pin's net loses its wires if it has fewer than 100 pins.

Script: flow/eco.tcl, pin access

Electrical repair
~~~~~~~~~~~~~~~~~

Buffering on the routed source builds each tree from the net's global route,
which the guides of the routed database leave without some pins (RSZ-0074,
found route to 9 pins, expected 10), so repair buffers on Steiner trees. Each
group of edits up to legalization falls inside an incremental global route,
which then lays the changed nets and writes their guides. The wires are
extracted, so the repair aims only 5% inside the limit, for the estimates on
the nets that it changes. At 20%, the global-route stage's aim, it added 181
buffers on 124 nets of the fifth pass for 17 pins over the limit.

Script: flow/eco.tcl, electrical repair

Threshold voltage on failing paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup repair by resizing stopped at its first move on the fourth pass's routed
database (GRT-0703, no global route segment reaches the resized cell's pin).
Instead, every cell on the worst path to an endpoint that fails setup at SS
moves to the SLVT cell of the same footprint, in rounds, while SLVT stays
under 30% of the cells against the 32% limit. Flops, clock gates and delay
cells keep their threshold voltage. The cells of one footprint have the same
pin shapes at every threshold voltage, so no wire changes.

Script: flow/eco.tcl, threshold voltage on failing paths

Later capture clock
~~~~~~~~~~~~~~~~~~~

A register that still fails setup at SS after the swaps gets its clock one
buffer later: a BUFx4, the smallest buffer of the tree, between its leaf net
and its clock pin, shared by the failing registers of one leaf. This is done
only where it cannot cost a check that passes:

- Hold at FF into the failing pin is above 15 ps, about 1.5 times the
  buffer's delay at FF. Hold into the register's other pins (its scan input
  and scan enable) is left to the hold repair that follows, as on every
  endpoint: its buffer goes on the net of that pin, which is not on the
  failing path. The first version took the worst hold into any pin of the
  register, and left the ninth pass's last endpoint, ``u_mshr.inval_set[1]``
  (-5.0 ps), for 14.4 ps of hold at FF on its scan input from
  ``u_mshr.first_pick[6]``; hold into its data pin was 68.9 ps there.
- Every path that the register launches has more than 25 ps of setup slack
  at SS, about the buffer's delay there.
- The register's clock at SS, 30 ps later (the buffer gave 26 ps at SS on the
  eighth pass's database), stays within 80 ps of the earliest sink of its
  clock, the project's skew limit; the session's derates make every spread of
  arrivals 5% wider than the skew check measures it, which is the margin. The
  first version asked for 30 ps before the latest sink, which left three of
  the ninth pass's eight failing registers alone for 0.9 to 4.9 ps.
- Its leaf net keeps at least one other sink, so that no leaf net becomes a
  trunk net that drives nothing but the new buffer.

On the eighth pass the three endpoints left after the swaps (-5.5 ps) had
31.9, 22.0 and 18.0 ps of hold at FF and launched paths with 724, 723 and
149 ps of slack.

Script: flow/eco.tcl, later capture clock

Later capture clock: port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SDC's input delays count from the clock arrival at one register near the
mean, the reference pin, chosen when the constraints were read. If the later
capture clock step delayed that register, every input port of its clock
launches later by the buffer's delay in the session, and hold on the port
paths looks better than a new session, which chooses another register, will
find it. On the eighth pass's routed database the reference pin of ``clk`` was
``u_queue.candidate_info[59]``, one of the three registers delayed, and the
hold repair left ``scan_in[0]`` to ``u_queue.rel_slot[14]/SI`` at -5.4 ps at
FF. The minimum input delays of those ports are taken down by the delay that
the reference register gained at SS, which is more than at FF, so that hold
on the port paths is judged as sign-off will judge it or worse.

Script: flow/eco.tcl, later capture clock: port budgets
