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

signoff_step() {
  local level=$1
  local groups=$2
  signoff run "signoff/$level.toml" --only "$groups" --out "build/signoff/ci_$level"
}

# coverage joins from RTL freeze on
step "mmu_slice function" signoff_step mmu_slice "${SLICE_GROUPS:-lock,design,bench,coverage}"
step "mmu_top function" signoff_step mmu_top "${TOP_GROUPS:-lock,design,bench,coverage}"
step "layout through global placement" make ci-flow

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
