Surviving control mutants
=========================

Two control mutants survived the sign-off mutation runs, 90 in the fourth
pass's run and 109 from commit d1df133 to 15a0c61; since 40e4fce the
mutation run draws 109 no more and only 90 survives. Both models are kept.
From 40e4fce the models read ``release_room`` where they read ``skid_busy``
(``runs/register_copies.rst``). ``make check-mutant`` proves each
equal to the RTL at the ports of ``vdc`` from reset, and runs the same flow on
a mutant with a visible effect, which it must tell apart.

Control mutant 90
-----------------

The mutation run of the fourth pass's sign-off (out folder
``build/signoff/vdc-make/mutants``, RTL of commit 84971e9) caught every
mutant but control mutant 90::

   90,control,survived,"rtl/vdc_crossbar.sv:74: u_crossbar.g_lane[1].info_load
   stuck at 1 as the condition of 'if (info_load) begin', in the logic of
   u_crossbar.lane_slot"

With it, lane 1's slot register (``lane_slot[9:5]``) loads ``rel_slot`` on
every cycle instead of only with ``info_load``. ``lane_vertex`` and
``lane_error`` keep their enable. The mutation run's bench run on it
(``+test=random +seed=7``, ``runs/90.log`` of that folder) passes. The runs
below prove that no input sequence from reset tells it apart from the RTL at
the ports of ``vdc``, so no testbench case can kill it.

Why no test can kill it
~~~~~~~~~~~~~~~~~~~~~~~

``rel_slot`` is a queue register that loads only when a pass is released, and
``rel_valid`` is high in the next cycle. Every pass of a group carries the
group's slot, because the tag stage copies it from the request stage's group
register, which holds the group until its last pass has left the steer stage.
A lane with a line of its own is a member of one of the group's passes. Lane 1
reads its slot register into a valid stage only when it takes a group
(``lane_valid`` and ``advance``). The queue releases only into an empty output
skid, so the lanes always advance in the cycle in which a newly released pass
reaches the crossbar. From the last pass of a group to the edge at which the
lane takes the group, the mutated register therefore reloads the value that
the RTL's register holds. At every other edge it feeds lane stages that are
marked invalid, and the output skid never takes a result from those.

Method
~~~~~~

Two proofs carry this argument, both run by SymbiYosys with the ``smtbmc``
engine and Yices on the RTL as ``read_slang`` reads it. The pair check
compares the mutant with the RTL under two rules on the released passes. The
release check proves those rules on the RTL. ``make check-mutant`` runs both,
each with a bounded run from reset and a reachability run beside the proof,
and then the same flow on a mutant that must be told apart.

The pair check (``checks/mutant_equivalence/mutant_pair.sv``) holds both
designs in one model. ``run.sh`` makes the mutant crossbar from a copy of
``rtl/vdc_crossbar.sv`` in the build folder and checks that the edit moves
exactly one statement. Logic that the mutated register cannot reach is shared,
because it has the same state and inputs in both designs. Each design has its
own crossbar, lane 1, output skid and port register. Lane 1 of the mutant
takes its slot, vertex and error bits from the mutant crossbar and everything
else from the shared registers. In ``vdc.sv`` nothing reads a lane or the
output stage except the ports and the queue's ``room``, and ``advance`` and
``release_room`` are compared, so the two designs cannot drift apart anywhere
else. ``run.sh`` also checks this on the flattened RTL of ``vdc``. The
forward cone of ``u_crossbar.lane_slot``, taken over whole wires, reaches the
ports ``vo_data``, ``vo_error``, ``vo_mask`` and ``vo_stream`` and no other,
so ``vo_valid``, ``vi_ready``, ``axi_*``, ``ahb_*`` and ``scan_out`` are the
same logic in both designs.

================================ =============================================
pair check                       content
================================ =============================================
shared                           queue release registers, crossbar lines,
                                 lane 0 (for the result valid and stream)
abstracted as free values        the queue's head entry (``head_info``,
                                 ``head_valid``, ``head_pending``,
                                 ``head_fail``), data SRAM read data, results
                                 of lanes 0 and 2
