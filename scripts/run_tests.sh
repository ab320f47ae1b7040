#!/usr/bin/env bash
# The checks that every landing must pass, run side by side where they are independent.
# Each step writes its log under build/test/; the last line counts the steps that passed and failed.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/test

steps=(
  "lock:signoff lock"
  "bench-tdi_slice:make --no-print-directory bench-tdi_slice"
  "bench-surcoat_tdi:make --no-print-directory bench-surcoat_tdi"
  "place:make --no-print-directory place-tdi_slice place-surcoat_tdi"
  "mutant-proofs:make --no-print-directory mutant-proofs"
  "extra-tests:make --no-print-directory line-count-window line-count-window-selftest output-idle-proof output-idle-proof-selftest output-idle-contract output-idle-contract-selftest start-after-run start-after-run-selftest discard-march discard-march-selftest tap-status-reset tap-status-reset-selftest"
)
after_place=(
  "early-tdi_slice:make --no-print-directory early-tdi_slice"
  "early-surcoat_tdi:make --no-print-directory early-surcoat_tdi"
  "floorplan-tdi_slice:make --no-print-directory floorplan-check"
  "xcheck:make --no-print-directory xcheck-rtl xcheck-netlist-surcoat_tdi xcheck-selftest"
  "scan-selftest:make --no-print-directory scan-flush-selftest tm2-spacing-selftest antenna-selftest"
  "final-mbist:make --no-print-directory final-mbist-synth FINAL_THREADS=2"
)

passed=0
failed=0

run_group() {
  local pids=()
  local names=()
  for step in "$@"; do
    local name="${step%%:*}"
    local command="${step#*:}"
    ( bash -c "$command" > "build/test/$name.log" 2>&1 ) &
    pids+=("$!")
    names+=("$name")
  done
  for index in "${!pids[@]}"; do
    if wait "${pids[$index]}"; then
      echo "PASS ${names[$index]}"
      passed=$((passed + 1))
    else
      echo "FAIL ${names[$index]} (build/test/${names[$index]}.log)"
      tail -20 "build/test/${names[$index]}.log"
      failed=$((failed + 1))
    fi
  done
}

run_group "${steps[@]}"

# These share the flow's stage keys, so they run one at a time
for step in "${after_place[@]}"; do
  run_group "$step"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
