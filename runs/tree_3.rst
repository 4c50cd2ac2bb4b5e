Clock tree trials for the second pass
=====================================

Two clock trees were built on the band trial placement of ``place_3.rst``
(without the data channel blockages), with the tree stage of 3f0f6f9: HB
delay cells freed for hold repair, setup repair on the worst tenth of the
failing endpoints, and hold repair at a 15 ps margin. The second tree adds
``-no_obstruction_aware``. Each was then routed globally with the stage of
3f0f6f9. The first ran on 6 threads, the second on 3.

Latencies at SS in the default tree (``flow`` constraints, wires estimated,
derates off) spread from 356 to 588 ps. The middle 90% of the registers lie
between 404 and 475 ps. The late end is a group of reorder queue registers
in the west data channel, which hang from a leaf buffer at x 24, y 159 um
driven over 114 um from a branch buffer at x 138, y 144 um under the tag
memories, where the builder had put every level of the west half's branches
to keep them off the memories::

   clknet_leaf_135_clk_regs    BUFx8_ASAP7_75t_L    (24,159)  fanout 9
   clknet_6_5__leaf_clk_regs   BUFx12f_ASAP7_75t_L  (138,144) fanout 15
   clknet_5_2_0_clk_regs       BUFx12f_ASAP7_75t_L  (135,149) fanout 2
   clknet_3_0_0_clk_regs       BUFx12f_ASAP7_75t_L  (137,110) fanout 4

=================================== =========== ===================
figure                              default     no_obstruction_aware
=================================== =========== ===================
setup WNS after the tree (ps)       -91         -49
setup TNS after the tree (ns)       -75.7       -17.8
hold WNS at FF after the tree (ps)  +6.4        +8.5
clk skew at SS, report (ps)         151         128
HB4xp67 hold buffers (instances)    6,799       6,209
global route overflow               23,317      21,934
setup WNS at global route (ps)      -127        -116
hold WNS at global route (ps)       -9.2        +5.9
=================================== =========== ===================

The tree stage's own line ``hold buffers`` printed 460 in the first tree,
from ``rsz::hold_buffer_count``, and the repair table's last row also gave
460, while the database held 6,799 hold buffers. The count above is by
instance in the database. The first pass's 12,377 against 6,961 was likely
the same miscount. With the delay cells the hold buffers are about half
those of the first pass, at a similar hold slack.

The second pass builds its tree with ``-no_obstruction_aware`` (d41b3ba).
Skew stays over the 80 ps target in both trees. The comparison rests on one
pair of runs.
