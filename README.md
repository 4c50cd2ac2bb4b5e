# Wieliczka-VDC: vertex block decompressor

The vertex block decompressor (`vdc`) is the block of a console GPU's attribute
fetch path that turns vertex indices into decoded vertex attributes. Vertex
assembly sends groups of `LANES` indices (3 here) with a stream number. Each
index is mapped through an eight-entry stream table to a 64-byte compressed
block and a slot; the block is looked up in a two-bank, 2-way cache (ten SRAM
macros) backed by L2 over an AXI4 read port, and each lane decodes its vertex
record as a quantized position, an octahedral normal or a shared-exponent
color. Groups leave in request order although L2 returns misses out of order.
The block is built flat on ASAP7 at 943 ps (SS corner) from SystemVerilog RTL
to GDS with the project's own Yosys and OpenROAD scripts, driven by make.
The specification, interface, design review and integration notes are in
`doc/`.

![final layout of the release 1.2 run](runs/release_1_2.png)

The final database of release 1.2 (`runs/release_1_2.rst`, drawn by
`runs/readme_picture.py`): the ten SRAMs in blue along the north edge,
registers coloured by unit as the legend gives, other cells grey.

## Releases

- **1.2**, commit 76d42ff: SIGNOFF PASS with `--release` (29 pass, 5 not
  applicable), both rule reports and every own check passing
  (`runs/release_1_2.rst`). The handshake outputs of the
  core's ports (`vi_ready`, `vo_valid`, `axi_arvalid`, `axi_rready`) clear as
  soon as `rst_n` falls, so no group, result beat or read address is
  transferred at the next `clk` edge; the testbench's core reset test fails
  on release 1.1's RTL and passes on this one. The layout was built in one
  build folder by `make signoff` on 12 threads: every stage from commit
  cda46f3, then the post-route stages again after five flow changes, the
  last at commit 2b36bca (the stages before them were unchanged). The
  post-route stage gives each constant pin far from its tie cell a tie cell
  of its own and aims its threshold-voltage swaps at 5 ps of setup slack; the
  route check stage lays again, under a routing obstruction, the signal nets
  that `drt::check_drc` finds too close to a clock trunk. The outline stays
  release 1.1's die, whose 1.586:1 misses the specification's 1.6:1 and is
  listed as open: a 1.6:1 die of the same area missed setup by 116 ps after
  placement (`runs/outline_aspect.rst`; its flow is commit 35d7b97, outside
  the release).
- **1.1**, commit cf714c4: SIGNOFF PASS with
  `--release`, both rule reports passing (`runs/release_1_1.rst`). It transfers a handshake at the `clk`
  edge after `rst_n` falls.
- **1.0**, commit 079ba67: SIGNOFF PASS with `--release`
  (`runs/release_1.rst`), with the clock-layer rule report failing (81 trunk
  pieces off M6 and M7). Its figures, notes and the pass-by-pass history are
  kept in `runs/history.rst`.

## Targets and results

Figures of release 1.2: the sign-off, rule reports and own checks of the
release 1.2 run's sixth pass (make signoff in one build folder, that pass
from 2b36bca), and the release sign-off from commit 76d42ff on the same build
(`runs/release_1_2.rst`). Release 1.1's figures are in
`runs/release_1_1.rst`, earlier runs in `runs/runs.rst`.

