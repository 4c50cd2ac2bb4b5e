# Wieliczka-VDC: vertex block decompressor

The vertex block decompressor (`vdc`) is the block of a console GPU's attribute
fetch path that turns vertex indices into decoded vertex attributes. Vertex
assembly sends groups of `LANES` indices with a stream number. Each index is
mapped through an eight-entry stream table to a 64-byte compressed block and a
slot, the block is looked up in a two-bank, 2-way cache of 128 sets per bank
(ten SRAM macros) backed by L2 over an AXI4 read port, and each lane decodes
its vertex record as a quantized position (to FP32), an octahedral normal or a
shared-exponent color (to FP16). Groups leave in request order although L2
returns misses out of order. The block is built flat on ASAP7 at 943 ps
(1.06 GHz, SS corner) from SystemVerilog RTL to GDS with the project's own
Yosys and OpenROAD scripts.

![layout of the fourth full pass, final database, registers coloured by unit as the legend gives, other cells grey](runs/pass_4.png)

`LANES` is 3. The fourth full pass synthesizes to 86,005 standard cells and
places 85,569. The planned size is 90,000 cells at three lanes, taken from the
first synthesis (`runs/synthesis.rst`); it corrected an early estimate of
about 50,000 placed instances, with no logic added or removed.

## Targets and results

