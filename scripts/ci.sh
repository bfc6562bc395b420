#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# three groups run side by side, four threads each: the lane's function checks, the
# top's function checks, and the flow; each writes its own log, printed at the end
logs=build/ci/logs
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.result

step() {
  local group=$1
  local name=$2
  shift 2
  local start=$SECONDS
  echo "=== $name" >> "$logs/$group.log"
  if "$@" >> "$logs/$group.log" 2>&1; then
    echo "pass $name ($((SECONDS - start)) s)" >> "$logs/$group.result"
    echo "=== $name: pass ($((SECONDS - start)) s)" >> "$logs/$group.log"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" >> "$logs/$group.result"
    echo "=== $name: FAIL ($((SECONDS - start)) s)" >> "$logs/$group.log"
  fi
}

# signoff verdicts: PARTIAL and OPEN are accepted while working, FAIL and ERROR are not
signoff_step() {
  local out=$1
  shift
  local log="$out.log"
  mkdir -p "$(dirname "$out")"
  signoff run "$@" --out "$out" -j 4 > "$log" 2>&1
  local status=$?
  cat "$log"
  local verdict
  verdict=$(tail -n 1 "$log")
  [[ $status -eq 0 && ( $verdict == "SIGNOFF PARTIAL"* || $verdict == "SIGNOFF OPEN"* || $verdict == "SIGNOFF PASS"* ) ]]
}

# coverage at both revisions; mutants on the base revision, whose draw covers the
# logic that both revisions share
function_group() {
  local level=$1
  step "$level" "function $level base" signoff_step "build/ci/$level-base-function" \
    "signoff/$level.toml" -D variant=base --only lock,design,bench,coverage,mutants,goals
  step "$level" "function $level final" signoff_step "build/ci/$level-final-function" \
    "signoff/$level.toml" -D variant=final --only lock,design,bench,coverage,goals
}

flow_group() {
  step flow "place jtb_lane base to global placement" make ci-place LEVEL=jtb_lane VARIANT=base
  step flow "place jtb_lane base" make place LEVEL=jtb_lane VARIANT=base
  step flow "floorplan check jtb_lane base" make check-floorplan LEVEL=jtb_lane VARIANT=base
  step flow "floorplan check bad input" make check-floorplan-bad
  step flow "scan flush jtb_lane base" make scan-flush LEVEL=jtb_lane VARIANT=base STAGE=3_place
  step flow "scan flush bad input" make scan-flush-bad
  step flow "early jtb_lane base" signoff_step build/ci/jtb_lane-base-early \
    signoff/jtb_lane.toml --early build/jtb_lane-base/placed.odb

  # the top is synthesized against the placed lane's views
  step flow "views jtb_lane base" make views LEVEL=jtb_lane VARIANT=base
  step flow "synthesis jtb_top base" make synth LEVEL=jtb_top VARIANT=base
  step flow "early jtb_top base" signoff_step build/ci/jtb_top-base-early \
    signoff/jtb_top.toml -D views=views-placed --early build/jtb_top-base/results/asap7/jtb_top/base/1_2_yosys.v
}

start=$SECONDS
step setup lock signoff lock
step setup model python3 -m pytest -q tests/test_model.py
step setup "reset simulation jtb_lane base" make reset-sim LEVEL=jtb_lane VARIANT=base
step setup "reset simulation jtb_lane final" make reset-sim LEVEL=jtb_lane VARIANT=final
step setup "reset simulation jtb_top base" make reset-sim LEVEL=jtb_top VARIANT=base
step setup "reset simulation jtb_top final" make reset-sim LEVEL=jtb_top VARIANT=final
step setup "reset simulation bad input" make reset-sim-bad
step setup "write queue simulation" make writer-sim
step setup "flat timing bad input" make flat-timing-bad

function_group jtb_lane &
function_group jtb_top &
flow_group &
wait

for group in setup jtb_lane jtb_top flow; do
  cat "$logs/$group.log"
done

echo
echo "results ($((SECONDS - start)) s in all):"
cat "$logs"/setup.result "$logs"/jtb_lane.result "$logs"/jtb_top.result "$logs"/flow.result
passed=$(cat "$logs"/*.result | grep -c '^pass')
failed=$(cat "$logs"/*.result | grep -c '^FAIL')
echo "$passed passed, $failed failed"

# a group that stopped early leaves steps without a result
expected=23
if [[ $((passed + failed)) -ne $expected ]]; then
  echo "only $((passed + failed)) of $expected steps gave a result"
  exit 1
fi
[[ $failed -eq 0 ]]
