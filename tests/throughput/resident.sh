#!/bin/bash
# Resident workload throughput

set -eo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/throughput
revision=HEAD
sizes="16 32"
jobs=4
set_name=main
threads=3
seeds=32
first=1
trees="96 340"
# Rays of other shapes: aimed at the middle twentieth, outside starts 1 to 2.5
# half-widths away, 5% with a finite t-max, 2% of direction components zero
varied="--aim 0.05 --distance 1 2.5 --finite-tmax 0.05 500 --parallel 0.02"

usage() {
  echo "usage: $0 [-r REVISION] [-s \"16 32\"] [-j JOBS] [-c main|study|all|spread|order] [-n SEEDS] [-f FIRST] [-t \"96 340\"] BUILD"
  exit 2
}

fail() {
  echo "resident: $1"
  echo "FAIL"
  exit 1
}

while getopts "r:s:j:c:n:f:t:" option; do
  case $option in
    r) revision=$OPTARG ;;
    s) sizes=$OPTARG ;;
    j) jobs=$OPTARG ;;
    c) set_name=$OPTARG ;;
    n) seeds=$OPTARG ;;
    f) first=$OPTARG ;;
    t) trees=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 1 ] || usage
mkdir -p "$1"
out=$(cd "$1" && pwd)
case "$out/" in
  "$root/build/"*) fail "$out lies in the flow's build folder; give a folder of your own" ;;
esac

for tool in verilator python3 git; do
  command -v "$tool" > /dev/null || fail "$tool is not on the PATH"
done
for size in $sizes; do
  [ "$size" -ge 16 ] && [ "$size" -le 32 ] || fail "rays a tile must lie between 16 and 32, not $size"
done
commit=$(git -C "$root" rev-parse --verify --quiet "$revision^{commit}") || fail "$revision is not a revision"
echo "resident: $(verilator --version)"
echo "resident: sources of $(git -C "$root" rev-parse --short "$commit"), results in $out"

# List the cases of the set
cases=()
if [ "$set_name" = main ] || [ "$set_name" = all ]; then
  for seed in 1 2 3 4; do cases+=("--nodes 96 --seed $seed"); done
  for seed in 1 2; do cases+=("--nodes 340 --seed $seed"); done
fi
if [ "$set_name" = study ] || [ "$set_name" = all ]; then
  for seed in 1 2; do
    for share in 0.625 0.75 1; do cases+=("--nodes 96 --seed $seed --low-share $share"); done
    for nodes in 24 48 192; do cases+=("--nodes $nodes --seed $seed"); done
    for share in 0.03125 0.0625 0.1875; do cases+=("--nodes 96 --seed $seed --leaf-share $share"); done
  done
fi
if [ "$set_name" = order ]; then
  for seed in 1 2; do
    cases+=("--shape chains --nodes 340 --seed $seed --ray-order chains" "--shape chains --nodes 340 --seed $seed --ray-order drawn")
    for nodes in 96 340; do cases+=("--nodes $nodes --seed $seed --same-ray" "--nodes $nodes --seed $seed $varied --same-ray"); done
  done
fi
if [ "$set_name" = spread ]; then
  [ "$seeds" -ge 1 ] 2>/dev/null || fail "-n takes a number of seeds, not $seeds"
  [ "$first" -ge 1 ] 2>/dev/null || fail "-f takes the first seed, not $first"
  for nodes in $trees; do
    for seed in $(seq "$first" $((first + seeds - 1))); do
      cases+=("--nodes $nodes --seed $seed" "--nodes $nodes --seed $seed $varied")
    done
  done
