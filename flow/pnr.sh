#!/bin/sh
# usage: flow/pnr.sh SEED   (run from the repository root after make synth; make pnr and make seeds run both)
set -eu
seed=$1
build=${BUILD:-build}
top=sector_processor
json=$build/synth/$top.json
lpf=constraints/sector_processor.lpf
out=$build/pnr/seed$seed
device=$(make -s --no-print-directory -f flow/settings.mk -f flow/print.mk print-PNR_DEVICE)
options=$(make -s --no-print-directory -f flow/settings.mk -f flow/print.mk print-PNR_OPTS)
timing=$(make -s --no-print-directory -f flow/settings.mk -f flow/print.mk print-TIMING_OPTS)
if [ ! -f "$json" ]; then
  echo "seed $seed: no netlist $json, run make synth first" >&2
  exit 1
fi
mkdir -p "$out"

if flow/stamp.py check "$out/stamp" -- "$json" "$lpf" flow/settings.mk flow/pnr.sh flow/floorplan.py constraints/floorplan.csv -- "$seed"; then
  echo "seed $seed: inputs unchanged, keeping $out"
  exit 0
fi
rm -f "$out/stamp"

# the static placer's strict legalisation can fail to end, so a run that outlasts four hours fails
start=$(date +%s)
status=0
timeout 14400 nextpnr-ecp5 $device $options $timing --seed "$seed" --json "$json" --lpf "$lpf" --pre-place flow/floorplan.py \
  --report "$out/report.json" --textcfg "$out/$top.config" --write "$out/routed.json" \
  -l "$out/pnr.log" > "$out/stdout.txt" 2>&1 || status=$?
echo "$(( $(date +%s) - start ))" > "$out/seconds"
echo "$status" > "$out/nextpnr_status"

flow/stamp.py write "$out/stamp" -- "$json" "$lpf" flow/settings.mk flow/pnr.sh flow/floorplan.py constraints/floorplan.csv -- "$seed"
echo "seed $seed: nextpnr exit $status after $(cat "$out/seconds") s"