compared on every cycle after    ``vo_valid``, ``vo_mask``, ``vo_error``,
reset                            ``vo_stream``, ``advance``, ``release_room``
compared from the first load     ``vo_data``
after reset
invariants proved with it        skid occupancy and indices, release only
                                 into an advancing lane, lane 1 input
                                 registers equal while ``lane_valid`` is high,
                                 every lane stage equal where it is valid,
                                 skid entries equal where they are in use
================================ =============================================

The release check (``release_order.sv``) holds the whole ``vdc`` and asserts
the two rules on ``rel_*``, with ``pass_monitor.sv`` shared by both checks:

- A released pass that follows a pass of the same group which is not its last
  carries the same lane 1 slot.
- When lane 1 is masked in and not in error, the last pass of a group has
  lane 1 as a member or follows a pass of the group that has.

Its invariants, proved with the rules, tie the request stage's group register, the steer stage's
served lanes, the five copies of the tag stage's tag and the queue's entries,
positions and head registers together. A ghost bit beside each queue entry,
written under the queue's own write condition, records whether lane 1 was
served earlier in its group.

Assumptions
~~~~~~~~~~~

- Functional mode: ``scan_en`` is tied to 0.
- The core reset is asserted in the first cycle and never again. From an
  arbitrary power-up state, a one-cycle reset reaches every state that a
  longer one does.
- Each ICGx2_ASAP7_75t_L is read as a latch that is transparent while CLK is
  low (``clock_gate_model.sv``), and ``formalff -declockgate`` turns the gated
  flops into flops with an enable on ``clk``. The cell passes a rising edge
  exactly when ENA or SE was high before it. The build fails if any flop is
  left on another clock.
- Free values stand for the cut signals at every cycle. Each covers whatever
  the RTL can drive there, so a proof on the model holds for the RTL.
- Registers that reset does not clear start from independent values in the
  two halves of the pair model, while in real hardware both designs start from
  the same state. ``vo_data`` is therefore compared only from its first load
  after reset.
- The release check cuts the MSHR outputs, the SRAM outputs, the register
  port at the fabric slave's outputs, ``release_room``, ``queue_lock``,
  ``port_busy``, the request stage's inputs to its group register, the tag
  stage's rows and hit select (``row``, ``other_row``, ``use_sram``) and the
  queue's ``head_pending``. It ties ``hclk`` to ``clk``, and its build fails
  if any fabric slave, register file or MSHR object lies in the input cone of
  a property.

Results
~~~~~~~

All runs are from one ``make check-mutant`` with
``VDC_CHECK_DIR=/var/cache/vdc/mutant`` (out folder
``mutant_equivalence/slot``), on the working tree of commit 87df22b, whose RTL
is that of 84971e9, with these check files not yet committed. Times are wall
clock. The whole target, with the visible mutant below, took 23 minutes.

============== ================ ======================== ========== ======
run            model            engine, depth            result     time
============== ================ ======================== ========== ======
pair_prove     pair, invariants k-induction, 2           PASS       992 s
pair_bmc       pair, ports only ABC bmc3, 24 from reset  PASS       53 s
pair_cover     pair, ports only cover, up to 24          PASS       20 s
release_prove  release          k-induction, 2           PASS       130 s
release_bmc    release, rules   ABC bmc3, 14 from reset  PASS       59 s
release_cover  release, rules   cover, up to 14          PASS       5 s
============== ================ ======================== ========== ======

The pair model has 7,501 cells and 6,094 flip-flop bits, the release model
2,686 cells and 2,574 flip-flop bits with the queue's array mapped to flops.
The two proofs together are an unbounded proof that the mutant and the RTL
show the same values at every port of ``vdc`` from reset, under the
assumptions above.

Each structural check of the build was seen to fail once on a bad input. The
fanout check fails for ``u_output.busy``, whose cone reaches ``vi_ready``,
``axi_arvalid`` and ``ahb_hrdata``. The clock check fails when
``formalff -declockgate`` is left out. The release check's cone check fails
when the steer stage is put in the list of units that must stay outside.

The bounded pair run leaves ``vo_data`` out. With it compared, neither ABC
nor Yices got past cycle 10, the first in which a lane 1 result can reach the
port, within several minutes. The k-induction covers ``vo_data``. The pair
cover run reaches a pass of a group that is not its last with lane 1 as a
member (cycle 2), and a masked-in lane 1 result without error at the port
after the two slot registers have differed (cycle 10). The release cover run
reaches such a pass at ``rel_*`` (cycle 7). So the assumptions leave the case
that matters reachable.

