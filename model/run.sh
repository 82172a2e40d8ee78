#!/bin/sh
# Check the Murphi models with rumur, and check that each variant fails as recorded
set -eu

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../build/model}
limit=300
status=0

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found (rumur is the Debian package rumur)" >&2
    exit 1
  fi
done
mkdir -p "$build"

# check NAME MODEL EXPECT [SED-EXPRESSION...]
# EXPECT is "pass" or the text of the error that the variant must report.
# Variants run on one thread, so that the search stays breadth-first and the
# counterexample is the shortest one on every run.
check() {
  name=$1
  model=$2
  expect=$3
  shift 3

  threads=4
  if [ "$expect" != pass ]; then
    threads=1
  fi

  cp "$here/$model.m" "$build/$name.m"
  for edit in "$@"; do
    cp "$build/$name.m" "$build/$name.before"
    sed -i "$edit" "$build/$name.m"
    if cmp -s "$build/$name.before" "$build/$name.m"; then
      echo "model: $name: switch edit '$edit' changed nothing" >&2
      status=1
      return
    fi
  done
  rm -f "$build/$name.before"

  rumur --quiet --threads "$threads" --symmetry-reduction exhaustive \
    --output "$build/$name.c" "$build/$name.m"
  cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c"

  start=$(date +%s)
  set +e
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  code=$?
  set -e
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)

  if [ "$code" -eq 124 ]; then
    result="FAIL (past ${limit} s)"
  elif [ "$expect" = pass ]; then
    if [ "$code" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
      result=pass
    else
      result="FAIL (see $build/$name.log)"
    fi
  elif [ "$code" -ne 0 ] && grep -qF "$expect" "$build/$name.log"; then
    result="fails as expected: $expect"
  else
    result="FAIL (expected: $expect)"
  fi

  printf '%-28s %9s states %5s s  %s\n' "$name" "${states:-?}" "$seconds" "$result"
  case $result in
    FAIL*) status=1 ;;
  esac
}

gap='s/GAP_INSERT: false;/GAP_INSERT: true;/'
no_reads='s/READ_OPS: true;/READ_OPS: false;/'
no_seq_gaps='s/SEQ_GAPS: true;/SEQ_GAPS: false;/'

check cache_messages cache_messages pass
check cache_no_victim_lookup cache_messages 'invariant "one owner per context" failed' \
  's/VICTIM_LOOKUP: true;/VICTIM_LOOKUP: false;/'

# The early install makes both victim-register collisions impossible, so their
# counts are dropped from this run.
check cache_install_before_hit cache_messages pass \
  's/INSTALL_BEFORE_HIT: false;/INSTALL_BEFORE_HIT: true;/' \
  's/VICTIM_LOOKUP: true;/VICTIM_LOOKUP: false;/' \
  '/cover "lookup hits the victim register"/d' \
  '/cover "victim write waits for a fill read in its bank"/d'

check pipeline pipeline pass
check pipeline_drain pipeline pass \
  's/DRAIN_CHECK: false;/DRAIN_CHECK: true;/' "$no_reads" "$no_seq_gaps" \
  's/PARSE_STALL: true;/PARSE_STALL: false;/'
check pipeline_gap_write pipeline 'S1 beat processed with stale fields' \
  "$gap" "$no_reads" "$no_seq_gaps"
check pipeline_gap_read pipeline 'context read inside an open segment' \
  "$gap" "$no_seq_gaps"
check pipeline_gap_plan pipeline 'invariant "every context has a live copy" failed' \
  "$gap" "$no_reads" "$no_seq_gaps" 's/OP_LOADS_STAGE: false;/OP_LOADS_STAGE: true;/'
check pipeline_gap_deadlock pipeline 'deadlock' \
  "$gap" "$no_reads" "$no_seq_gaps" 's/OP_LOADS_STAGE: false;/OP_LOADS_STAGE: true;/' \
  's/ENTRY_COUNT: 2;/ENTRY_COUNT: 1;/' 's/CONN_COUNT: 3;/CONN_COUNT: 2;/'

exit "$status"
