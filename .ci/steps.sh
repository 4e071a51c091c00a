#!/usr/bin/env bash
set -uo pipefail

# each step runs to its end; the summary line counts them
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
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# cores of the runner, split between the two levels while their sign-off steps run side by side; the top's step
# with its mutants takes about twice the slice's, so it gets two thirds
cores=${CI_CORES:-$(nproc)}
slice_cores=$((cores / 3))
if [ "$slice_cores" -lt 1 ]; then
  slice_cores=1
fi
top_cores=$((cores - slice_cores))
if [ "$top_cores" -lt 1 ]; then
  top_cores=1
fi
mkdir -p build/ci

# coverage joins from RTL freeze on, mutants from the first passing bench on
start_signoff() {
  local level=$1
  local level_cores=$2
  local groups=$3
  local log=build/ci/$level.log
  (
    start=$SECONDS
    signoff run "signoff/$level.toml" -j "$level_cores" --only "$groups" --out "build/signoff/ci_$level"
    status=$?
    echo "sign-off of $level took $((SECONDS - start)) s"
    exit $status
  ) > "$log" 2>&1 &
}

# a step run in the background passes on its own exit status, and its log is printed whole
print_result() {
  local name=$1
  local status=$2
  cat "build/ci/$name.log"
  [ "$status" -eq 0 ]
}

start_signoff mmu_slice "$slice_cores" "${SLICE_GROUPS:-lock,design,bench,coverage,mutants}"
slice_job=$!
start_signoff mmu_top "$top_cores" "${TOP_GROUPS:-lock,design,bench,coverage,mutants}"
top_job=$!

# each ECO's patched copy, and its configuration's lock, design and patched bench
start_eco() {
  local eco=$1
  local eco_cores=$2
  local log=build/ci/eco_$eco.log
  (
    start=$SECONDS
    make eco-source ECO="$eco" && signoff run "signoff/mmu_top_$eco.toml" -j "$eco_cores" \
      --only "${ECO_GROUPS:-lock,design,bench}" --out "build/signoff/ci_eco_$eco"
    status=$?
    echo "the sign-off steps of ECO $eco took $((SECONDS - start)) s"
    exit $status
  ) > "$log" 2>&1
}

# the slice's step ends well before the top's, so the layout steps and then the FAULT_COUNT ECO's steps take its cores
# while the top's runs on; the metal-only change's steps take the top's cores after it
wait "$slice_job"
slice_status=$?
(
  start=$SECONDS
  make ci-flow FLOW_THREADS="$slice_cores" CHECKS_THREADS="$slice_cores" TB_THREADS="$slice_cores"
  status=$?
  echo "the layout steps took $((SECONDS - start)) s"
  exit $status
) > build/ci/flow.log 2>&1 &
flow_job=$!
(
  while kill -0 "$flow_job" 2>/dev/null; do sleep 5; done
  start_eco fault_count "$slice_cores"
  echo $? > build/ci/eco_fault_count.status
) &
eco_job=$!
wait "$top_job"
top_status=$?
start_eco unmapped_slverr "$top_cores"
metal_status=$?
wait "$flow_job"
flow_status=$?
wait "$eco_job"
eco_status=$(cat build/ci/eco_fault_count.status 2>/dev/null || echo 1)

step "mmu_slice function" print_result mmu_slice "$slice_status"
step "mmu_top function" print_result mmu_top "$top_status"
step "layout through global placement" print_result flow "$flow_status"
step "mmu_top-fault_count function" print_result eco_fault_count "$eco_status"
step "mmu_top-unmapped_slverr function" print_result eco_unmapped_slverr "$metal_status"
step "the FAULT_COUNT test on the unpatched design" make eco-tb-bad TB_THREADS="$cores"
step "the SLVERR test on the FAULT_COUNT design" make eco-tb-bad ECO=unmapped_slverr TB_THREADS="$cores"
step "the ECO's counter proof" make eco-proof
step "bench with the slice lookup checks" make tb-four-state TB_THREADS="$cores"
step "bench checks on a bad input" make tb-checks-bad TB_THREADS="$cores"

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
