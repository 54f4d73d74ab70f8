#!/bin/sh
# usage: flow/ooc.sh TOP FREQ_MHZ OUTDIR FILE...
set -eu
top=$1
freq=$2
out=$3
shift 3
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "read_slang --top $top $*; synth_ecp5 -top $top -nowidelut; tee -o $out/stat.txt stat; write_json $out/$top.json"
python3 scripts/trim_carry.py "$out/$top.json" > "$out/trim_carry.txt"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --freq "$freq" --seed 1 --json "$out/$top.json" --report "$out/report.json" \
  -l "$out/pnr.log" >/dev/null 2>&1 && status=0 || status=$?

grep -A40 "Device utilisation" "$out/pnr.log" | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18" || true
grep -E "Max frequency for clock" "$out/pnr.log" | tail -n 4
if ! grep -q "Max frequency for clock" "$out/pnr.log"; then
  echo "no timing result, see $out/pnr.log" >&2
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "timing not met at $freq MHz (nextpnr exit $status)" >&2
  exit 2
fi
