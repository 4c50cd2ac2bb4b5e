Global route of the fifth pass
==============================

The fifth pass (``build/release6``) took the placement of ``place5``
(``tag_compare.rst``, RTL of 2cdef39) through the clock tree and the
global-route stage with the flow of commit c3fa6c3, on 8 threads. Against
the fourth pass, the global-route stage repairs slew again after setup repair
(the fourth pass's 18 slew misses were inputs of gates that setup repair had
cloned), and gives the memories' clock pins 15 ps of extra hold margin for
its hold repair (the fourth pass's hold misses were memory write-data pins,
20 ps below their global-route figure once extracted). A first start with a
hold margin of 25 ps on every endpoint found 6,813 endpoints to repair,
because the tree's repair leaves most at its own 15 ps, and was stopped.

================================== ========== ========== ===============
figure                             pass_4     pass_5     note
================================== ========== ========== ===============
tree, setup SS (ps)                -57.1      -35.1      flow constraints
tree, hold FF (ps)                 +10.2      +12.5
overflow before repair (edges)     4,350      3,274
setup after repair (ps)            -74.6      -47.7      TNS -2.4 ns
slew violators after setup repair  n/a        32         36 buffers
hold buffers in the stage          80         232
================================== ========== ========== ===============

Extra iterations
----------------

The stage as committed then routed again with up to 100 extra iterations.
It reached no overflow in 17 min 52 s, against 83 minutes on the fourth
pass's tree, and the wire grew from 991,899 to 1,077,842 um (8.7%). On that
route's parasitics setup at SS fell to -443.7 ps (TNS -143 ns) and hold at
FF to -37.5 ps::

   clock network delay (propagated)     393.99
   u_bank[1].u_tag.u_macro/rd_out[33]   239.80   633.79
   _143981_/Y (NAND2x1_ASAP7_75t_SL)    274.40   908.19
   ...
   load_slew28263/Y (BUFx12f_ASAP7_75t_SL)  326.75  1611.27
   slack (VIOLATED)                     -443.74

The router removes the overflow by detours. Comparing each net's guide length
with its pin span, 727 nets have guides longer than twice their span plus
50 um, with 103 mm of extra guide in all. The worst are the tag memories'
write data (``tag_wdata[61]``: 386 um of guide for 27 um of span), MSHR fill
data (31 nets), AR addresses (16), tag read data (11) and 35 clock nets. The
worst hold path has 84 ps of skew between two scan flops whose leaf clock
net was among them.

Trial ``grv1`` repeated the stage with 30% of the nets marked critical
(``-critical_nets_percentage 30``), which gives them preference in the
iterations. It also reached no overflow, at -544.8 ps and hold -41.1 ps, so
the detours are not only on nets that the router takes as non-critical.
Trial ``grv2`` routed the repaired cells once more without extra iterations:
3,405 edges over, setup -44.9 ps (TNS -2.0 ns) and hold +6.7 ps.

The flow now takes its guides from that route without extra iterations
(commit 68c5c31) and leaves the overflow to detailed routing, which may take
20 passes. Of the overflow summed by ``flow/congestion_grid.py`` over 20 um
squares, 53% lies in the lane band from y 40 to 60 um and 68% from y 40 to
80 um, with smaller spots in data channel 1 and around the tag memories::

   y \ x       20      40      60      80     100     120     140     160     180     200
     60         0       0     362    1285    5518     552    4246    4922    2239       0
     40      2564    2006    9945   10712   14853    4119   11590    9570    6415    3088
     20      1263       0    1638     555       2       0       0       0    3294    1842

A route with no overflow and met timing therefore needs less wiring demand in
the lane band, where the read buses from the memory row meet the crossbar and
the lanes (design review R4), and not more router iterations. This was not
tried in this pass.
