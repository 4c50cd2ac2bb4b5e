Register copies for the release and the tag outcome
===================================================

After the one-hot wake-up (``inval_onehot.rst``), the post-route stage on
``place6`` left setup at SS failing by 15.3 ps on 34 endpoints once the cells
of failing paths had moved to SLVT. Two families led, and both start at a
register whose output first crosses the buffer tree of a large fan-out::

   Startpoint: u_output.skid_busy$_SDFF_PN0_
   Endpoint: u_bank[1].u_data[3].u_macro
    77.28  447.23 v u_output.skid_busy$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    33.02  480.25 v load_slew32939/Y (BUFx10_ASAP7_75t_SL)
   ...     (four more buffers)
   142.34  723.00 v wire32898/Y (BUFx12f_ASAP7_75t_SL)
    34.72  757.72 v _121325_/Y (AND4x2_ASAP7_75t_SL)
   ...
          -15.34   slack (VIOLATED)

   Startpoint: u_tag_pipe.pass_fresh$_SDFF_PN0_
   Endpoint: u_tag_pipe.push_slot[6]$_DFFE_PP_
    71.25  436.40 ^ u_tag_pipe.pass_fresh$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
   ...     (four buffers, 159 ps)
    21.07  616.77 v _081816_/Y (NOR2x2_ASAP7_75t_SL)
   ...
          -13.41   slack (VIOLATED)

The skid flag ``busy`` selects all 523 bits of the result beside the output
port, and the reorder queue's head check took its release room from the same
register (``!skid_busy``). The path spent 276 ps in six buffers before the
first gate of the head check, whose release then fans out to the data memory
enables and the queue's ``candidate_info``. The tag stage's ``pass_fresh``
selects the SRAM row over the held or written-back row for all 128 row bits,
and the hit and commit outcome (``mshr_hit``, ``queue_hit``, ``hit_way``, the
four ``hit_if`` patterns) took the same select behind that tree. Both are
wire and fan-out, not logic depth.

Change
------

- ``vdc_output`` keeps ``release_room``, a register loaded with the
  complement of the skid flag's next value (reset to 1), and the queue takes
  its ``room`` from it. ``skid_busy`` is gone from the port list.
- ``vdc_tag_pipe`` keeps ``outcome_fresh`` beside ``pass_fresh``, both loaded
  with the steer group's advance, and the outcome logic selects with
  ``outcome_sram`` (``outcome_fresh`` and no write-back match). The row select
  keeps ``pass_fresh``.

No latency or throughput changed. In a first version only ``outcome_fresh``
carried ``keep``, and synthesis merged ``pass_fresh`` into it, so the
placement showed no ``pass_fresh`` at all. Both registers now sit in one
``keep`` block, and the netlist holds both (as ``$_DFF_P_`` cells with the
reset in their input logic).

Checks of the change, in a clone of 15a0c61 with the change and its own build
folder:

- ``signoff run --only lock,design,bench``: lock 2 of 2, design 14 of 14,
  bench 16 of 16, hit latency 12 cycles, 3,600 vertices in 1,200 cycles,
  backpressure 1,400 beats in 2,058 ready cycles, as before.
- ``signoff run --only mutants,coverage``: mutants 30 of 30, control 19 of 20
  (the one survivor is control mutant 90, which ``make check-mutant``
  proves equal at the ports), lines 898 of 898, branches 384 of 385 (the miss
  is the same ``else`` in ``rtl/vdc_ahb_slave.sv``). Control mutant 109 is no
  longer drawn.
- ``make checks-reset-x``: PASS.
- ``make check-mutant`` was not run with the change at first, on the
  reasoning that its cut points had not changed. That was wrong: the pair
  and lane models instantiate ``vdc_output`` with its ``skid_busy`` port,
  and the release model cuts ``u_vdc.skid_busy``. Run on a clone of 40e4fce
  (``/var/cache/vdc/cidry8``), the target failed at once, because the slot
  pair model no longer built. The models now take the queue's ``room`` from
  ``release_room`` and compare ``release_room`` in place of ``skid_busy``,
  and the release model cuts ``release_room``. With that, ``make
  check-mutant`` passes in 24 minutes: mutants 90 (slot) and 109
  (``parse_valid``) proven, the visible mutants ``error`` and
  ``clock_enable`` told apart.

Placement
---------

Global placement gives the same database at every thread count here (the
fifth pass's clone, on 12 threads, wrote a ``3_1_global_place.odb`` identical
to that of ``place6`` on 8), and detailed placement with repair gave the same
figures on 8 and 12 threads (``pbuf`` and the sixth pass). The trial
(``build/rtlf4``, 3 threads) is therefore set against the sixth full pass's
placement of 15a0c61. Functional mode at SS, placement estimates, flow
constraints with ideal clocks:

=================================== ============== ==============
figure                              15a0c61        with copies
=================================== ============== ==============
WNS / TNS                           -41.9 / -6.2   -20.3 / -1.4
worst from the release room         -13.9          +31.1
worst from the tag outcome flag     -3.3           +83.5
worst from ``pass_fresh``           -3.3           -14.3
cells                               86,177         86,413
=================================== ============== ==============

WNS in ps, TNS in ns. The worst paths at placement are the lanes' data
paths in both runs, which neither change touches, and which the later stages
repair (they were not among the worst after the post-route stage in
``inval_onehot.rst``). ``pass_fresh`` now leads only the row select, and its
worst path (into the queue's ``info`` through the victim choice) is made of
RVT cells that the later stages move to SLVT. Whether the two families pass
after routing has not been seen yet.
