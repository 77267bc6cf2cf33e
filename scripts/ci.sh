#!/usr/bin/env bash
# CI: sign-off function checks and coverage on both levels, proofs, link port structure, the tile flow through global
# placement, early checks
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

# Tools from Debian that the scripts use; the EDA tools and signoff come with the machine
for package in make python3 bc; do
  if ! dpkg -s "$package" >/dev/null 2>&1; then
    apt-get update -qq && apt-get install -y -qq "$package"
  fi
done
for tool in signoff verilator yosys sby openroad; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; echo "0 passed, 1 failed"; exit 1; }
done

passed=0
failed=0
failures=()
step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($(( $(date +%s) - start )) s)"
  fi
}

verdict() {
  # signoff exits 0 on PASS, OPEN and PARTIAL; a FAIL or ERROR exits non-zero
  signoff run "$@"
}

step lock signoff lock
for level in emt_tile emt_top; do
  step "$level function" verdict "signoff/$level.toml" -j 4 --only lock,design,bench,coverage,mutants --out "build/signoff/$level.ci"
done
step "region tables proof" make proofs
step "link ports of the synthesized top" make link-ports
step "2 x 2 array bench" make array-bench
step "abutment check on its own cases" tests/cases/array/run_cases.sh build/abutment/cases
step "tile flow to global placement, early checks" make -f flow/Makefile ci

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
