#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : every level to GDS, sign-off and own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

logs=build/signoff_all
rm -rf "$logs"
mkdir -p "$logs"

# Steps of one group run side by side. Each step's log is kept, and the run
# stops after the first group in which a step failed.
pids=()
passed=0
start() {
  local name=$1
  shift
  (
    begin=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
      echo "PASS  $name ($((SECONDS - begin)) s)" | tee -a "$logs/steps.txt"
    else
      echo "FAIL  $name ($((SECONDS - begin)) s, see $logs/$name.log)" | tee -a "$logs/steps.txt"
      exit 1
    fi
  ) &
  pids+=("$!:$name")
}

join() {
  local failed=""
  for entry in "${pids[@]}"; do
    if wait "${entry%%:*}"; then
      passed=$((passed + 1))
    else
      failed="$failed ${entry#*:}"
    fi
  done
  pids=()
  if [ -n "$failed" ]; then
    for name in $failed; do
      echo "---- $logs/$name.log"
      tail -n 30 "$logs/$name.log"
    done
    echo "$passed passed, stopped at:$failed"
    exit 1
  fi
}

# Flow targets that end in a level's final variant (flow/final.txt)
final_targets() {
  case $(awk -v level="$1" '$1 == level {print $2}' flow/final.txt) in
    base) echo "$1-gds" ;;
    eco)  echo "$1-gds $1-eco" ;;
    vt)   echo "$1-gds $1-eco $1-vt" ;;
    *)    echo "no-final-variant-for-$1" ;;
  esac
}

# ----------------------------------------------------------------------------
# Partitions and RTL checks
# ----------------------------------------------------------------------------

# 8 threads for the lane, 6 for the accumulation partition, one for the rest.
# No sign-off report exists yet in a clean build, so the full-volume run takes
# its projection from the bench's own workload run.
start layout_lane make $(final_targets lane) lane-macro-views
start layout_accum make $(final_targets accum) accum-macro-views
start rtl_checks make xcheck reset-retime full-volume FULL_VOLUME_ARGS=--workload stepb-rtl
join

# ----------------------------------------------------------------------------
# Top layout beside the partitions' sign-off, checks and stepping-B lane
# ----------------------------------------------------------------------------

# The stepping-B ECOs take 4 threads, at which their routing repeats exactly.
start layout_pambiche make $(final_targets pambiche)
start signoff_lane signoff run signoff/lane.toml -j 2 --out build/signoff/lane ${SIGNOFF_ARGS:-}
start signoff_accum signoff run signoff/accum.toml -j 2 --out build/signoff/accum ${SIGNOFF_ARGS:-}
start checks_partitions make lane-scan-shift accum-scan-shift lane-spares accum-spares \
  lane-figures accum-figures lane-targets accum-targets
start stepb_lane make lane-stepb-synth lane-stepb pambiche-stepb-synth
join

# ----------------------------------------------------------------------------
# Top sign-off and checks beside the stepping-B top and lane sign-off
# ----------------------------------------------------------------------------

start signoff_pambiche signoff run signoff/pambiche.toml -j 6 --out build/signoff/pambiche ${SIGNOFF_ARGS:-}
start checks_pambiche make pambiche-scan-shift pambiche-spares pambiche-figures pambiche-targets
start flat_timing python3 scripts/flat_timing.py
start idle_power make idle-power
start stepb_pambiche make pambiche-stepb
start signoff_lane_b signoff run signoff/lane_b.toml -j 2 --out build/signoff/lane_b ${SIGNOFF_ARGS:-}
start checks_lane_b make lane-scan-shift-b lane-spares-b xor-lane
join

# ----------------------------------------------------------------------------
# Stepping-B top sign-off, checks and the hand-off of both steppings
# ----------------------------------------------------------------------------

start signoff_pambiche_b signoff run signoff/pambiche_b.toml -j 6 --out build/signoff/pambiche_b ${SIGNOFF_ARGS:-}
start checks_pambiche_b make pambiche-scan-shift-b pambiche-spares-b xor-pambiche
start flat_timing_b python3 scripts/flat_timing.py --stepping B
start idle_power_ab make idle-power-ab
start handoff make handoff
join

grep -h "^SIGNOFF" "$logs"/signoff_*.log
echo "$passed passed"