Three earlier attempts failed. The first pair induction failed on the skid,
until the relation between ``write_index``, ``read_index``, ``busy`` and
``full`` was added as an invariant. The first release induction failed after
the last pass of a group, until the ghost bit of the next entry was required
to be clear there. ABC's PDR on the release model without invariants was
still open at frame 19 after 24 minutes and was stopped.

Failing inputs
~~~~~~~~~~~~~~

The same flow, run on lane 1's error register loading every cycle (``run.sh
error``, out folder ``mutant_equivalence/error``, 40 s for the bounded run),
reports a difference at ``vo_error`` in cycle 11 from reset::

   step  rst_n  rel_valid  rel_last  rel_member  rel_mask  rel_error  rel_fail  lane_valid  vo_valid  vo_mask  vo_error  mutant_vo_error
   0     0      1          0         010         000       000        00        0           0         000      000       000
   1     1      0          0         010         000       000        00        0           0         000      000       000
   2     1      1          0         010         010       010        00        0           0         000      000       000
   3     1      1          1         000         010       000        00        0           0         000      000       000
   4     1      0          1         000         010       000        00        1           0         000      000       000
   ...
   11    1      0          0         000         000       000        00        0           1         010      010       000

Lane 1 is a member of the first pass with its error bit set, so both designs
load ``lane_error[1]`` as 1. The last pass has lane 1 masked in, not a member
and without error, so the RTL keeps the bit and the mutant reloads it as 0.
The pair model's free head entry lets the error bit change between the passes
of one group and lets a lane in error be a member, which the RTL never does,
so this trace is not a test as it stands. A group that shows the same
difference in the RTL has lanes 1 and 2 masked in on two different lines of
one bank, so that lane 1 leads the first pass and lane 2 the second, and L2
answers lane 1's line with SLVERR (``rel_fail`` set on the first pass). The
RTL then reports ``vo_error[1]`` high and the mutant low, with its decoded
record in ``vo_data``. This stimulus was worked out from the RTL and not run
on the testbench.

The release check, run on the tag stage reloading ``op_slot`` from the group
register every cycle (``run.sh tag_slot``, out folder
``mutant_equivalence/tag_slot``, 79 s for the bounded run), breaks the first
rule in cycle 9 from reset. Slots are lane 1's, in decimal::

   step  core_rst_n  group_valid  group_slot1  pass_valid  op_last  op_slot1  push  count  release_head  rel_valid  rel_last  rel_slot1
   4     1           1            0            0           1        0         0     0      0             0          0         0
   5     1           1            0            1           0        0         1     0      0             0          0         0
   6     1           1            2            1           1        0         0     1      0             0          0         0
   7     1           1            2            1           1        2         1     1      1             0          0         0
   8     1           0            0            1           1        2         0     1      1             1          0         0
   9     1           0            0            1           1        0         0     0      0             1          1         2

The first pass is pushed in cycle 5 while the group's last pass enters the tag
stage and the request stage takes the next group (slot 2). The last pass waits
a cycle, takes slot 2 and is released with it after the first pass (slot 0).
Both failing runs exit with status 1, which ``make check-mutant`` requires of
the error mutant. The tag stage mutant is not part of the target.

Not checked
~~~~~~~~~~~

- Scan shift mode, and a core reset after the first cycle.
- The fabric side and its reset, which lie outside both proofs.
- ``vo_data`` between reset and the first result.
- The synthesized and final netlists. The proof is on the RTL only.
- Lanes 0 and 2, which the survivor does not touch, and a lane count other
  than 3.
- The testbench itself. No run of it was made for this record.

Control mutant 109
------------------

The mutation run of commit d1df133 (``signoff run signoff/vdc.toml --only
mutants,coverage``, out folder ``build/ci/f3_mut``) drew control mutant 109 in
place of 106, whose decode that commit removed, and left it alive beside 90::

   109,control,survived,,rtl/vdc_lane.sv:171: g_lane[1].u_lane.parse_valid stuck at 1

