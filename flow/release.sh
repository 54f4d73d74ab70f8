#!/bin/sh
# usage: flow/release.sh   (after make seeds; run from the repository root; make release runs both)
set -u
build=${BUILD:-build}
top=sector_processor
settings="-s --no-print-directory -f flow/settings.mk -f flow/print.mk"
committed=$(make $settings print-SEED)
extra=$(make $settings print-SEEDS_EXTRA)
summary=$build/release/summary.txt
mkdir -p "$build/release"
: > "$summary"
failures=0

# the failed tests of a test log, each with its detail
failed_tests() {
  grep -E '^FAIL ' "$1" | cut -c1-300 | sed 's/^/  /' | tee -a "$summary"
}

# routed seeds
met_extra=0
for seed in $committed $extra; do
  out=$build/pnr/seed$seed
  if [ ! -f "$out/report.json" ]; then
    echo "seed $seed: no routed result" | tee -a "$summary"
    failures=$((failures + 1))
    continue
  fi
  python3 scripts/timing_check.py "$out/report.json" --require-all-clocks --routed "$out/routed.json" > "$out/timing.txt" 2>&1
  timing=$?
  python3 scripts/check_bridge.py "$out/$top.config" > "$out/bridge.txt" 2>&1
  bridge=$?
  python3 scripts/placement_png.py "$out/routed.json" "$out/placement.png" > "$out/placement.txt" 2>&1
  echo "seed $seed: timing $( [ $timing -eq 0 ] && echo met || echo FAILED ), bridge $( [ $bridge -eq 0 ] && echo selected || echo FAILED ), nextpnr exit $(cat "$out/nextpnr_status"), $(cat "$out/seconds") s" | tee -a "$summary"
  # every miss with its figure; a failed check that names none is shown by its last lines
  if [ $timing -ne 0 ]; then
    if grep -q '^FAIL ' "$out/timing.txt"; then
      sed -n 's/^FAIL /  seed '"$seed"' miss: /p' "$out/timing.txt" | tee -a "$summary"
    else
      tail -n 3 "$out/timing.txt" | sed 's/^/  seed '"$seed"' timing check: /' | tee -a "$summary"
    fi
  fi
  if [ $bridge -ne 0 ]; then
    tail -n 3 "$out/bridge.txt" | sed 's/^/  seed '"$seed"' bridge check: /' | tee -a "$summary"
  fi
  if [ "$seed" = "$committed" ]; then
    [ $timing -eq 0 ] || failures=$((failures + 1))
  elif [ $timing -eq 0 ]; then
    met_extra=1
  fi
  [ $bridge -eq 0 ] || failures=$((failures + 1))
done
if [ $met_extra -eq 0 ]; then
  echo "no extra seed meets timing" | tee -a "$summary"
  failures=$((failures + 1))
fi

# bitstream
if ecppack --compress "$build/pnr/seed$committed/$top.config" "$build/release/$top.bit" > "$build/release/ecppack.log" 2>&1; then
  echo "ecppack: packed $(stat -c %s "$build/release/$top.bit") bytes" | tee -a "$summary"
else
  echo "ecppack: FAILED" | tee -a "$summary"
  failures=$((failures + 1))
fi

# full-length simulation, coverage, four-state run and netlist smoke test
if [ "${RELEASE_TESTS:-1}" = 0 ]; then
  echo "full-length tests: not run for this image" | tee -a "$summary"
elif python3 tests/run_tests.py --full > "$build/release/tests.txt" 2>&1; then
  echo "full-length tests: $(tail -n 1 "$build/release/tests.txt")" | tee -a "$summary"
else
  echo "full-length tests: FAILED ($(tail -n 1 "$build/release/tests.txt"))" | tee -a "$summary"
  failed_tests "$build/release/tests.txt"
  failures=$((failures + 1))
fi

if [ "${RELEASE_TESTS:-1}" != 0 ]; then
  if python3 tests/link/run.py --full --build "$build/release/linktest" > "$build/release/link_tests.txt" 2>&1; then
    echo "full-length link benches: $(tail -n 1 "$build/release/link_tests.txt")" | tee -a "$summary"
  else
    echo "full-length link benches: FAILED ($(tail -n 1 "$build/release/link_tests.txt"))" | tee -a "$summary"
    failed_tests "$build/release/link_tests.txt"
    failures=$((failures + 1))
  fi
fi

if [ "${RELEASE_TESTS:-1}" != 0 ]; then
  if python3 tests/fourstate/run.py --build "$build/release/fourstate" > "$build/release/fourstate.txt" 2>&1; then
    echo "four-state run: $(tail -n 1 "$build/release/fourstate.txt")" | tee -a "$summary"
  else
    echo "four-state run: FAILED ($(tail -n 1 "$build/release/fourstate.txt"))" | tee -a "$summary"
    failed_tests "$build/release/fourstate.txt"
    failures=$((failures + 1))
  fi
fi

echo "release: $failures failures" | tee -a "$summary"
[ $failures -eq 0 ]
