Fifth pass
==========

The fifth pass is not one ``make signoff`` from a clean clone. It was built
in stages, in folders of its own, to test the flow's changes since the fourth
pass, and it has the RTL of the tag compare change (2cdef39) but not the
one-hot wake-up (d1df133):

=================== ============================= ============================
stage               flow                          folder
=================== ============================= ============================
synthesis to        b94034c                       ``build/place5``
placement                                         (``tag_compare.rst``)
clock tree          c3fa6c3                       ``build/release6``
global route        c3fa6c3 with the final route  ``build/grv2``
                    without extra iterations,
                    as committed in 68c5c31
detailed route      68c5c31 (same ``route.tcl``   ``build/grv2``, 8 threads
                    as c3fa6c3)
post-route stage    d300a75 (same ``eco.tcl`` as  ``build/grv2``, 8 threads
                    161003c)
=================== ============================= ============================

The tree and the global route are in ``route_6.rst``.

Detailed route
--------------

Detailed routing on the guides of ``grv2`` (3,405 edges over) ended with no
marker after six passes, in 1 h 49 min of routing on 8 threads beside another
route on 7::

   pass        0        1       2      3     4     5
   markers     32,323   4,798   3,342  116   3     0

The fourth pass's route had stopped after five passes with 60 markers over
``u_bank[0].u_data[2]`` (4,350 edges over); the flow now allows 20 passes.
The M2 spacing marker at the west tag memory's read-data pin, which the
second to fourth passes had, is not there either. Design review R4 stays open
because the global route still overflows.

Clock wire
----------

The clock-layer report on the routed database fails as on the fourth pass::

   trunk wire by layer: M2 98.3, M3 254.3, M4 309.7, M5 280.1, M6 6,850.2, M7 5,068.4 um
   pin access below M6: 7,289 pieces, 880.8 um in all, longest 7.344 um
   FAIL: 311 trunk nets, 122 trunk pieces off M6-M7 away from pins, 0 unrouted trunks

Of the 20 pieces that the report lists, 16 are M5 pieces under 0.25 um and
four are M4 runs of 0.9 to 2.8 um; 18 of the 20 lie in the lane band (y 40
to 60 um), where the global route overflowed most. They are where the router
leaves M6 to come down to a tree cell, or steps down to pass crowded M6,
more than 1 um from the pin. The report lists only its first 20 pieces, so
the other 102 were not read.

Post-route stage
----------------

On extracted parasitics (``5_2_eco.rpt``)::

                                  before   repaired
   setup slow wns (ps)             -54.4      -43.1
   hold fast wns (ps)                6.6        5.0
   max slew violators slow            17          0
   instances                      100054     100255
   cells added: 201
   cells moved to SLVT: 288
   SLVT share: 5.90%
   nets to route: 383

Hold at FF now passes before the stage (+6.6 ps against -10 ps in the
fourth pass), so the memories' extra margin at global route did its work.
Slew still failed on 17 pins (worst 341 ps against 320 ps), lane line
registers and the logic beside them in the lane band, where detailed routing
had to take longer paths than the global route. The stage's electrical
repair, which aims 20% inside the limit, added 181 buffers on 124 nets, and
hold repair 20 delay cells, so its route has 383 nets to lay.

The stage's incremental route of the 383 nets then ended with no marker in
four passes and without a pin-access stop, in 64 minutes on 8 threads beside
another route on 7 (77 minutes for the whole stage)::

   pass        0       1     2     3
   markers     3,234   205   107   0

On the fourth pass's routed block the same route had not converged (thousands
of markers after five passes, two DRT-1231 stops, ``eco_2.rst``). The
difference here is a block that detailed routing had left clean, with 383
nets to lay rather than a block with markers and 909 or 348 nets.

The worst setup path after the swap is no longer inside the cache control:
``axi_arready`` into ``u_mshr.issued[0]`` (-43.1 ps), eight cells and three
buffers, all SLVT, with the capturing flop's clock 64 ps earlier than the
mean clock arrival from which the AXI input budget is counted. This pass
does not have the one-hot wake-up change.

Slew margin at global route
---------------------------

To spare the post-route stage its route, the global-route stage's repair was
set to aim 30% inside the slew limit (e576b63) and tried on the clock tree of
``place6`` (``build/gr30``). It inserted 1,126 buffers in 539 nets against
655 in 351 at 20%, and after setup repair the worst path was the output
skid's ``skid_busy`` broadcast to the memory enables, through 17 repeaters,
at -50.5 ps (TNS -1.1 ns) against -34.8 ps (-1.2 ns) at 20%. The drivers of
the fifth pass's slew misses after routing are four INVx1 cells, three scan
flops and one BUFx16f already on SLVT, so a threshold-voltage swap of the
driver would not remove them all either. The stage aims 20% inside the limit
again, and the post-route stage repairs what routing leaves, 5% inside it.

Finish and sign-off
-------------------

``make finish`` then ran on the post-route database in 2.5 minutes. The
hand-off views and a ``signoff run`` on the pass (a checkout of 0f14920 with
``rtl/`` of c3fa6c3, since the netlist predates d1df133, without
``--record``) were started and stopped at landing before a verdict, so the
pass has no sign-off figures.