The design is **not signed off**. Figures name the run that produced them
(see `runs/runs.rst`). `pass_4` is the fourth full pass (`runs/pass_4.rst`),
one uninterrupted `make signoff` from a clean clone of commit 84971e9, whose
RTL holds the request skid in two banks. `pass_3` (`runs/pass_3.rst`) ran the
same flow from commit 228d8b2 on the RTL before that change. Earlier passes
are in `runs/pass_1.rst` and `runs/pass_2.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps | WNS -37 ps, TNS -6.6 ns in functional mode after placement, wires estimated (-122 ps in `pass_3` with the one-bank skid) | `pass_4` |
| core clock after the tree | 943 ps | WNS -57 ps with propagated clocks in the flow's constraints, placement estimates | `pass_4` |
| core clock at global route | 943 ps | WNS -75 ps, TNS -5.4 ns after repair on global-route parasitics (`pass_4`); -44.9 ps, TNS -2.0 ns in the fifth pass's stage, and -34.8 ps, TNS -1.2 ns with the one-hot wake-up change (`runs/route_6.rst`, `runs/inval_onehot.rst`) | `pass_4`, `grv2`, `place6` |
| core clock at sign-off | 943 ps | setup -65 ps at SS in functional mode, 200 of 26,781 endpoints, 1.7 ns in all, extracted (-117 ps in `pass_3`, -211 ps in `pass_2`); TT passes. The post-route stage, run on a copy of the pass's routed database, gives -33.0 ps before its incremental route (`runs/eco_2.rst`) | `pass_4` |
| scan shift | 100 MHz | setup met in `shift` mode; hold -10 ps at FF on the same 3 memory write-data pins as in `func` | `pass_4` |
| hold | 0 ps at FF | -10 ps at FF on 3 memory write-data pins (fill data into `u_bank[0].u_data[0]`), every other endpoint met, with 6,067 hold buffers (HB delay cells); +5.4 ps after the post-route stage on a copy of the routed database, 0 slew violators there (`runs/eco_2.rst`) | `pass_4` |
| uncertainty, port budgets, derates | 28/8 ps, 380/500/1250 ps, 5% | constraints pass `signoff --early` (sdc, constrained, exceptions) on the pass's global placement | `pass_4` |
| outline and start utilization | 1.6:1, 48%, die at most 49,250 um2 | 1.601, 48.07% at the start of placement (die 279.442 x 176.151 um, core 275.346 x 171.990 um) | `pass_4` |
| size | 90,000 cells planned, at most 135,000 | 86,005 synthesized, 85,569 placed at three lanes | `pass_4` |
| signal layers, supply layers | M1 to M7, M8 and M9 | signals on M2 to M7, grid to M9 | floorplan check of `pass_4` |
| global route overflow | none | 4,350 edges (3,023 in `pass_3`); 3,405 in the fifth pass's stage and 3,633 with the one-hot wake-up change. The router's extra iterations reach 0, but by detours that take setup at SS from -44.9 to -443.7 ps, so the flow does not use them (`runs/route_6.rst`) | `pass_4`, `grv2`, `place6` |
| detailed route | clean | 60 router markers in one spot over a data memory beside the east tag memory (10 in `pass_3`); none after six passes in the fifth pass's route (`runs/pass_5.rst`) | `pass_4`, `pass_5` |
| reserved M7 tracks | no block shape | report PASS: no block shape on the reserved tracks of the final database | `pass_4` |
| clock wire above leaf buffers | M6 and M7 only | report FAIL: 127 trunk pieces of 297 trunk nets off M6 and M7 away from pins (103 in `pass_3`, 122 of 311 in the fifth pass's route), laid by detailed routing off guides on M6 and M7 (`runs/clock_layers.rst`, `runs/pass_5.rst`) | `pass_4`, `pass_5` |
| core clock skew | 80 ps | 68.1 ps at SS and 48.6 ps at FF over 12,682 sinks with extracted parasitics, own check PASS | `pass_4` |
| SLVT share | at most 32% | 6.67% (6,288 of 94,340 cells); 7.19% after the post-route stage moves the cells of failing paths to SLVT (`runs/eco_2.rst`) | `pass_4` |
| static IR drop | at most 2% per rail | VDD 1.25% (8.8 mV), VSS 1.14% (8.0 mV), both at the west tag memory (3.65% on VDD in `pass_2`) | `pass_4` |
| hit latency | at most 14 cycles | 12 | bench `workload` |
| hit throughput | LANES vertices a cycle | 3,600 vertices in 1,200 cycles at 3 lanes | bench `workload` |
| testbench, mutants, coverage | signoff bars | 12 runs pass; mutants 30 of 30 and control 19 of 20, lines 100% (881 of 881), branches 99.7% (372 of 373) in `pass_4`. With the one-hot wake-up change (d1df133): control 18 of 20, lines 888 of 888, branches 378 of 379 (CI dry run of 7a6a7dd). Both surviving control mutants (90 and 109) are proven equal at the ports from reset by `make check-mutant`, under the assumptions in `runs/mutant_equivalence.rst` | `pass_4`, CI |
| DRC, LVS | SIGNOFF PASS | DRC passes every judged rule on the 101 of 504 windows that the deck runs; LVS finds 6 shorts, all in the router's one unrouted spot over `u_bank[0].u_data[2]` (`pass_3`: DRC and LVS pass) | `pass_4` |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; electrical fails (18 slew misses with no row in `signoff/pending` at the start of the run); slack, LVS and routing are open in `signoff/pending` | `pass_4` |

RTL freeze: the RTL of commit f5259e4 is frozen. Later RTL changes need a
reason from a report, a review or a failing test. Five have been made. Commit
05d1257 loads two MSHR registers one entry at a time, because the four-state
reset check could not build the frozen RTL in Icarus. Commit 84971e9 holds the
request skid in two banks with a bank pointer, because the placement report's
worst family ran from the tag stage's late hit select into the enables of the
whole skid (`runs/place_4.rst`). The tag stage now compares the write-back row
and the held row each from its register and selects the result with the set
match, because the fourth pass's sign-off left the commit decision into the
load enables failing on SLVT throughout (`runs/tag_compare.rst`). Commit
d1df133 sends the invalidation's MSHR number to the MSHRs one-hot from a
register of its own, because the same sign-off left the invalidation's
commit into the MSHRs' wake-up failing on SLVT throughout
(`runs/inval_onehot.rst`). The output skid gives the reorder queue its
release room from a register of its own, and the tag stage's hit and commit
outcome reads a copy of the fresh-row flag, because the post-route stage on
that change left both families behind large fan-out trees
(`runs/register_copies.rst`). Cycle behaviour is unchanged by each. The first three
full passes ran on the RTL before 84971e9, the fourth on 84971e9. The outline
at freeze is recorded in `runs/pass_1.rst`.

What is closed: the specification, interface and review documents (R1 to
R17, each with its test or run), the cache protocol models (`make model`),
the RTL with its testbench, reference model, mutants (the two survivors proven
equal at the ports) and coverage, placement within 5% of the period at SS
(-37 ps in functional mode in `runs/place_4.rst`, -33.9 ps with the tag
compare change in `runs/tag_compare.rst`), and a flow that runs from a clean
checkout through synthesis, scan, placement, clock tree, routing, fill and
GDS to a whole `signoff` run, once without a stop in each of the third and
fourth passes.

What is open: setup timing at sign-off, the router's remaining markers and
the shorts among them, clock wire off M6 and M7, and the checks listed in
`signoff/pending`. No full pass has run since the fourth. A fifth pass was
built in stages on the tag compare change (`runs/pass_5.rst`, `runs/route_6.rst`):
its detailed route ended with no marker in six passes, on a global route that
still overflows by 3,405 edges, because the router's extra iterations remove
the overflow only by detours that take setup at SS from -44.9 to -443.7 ps
(the flow no longer uses them). On extracted parasitics it has hold +6.6 ps
at FF, 17 slew misses, and setup -54.4 ps, -43.1 ps after the post-route
stage's SLVT swap, worst on the AXI `arready` path into the MSHRs. The
clock-layer report still fails (122 pieces). The post-route stage's
incremental route of its 201 added cells ended with no marker in four passes
(64 minutes), so `finish` can read a clean post-route database.

Changes that no full pass has run yet: the one-hot wake-up (d1df133; routed
in stages with no marker, -40.8 ps on extracted parasitics and -15.3 ps after
the post-route stage's SLVT swap, against -54.4 and -43.1 ps without it,
`runs/inval_onehot.rst`), a
buffer at every output pin (d300a75), the post-route stage's electrical
repair aiming 5% inside the slew limit (65b8840), and full passes on 12
threads (3e79f6d). A full pass is estimated at five to six
hours, most of it in detailed routing, the post-route stage's route when it
has cells to place, and sign-off.

## Sign-off notes

`vdc` is one flat level, so the timing that `signoff` reports is already
flat and no timing of a hierarchy is added.

The whole `signoff run` on the fourth pass (`runs/pass_4.rst`) passes lock,
size, structure, design, bench, crossings, equivalence, coverage, gate-level
simulation of the final netlist, placement, mutants, the comparison with the
RTL, grid, power, macros, parasitics, corners, DRC, IR drop, exceptions,
constrained, clocks, sdc and the goals (hit latency 12, 1.0 vertices per lane
and cycle). Setup at SS misses by 65 ps on 200 endpoints, hold at FF by 10 ps
on three memory write-data pins, and electrical fails on 18 slew misses. The
router left 60 markers in one spot over a data memory beside the east tag
memory, which give 11 failing routing items and 6 LVS shorts. DRC runs on
101 of the die's 504 windows, as `signoff` draws them.

The project's own checks on the pass all pass: the four-state reset check,
scan shift through all 16 chains (12,759 flops), clock skew with the views'
extracted parasitics, the SLVT share and the outline. Of the rule reports,
the reserved-track report passes and the clock-layer report fails.

The rows of `signoff/pending` that both passes read were written before the
third pass ran. In the third pass nothing failed under the LVS row, and the
slew misses had no row, so its verdict is FAIL on those two besides the open
items (`runs/pass_3.rst`). The file now lists the fourth pass's misses.

The outline is fixed at the one computed at RTL freeze (die 279.442 x
176.151 um, 49,224 um2 against a goal of at most 49,250 um2); the floorplan
script states it, and the outline check measures the utilization at the start
of placement against 48%.

## Using it

| command | what it does |
|---|---|
| `make -j2 ci` | the test command: `signoff` function checks (lock, design, bench, mutants, coverage) beside the flow through global placement, then `signoff --early` on the placed database and the floorplan and scan checks |
| `make place` | synthesis, platform copy, floorplan, global and detailed placement |
| `make finish` | clock tree, routing, post-route repair, fill and GDS |
| `make signoff` | everything from a clean checkout to GDS, then the hand-off views, `signoff run signoff/vdc.toml --record`, the rule reports and the project's own checks, each run even after a failure |
| `make eco` | repair on extracted parasitics after detailed routing and an incremental route; `make finish` reads its database |
| `make check-mutant` | the formal checks that the surviving control mutants of the sign-off mutation runs (90 and 109) are equal to the RTL at the ports (outside CI, about 28 minutes) |
| `make model` | the Murphi models of the cache protocol (outside CI) |

Build output goes to `build/`, which may be a link to a cache folder. A stage
reruns when the content of its inputs changes.

Tools needed: the machine's `signoff` command (the sign-off, configured in
`signoff/vdc.toml` with the specification's limits in
`signoff/vdc.limits.toml`), Yosys with `read_slang`, OpenROAD and OpenSTA,
KLayout, Verilator, Icarus Verilog, Rumur (Debian package `rumur`, for
`make model`), Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`.

