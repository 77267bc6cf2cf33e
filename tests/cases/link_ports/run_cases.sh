#!/usr/bin/env bash
# The link port check on its own small cases: usage run_cases.sh BUILD_DIR
set -uo pipefail
cd "$(dirname "$0")/../../.."
build=${1:?usage: run_cases.sh BUILD_DIR}
mkdir -p "$build"
status=0

for entry in gated_input:fail plain_output:fail straight:pass; do
  case=${entry%%:*}
  expected=${entry##*:}
  if ! yosys -q -l "$build/$case.log" -p "
      read_slang --top emt_top tests/cases/link_ports/$case.sv
      synth -top emt_top -flatten
      dfflegalize -cell \$_DFF_P_ 01
      opt_clean
      write_json $build/$case.json
    " > /dev/null; then
    echo "link port case $case: synthesis failed"
    status=1
    continue
  fi
  python3 scripts/link_ports/check_netlist.py "$build/$case.json" > "$build/$case.txt"
  result=$([ $? -eq 0 ] && echo pass || echo fail)
  echo "link port case $case: $result (expected $expected): $(tail -1 "$build/$case.txt")"
  [ "$result" = "$expected" ] || status=1
done

exit $status
