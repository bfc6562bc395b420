#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# results of every step, judged at the end
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# signoff verdicts: PARTIAL and OPEN are accepted while working, FAIL and ERROR are not
signoff_step() {
  local out=$1
  shift
  local log="$out.log"
  mkdir -p "$(dirname "$out")"
  signoff run "$@" --out "$out" -j 4 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(tail -n 1 "$log")
  [[ $status -eq 0 && ( $verdict == "SIGNOFF PARTIAL"* || $verdict == "SIGNOFF OPEN"* || $verdict == "SIGNOFF PASS"* ) ]]
}

step lock signoff lock
step model python3 -m pytest -q tests/test_model.py

# mutants on the base revision, whose draw covers the logic that both revisions share
for level in jtb_lane jtb_top; do
  step "function $level base" signoff_step "build/ci/$level-base-function" \
    "signoff/$level.toml" -D variant=base --only lock,design,bench,mutants
  step "function $level final" signoff_step "build/ci/$level-final-function" \
    "signoff/$level.toml" -D variant=final --only lock,design,bench
done

step "place jtb_lane base to global placement" make ci-place LEVEL=jtb_lane VARIANT=base
step "place jtb_lane base" make place LEVEL=jtb_lane VARIANT=base
step "floorplan check jtb_lane base" make check-floorplan LEVEL=jtb_lane VARIANT=base
step "floorplan check bad input" make check-floorplan-bad
step "early jtb_lane base" signoff_step build/ci/jtb_lane-base-early \
  signoff/jtb_lane.toml --early build/jtb_lane-base/placed.odb

# the top is synthesized against the placed lane's views
step "views jtb_lane base" make views LEVEL=jtb_lane VARIANT=base
step "synthesis jtb_top base" make synth LEVEL=jtb_top VARIANT=base
step "early jtb_top base" signoff_step build/ci/jtb_top-base-early \
  signoff/jtb_top.toml --early build/jtb_top-base/results/asap7/jtb_top/base/1_2_yosys.v

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
