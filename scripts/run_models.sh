#!/usr/bin/env bash
# Model-check the link protocol and the scatter-add pipeline with rumur
set -euo pipefail
cd "$(dirname "$0")/.."

if ! command -v rumur >/dev/null; then
  apt-get update -qq
  apt-get install -y -qq rumur
fi

out=${MODEL_OUT:-build/models}
mkdir -p "$out"

# The one-queue local stream is the link model with its waiting queue taken out.
sed 's/^  WAITING_QUEUE: 1;$/  WAITING_QUEUE: 0;/' model/link_protocol.m > "$out/link_one_queue.m"
if cmp -s model/link_protocol.m "$out/link_one_queue.m"; then
  echo "model link_one_queue: FAIL (WAITING_QUEUE: 1 not found in model/link_protocol.m)"
  exit 1
fi

# name, source, expected result
runs=(
  "link_protocol model/link_protocol.m pass"
  "link_one_queue $out/link_one_queue.m deadlock"
  "scatter_add model/scatter_add.m pass"
)

status=0
for run in "${runs[@]}"; do
  read -r name source expected <<< "$run"
  log="$out/$name.log"
  rumur --threads 6 --pack-state off "$source" --output "$out/$name.c"
  cc -O1 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  start=$(date +%s)
  result=0
  timeout 1500 "$out/$name" > "$log" 2>&1 || result=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states,' "$log" | tail -1 | grep -Eo '[0-9]+' || true)

  # A deadlock run must stop on exactly one error, the stuttering check,
  # so a run that ends any other way fails.
  error=$(grep -A2 '^The following is the error trace for the error:' "$log" | sed -n '3s/^[[:space:]]*//p' || true)
  if [[ $expected == pass && $result -eq 0 ]] && grep -q 'No error found' "$log"; then
    echo "model $name: pass in $seconds s, $states states"
  elif [[ $expected == deadlock && $result -ne 0 && $result -ne 124 && $error == deadlock ]] \
       && grep -q '1 error(s) found' "$log"; then
    steps=$(grep -c '^Rule .* fired' "$log" || true)
    echo "model $name: deadlock found as expected in $seconds s after $states states, trace of $steps rules"
  else
    echo "model $name: FAIL, expected $expected, exit $result after $seconds s (see $log)"
    tail -20 "$log"
    status=1
  fi
done
exit $status
