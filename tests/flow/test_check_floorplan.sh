#!/usr/bin/env bash
# Floorplan check against good and deliberately wrong inputs
set -u -o pipefail

db=${1:-build/rtu_tile/7_detail_place.odb}
out=build/flow/test
mkdir -p $out
failed=0

check() {
  FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} FLOW_LEVEL=rtu_tile FLOW_INPUT=$1 FLOW_SETTINGS=$2 \
    openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl > $3 2>&1
}

# expect_failure(name, log, message): the check must fail and print the message
expect_failure() {
  if [ "$2" -eq 0 ]; then
    echo "FAIL $1: the check passed"
    failed=1
  elif ! grep -q "$3" $out/$1.log; then
    echo "FAIL $1: the check failed without '$3'"
    failed=1
  else
    echo "ok   $1: $(grep -m1 "$3" $out/$1.log)"
  fi
}

echo "Checking the good layout"
if check $db flow/rtu_tile/settings.tcl $out/good.log; then
  echo "ok   good layout passes"
else
  echo "FAIL good layout: $(grep -m3 FAIL: $out/good.log)"
  failed=1
fi

echo "Checking a settings file with the wrong utilization"
sed 's/^set core_utilization .*/set core_utilization 0.70/' flow/rtu_tile/settings.tcl > $out/settings.tcl
check $db $out/settings.tcl $out/utilization.log
expect_failure utilization $? "core_utilization is 0.70"

for fault in pin_on_north_edge plain_flop; do
  echo "Checking a layout with fault $fault"
  FAULT=$fault GOOD_DB=$db BAD_DB=$out/$fault.odb \
    openroad -no_init -no_splash -threads 1 -exit tests/flow/break_layout.tcl > $out/$fault.break.log 2>&1 \
    || { echo "FAIL $fault: could not build the faulty layout"; failed=1; continue; }
  check $out/$fault.odb flow/rtu_tile/settings.tcl $out/$fault.log
  status=$?
  case $fault in
    pin_on_north_edge) message="pin clk is off the bottom edge" ;;
    plain_flop) message="is not a scan flop" ;;
  esac
  expect_failure $fault $status "$message"
done

if [ $failed -ne 0 ]; then
  echo "FLOW TEST FAILED"
  exit 1
fi
echo "FLOW TEST PASSED"