## Hand-off views

`make views` writes the set that chip integration takes into `build/vdc/views/`,
all from the final database, and `doc/integration.rst` describes how four copies
are placed. The rule reports go in with the verdict they measured.

| view | file | built by |
|---|---|---|
| layout | `vdc.gds` | copy of the GDS that `make finish` streams from the final DEF |
| abstract | `vdc.lef` | `write_abstract_lef` without the reserved-track blockages, then a check that no M7 shape lies on a reserved track |
| netlist | `vdc.v` | `write_verilog -remove_cells` with every master that has no signal pin (taps and fillers in the fourth pass) |
| constraints | `vdc_func.sdc`, `vdc_shift.sdc` | `constraints/vdc.sdc` read in each mode on the final database and written with `write_sdc` |
| parasitics | `vdc_slow.spef`, `vdc_fast.spef` | OpenRCX extraction of the final database, one session a corner |
| timing models | `vdc_slow.lib`, `vdc_fast.lib` | `write_timing_model`, one session a corner, from `vdc_func.sdc` without `set_driving_cell` (kept as `vdc_slow.model.sdc`, `vdc_fast.model.sdc`) |
| scan chains | `vdc_scan.def` | the DEF SCANCHAINS that scan stitching wrote, walked chain by chain through `vdc.v` and required to match cell for cell |
| rule reports | `reserved_tracks.rpt`, `clock_layers.rpt` | `flow/report_reserved_tracks.tcl` and `flow/report_clock_layers.tcl` on the final database |

`make check-model` (also part of `make checks`, about 3 minutes) compares both
timing models with the flat netlist at their corner. On the fourth pass it
fails on the clock-to-output of 7 outputs at the slow corner and 23 at the fast
one, for the reason given in `doc/integration.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, and SRAM simulation models in `rtl/models/` |
| `tb/` | the self-checking testbench (twelve runs, listed in `design.json`) |
| `model/` | the Python reference model, the test case generator and the Murphi protocol models |
| `tests/cases/` | test inputs generated by `model/make_cases.py` |
| `constraints/` | the SDC for the functional and scan shift modes |
| `flow/` | synthesis, platform, floorplan, power grid, placement, scan, clock tree, routing and finishing scripts |
| `checks/` | the project's own checks of the targets that `signoff` does not measure |
| `signoff/` | sign-off configuration, limits and the list of open items |
| `doc/` | specification, interface, design review |
| `runs/` | run records, report excerpts and the layout picture |
