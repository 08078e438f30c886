#!/usr/bin/env bash
# Scan path proof against a good and a broken tile
set -u -o pipefail

db=${1:-build/rtu_tile/final.odb}
out=build/flow/test
mkdir -p $out
failed=0

echo "Checking the tile"
if FLOW_INPUT=$db openroad -no_init -no_splash -threads 1 -exit scripts/check_scan_paths.tcl > $out/scan_good.log 2>&1; then
  echo "ok   $(tail -1 $out/scan_good.log)"
else
  echo "FAIL good tile: $(grep -m3 FAIL: $out/scan_good.log)"
  failed=1
fi

echo "Checking a tile with a flop's data input on scan_in[0]"
FLOW_INPUT=$db FLOW_OUTPUT=$out/scan_broken.odb \
  openroad -no_init -no_splash -threads 1 -exit tests/flow/break_scan_path.tcl > $out/scan_break.log 2>&1 || {
  echo "FAIL could not write the broken tile"
  exit 1
}
if FLOW_INPUT=$out/scan_broken.odb openroad -no_init -no_splash -threads 1 -exit scripts/check_scan_paths.tcl > $out/scan_bad.log 2>&1; then
  echo "FAIL broken tile: the check passed"
  failed=1
elif grep -q "is not a scan input" $out/scan_bad.log; then
  echo "ok   broken tile: $(grep -m1 'is not a scan input' $out/scan_bad.log)"
else
  echo "FAIL broken tile: the check failed without naming the sink"
  failed=1
fi

exit $failed
