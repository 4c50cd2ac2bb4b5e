#!/usr/bin/env bash
# Trial, not part of the flow: runs the clock-layer report on a database with every stray
# piece listed (the report lists its first 20), and sums the pieces by layer, length, band and tree.
# usage: flow/trials/clock_layers_all.sh DB OUT_DIR   (PLATFORM_DIR as for the flow)
set -euo pipefail
db=$1; out=$2
mkdir -p "$out"
sed -e 's/foreach piece \[lrange \$stray 0 19\]/foreach piece $stray/' \
    -e "s|\[file join \[file dirname \[info script\]\] common.tcl\]|$(pwd)/flow/common.tcl|" \
    flow/report_clock_layers.tcl > "$out/clock_layers_all.tcl"
grep -q 'foreach piece $stray' "$out/clock_layers_all.tcl" || { echo "clock_layers_all: the report's listing line was not found"; exit 1; }
VDC_DB=$db BUILD_DIR=$out VDC_THREADS=${VDC_THREADS:-1} \
  openroad -no_init -no_splash -exit "$out/clock_layers_all.tcl" > "$out/clock_layers_all.log" 2>&1 || true
python3 flow/trials/stray_pieces.py "$out/clock_layers_all.log"
