Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it. Each finding below comes with a failing case
that was worked through the plan, and each led to a change of the plan. No
requirement was eased. R13 was found later, while the reset rules of the
register port were written into the specification, and R14 by the Murphi
model of the tag pipeline. R15 to R17 come from a second reading of the plan
against the requirements. Each was written as a directed sequence and run on
the RTL, which already handled it, so the design was not changed.

The last column names the testbench run (``+test=NAME``), model or flow run
that covers the finding. Runs are listed in ``design.json`` and recorded in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``vo_ready`` falls at the end of cycle c while hits are released one
       group a cycle. The lanes freeze in c+1, but the group released in c has
       its line on the SRAM outputs in c+1 and no lane input register can
       take it, so four vertices are lost.
     - high
     - A two-entry skid behind the output port register. Release stops on a
       registered "skid not empty" and the lanes freeze one cycle later on
       "skid full".
     - bench ``backpressure``
   * - R2
     - With every MSHR busy, miss pass A cannot commit while hit pass B of a
       younger group is in steer. Replaying A from steer lets B commit first,
       so groups leave out of order, or a group decodes a stale line.
     - high
     - A pass that cannot commit stays in the tag stage and presents its row
       again, everything before it holds, and nothing is forwarded from an
       uncommitted pass.
     - ``make model`` (pipeline model), bench ``replay``
   * - R3
     - The error mark of a failed fill is written while a same-set miss that
       read the row a cycle earlier rewrites the whole row from stale data,
       so the mark is lost and a later lookup hits the failed line.
     - high
     - Every row write is a tag-pipeline operation ordered with lookups. An
       error fill enqueues an invalidation of its way, and the wake-up with
       the error and the MSHR release follow its commit.
     - ``make model`` (pipeline model), bench ``axi_error``
   * - R4
     - With bank 0 west and bank 1 east under one macro row, 512 read nets
       and 512 fill nets cross a 71 um band that also holds four lane strips,
       which need 89 um together.
     - high
     - Data SRAMs are paired by line quarter, so bits of quarter q of both
       banks meet in one channel.
     - global route of the first full pass (``runs/pass_1.rst``), which
       overflows under the mouths of the inner data channels, where the read
       buses meet the crossbar and the lanes' line registers. Trial
       placements (``runs/place_3.rst``) put the overflow inside the inner
       channels, and the second full pass (``runs/pass_2.rst``), with a
       partial blockage in every channel, overflows by 3,109 edges against
       21,996, at a cost of about 90 ps of placed setup slack. The fourth
       pass (``runs/pass_4.rst``) overflowed by 4,350 edges and its router
       left 60 markers where the east tag memory's read-data nets cross a
       data memory on M6 towards tag-compare logic placed in data channel 2.
       With the router's extra iterations the same clock tree database
       routes globally with 7 edges over in 50 iterations and none in up to
       100 (``runs/route_5.rst``), but on the fifth pass's cells the
       iterations did it by detours that took setup at SS from -44.9 to
       -443.7 ps (``runs/route_6.rst``), so the flow routes without them.
       Detailed routing on the fifth pass's route (3,405 edges over) ended
       with no marker in six passes (``runs/pass_5.rst``), and on the
       seventh pass's (3,835 edges over) in eight, with routing, DRC on the
       judged windows and LVS passing at sign-off (``runs/pass_7.rst``). The
       eighth pass's fan-out trees raised the overflow to 4,041 edges, and
       its detailed routing still ended with no marker in eight passes
       (``runs/pass_8.rst``). Open while the global route overflows, in the
       lane band above all.
   * - R5
     - With every AHB-Lite input registered, HREADYOUT in the first data-phase
       cycle cannot depend on the transfer, so a read returns wrong data or an
       IDLE transfer gets a wait state.
     - high
     - The register-at-pin rule holds only for the request, result and L2
       ports. The slave decodes the address phase into its data-phase
       registers and drives its outputs from registers.
     - bench ``registers``
   * - R6
     - A two-pass group holds the steer stage in cycle c, but ``vi_ready`` for
       c was set at the edge before, so the next group is accepted with
       nowhere to go.
     - medium
     - A one-entry skid behind the request port register, with ``vi_ready``
       from its registered occupancy.
     - bench ``multipass``, bench ``replay``
   * - R7
     - Software rewrites block memory between two draws, and the second draw
       hits stale lines, since tags clear only on reset.
     - medium
     - An invalidate register that closes ``vi_ready``, drains the queue and
       the MSHRs, walks the sets and sets a done bit.
     - bench ``invalidate``
   * - R8
     - ``rst_n`` pulses during a register write handshake. The core leaves
       reset, sees the raised request as new and writes the entry, while the
       slave answers ERROR.
     - medium
     - Only request and acknowledge flops are reset, the core's copy of the
       request resets high, the slave ends the access with ERROR, and
       ``rst_n`` pulses last at least three ``hclk`` periods.
     - bench ``core_reset``, bench ``fabric_reset``
   * - R9
     - A normal block with 32-bit records at 16 vertices per block puts slot
       15 at bits 490 to 521, and decodes it without an error.
     - medium
     - The record end is computed at full width, and a record past bit 511
       gives ``vo_error``.
     - bench ``decode``, reference model tests
   * - R10
     - The lane pipeline holds the whole line until the shift, so flip-flops
       are about 14,000, not 10,500.
     - medium
     - Estimate and outline updated. The first synthesis decides.
     - first synthesis (``runs/synthesis.rst``): 11,612 flops and 90,292
       cells at three lanes
   * - R11
     - Hold repair at the 1,250 SRAM inputs and on scan paths adds 11 to 18%
       of the cells, mostly in the channels, and was in neither budget.
     - medium
     - ``LANES`` is chosen with the placement growth in view, and channels are
       sized for the hold buffers.
     - clock tree of the first full pass (``runs/pass_1.rst``): 12,377 hold
       buffers, 4,911 of them in the memory channels, whose cell density is
       26 to 56%. In the second pass (``runs/pass_2.rst``), with the HB delay
       cells freed for hold repair, 6,455 hold buffers, 1,454 of them in the
       channels, whose density is 5 to 35%. Skew is still open (117 ps at
       SS after the tree against 80 ps). The release 1.1 run
       (``runs/release_1_1.rst``): skew 69.3 ps at SS and 43.2 ps at FF by
       the project's skew check, and hold met at every corner in both modes
       (+6.7 ps at FF) with 0 router markers. Closed.
   * - R12
     - Only minimum-width wires fit between reserved M7 tracks, so a
       double-spaced clock rule cannot be met on M7, and a sparse M7 grid
       drops about 15 mV over a data SRAM.
     - medium
     - Reserved-track blockages exactly 0.032 um wide, clock rules widen or
       space only on M6, minimum-width M7 straps at a close pitch, and an M6
       strap under each M8 strap.
     - rule reports and ``signoff`` ir on the first full pass
       (``runs/pass_1.rst``): no block shape on the reserved tracks, but
       173 short trunk pieces off M6 and M7 and a VSS drop of 3.1%. Second
       pass (``runs/pass_2.rst``): no block shape on the tracks, the
       abstract's tracks open, 195 trunk pieces off M6 and M7, and a VDD
       drop of 3.65% with VSS within 2%. Third and fourth passes: IR drop
       within 2% on both rails, and 127 trunk pieces off M6 and M7 in the
       fourth, which detailed routing moves off guides that lie on M6 and M7,
       mostly in the crowded lane band (``runs/clock_layers.rst``). The
       fifth pass's route has 122 such pieces, 18 of the 20 listed in the
       lane band (``runs/pass_5.rst``). The seventh pass
       (``runs/pass_7.rst``): no block shape on the tracks, IR drop 1.25%
       (VDD) and 1.14% (VSS), and 165 trunk pieces off M6 and M7, 113 of
       them in the lane band; laying the trunks again without the M6
       spacing rule on a copy of its route left 102
       (``runs/clock_layers.rst``). The eighth pass, whose trunks carry no
       such rule: no block shape on the tracks, IR drop 1.25% and 1.14%, and
       70 trunk pieces off M6 and M7, 56 of them in the lane band
       (``runs/pass_8.rst``). The release run (``runs/release_1.rst``):
       81 pieces, 47 of them M5 steps between two M6 runs of a trunk
       (``runs/clock_layers.rst``). The tenth pass, whose route stage adds
       an M7 guide beside each M6 guide of a trunk (``runs/pass_10.rst``):
       no block shape on the tracks, IR drop 1.25% and 1.14%, and 46 trunk
       pieces off M6 and M7. The release 1.1 run, whose route stage lays the
       trunks alone before the signals and holds them as fixed wiring
       (``runs/release_1_1.rst``): no block shape on the tracks, IR drop
       1.25% and 1.14%, and every trunk wire on M6 and M7 apart from pin
       access (clock-layer report PASS), with 0 router markers. Closed.
   * - R13
     - ``hresetn`` rises and the master starts a transfer in the next cycle,
       as AHB-Lite allows. Behind a two-flop reset synchronizer the slave is
       still in reset for two cycles and answers OKAY without acting, so a
       write is lost.
     - medium
     - AHB-Lite releases HRESETn synchronously to HCLK, so the slave uses
       ``hresetn`` as a synchronous reset with no synchronizer. ``rst_n``
       keeps its synchronizer, and ``vi_ready`` stays low through the tag
       walk, so no core port is affected.
     - bench ``fabric_reset``
   * - R14
     - The queue is full of passes that wait on MSHR 0, and a third pass
       replays in the tag stage, reading its row every cycle. The fill of
       MSHR 0 returns SLVERR, and its invalidation never gets a tag read, so
       no wake-up comes and nothing drains (a six-cycle counterexample).
     - high
     - The invalidation takes the tag read port ahead of a replaying pass, in
       a tag-stage slot of its own.
     - ``make model`` (pipeline model), bench ``axi_error``
   * - R15
     - The queue head waits on line A, 31 hits fill the queue behind it, and
       the next pass waits in the tag stage. A's fill returns SLVERR. If the
       invalidation of A's way needed the occupied steer and tag stages, the
       head would never be woken and the block would hang. Both ways of a set
       locked, with a third line of the set waiting, give the same case.
     - high
     - None needed. The invalidation takes the tag read in a tag-stage slot
       of its own (R14), so the head's lanes on A leave with ``vo_error`` and
       every other lane returns its data. Five variants pass.
     - bench ``axi_error``
   * - R16
     - Set S holds X in way 0 and Y in way 1. P misses on A in S and takes
       way 0 and the last MSHR, and Q misses on B in S one to three cycles
       later and replays. If Q kept the row it read before P's write, it
       would write back X and B, and a later lookup of X would hit a way that
       holds A's data.
     - high
     - None needed. A lookup of the set written one cycle ahead takes the
       written row, and the holding register of a replaying pass follows
       every row write to its set, so Q evicts Y. Thirteen combinations of
       distance and MSHR release time pass.
     - bench ``replay``
   * - R17
     - ``hresetn`` rises and the master writes a stream's CTRL in the first
       ``hclk`` cycle after it. If the slave left reset later than the
       master, the write would end with OKAY and never happen.
     - medium
     - None needed beyond R13. ``ahb_hreadyout`` is high and ``ahb_hresp``
       OKAY through the reset and in the first cycle after it, the write
       takes effect and reads back, and the next groups of the stream decode
       with the new entry.
     - bench ``fabric_reset``
