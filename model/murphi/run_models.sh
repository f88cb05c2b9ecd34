#!/usr/bin/env bash
set -euo pipefail

source_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${1:-build/model}
threads=${THREADS:-8}
mkdir -p "$build_dir"
summary="$build_dir/summary.txt"
: > "$summary"

# VARIANTS
# Variant 0 is the rules of the specification, and each other variant drops
# or weakens one of them:
#   1  a bounce waits for an insert_done that follows it (rule 6)
#   2  no block after a bounce (rule 4)
#   3  a new row is not parked behind a parked row of its pair (rule 2)
#   4  the unlanded check looks at the decision cycle only (rule 3)
#   5  the drain clears the valid bits but not the directory words (rule 8)
#   6  a parked row is replayed, with dispatch_replay, while a row of its
#      pair is in flight (rule 6)
#   7  drain_start without waiting for the busy bits (rule 8 as first written)
#   8  drain_start once no row is in flight, parked rows ignored (rule 8)
#   9  the drain keeps the last-group register
#   10 no bounce for an unlanded insertion (rule 3)
#   11 a row's done and its insert_start sent as two reports (rule 5)
#   12 every row of a run carries dispatch_replay (rule 6)
# "messages2" is the message model with two ways a bucket, so that a run can
# hold an insertion and the bounces behind it. No bucket fills at that size,
# so its bucket-full cover is taken out. An unreached cover fails a run.
# Each line gives the model, the variant and "pass" or a pattern for the error.
expectations=(
  "messages 0 pass"
  "messages 1 deadlock"
  "messages 2 out of ingress order"
  "messages 3 out of ingress order"
  "messages 4 has a group was spilled|two groups"
  "messages 5 hit on a group of an earlier stream"
  "messages 6 out of ingress order"
  "messages 7 insertion not landed"
  "messages 8 lost or counted twice"
  "messages 10 has a group was spilled|two groups|two insertions"
  "messages 11 insertion not landed"
  "messages2 0 pass"
  "messages2 12 out of ingress order"
  "pipeline 0 pass"
  "pipeline 1 deadlock"
  "pipeline 2 out of ingress order"
  "pipeline 3 out of ingress order"
  "pipeline 4 has a group was spilled|two groups|stale copy"
  "pipeline 5 earlier stream|lost or counted twice"
  "pipeline 6 out of ingress order"
  "pipeline 7 pass"
  "pipeline 9 last group of an earlier stream"
  "pipeline 10 two insertions|has a group was spilled|two groups|stale copy"
  "pipeline 12 out of ingress order"
)

failures=0
for line in "${expectations[@]}"; do
  read -r model variant expected <<< "$line"
  name="${model}_${variant}"
  if [ "$model" = messages2 ]; then
    sed -e "s/^  MUTANT: 0;/  MUTANT: ${variant};/" -e "s/^  WAYS: 1;/  WAYS: 2;/" \
      -e '/cover "a bucket is full"/d' "$source_dir/messages.m" > "$build_dir/$name.m"
  else
    sed "s/^  MUTANT: 0;/  MUTANT: ${variant};/" "$source_dir/$model.m" > "$build_dir/$name.m"
  fi
  # one thread for a failing variant, so its counterexample is the shortest
  variant_threads=$threads
  [ "$variant" = 0 ] || [ "$variant" = 7 ] || variant_threads=1
  rumur --threads "$variant_threads" --deadlock-detection stuttering \
    "$build_dir/$name.m" --output "$build_dir/$name.c"
  cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread

  start=$(date +%s.%N)
  status=0
  timeout 300 "$build_dir/$name" > "$build_dir/$name.log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$build_dir/$name.log" | tail -1 | tr -dc '0-9')

  # verdict
  if [ "$status" -eq 124 ]; then
    result="timeout"
  elif grep -q "No error found" "$build_dir/$name.log"; then
    result="pass"
  else
    result=$(sed -n '/error trace for the error/{n;n;p;q}' "$build_dir/$name.log" | sed 's/^[[:space:]]*//')
    [ -n "$result" ] || result="failed, status $status"
  fi
  if [ "$expected" = "pass" ]; then
    [ "$result" = "pass" ] && verdict=ok || verdict=WRONG
  else
    echo "$result" | grep -Eq "$expected" && verdict=ok || verdict=WRONG
  fi
  [ "$verdict" = ok ] || failures=$((failures + 1))
  printf '%-10s %2s %10s states %6.1f s  %-5s %s\n' \
    "$model" "$variant" "${states:-?}" "$seconds" "$verdict" "$result" | tee -a "$summary"
done

if [ "$failures" -ne 0 ]; then
  echo "model: $failures variant(s) did not give the expected result" >&2
  exit 1
fi
