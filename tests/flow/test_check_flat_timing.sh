#!/usr/bin/env bash
# Flat timing check against incomplete and doctored views
# Each case stops the check before timing starts. A whole run takes
# several minutes a corner, so the good views are not timed here.
set -u -o pipefail

top=${1:-build/signoff/rtu}
tile=${2:-build/signoff/rtu_tile}
out=build/flow/test_flat
rm -rf $out
mkdir -p $out
failed=0

# check(name, corner, top views, tile views): environment as for check-flat
check() {
  FLAT_CORNER=$2 FLAT_TOP_VIEWS=$3 FLAT_TILE_VIEWS=$4 FLAT_REPORTS=$out/$1 \
    sta -no_init -no_splash -threads 4 -exit scripts/check_flat_timing.tcl > $out/$1.log 2>&1
}

# expect_failure(name, status, message): the check must fail and print the message
expect_failure() {
  if [ "$2" -eq 0 ]; then
    echo "FAIL $1: the check passed"
    failed=1
  elif ! grep -q -- "$3" $out/$1.log; then
    echo "FAIL $1: the check failed without '$3'"
    tail -3 $out/$1.log
    failed=1
  else
    echo "ok   $1: $(grep -m1 -- "$3" $out/$1.log)"
  fi
}

# views(name, netlist, parasitics): a views folder from links to the given files
views() {
  mkdir -p $out/$1/layout $out/$1/parasitics
  ln -s $(realpath $2) $out/$1/layout/final.v
  if [ -n "$3" ]; then
    ln -s $(realpath $3) $out/$1/parasitics/SS.spef
  fi
}

for file in $top/layout/final.v $top/parasitics/SS.spef $tile/layout/final.v $tile/parasitics/SS.spef; do
  [ -f $file ] || { echo "FAIL: $file is missing, so nothing was tested"; echo "FLAT TEST FAILED"; exit 1; }
done

echo "Checking a corner that is neither slow nor fast"
check corner typical $top $tile
expect_failure corner $? "FLAT_CORNER is 'typical'"

echo "Checking a check that is neither setup nor hold"
FLAT_CHECK=transition check check_kind slow $top $tile
expect_failure check_kind $? "FLAT_CHECK is 'transition'"

echo "Checking views without the tile's parasitics"
views no_spef $tile/layout/final.v ""
check no_spef slow $top $out/no_spef
expect_failure no_spef $? "no_spef/parasitics/SS.spef is missing"

echo "Checking a top netlist with one tile left out"
awk '/^ rtu_tile .g_tile\[7\]/ {skip = 1} !skip {print} skip && /\);$/ {skip = 0}' \
  $top/layout/final.v > $out/seven_tiles.v
views seven_tiles $out/seven_tiles.v $top/parasitics/SS.spef
check seven_tiles slow $out/seven_tiles $tile
expect_failure seven_tiles $? "7 instances of rtu_tile, not 8"

echo "Checking a tile netlist under another module name"
sed 's/^module rtu_tile /module rtu_block /' $tile/layout/final.v > $out/renamed.v
views renamed $out/renamed.v $tile/parasitics/SS.spef
check renamed slow $top $out/renamed
expect_failure renamed $? "rtu did not link"

echo "Checking a tile parasitics file without its first net"
awk '/^\*D_NET/ && !done {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}' \
  $tile/parasitics/SS.spef > $out/one_net_less.spef
views one_net_less $tile/layout/final.v $out/one_net_less.spef
check one_net_less slow $top $out/one_net_less
expect_failure one_net_less $? "has loads and no parasitics"

if [ $failed -ne 0 ]; then
  echo "FLAT TEST FAILED"
  exit 1
fi
echo "FLAT TEST PASSED"
