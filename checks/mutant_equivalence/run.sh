#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

mutation=${1:-slot}
here=checks/mutant_equivalence
work=${VDC_CHECK_DIR:-build/checks}/mutant_equivalence/$mutation
prove_seconds=${VDC_MUTANT_PROVE_SECONDS:-5400}
pair_depth=${VDC_MUTANT_PAIR_DEPTH:-24}
release_depth=${VDC_MUTANT_RELEASE_DEPTH:-14}
lane_depth=${VDC_MUTANT_LANE_DEPTH:-20}

undecided() {
  echo "MUTANT_EQUIVALENCE FAIL ($mutation): $*"
  exit 2
}

for tool in yosys sby yices-smt2 yosys-abc jq python3; do
  command -v "$tool" >/dev/null || undecided "$tool not found"
done

rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
root=$(pwd)

# mutations
# slot is the survivor, in which lane 1's slot register loads every cycle. error does the
# same to lane 1's error register, which shows at the ports. tag_slot makes the tag stage
# reload its slot every cycle, which breaks the pass rules that the pair check assumes.
# parse_valid is the second survivor, lane 1's parse_valid stuck at 1 for every reader.
# clock_enable holds lane 1's clock gate open, so the lane also moves while the lanes stall,
# which shows at the ports.
pair=yes
release=yes
lane=no
case $mutation in
  slot)         register=lane_slot; crossbar_target='lane_slot\[5\*l +: 5\] <= rel_slot\[5\*l +: 5\];' ;;
  error)        register=lane_error; crossbar_target='lane_error\[l\] <= .*;' ; release=no ;;
  tag_slot)     register=lane_slot; crossbar_target='lane_slot\[5\*l +: 5\] <= rel_slot\[5\*l +: 5\];' ; pair=no ;;
  parse_valid)  register=parse_valid; reads=2; pair=no; release=no; lane=prove ;;
  clock_enable) register=clock_enable; reads=1; pair=no; release=no; lane=differ ;;
  *)            undecided "unknown mutation $mutation" ;;
esac

# mutate one statement of a copy: the statement leaves its enable and loads every cycle
mutate() {
  local source=$1 copy=$2 pattern=$3 enable=$4 condition=$5
  local outer
  outer=$(sed -n "s/^\(\s*\)$pattern\$/\1/p" "$source" | head -1)
  outer=${outer%??}
  sed -e "s/^\(\s*\)\($pattern\)\$/${outer}end\n${outer}if ($condition) begin\n\1\2\n${outer}end\n${outer}if ($enable) begin/" \
      "$source" > "$copy.new"
  diff "$source" "$copy.new" > "$copy.diff" || true
  [[ $(grep -c '^<' "$copy.diff" || true) -eq 0 && $(grep -c '^>' "$copy.diff" || true) -eq 4 ]] \
    || undecided "the mutation did not match exactly one statement of $source"
  mv "$copy.new" "$copy"
}

# stuck-at-1 copy, as in the mutation run's netlist: every read becomes 1'b1 and the driver stays
stick() {
  local source=$1 copy=$2 name=$3 count=$4
  sed -e "/^\s*logic\b/b" -e "/^\s*$name <=/b" -e "/^\s*assign $name =/b" -e "s/\b$name\b/1'b1/g" \
      "$source" > "$copy.new"
  diff "$source" "$copy.new" > "$copy.diff" || true
  [[ $(grep -c '^<' "$copy.diff" || true) -eq $count && $(grep -c '^>' "$copy.diff" || true) -eq $count ]] \
    || undecided "the mutation did not change exactly the $count reads of $name in $source"
  mv "$copy.new" "$copy"
}

if [[ $lane == no ]]; then
  mutate rtl/vdc_crossbar.sv "$work/vdc_crossbar_mutant.sv" "$crossbar_target" info_load 'info_load || l == 1'
  sed -i 's/^module vdc_crossbar\b/module vdc_crossbar_mutant/' "$work/vdc_crossbar_mutant.sv"
else
  stick rtl/vdc_lane.sv "$work/vdc_lane_mutant.sv" "$register" "$reads"
  sed -i 's/^module vdc_lane\b/module vdc_lane_mutant/' "$work/vdc_lane_mutant.sv"
fi

mapfile -t sources < <(jq -r '.files[]' design.json)
for source in "${sources[@]}"; do
  [[ -f $source ]] || undecided "design.json names $source, which does not exist"
done

release_sources=("${sources[@]/#/$root/}")
if [[ $mutation == tag_slot ]]; then
  mutate rtl/vdc_tag_pipe.sv "$work/vdc_tag_pipe.sv" 'op_slot <= group_slot;' 'group_advance[QUEUE_GROUP]' "1'b1"
  for index in "${!release_sources[@]}"; do
    if [[ ${release_sources[$index]} == "$root/rtl/vdc_tag_pipe.sv" ]]; then
      release_sources[$index]=$work/vdc_tag_pipe.sv
    fi
  done
fi

