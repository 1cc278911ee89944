#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
results=$root/model/RESULTS.txt
limit=300
mkdir -p "$out"
: > "$out/summary.txt"

# check name source: build, run under the time limit and keep the log
check() {
  local name=$1 source=$2
  rumur --threads 2 --pack-state off --output "$out/$name.c" "$source"
  gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  local start=$SECONDS status=0
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  if [ "$status" -eq 124 ]; then
    echo "$name: timed out after $limit s" >&2
    exit 1
  fi
  {
    echo "$name ($seconds s wall)"
    grep -E 'No error found|error\(s\) found' "$out/$name.log" | sed 's/^[[:space:]]*/  /'
    grep -A2 'error trace for the error' "$out/$name.log" | sed -n 3p | sed 's/^[[:space:]]*/  /'
    grep -E 'states, .* rules fired in' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*/  /'
  } | tee -a "$out/summary.txt"
  return "$status"
}

# must pass
for model in tbl_messages tbl_pipeline; do
  check "$model" "$root/model/$model.m" || true
  if ! grep -q 'No error found' "$out/$model.log"; then
    echo "$model: the checker reported an error, see $out/$model.log" >&2
    exit 1
  fi
done

# must fail, with the expected error
variant() {
  local name=$1 model=$2 constant=$3 expect=$4
  sed "s/^\( *$constant :\) false;/\1 true;/" "$root/model/$model.m" > "$out/$name.m"
  grep -q "^ *$constant : true;" "$out/$name.m"
  check "$name" "$out/$name.m" || true
  if ! grep -q "$expect" "$out/$name.log"; then
    echo "$name: expected the error '$expect', see $out/$name.log" >&2
    exit 1
  fi
}

variant tbl_messages_reuse tbl_messages DROP_REUSE_RULE 'an entry and its park slot belong to one wave'
variant tbl_pipeline_two_lanes tbl_pipeline SECOND_LANE 'contended return later than its bound'

cp "$out/summary.txt" "$results"
