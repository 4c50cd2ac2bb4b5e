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

The final database of the release 1.2 run (`runs/release_1_2.rst`, drawn by
`runs/readme_picture.py`): the ten SRAMs in blue along the north edge,
registers coloured by unit as the legend gives, other cells grey.

## Releases

- **1.2**, commit «release commit», the signed-off release: SIGNOFF PASS with
  `--release`, both rule reports and the project's own checks passing
  (`runs/release_1_2.rst`). The handshake outputs of the core's ports
  (`vi_ready`, `vo_valid`, `axi_arvalid`, `axi_rready`) clear as soon as
  `rst_n` falls, so no group, result beat or read address is transferred at
  the next `clk` edge; the testbench's core reset test fails on release 1.1's
  RTL and passes on this one. The layout was built in one build folder by
  `make signoff` on 12 threads: every stage from commit cda46f3, then the
  post-route stages again after three flow changes, the last at commit
  cf84682 (the stages before them were unchanged). The post-route stage now
  gives each constant pin far from its tie cell a tie cell of its own, and
  aims its threshold-voltage swaps at 5 ps of setup slack; a new route check
  stage lays again the signal nets that `drt::check_drc` finds too close to a
  clock trunk. The outline stays release 1.1's die, whose 1.586:1 misses the
  specification's 1.6:1 and is listed as open: a 1.6:1 die of the same area
  missed setup by 116 ps after placement (`runs/outline_aspect.rst`; its flow
  is commit 35d7b97, outside the release).
- **1.1**, commit cf714c4: SIGNOFF PASS with `--release`, both rule reports
  passing (`runs/release_1_1.rst`). It transfers a handshake at the `clk`
  edge after `rst_n` falls.
- **1.0**, commit 079ba67: SIGNOFF PASS with `--release`
  (`runs/release_1.rst`), with the clock-layer rule report failing (81 trunk
  pieces off M6 and M7). Its figures, notes and the pass-by-pass history are
  kept in `runs/history.rst`.

## Targets and results

Figures of the release 1.2 run `rel_1_2` (make signoff in one build folder,
last from cf84682, sign-off with `--release` from «release commit»;
`runs/release_1_2.rst`). Earlier runs are listed in `runs/runs.rst`.

«targets table»

## Closed and open

«closed and open»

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