# models
# The lane and line clock gates become flop enables, which is what the cell does at a
# rising edge. The clock checks fail if any flop is left on another clock.
build_model() {
  local name=$1 top=$2 cuts=$3 files=$4 extra=${5:-}
  cat > "$work/$name.ys" <<EOF
read_slang --top $top $files
hierarchy -top ${top%% *}
proc
flatten
${cuts:+cutpoint $cuts}
opt_clean
formalff -declockgate
setattr -unset keep t:\$*ff*
opt_clean
select -assert-none t:\$*ff* %x:+[CLK] t:\$*ff* %d w:clk %d
select -assert-none t:\$*ff* %x:+[C] t:\$*ff* %d w:clk %d
$extra
tee -o $name.stat stat
write_rtlil $name.il
EOF
  (cd "$work" && yosys -q -l "$name.log" "$name.ys" > /dev/null 2>&1) || undecided "model $name did not build, see $work/$name.log"
}

if [[ $pair == yes ]]; then
  # The pair model compares only the output stage, which holds only while the mutated
  # register reaches no other port. The cone is taken over whole wires, so it is wider
  # than the bits that can change.
  cat > "$work/fanout.ys" <<EOF
read_slang --top vdc $root/$here/clock_gate_model.sv $root/rtl/models/fakeram7_128x64.sv $root/rtl/models/fakeram_256x128.sv ${sources[*]/#/$root/}
hierarchy -top vdc
proc
flatten
opt_clean
tee -o fanout.ports select -list w:u_crossbar.$register %co* o:* %i
select -assert-none w:u_crossbar.$register %co* o:* %i o:vo_* %d
EOF
  (cd "$work" && yosys -q -l fanout.log fanout.ys > /dev/null 2>&1) || undecided "the fanout of $register reaches a port outside vo_*, or the RTL did not build, see $work/fanout.log"

  pair_files="$root/$here/clock_gate_model.sv ${sources[*]/#/$root/} $work/vdc_crossbar_mutant.sv"
  pair_files+=" $root/$here/pass_monitor.sv $root/$here/mutant_pair.sv"
  pair_cuts="w:u_queue.head_info w:u_queue.head_valid w:u_queue.head_pending w:u_queue.head_fail"
  build_model pair 'mutant_pair -G INVARIANTS=1' "$pair_cuts" "$pair_files"
  build_model pair_ports 'mutant_pair -G INVARIANTS=0 -G COMPARE_DATA=0' "$pair_cuts" "$pair_files"
fi

if [[ $release == yes ]]; then
  release_files="$root/$here/clock_gate_model.sv $root/rtl/models/fakeram7_128x64.sv $root/rtl/models/fakeram_256x128.sv"
  release_files+=" ${release_sources[*]} $root/$here/pass_monitor.sv $root/$here/release_order.sv"
  release_cuts="w:u_vdc.tag_rdata w:u_vdc.read_data"
  release_cuts+=" w:u_vdc.bus_req w:u_vdc.bus_write w:u_vdc.bus_addr w:u_vdc.bus_wdata"
  release_cuts+=" w:u_vdc.mshr_match w:u_vdc.mshr_match_id w:u_vdc.mshr_lock w:u_vdc.mshr_free_one"
  release_cuts+=" w:u_vdc.mshr_free_two w:u_vdc.mshr_first w:u_vdc.mshr_second w:u_vdc.mshr_idle"
  release_cuts+=" w:u_vdc.inval_valid w:u_vdc.inval_id w:u_vdc.inval_bank w:u_vdc.inval_set w:u_vdc.inval_way"
  release_cuts+=" w:u_vdc.filled w:u_vdc.filled_id w:u_vdc.fill_write w:u_vdc.release_room"
  release_cuts+=" w:u_vdc.u_request.next_valid w:u_vdc.u_request.next_mask w:u_vdc.u_request.next_stream"
  release_cuts+=" w:u_vdc.u_request.line w:u_vdc.u_request.slot w:u_vdc.u_request.error"
  release_cuts+=" w:u_vdc.u_queue.head_pending w:u_vdc.queue_lock w:u_vdc.port_busy"
  release_cuts+=" w:u_vdc.u_tag_pipe.row w:u_vdc.u_tag_pipe.other_row w:u_vdc.u_tag_pipe.use_sram"
  # hclk is tied to clk, which is harmless only while no fabric or MSHR logic reaches a property
  release_cone='select -assert-none t:$check %ci* w:u_vdc.u_ahb.* w:u_vdc.u_regs.* %u w:u_vdc.u_mshr.* %u %i'
  build_model release 'release_order -G INVARIANTS=1' "$release_cuts" "$release_files" "$release_cone"
  build_model release_ports 'release_order -G INVARIANTS=0' "$release_cuts" "$release_files" "$release_cone"
fi

if [[ $lane != no ]]; then
  # As for the pair model, the lane pair compares only the output stage. The stuck signal
  # reaches the whole lane through its clock gate.
  cat > "$work/fanout.ys" <<EOF
read_slang --top vdc $root/$here/clock_gate_model.sv $root/rtl/models/fakeram7_128x64.sv $root/rtl/models/fakeram_256x128.sv ${sources[*]/#/$root/}
hierarchy -top vdc
proc
flatten
opt_clean
tee -o fanout.ports select -list w:g_lane?1?.u_lane.$register %co* o:* %i
select -assert-none w:g_lane?1?.u_lane.$register %co* o:* %i o:vo_* %d
EOF
  (cd "$work" && yosys -q -l fanout.log fanout.ys > /dev/null 2>&1) || undecided "the fanout of $register reaches a port outside vo_*, or the RTL did not build, see $work/fanout.log"

  # The skid entries are mapped to flops, because the induction takes far longer with them
  # as memories.
  lane_files="$root/$here/clock_gate_model.sv ${sources[*]/#/$root/} $work/vdc_lane_mutant.sv $root/$here/lane_pair.sv"
  build_model lane 'lane_pair -G INVARIANTS=1' "" "$lane_files" memory_map
  build_model lane_ports 'lane_pair -G INVARIANTS=0 -G COMPARE_DATA=0' "" "$lane_files" memory_map
fi

# formal jobs
write_sby() {
  local name=$1 model=$2 top=$3 mode=$4 depth=$5 engine=${6:-smtbmc yices}
  cat > "$work/$name.sby" <<EOF
[options]
mode $mode
depth $depth
timeout $prove_seconds

[engines]
$engine

[script]
read_rtlil $model.il
prep -top $top

[files]
$work/$model.il
EOF
}

run_sby() {
  (cd "$work" && sby -f "$1.sby" > "$1.out" 2>&1) || true
}

jobs=()
if [[ $pair == yes ]]; then
  write_sby pair_prove pair mutant_pair prove 2
  write_sby pair_bmc pair_ports mutant_pair bmc "$pair_depth" 'abc bmc3'
  write_sby pair_cover pair_ports mutant_pair cover "$pair_depth"
  jobs+=(pair_bmc pair_cover pair_prove)
fi
if [[ $release == yes ]]; then
  write_sby release_prove release release_order prove 2
  write_sby release_bmc release_ports release_order bmc "$release_depth" 'abc bmc3'
  write_sby release_cover release_ports release_order cover "$release_depth"
  jobs+=(release_bmc release_cover release_prove)
fi
if [[ $lane != no ]]; then
  write_sby lane_bmc lane_ports lane_pair bmc "$lane_depth" 'abc bmc3'
  jobs+=(lane_bmc)
fi
if [[ $lane == prove ]]; then
  write_sby lane_prove lane lane_pair prove 2
  write_sby lane_cover lane_ports lane_pair cover "$lane_depth"
  jobs+=(lane_cover lane_prove)
fi

# at most three solver processes at once, and a k-induction run takes two
if [[ $pair == yes && $release == yes ]]; then
  run_sby pair_bmc & run_sby pair_cover & run_sby release_bmc & wait
  run_sby pair_prove & run_sby release_cover & wait
  run_sby release_prove
elif [[ $pair == yes ]]; then
  run_sby pair_bmc & run_sby pair_cover & wait
  run_sby pair_prove
elif [[ $release == yes ]]; then
  run_sby release_bmc & run_sby release_cover & wait
  run_sby release_prove
elif [[ $lane == prove ]]; then
  run_sby lane_bmc & run_sby lane_cover & wait
  run_sby lane_prove
else
  run_sby lane_bmc
fi

# verdict
# The exit status is 0 when every run proves, 1 when a bounded run finds a difference or a
# broken pass rule, and 2 when anything stays undecided or fails to run.
declare -A status
for job in "${jobs[@]}"; do
  status[$job]=$(sed -n 's/^\(PASS\|FAIL\|UNKNOWN\|ERROR\|TIMEOUT\).*/\1/p' "$work/$job/status" 2>/dev/null | head -1)
  status[$job]=${status[$job]:-NONE}
  elapsed=$(grep -o 'Elapsed clock time \[H:MM:SS (secs)\]: [0-9:]* ([0-9]*)' "$work/$job.out" | grep -o '([0-9]*)' | tr -d '()' || true)
  echo "MUTANT_EQUIVALENCE: $mutation $job ${status[$job]} ${elapsed:-?} s"
  grep -h 'failed assertion\|unreached cover\|Reached cover' "$work/$job.out" | sed 's/^.*\] */  /' | head -4 || true
done

found=no
for job in pair_bmc release_bmc lane_bmc; do
  if [[ ${status[$job]:-} == FAIL ]]; then
    python3 "$here/trace.py" "${job%_bmc}" "$work/$job/engine_0/trace.vcd" > "$work/$job.trace" || undecided "could not read the trace of $job"
    column -t "$work/$job.trace"
    echo "MUTANT_EQUIVALENCE DIFFERENCE ($mutation): $job fails from reset, trace $work/$job/engine_0/trace.vcd"
    found=yes
  fi
done
[[ $found == no ]] || exit 1

for job in "${jobs[@]}"; do
  [[ ${status[$job]} == PASS ]] || undecided "$job ended ${status[$job]}, see $work/$job.out"
done
echo "MUTANT_EQUIVALENCE PASS ($mutation): every run proves, under the assumptions in runs/mutant_equivalence.rst"
