#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=$OUT/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
}

# FUNCTION CHECKS
# Both levels run the same bench, so they go side by side while the flow runs.
signoff run signoff/bytom_rop.toml --only lock,design,bench,coverage,mutants --out $OUT/top-function \
  > $OUT/top-function.log 2>&1 &
top_function=$!
signoff run signoff/rop_bank.toml --only lock,design,bench,coverage,mutants --out $OUT/bank-function \
  > $OUT/bank-function.log 2>&1 &
bank_function=$!

# ECO 1's design and bench on the patched copy, beside them.
step eco1-copy make eco1-src
signoff run signoff/bytom_rop_eco1.toml --only lock,design,bench,coverage,mutants --out $OUT/eco1-function \
  > $OUT/eco1-function.log 2>&1 &
eco1_function=$!

# REFERENCE MODEL
step model python3 -m pytest -q tests/model tests/scripts tests/scan tests/power

# PARTITION FLOW THROUGH PLACEMENT
step place-bank make place-bank
step equiv-bank make equiv-bank
step floorplan-bank make check-floorplan-bank
step early-bank signoff run signoff/rop_bank.toml --early build/rop_bank/placed.def --out $OUT/bank-early

# TOP LEVEL ON THE PLACED PARTITION'S VIEWS
step views-bank make bank-placed-views
step synth-top make synth-top BANK_VIEWS=build/rop_bank/placed-views
step early-top signoff run signoff/bytom_rop.toml -D bank_views=build/rop_bank/placed-views \
  --early build/bytom_rop/synth/bytom_rop.v --out $OUT/top-early

# CLOCK GATE ENABLES
step gates make gates-synth

# OWN SIMULATIONS
step reset-four-state make reset-sim
step gating-rtl make gating-rtl
step gating-verilator make gating-verilator
step bank-return make bank-return
step bank-return-cases make bank-return-cases
step eco1-cases make eco1-cases BANK_VIEWS=build/rop_bank/placed-views
step eco1-bench-cases make eco1-bench-cases

for job in top-function:$top_function bank-function:$bank_function eco1-function:$eco1_function; do
  name=${job%%:*}
  pid=${job##*:}
  if wait "$pid"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name"
  fi
  grep -E "^(PASS|FAIL|ERROR|N/A|SIGNOFF)" "$OUT/$name.log" || tail -n 25 "$OUT/$name.log"
done

if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
