#!/usr/bin/env bash
# ============================================================================
# ci.sh    Continuous-integration steps and their tally
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

step_logs=build/ci
source scripts/steps.sh

# Front end, beside the flow. The flow's steps are pinned to the first
# four CPUs (flow/flow.mk) and the sign-off runs take the rest.
front_end() {
  step cases_check      make --no-print-directory cases-check
  step model_test       make --no-print-directory model-test
  step rst_check        make --no-print-directory rst-check
  step signoff_part     signoff run signoff/bdm_part.toml --only lock,design,bench,mutants,coverage --out build/signoff/bdm_part.ci
  step signoff_top      signoff run signoff/bdm_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/bdm_top.ci
  step loop_latency     make --no-print-directory loop-latency
  step so_stall         make --no-print-directory so-stall
  step macro_drivers    make --no-print-directory macro-drivers
  step reset_x          make --no-print-directory reset-x
  step flat_spef        make --no-print-directory flat-spef-test
  step proofs           make --no-print-directory proofs
  step antenna_test     make --no-print-directory antenna-strict-test
  step bist_rtl         make --no-print-directory bist-rtl
  step bist_hold        make --no-print-directory bist-hold
}
group front_end front_end

# Flow through global placement of the partition, and the top's synthesis
step part_place       make --no-print-directory part-place
step floorplan_check  make --no-print-directory part-check
step eco_dry_part     make --no-print-directory eco-dry-part
step scan_flush_part  make --no-print-directory scan-flush-part
# The top reads an abstract of the placed partition here, so CI routes nothing.
step part_abstract    make --no-print-directory part-abstract PART_ABSTRACT_SOURCE=3_place
step top_synth        make --no-print-directory top-synth
step early_part       signoff run signoff/bdm_part.toml --early build/bdm_part/results/3_place.odb --out build/signoff/bdm_part.early
step early_top        signoff run signoff/bdm_top.toml --early build/bdm_top/results/1_2_yosys.v --out build/signoff/bdm_top.early
join_groups

tally ci
