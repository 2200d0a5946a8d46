#!/usr/bin/env bash
# ============================================================================
# signoff.sh    Both levels to GDS, sign-off runs and the own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

step_logs=build/signoff_steps

source scripts/steps.sh
echo "make signoff: start $(date -u '+%Y-%m-%d %H:%M:%S') UTC, commit $(git rev-parse --short HEAD)"

# Results repeat only at the same thread count: the partition is built on
# 14 threads, alone on the machine, and the top on 10, beside the
# partition's sign-off runs.
part_flow=(make --no-print-directory FLOW_CPUS=0-13 FLOW_THREADS=14)
top_flow=(make --no-print-directory FLOW_CPUS=0-9 FLOW_THREADS=10)

# Partition, then the top around it. The partition's sign-off runs, with
# its committed feed points, go on beside the top's build on the CPUs that
# this leaves free; the check that those feed points are the top
# floorplan's follows the top's build.
part_signoff() {
  step bdm_part          taskset -c 10-14 signoff run signoff/bdm_part.toml --release --out build/signoff/bdm_part
  step part_current      taskset -c 10-14 make --no-print-directory part-current-density
  step scan_flush_part   taskset -c 10-14 make --no-print-directory scan-flush-part
  step part_drc_full     taskset -c 10-14 signoff run signoff/bdm_part.toml --only drc --out build/signoff/drc_full/bdm_part
}

step part_gds            "${part_flow[@]}" part-gds
step part_views          "${part_flow[@]}" part-abstract
group part part_signoff
step top_gds             "${top_flow[@]}" top-gds
step power_sources       make --no-print-directory part-power-sources-check
step top_eco             "${top_flow[@]}" top-eco
step top_views           "${top_flow[@]}" top-abstract

# Own checks on the final netlists that need no sign-off report. They run
# on CPUs 0 to 3 beside the top's sign-off run, which takes the rest.
gate_checks() {
  step scan_flush_top    taskset -c 0-3 make --no-print-directory scan-flush-top
  step bist_gate         taskset -c 0-3 make --no-print-directory bist-gate
  step bist_rtl          taskset -c 0-3 make --no-print-directory bist-rtl
  step bist_hold         taskset -c 0-3 make --no-print-directory bist-hold
  step proofs            taskset -c 0-3 make --no-print-directory proofs
  step reset_x           taskset -c 0-3 make --no-print-directory reset-x
  step loop_latency      taskset -c 0-3 make --no-print-directory loop-latency
  step so_stall          taskset -c 0-3 make --no-print-directory so-stall
  step macro_drivers     taskset -c 0-3 make --no-print-directory macro-drivers
  step flat_spef         taskset -c 0-3 make --no-print-directory flat-spef-test
  step rst_check         make --no-print-directory rst-check
}

# The release bars leave out the kit's extra DRC rules at this size, so the
# deck runs again with them beside the sign-off run, whose DRC takes few
# CPUs.
top_drc_full() {
  step top_drc_full      taskset -c 10-14 signoff run signoff/bdm_top.toml --only drc --out build/signoff/drc_full/bdm_top
}

# The top's sign-off run reads the partition's report for its power and its
# levels, LVS and DRC checks, so it starts only once that report is written.
# The stricter antenna deck on both levels' final GDS, one CPU a level
antenna_checks() {
  step antenna_strict    make --no-print-directory antenna-strict ANTENNA_CPUS=2,3
}

join_groups
group gate_checks gate_checks
group top_drc_full top_drc_full
group antenna antenna_checks
step bdm_top             taskset -c 4-9 signoff run signoff/bdm_top.toml --release --out build/signoff/bdm_top
step top_current         make --no-print-directory top-current-density
join_groups

# Own checks with both sign-off runs' parasitics, side by side
flat_checks() {
  step flat_timing       taskset -c 0-3 make --no-print-directory flat-timing
  step clock_report      make --no-print-directory clock-report FLOW_CPUS=0-3
}

view_checks() {
  step view_accuracy     make --no-print-directory view-accuracy FLOW_CPUS=4-7
}

top_view_checks() {
  step top_view_accuracy make --no-print-directory top-view-accuracy FLOW_CPUS=8-11
}

# Setup with the coupling counted twice and hold without it, on both
# levels' sign-off parasitics
coupling_checks() {
  step coupling          make --no-print-directory coupling-check COUPLING_CPUS=12
  step coupling_test     make --no-print-directory coupling-check-test COUPLING_CPUS=12
}

group flat flat_checks
group views view_checks
group top_views top_view_checks
group coupling coupling_checks

# Hand-off views, and their constraints read as an integrator reads them
step handoff             make --no-print-directory handoff
step handoff_check       make --no-print-directory handoff-check HANDOFF_CPUS=12,13,14
step handoff_check_test  make --no-print-directory handoff-check-test HANDOFF_CPUS=12,13,14
join_groups

echo "make signoff: end $(date -u '+%Y-%m-%d %H:%M:%S') UTC"
tally signoff