| target | specification | release 1.2 |
|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps | setup +3.93 ps in functional mode (worst `u_mshr.axi_araddr[24]`, from `axi_arready`); TT +97.1 ps, FF +143.3 ps |
| core clock by stage | 943 ps | -24.7 ps placed, -8.7 after the tree, -26.8 after global route, -25.3 on extracted parasitics, +5.6 after the post-route stage, +3.93 in sign-off after the route check |
| scan shift | 100 MHz | setup +4.64 ns and hold +7.9 ps at SS in `shift` mode |
| hold | 0 ps at FF | +5.7 ps at FF, the worst at any corner in both modes |
| uncertainty, port budgets, derates | 28/8 ps, 380/500/1250 ps, 5% | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 |
| outline and start utilization | 1.6:1, 48%, die at most 49,250 um2 | **die 1.586:1 (open)**, core 1.601:1, 48.14% (die 279.442 x 176.151 um, 49,224 um2) |
| size | 90,000 cells planned, at most 135,000 | 86,491 synthesized (sign-off's count), 96,135 standard cells in the final database |
| signal and supply layers | M1 to M7, M8 and M9 | 0 nets above M7, 0 supply nets above M9 |
| global route overflow | none | **3,732 edges (open)** |
| detailed route | clean | router 0 markers; sign-off routing 6 of 6: 0 violations, 0 shorts, 0 opens of 97,729 signal nets |
| reserved M7 tracks | no block shape | report PASS |
| clock wire above leaf buffers | M6 and M7 only | report PASS: all trunk wire of 364 nets on M6 and M7 apart from pin access within 1 um of a pin |
| core clock skew | 80 ps | own check 61.3 ps at SS, 45.0 ps at FF over 12,700 sinks; port-register skew 21.1 ps at SS (at most 47.2) |
| clock slew | 60 ps at TT | 35.1 ps, 0 of 12,777 clock pins over |
| slew, capacitance | Liberty limits | 0 pins over at any corner in either mode (worst slew 302 ps at SS, limit 320) |
| SLVT share | at most 32% | 7.11% (6,838 of 96,135 cells) |
| static IR drop | at most 2% per rail | VDD 1.25% (8.76 mV), VSS 1.14% (7.98 mV) |
| hit latency, throughput | at most 14 cycles, `LANES` vertices a cycle | 12 cycles; 3,600 vertices in 1,200 cycles at 3 lanes |
| testbench, mutants, coverage | sign-off's bars | bench 16 of 16; mutants 100%, control 95% (19 of 20); lines 100%, branches 99.74% |
| gate-level simulation, equivalence | sign-off's bars | gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7 |
| DRC, LVS | SIGNOFF PASS | DRC 0 on the 101 of 504 windows that the deck runs; LVS 7 of 7 |
| timing models | within 5 ps (integration notes) | `make check-model` PASS, largest judged difference 1.3 ps |
| power | estimate | 130.3 mW at TT on the testbench's workload, 84.9 mW of it in the memories |
| sign-off | SIGNOFF PASS | SIGNOFF PASS in `make signoff` (27 pass); SIGNOFF PASS with `--release` from commit 76d42ff (29 pass, 5 N/A) |

## Closed and open

In release 1.2 every target in the table is met except the overflow and the
die's aspect; every check of `signoff` passes; the project's own checks (`make checks`: reset X, scan shift through
16 chains of 12,777 flops, clock skew, SLVT share, outline, timing models)
and both rule reports pass; and the design review's items are closed except
R4. The surviving control mutant is proven equal at the ports by `make
check-mutant`, run on commit 75783e7 after the reset change (PASS). The RTL
is frozen at f5259e4 with six changes after freeze, each with its reason
(`runs/history.rst`).

Open, with figure and cause:

- **Outline aspect**: the die is 1.586:1 against 1.6:1 (`outline_aspect` in
  `signoff/pending`; the floorplan check reports it as open while that row
  stands). Keeping the wide advance drivers beside their inputs on a 1.6:1
  die was not tried.
- **Global route overflow**, 3,732 edges (design review R4, the project's row
  in `signoff/pending`; no check of `signoff` judges it). In the fifth pass
  two thirds lay in the lane band, where the memory row's read and fill buses
  meet the crossbar and the lanes. Detailed routing ends with no marker of the
  router's in spite of it. Three attempts missed (`runs/history.rst`).
- **Setup margin at SS** is thin (+3.93 ps; +5.15 ps in the fourth pass,
  before the route check laid two nets again), and placements move by 20 to
  100 ps with small netlist or outline changes (`runs/outline_aspect.rst`),
  so any change before the post-route stage needs a new full pass and
  sign-off.
- **Router and checker differ next to the clock trunks**: the signal route,
  which holds the trunks as FIXED wiring, left a corner spacing on M5 beside
  a trunk that it did not count and that sign-off's routing check found. The
  route check stage (`flow/route_check.tcl`) runs `drt::check_drc` on the
  whole block and lays the signal nets of markers beside a trunk again under
  an obstruction, each router command in a process of its own, since the
  router keeps the design that it read first in a process. Its raw count on
  the whole block (392 to 395 markers) holds markers that sign-off's routing
  check does not report, and they were not read one by one; only sign-off
  judges the routing. The post-route stage's retry after router markers
  (`flow/eco.tcl`) clears wires and routes again in the same process, so it
  would not see the cleared wires; it did not act in this run.
- **Tie cells**: synthesis still maps every constant to one tie-high and one
  tie-low cell; the post-route stage gives far cell pins their own tie cells,
  but the constant output ports stay on long nets (the tie-low cell at
  (19.9, 160.4) um drives 15 `axi_` ports about 120 um away), which pass the
  slew limit.
- **Timing models' hold on outputs**: the models carry the late clock-to-output
  only, so `make check-model` shows the output hold figure without judging it
  (overstated by up to 27.9 ps at SS and 14.2 ps at FF, on `scan_out[4]`, in
  release 1.2). The chip adds 40 ps to the hold
  requirement of each path from a block output, or times the copies flat
  (integration notes, section Timing model).
- **Estimates**: power, IR drop and every path through an SRAM rest on the
  memories' typical views. DRC runs on the 101 of 504 windows that `signoff`
  draws; LVS traces metal to the cells' pins, the memories as LEF pins.
- The clock-layer report takes a trunk piece below M6 as pin access when it
  lies within 1 um of a pin of its own net, whatever its length: 29 of the
  7,723 such pieces in release 1.2 are longer than 1 um, up to 2.520 um
  (`flow/trials/access_lengths.sh`), none of them read one by one (in
  release 1.1 the five longest of 26 were read).
- The post-route stage and fill keep the trunk wires in the release 1.2 run,
  as `flow/trials/trunk_wires_kept.tcl` measured outside the flow; the flow
  checks it only in the signal route and the route check.

## Hand-off views

`make signoff` runs `make views` after GDS, which writes these into
`build/vdc/views/` from the final database (none is committed);
`doc/integration.rst` tells chip integration how to place four copies.

| view | file | built by |
|---|---|---|
| layout | `vdc.gds` | the GDS streamed from the final DEF (`flow/stream_gds.py`) |
| abstract | `vdc.lef` | `write_abstract_lef`, then a check that no M7 shape lies on a reserved track |
| netlist | `vdc.v` | `write_verilog -remove_cells` with taps and fillers |
| constraints | `vdc_func.sdc`, `vdc_shift.sdc` | `constraints/vdc.sdc` read in each mode on the final database, written by `write_sdc` |
| parasitics | `vdc_slow.spef`, `vdc_fast.spef` | OpenRCX extraction of the final database, one session a corner |
| timing models | `vdc_slow.lib`, `vdc_fast.lib` | `write_timing_model`, one session a corner, without `set_driving_cell`; `make check-model` compares them with the flat netlist |
| scan chains | `vdc_scan.def` | the DEF SCANCHAINS of scan stitching, walked chain by chain through `vdc.v` |
| rule reports | `reserved_tracks.rpt`, `clock_layers.rpt` | `flow/report_reserved_tracks.tcl` and `flow/report_clock_layers.tcl` on the final database |

## Using it

| command | what it does |
|---|---|
| `make -j2 ci` | the test command, which `.ci/run` runs on 8 threads: `signoff` function checks beside the flow through global placement, then `signoff --early` and the floorplan and scan checks |
| `make signoff` | a clean checkout to GDS, the views, `signoff run signoff/vdc.toml --record`, the rule reports and own checks |
| `make place`, `make finish` | the flow through placement; clock tree, routing, post-route repair, route check, fill and GDS |
| `make check-mutant`, `make model` | the surviving mutant's equivalence proof; the cache protocol models (outside CI) |

Build output goes to `build/`, which may be a link to a cache folder; a stage
reruns when the content of its inputs changes. Results repeat at a fixed thread
count (`VDC_THREADS`, 12 by default).

Tools needed: the machine's `signoff` command (version 1.6d; the sign-off,
configured in `signoff/vdc.toml` with the specification's limits in
`signoff/vdc.limits.toml`; only SIGNOFF PASS signs the block off), Yosys with
`read_slang`, OpenROAD and OpenSTA, KLayout with its Python module
(`$PYTHON_EXE`), Verilator, Icarus Verilog, Rumur (for `make model`), Python 3
with tcllib in the tools' Tcl, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

Folders: `rtl/`, `tb/` (testbench), `model/` (reference and protocol
models), `constraints/`, `flow/` (`flow/trials/` outside the flow), `checks/`
(own checks), `signoff/`, `doc/`, and `runs/` (run records, pictures, the
history and CI timings in `runs/history.rst`).