In the mutated netlist the flop stays, and both of its readers take 1 instead:
lane 1's clock enable and the input of its ``window_valid``. Lane 1's clock
gate therefore opens in every cycle in which the lanes advance, and its stage
flags from ``window_valid`` to ``out_valid`` go high after reset and stay
high. The mutation run's bench run on it (``+test=axi_error``,
``mutants/runs/109.log`` of that folder) passes.

Why no test can kill it
~~~~~~~~~~~~~~~~~~~~~~~

Lane 1's stage flags feed only the next flag and the lane's own clock enable.
``vdc.sv`` leaves lane 1's ``out_valid`` and ``out_side`` unconnected, and the
output skid takes the results of all lanes when lane 0's ``out_valid`` is high
and the lanes advance. In the RTL every lane sees the same ``lane_valid``,
``advance`` and reset, so lane 1's flags equal lane 0's in every cycle.

Every register of the lane, the vertex and error bits included, loads from
the stage before it at each edge of the lane's gated clock. None has an
enable of its own or feeds back, and the units between the stages hold no
registers. A lane therefore carries nothing from one group to the next.

The mutant's gate is open whenever the RTL's gate is. It also opens when the
lanes advance while no stage holds a group and ``lane_valid`` is low, and
those extra edges load only stages that lane 0 marks invalid. From the edge
that takes a group into the lane to the edge that hands its result to the
skid, both gates open exactly when the lanes advance or ``scan_en`` is high,
so the result is the same in both designs.

Method
~~~~~~

The proof uses the flow of mutant 90 on a pair model of its own
(``checks/mutant_equivalence/lane_pair.sv``). ``run.sh parse_valid`` makes the
mutant lane from a copy of ``rtl/vdc_lane.sv`` in the build folder, in which
every read of ``parse_valid`` becomes ``1'b1`` as in the mutation run's
netlist, and checks that exactly the two reading lines change. The model holds
lane 0, lane 1 of the RTL, lane 1 of the mutant, and an output skid with its
port register for each design. Lane 0 is the same in both designs and is
shared. Its ``out_valid`` and stream feed both skids, and its results are free
inputs, as are those of lane 2.

The lane input registers are inputs of the model, free in every cycle, so no
cut point is needed inside the RTL. As for mutant 90, ``run.sh`` checks on the
flattened RTL of ``vdc`` that the forward cone of
``g_lane[1].u_lane.parse_valid``, taken over whole wires and through the
lane's clock gate, reaches ``vo_data``, ``vo_error``, ``vo_mask`` and
``vo_stream`` and no other port. ``vo_stream`` is in it only because the skid
entry is one register.

================================ =============================================
lane pair check                  content
================================ =============================================
shared                           lane 0 (for the result valid and stream)
free in every cycle              lane input registers (``lane_valid``, vertex,
                                 error, slot, line, stream), results of lanes
                                 0 and 2, ``vo_ready``, ``scan_en``, ``rst_n``
                                 after the first cycle
compared on every cycle after    ``vo_valid``, ``vo_mask``, ``vo_error``,
reset                            ``vo_stream``, ``advance``, ``release_room``
compared from the first load     ``vo_data``
after reset
invariants proved with it        lane 1 stage flags of the RTL equal to lane
                                 0's, every lane 1 stage equal in both designs
                                 where it is valid, skid occupancy and indices,
                                 skid entries equal where they are in use
================================ =============================================

The skid entries are mapped to flops before the proof. In two earlier runs of
the same induction on this machine, that took it from 993 s to 589 s.

Assumptions
~~~~~~~~~~~

- The core reset is asserted in the first cycle. After it ``rst_n`` is free,
  so a core reset at any later cycle is covered.
- ``scan_en`` is free. In the RTL it only opens clock gates. The scan chains
  stitched into the netlist are not in the model.
- The clock gates are modelled as for mutant 90, and the build fails if any
  flop is left on another clock.
- The free lane inputs cover whatever the crossbar can drive, and the free
  results whatever lanes 0 and 2 can give, so a proof on the model holds for
  the RTL.
- Registers that reset does not clear start from independent values in the
  two designs, so ``vo_data`` is compared from its first load after the first
  reset.

Results
~~~~~~~