fi
[ ${#cases[@]} -gt 0 ] || usage

# Write the cases from the checkout's model, a few at a time
mkdir -p "$out/cases" "$out/generate"
names=(workload)
index=0
for arguments in "${cases[@]}"; do
  index=$((index + 1))
  # shellcheck disable=SC2086
  python3 "$here/resident_cases.py" --out "$out/cases" $arguments > "$out/generate/$index.log" 2>&1 &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
done
wait
index=0
for arguments in "${cases[@]}"; do
  index=$((index + 1))
  log=$out/generate/$index.log
  sed "s/^/resident: /" "$log"
  name=$(sed -n 's/^\([^:]*\): building.*/\1/p' "$log")
  [ -n "$name" ] && grep -q "^$name: [0-9]* nodes below the root" "$log" || fail "case $arguments was not written"
  names+=("$name")
done

# Export the sources once, with the monitors of the checkout
rm -rf "$out/src"
mkdir -p "$out/src/tests/throughput"
git -C "$root" archive "$commit" rtl tb designs tests/cases tests/unit/icg_model.sv | tar -x -C "$out/src"
cp "$here/frame_monitor.sv" "$here/slot_monitor.sv" "$out/src/tests/throughput/"
rm -rf "$out/cases/workload"
cp -r "$out/src/tests/cases/workload" "$out/cases/workload"

# Widen the monitor's count of waiting rays, which holds 31 at most
sed -i "s/\[4:0\] st_waiting_count/[5:0] st_waiting_count/; s/= 5'(count_ones/= 6'(count_ones/" \
  "$out/src/tests/throughput/frame_monitor.sv"

# Build one bench a size
for size in $sizes; do
  source=$out/rays$size/src
  rm -rf "$source"
  mkdir -p "$out/rays$size"
  cp -r "$out/src" "$source"
  sed -i "s/localparam int RAYS_PER_TILE = [0-9]*;/localparam int RAYS_PER_TILE = $size;/" "$source/rtl/rtu_pkg.sv"
  grep -q "RAYS_PER_TILE = $size;" "$source/rtl/rtu_pkg.sv" || fail "rays$size: RAYS_PER_TILE not set"

  files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$source/designs/rtu.json")
  rtl=""
  for file in $files; do
    rtl="$rtl $source/$file"
  done
  echo "resident: rays$size: building"
  started=$(date +%s)
  # shellcheck disable=SC2086
  verilator --binary --timing --timescale 1ns/1ps -j "$threads" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module rtu_tb --prefix Vbench -o bench --Mdir "$out/rays$size/obj" \
    -I"$source/tb" -I"$source/rtl" \
    "$source"/tb/models/*.v "$source/tests/unit/icg_model.sv" $rtl \
    "$source/tb/rtu_tb.sv" "$source/tests/throughput/frame_monitor.sv" "$source/tests/throughput/slot_monitor.sv" \
    > "$out/rays$size/build.log" 2>&1 || { tail -30 "$out/rays$size/build.log"; fail "rays$size: build failed"; }
  echo "resident: rays$size: built in $(($(date +%s) - started)) s"
done

# Run the workload test on one case and classify its frames
run_case() {
  local size=$1 name=$2
  local work=$out/rays$size/$name
  local started
  mkdir -p "$work"
  started=$(date +%s.%N)
  (cd "$work" && "$out/rays$size/obj/bench" +verilator+seed+1 +test=workload +period_ns=1 +cycles=2000000 \
    +cases="$out/cases" +case="$name" +frame_trace="$work/frames.trace" +slot_trace="$work/slots.trace") \
    > "$work/run.log" 2>&1 || true
  gzip -f "$work/slots.trace"
  echo "$started $(date +%s.%N)" | awk '{ printf "%.1f\n", $2 - $1 }' > "$work/seconds"
  if ! grep -q "BENCH PASS" "$work/run.log"; then
    echo "resident: rays$size: $name: the bench did not pass: $(grep -m1 "BENCH FAIL\|Error\|error" "$work/run.log")"
    return
  fi
  python3 "$here/frame_table.py" --name "rays$size/$name" --log "$work/run.log" --trace "$work/frames.trace" \
    --rst "$work/table.rst" > "$work/frames.txt" 2>&1 || true
  gzip -f "$work/frames.trace"
  echo "resident: rays$size: $name: $(grep -o "FIGURE nodes_per_cycle.*" "$work/run.log"), $(cat "$work/seconds") s," \
    "$(tail -1 "$work/frames.txt")"
}

# Run the cases, a few at a time
for size in $sizes; do
  for name in "${names[@]}"; do
    run_case "$size" "$name" &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n || true
    done
  done
done
wait

# Tabulate, and fail on any run that did not pass or whose frames did not add up
python3 "$here/resident_table.py" "$out" --sizes "$sizes" --cases "${names[@]}" || fail "some runs did not pass"
echo "PASS"
