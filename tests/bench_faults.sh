#!/bin/bash
# Bad copies of the design and the bench, each expected to fail one run of the probed bench.
set -u
out=${1:-build/bench_faults}
root=$(pwd)

# name, lanes, ECO revision the case applies on top of, run, message expected in the run's log
cases="
held_request_reset|13||reset_fabric|core took
memory_keeps_transfers|13||reset_core|before the core reset
restart_no_write_wait|13||inplace|before the response of a write
w_beat_kept_over_reset|13||reset_core|with no write address
exec_no_preload|16||limits|outside the window
steer_frees_named_slots|13||branch|BENCH FAIL
eco1_issued_not_compared|13|eco1|inplace|in use lie in it
eco1_hold_misses_push|13|eco1|inplace|in use lie in it
eco1_no_four_waiting|13|eco1|inplace|four writes wait
eco1_hold_kept|13|eco1|inplace|cycles with no entry in use
eco2_recovery_stuck|13|eco2|branch|let go in a quiet cycle
eco2_hold_in_reset|13|eco2|inplace|never seen
ahb_refusal_late|13||reset_core|AHB response timing
answer_reset|13||reset_core|core answer changed
"

failed=0
while IFS='|' read -r name lanes eco run message; do
  [ -z "$name" ] && continue
  copy=$out/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl tb tests "$copy/"
  defines=""
  if [ -n "$eco" ]; then
    defines="+define+SSQ_$(echo "$eco" | tr a-z A-Z)"
    if ! patch -s -d "$copy" -p1 < "eco/$eco.patch"; then
      echo "bench fault $name: eco/$eco.patch does not apply"
      failed=1
      continue
    fi
  fi
  if ! patch -s -d "$copy" -p1 < "tests/cases/bench_$name.patch"; then
    echo "bench fault $name: the patch does not apply"
    failed=1
    continue
  fi
  log=$copy/lanes$lanes/$(echo "$run" | tr '+=' '__').log
  make -s -C "$copy" -f "$root/tests/lanes.mk" LANES_DIR=. LANES_RUNS="$run" LANES_DEFINES="$defines" \
    "lanes$lanes" > "$copy/make.log" 2>&1
  status=$?
  if [ ! -f "$log" ]; then
    echo "bench fault $name: no run log, see $copy/make.log"
    failed=1
  elif [ $status -ne 0 ] && grep -q -- "$message" "$log"; then
    echo "bench fault $name: fails $run as expected ($(grep -m 1 -- "$message" "$log" | cut -c1-100))"
  else
    echo "bench fault $name: NOT caught by $run"
    failed=1
  fi
done <<< "$cases"
exit $failed
