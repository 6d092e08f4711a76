#!/usr/bin/env bash
# ============================================================================
# ci.sh : the test command's steps, run side by side
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

accum_synth=build/accum/results/asap7/accum/base/1_2_yosys.v
top_synth=build/pambiche/results/asap7/pambiche/base/1_2_yosys.v

# ----------------------------------------------------------------------------
# Function checks of every level
# ----------------------------------------------------------------------------

function_check() {
  signoff run "signoff/$1.toml" --only lock,design,bench,mutants,coverage -j "$2" \
    --out "build/signoff/ci_$1" > "$logs/function_$1.log" 2>&1
}

# ----------------------------------------------------------------------------
# Lane through global placement, its early sign-off and target check
# ----------------------------------------------------------------------------

lane_placed=build/lane/results/asap7/lane/base/3_3_place_gp.odb

lane_flow() {
  make lane-gplace lane-macro-views > "$logs/lane_flow.log" 2>&1 || return 1
  signoff run signoff/lane.toml --early "$lane_placed" \
    --out build/signoff/ci_lane_early > "$logs/early_lane.log" 2>&1 || return 1
  openroad -python -exit scripts/check_targets.py --level lane --odb "$lane_placed" \
    --synth build/lane/results/asap7/lane/base/1_synth.odb --config flow/lane/config.mk \
    --global-placement > "$logs/targets_lane.log" 2>&1
}

# ----------------------------------------------------------------------------
# Early sign-off of the other levels on their synthesised netlists
# ----------------------------------------------------------------------------

other_levels() {
  make accum-synth accum-macro-views > "$logs/accum_synth.log" 2>&1 || return 1
  signoff run signoff/accum.toml --early "$accum_synth" \
    --out build/signoff/ci_accum_early > "$logs/early_accum.log" 2>&1 || return 1
  make pambiche-synth > "$logs/pambiche_synth.log" 2>&1 || return 1
  signoff run signoff/pambiche.toml --early "$top_synth" \
    --out build/signoff/ci_pambiche_early > "$logs/early_pambiche.log" 2>&1
}

# ----------------------------------------------------------------------------
# Run and count
# ----------------------------------------------------------------------------

# Rehearsals on a clean clone with an empty HOME took 628 s beside one
# sign-off run on 3 jobs, and 805 s at nice 15 beside the layouts of both partitions
# on 14 threads; an earlier one, whose lane flow still ran through detailed
# placement, took 1,384 s.
# The top's function check takes most of the jobs, since its mutants are the
# longest step (554 s in the 805 s rehearsal).
function_check pambiche 6 & top_pid=$!
function_check lane 3 & lane_function_pid=$!
function_check accum 2 & accum_function_pid=$!
lane_flow & lane_pid=$!
other_levels & other_pid=$!
python3 scripts/reset_retime.py > "$logs/reset_retime.log" 2>&1 & retime_pid=$!

passed=0
failed=0
for step in function_pambiche:$top_pid function_lane:$lane_function_pid \
            function_accum:$accum_function_pid lane_flow:$lane_pid early_levels:$other_pid \
            reset_retime:$retime_pid; do
  name=${step%%:*}
  if wait "${step##*:}"; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name"
    failed=$((failed + 1))
  fi
done

# Verdict lines of every tool
grep -h "^SIGNOFF\|^PASS\|^FAIL\|^OPEN" "$logs"/*.log | sort | uniq -c

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
