#!/usr/bin/env bash
# Protocol model runs: each must pass, and each deliberately broken variant must fail with its own error
# shellcheck disable=SC2086
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"

threads=2
limit=300
failed=0

# run NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the error that the run must stop on. Broken variants run on one thread, so that
# the breadth-first search gives the shortest trace.
run() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$out/$name.m
  cp "$root/model/csb_$model.m" "$source"
  for setting in "$@"; do
    local constant=${setting%%=*}
    local value=${setting#*=}
    grep -q "^  $constant: " "$source" || { echo "$name: no constant $constant" >&2; exit 2; }
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
  done

  local run_threads=$threads
  [ "$expect" = pass ] || run_threads=1
  rumur --threads "$run_threads" --value-type int32_t --deadlock-detection off --pack-state off \
    --output "$out/$name.c" "$source"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  local start=$SECONDS
  local status=0
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local figures
  figures=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -n 1 || true)

  local verdict
  if [ "$status" -eq 124 ]; then
    verdict="FAIL (no result within $limit s)"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
      verdict=pass
    else
      verdict="FAIL ($(grep -m 1 -E 'failed|error' "$out/$name.log" | sed 's/^[[:space:]]*//'))"
    fi
  elif grep -qF "$expect" "$out/$name.log"; then
    verdict="pass (fails as expected: $expect)"
  else
    verdict="FAIL (expected: $expect)"
  fi
  case $verdict in
    FAIL*) failed=1 ;;
  esac
  printf '%-30s %-40s %5d s  %s\n' "$name" "${figures:-no figures}" "$seconds" "$verdict" | tee -a "$summary"
}

# messages: upstream, top transit, slice contexts, commit and ports
start_model=$SECONDS
run messages-main messages pass \
  CONTEXTS=2 PICK_RULE=0
run messages-chains messages pass \
  FAILURES=0 DUPLICATES=0 RESTARTS=0 MAX_RESETS=0
run messages-no-guard messages "data: a count was taken down by an event of another message" \
  CONTEXTS=2 PICK_RULE=0 MAX_RESETS=0 GUARD_RULE=0
run messages-no-reset-rule messages "data: a count was taken down by an event of another message" \
  CONTEXTS=2 PICK_RULE=0 RESET_RULE=0
run messages-unlimited-chains messages "bounded wait" \
  FAILURES=0 DUPLICATES=0 RESTARTS=0 MAX_RESETS=0 LIMIT_CHAINS=0
echo "messages model: $((SECONDS - start_model)) s with builds" | tee -a "$summary"

# pipeline: cycle by cycle, in three cuts
events="CONNECTIONS=1 VERIFY_FAILURES=0 PLACE_DUPLICATES=0 PLACE_FAILURES=0 RESTARTS=0 SEQUENCE_GAPS=0"
events="$events SHORT_MESSAGES=0 BOTH_PIPELINES=0 RING_CAPTURES=0"
results="CONNECTIONS=1 PACKETS=1 PLACE_PIPELINE=0 SEQUENCE_GAPS=0 BOTH_PIPELINES=0 RING_CAPTURES=0"
commit="PACKETS=1 PLACE_PIPELINE=0 VERIFY_DUPLICATES=0 PLACE_FAILURES=0 BOTH_PIPELINES=0 SEQUENCE_GAPS=0"
sequence="PACKETS=1 PLACE_PIPELINE=0 VERIFY_DUPLICATES=0 PLACE_FAILURES=0 BOTH_PIPELINES=0 CONNECTIONS=1"
broken_events="$events PLACE_PIPELINE=0"

start_model=$SECONDS
run pipeline-events pipeline pass $events
run pipeline-results pipeline pass $results
run pipeline-commit pipeline pass $commit
run pipeline-sequence pipeline pass $sequence
run pipeline-bitmap-or pipeline "deadlock: a head commits within the latency" $broken_events BROKEN=1
run pipeline-bitmap-no-forward pipeline "count taken below zero" $broken_events BROKEN=2
run pipeline-poison-in-table pipeline "data: connection poison differs from the reference" $commit BROKEN=3 \
  UNWRITTEN_VALID=0 RING_CAPTURES=0
run pipeline-unwritten-table pipeline "data: connection poison differs from the reference" $commit BROKEN=3 \
  RING_CAPTURES=0
run pipeline-table-no-forward pipeline "data: seq_gap differs from the reference" $commit BROKEN=4
run pipeline-link-no-bypass pipeline "order: one head per busy connection" $broken_events BROKEN=5
run pipeline-capture-no-forward pipeline "data: a capture misses a commit picked before it" $sequence BROKEN=6
echo "pipeline model: $((SECONDS - start_model)) s with builds" | tee -a "$summary"

exit "$failed"