All runs are from one ``make check-mutant`` with
``VDC_CHECK_DIR=/var/cache/vdc/m109/checks`` (out folder
``mutant_equivalence/parse_valid``), on the working tree of commit d1df133
with these check files not yet committed. Times are wall clock. The whole
target took 27 minutes, 9 of them for mutant 109 and 1 for its visible
variant below. Mutant 90's runs passed again in it, the pair induction in
767 s.

============== ================ ======================== ========== ======
run            model            engine, depth            result     time
============== ================ ======================== ========== ======
lane_prove     lane, invariants k-induction, 2           PASS       499 s
lane_bmc       lane, ports only ABC bmc3, 20 from reset  PASS       21 s
lane_cover     lane, ports only cover, up to 20          PASS       14 s
============== ================ ======================== ========== ======

The lane pair model has 13,599 cells and 5,511 flip-flop bits, 1,572 of them
the skid entries. Under the assumptions above, the proof shows that the mutant
and the RTL give the same values at every port of ``vdc`` from reset.

The bounded run leaves ``vo_data`` out. With it compared, ABC passed frame 7
in under a second and was still in frame 8, the first in which a lane result
can reach the port, after six minutes, when it was stopped. The induction
covers ``vo_data``. The cover run reaches an extra edge of the mutant's gate
that loads a line other than the one in the RTL's parse stage (cycle 1), and
after such an edge a masked-in lane 1 result without error at the port
(cycle 9).

Each structural check of the build was seen to fail once on a bad input. The
fanout check fails for lane 0's ``parse_valid``, whose cone also reaches
``vo_valid``, ``vi_ready``, ``axi_araddr``, ``axi_arid``, ``axi_arvalid`` and
``ahb_hrdata``. The clock check fails on the lane model when ``formalff
-declockgate`` is left out, and the check of the mutated copy fails when it
expects three changed lines instead of two.

Failing inputs
~~~~~~~~~~~~~~

The same flow, run on lane 1's clock gate held open (``run.sh
clock_enable``, out folder ``mutant_equivalence/clock_enable``, 27 s for
the bounded run), reports a difference at ``vo_mask`` and ``vo_error`` in
cycle 13 from reset::

   step  rst_n  scan_en  lane_valid  lane_vertex  u_lane0.out_valid  u_lane1.encoded_vertex  u_lane1_mutant.encoded_vertex  advance  vo_ready  vo_valid  vo_mask  mutant_vo_mask
   0     0      0        0           00           0                  0                       0                              1        0         0         000      000
   1     1      1        1           10           0                  0                       0                              1        0         0         000      000
   2     1      0        1           00           0                  0                       0                              1        0         0         000      000
   3     1      0        1           10           0                  0                       0                              1        0         0         000      000
   4     1      0        0           10           0                  0                       0                              1        0         0         000      000
   5     1      0        1           10           0                  0                       0                              1        0         0         000      000
   6     1      0        0           00           0                  1                       1                              1        0         0         000      000
   7     1      0        1           00           1                  0                       0                              1        0         0         000      000
   8     1      0        0           00           1                  1                       1                              1        0         1         011      011
   9     1      0        0           00           1                  1                       1                              1        0         1         011      011
   10    1      0        0           00           0                  1                       1                              0        1         1         011      011
   11    1      0        0           00           0                  1                       0                              1        1         1         000      000
   12    1      0        0           00           1                  0                       0                              1        1         1         010      010
   13    0      0        0           00           0                  0                       0                              1        0         1         010      000

The lanes stall in cycle 10 with a group in the encode stage. The mutant's
lane 1 moves it on and takes the bubble behind it, so when the lanes advance
again, lane 0's result leaves with that bubble in lane 1, and ``vo_mask[1]``
is 1 in the RTL and 0 in the mutant. Mutant 109 keeps ``advance`` in its gate
and cannot do this. The run exits with status 1, which ``make check-mutant``
requires of it. This stimulus was not run on the testbench.

Not checked
~~~~~~~~~~~

- The synthesized and final netlists, and scan shift through the stitched
  chains.
- ``vo_data`` between reset and its first load.
- Lanes 0 and 2, and a lane count other than 3.
- The testbench, which is unchanged. No bench, mutation or coverage run was
  made for this record.
