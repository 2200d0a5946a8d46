#!/usr/bin/env bash
# ============================================================================
# signoff.sh    Release 1.3: release 1.2 rebuilt, changed and signed off
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

step_logs=build/signoff_steps
source scripts/steps.sh
echo "make signoff: start $(date -u '+%Y-%m-%d %H:%M:%S') UTC, commit $(git rev-parse --short HEAD)"

# SIGNOFF_RECORD=1 renews the ECO configurations' rows of runs/signoff.csv
# in a run of their own ahead of each release run, since the sign-off
# command refuses --record with --release.
record_checks=placement,routing,slack,power,size,constrained,exceptions,bench
record_figures() {
  [ "${SIGNOFF_RECORD:-0}" = 1 ] || return 0
  signoff run "signoff/$1.toml" --record --only "$record_checks" --out "build/signoff/record_$1"
}

# Release 1.2's flow at its own thread counts: the partition on 14 threads
# alone, the top on 10. The partition's change runs on 4 threads beside the
# top's build.
part_flow=(make --no-print-directory FLOW_CPUS=0-13 FLOW_THREADS=14)
top_flow=(make --no-print-directory FLOW_CPUS=0-9 FLOW_THREADS=10)
eco_part_flow=(make --no-print-directory FLOW_CPUS=10-13 FLOW_THREADS=4)
view=(BUILD_DIR=$PWD/build/eco/view)

# ----------------------------------------------------------------------------
# Release 1.2's partition, then the top beside the partition's change
# ----------------------------------------------------------------------------

step part_gds            "${part_flow[@]}" part-gds
step part_views          "${part_flow[@]}" part-abstract

part_change() {
  step eco_src           make --no-print-directory eco-src
  step eco_model_test    make --no-print-directory eco-model-test
  step eco_synth         make --no-print-directory eco-synth FLOW_CPUS=10-13 FLOW_THREADS=4
  step part_base_check   make --no-print-directory eco-base-check ECO_BASE_LEVEL=bdm_part/
  step eco_part          "${eco_part_flow[@]}" eco-part
  step eco_part_views    "${eco_part_flow[@]}" eco-part-views
  step eco_view          make --no-print-directory eco-view
  step record_part       taskset -c 10-14 bash -c "$(declare -f record_figures); record_checks=$record_checks; record_figures bdm_part_eco"
  step bdm_part_eco      taskset -c 10-14 signoff run signoff/bdm_part_eco.toml --release --out build/signoff/bdm_part_eco
  step part_current      taskset -c 10-14 make --no-print-directory part-current-density "${view[@]}"
  step scan_flush_part   taskset -c 10-14 make --no-print-directory scan-flush-part "${view[@]}"
  step part_drc_full     taskset -c 10-14 signoff run signoff/bdm_part_eco.toml --only drc --out build/signoff/drc_full/bdm_part_eco
}

group part_change part_change
step top_gds             "${top_flow[@]}" top-gds
step power_sources       make --no-print-directory part-power-sources-check
step top_eco             "${top_flow[@]}" top-eco
step top_base_check      make --no-print-directory eco-base-check ECO_BASE_LEVEL=bdm_top_eco/
join_groups

# ----------------------------------------------------------------------------
# The top's change around the changed partition
# ----------------------------------------------------------------------------

step eco_top             "${top_flow[@]}" eco-top
step eco_top_views       "${top_flow[@]}" eco-top-views

# Own checks on the final netlists that need no sign-off report
gate_checks() {
  step scan_flush_top    taskset -c 0-3 make --no-print-directory scan-flush-top "${view[@]}"
  step bist_gate         taskset -c 0-3 python3 tests/bist_gate/run.py --build build/eco/view --work build/eco/view/bist_gate
  step bist_rtl          taskset -c 0-3 make --no-print-directory bist-rtl
  step proofs            taskset -c 0-3 make --no-print-directory proofs
  step reset_x           taskset -c 0-3 make --no-print-directory reset-x RTL=build/eco/src/rtl "${view[@]}"
  step loop_latency      taskset -c 0-3 make --no-print-directory loop-latency RTL=build/eco/src/rtl "${view[@]}"
  step macro_drivers     taskset -c 0-3 make --no-print-directory macro-drivers
  step flat_spef         taskset -c 0-3 make --no-print-directory flat-spef-test
  step rst_check         make --no-print-directory rst-check
}

top_drc_full() {
  step top_drc_full      taskset -c 10-14 signoff run signoff/bdm_top_eco.toml --only drc --out build/signoff/drc_full/bdm_top_eco
}

group gate_checks gate_checks
group top_drc_full top_drc_full
step record_top          taskset -c 4-9 bash -c "$(declare -f record_figures); record_checks=$record_checks; record_figures bdm_top_eco"
step bdm_top_eco         taskset -c 4-9 signoff run signoff/bdm_top_eco.toml --release --out build/signoff/bdm_top_eco
step top_current         make --no-print-directory top-current-density "${view[@]}"
join_groups

# ----------------------------------------------------------------------------
# Checks on both levels' sign-off parasitics, and the hand-off
# ----------------------------------------------------------------------------

flat_checks() {
  step flat_timing       taskset -c 0-3 make --no-print-directory flat-timing "${view[@]}"
  step clock_report      make --no-print-directory clock-report FLOW_CPUS=0-3 "${view[@]}"
}

view_checks() {
  step view_accuracy     make --no-print-directory view-accuracy FLOW_CPUS=4-7 "${view[@]}"
}

top_view_checks() {
  step top_view_accuracy make --no-print-directory top-view-accuracy FLOW_CPUS=8-11 "${view[@]}"
}

coupling_checks() {
  step coupling          make --no-print-directory coupling-check COUPLING_CPUS=12 "${view[@]}"
  step coupling_test     make --no-print-directory coupling-check-test COUPLING_CPUS=12 "${view[@]}"
}

group flat flat_checks
group views view_checks
group top_views top_view_checks
group coupling coupling_checks

handoff_checks() {
  step handoff           make --no-print-directory eco-handoff
  step handoff_check     make --no-print-directory handoff-check HANDOFF_CPUS=13,14 "${view[@]}"
  step handoff_check_test make --no-print-directory handoff-check-test HANDOFF_CPUS=13,14 "${view[@]}"
  step layer_compare     make --no-print-directory eco-layers
  step eco_paths         make --no-print-directory eco-paths FLOW_CPUS=14
}

group handoff handoff_checks
join_groups

echo "make signoff: end $(date -u '+%Y-%m-%d %H:%M:%S') UTC"
tally signoff
