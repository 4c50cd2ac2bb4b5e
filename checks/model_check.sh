#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

views=${1:-${VDC_VIEWS:-build/vdc/views}}
work=${VDC_CHECK_DIR:-build/checks}/model_check
threads=${VDC_CHECK_THREADS:-4}
platform=${PLATFORM_DIR:-build/platform}
mkdir -p "$work"

fail() {
  echo "MODEL_CHECK FAIL: $*"
  exit 1
}

command -v sta >/dev/null || fail "sta not found"
[[ -f $platform/platform.tcl ]] || fail "no platform copy, run make platform"
for view in vdc.v vdc_func.sdc vdc_slow.lib vdc_fast.lib vdc_slow.spef vdc_fast.spef; do
  [[ -s $views/$view ]] || fail "no $views/$view"
done

# the flat netlist first, then the model in a top of its own, at each corner
status=0
for corner in slow fast; do
  rm -f "$work"/*_"$corner".txt "$work"/*_"$corner".sdc "$work"/*_"$corner".log
  for step in flat model; do
    VDC_MODEL_STEP=$step VDC_MODEL_CORNER=$corner VDC_MODEL_VIEWS=$views VDC_MODEL_WORK=$work PLATFORM_DIR=$platform \
      timeout 1200 sta -no_init -no_splash -exit -threads "$threads" checks/model_check.tcl > "$work/${step}_$corner.log" 2>&1 || true
  done
  grep '^flat: reference' "$work/flat_$corner.log" || true
  result=$(grep '^MODEL_CHECK \(PASS\|FAIL\)' "$work/model_$corner.log" || true)
  if [[ -z $result ]]; then
    grep -h -m 3 -E '^Error|error' "$work/flat_$corner.log" "$work/model_$corner.log" || true
    echo "MODEL_CHECK FAIL $corner: no result, see $work/flat_$corner.log and $work/model_$corner.log"
    status=1
    continue
  fi
  grep -E '^(interface|[a-z]+_ +[a-z_]+ +[0-9]|  )' "$work/model_$corner.log" || true
  echo "$result"
  [[ $result == "MODEL_CHECK PASS"* ]] || status=1
done
[[ $status -eq 0 ]] || fail "the timing models of $views differ from the flat netlist or were not compared"
echo "MODEL_CHECK PASS: the slow and fast timing models of $views match the flat netlist"
