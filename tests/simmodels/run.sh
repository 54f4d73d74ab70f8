#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${SIMMODELS_BUILD:-$root/build/simmodels}
jobs=${SIMMODELS_JOBS:-3}
limit=${SIMMODELS_TIMEOUT:-900}
tests=${*:-tb_pll tb_gearing tb_link_align tb_link_loop tb_link_sink tb_sram tb_rgmii}

mkdir -p "$out"
cd "$root"
failures=0

# planted bad inputs of each testbench, every one of them must fail
bad_modes() {
  case $1 in
    tb_gearing) echo "1 2" ;;
    *) echo "1" ;;
  esac
}

fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

primitives=$(ls "$root"/sim/ecp5/*.sv)
board="$root/sim/board/board_pkg.sv $(ls "$root"/sim/board/*.sv | grep -v board_pkg.sv)"
sources="$primitives $board"

# every model file starts with the timescale
for file in $sources; do
  [ "$(head -n 1 "$file")" = '`timescale 1ps/1ps' ] || fail "timescale line missing in $file"
done

# lint each model on its own with every warning
for file in $sources; do
  top=$(basename "$file" .sv)
  [ "$top" = board_pkg ] && continue
  if ! verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module "$top" \
      $sources > "$out/lint_$top.log" 2>&1; then
    fail "lint $top, see $out/lint_$top.log"
  fi
done

echo '+timescale+1ps/1ps' > "$out/icarus.cmd"
cd "$out"

expect() {
  local log=$1 name=$2 outcome=$3
  if [ "$(grep -c "^RESULT $name " "$log")" -ne 1 ]; then
    fail "$log has no single RESULT line"
  elif ! grep -q "^RESULT $name $outcome" "$log"; then
    fail "$log: expected $outcome, got $(grep "^RESULT $name " "$log")"
  else
    echo "ok   $log $outcome"
  fi
}

# simulations run in the build folder, where a testbench may write its own files
for name in $tests; do
  bench=$root/tests/simmodels/$name.sv
  if [ ! -f "$bench" ]; then
    fail "$bench missing"
    continue
  fi

  # icarus
  if iverilog -g2012 -c "$out/icarus.cmd" -o "$out/$name.vvp" -s "$name" $sources "$bench" \
      > "$out/$name.icarus.build.log" 2>&1; then
    timeout "$limit" vvp -n "$out/$name.vvp" > "$out/$name.icarus.log" 2>&1
    expect "$out/$name.icarus.log" "$name" PASS
    for mode in $(bad_modes "$name"); do
      timeout "$limit" vvp -n "$out/$name.vvp" +bad=$mode > "$out/$name.icarus.bad$mode.log" 2>&1
      expect "$out/$name.icarus.bad$mode.log" "$name" FAIL
    done
  else
    fail "icarus build of $name, see $out/$name.icarus.build.log"
  fi

  # verilator
  if verilator --binary --timing --timescale 1ps/1ps -O2 -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$name" -Mdir "$out/vl_$name" $sources "$bench" \
      > "$out/$name.verilator.build.log" 2>&1; then
    timeout "$limit" "$out/vl_$name/V$name" > "$out/$name.verilator.log" 2>&1
    expect "$out/$name.verilator.log" "$name" PASS
    for mode in $(bad_modes "$name"); do
      timeout "$limit" "$out/vl_$name/V$name" +bad=$mode > "$out/$name.verilator.bad$mode.log" 2>&1
      expect "$out/$name.verilator.bad$mode.log" "$name" FAIL
    done
  else
    fail "verilator build of $name, see $out/$name.verilator.build.log"
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "simmodels: $failures failure(s)"
  exit 1
fi
echo "simmodels: all passed"
