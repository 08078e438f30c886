#!/bin/bash
# Frame loss table of the workload run

set -eo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/throughput
out=${THROUGHPUT_BUILD:-$root/build/throughput}
threads=3

fail() {
  echo "throughput: $1"
  echo "FAIL"
  exit 1
}

for tool in verilator python3 git; do
  command -v "$tool" > /dev/null || fail "$tool is not on the PATH"
done
echo "throughput: $(verilator --version)"

# Measure the checkout as it stands unless revisions are named
trees="$*"
if [ -z "$trees" ]; then
  trees=worktree
fi
for tree in $trees; do
  if [ "$tree" != worktree ]; then
    git -C "$root" rev-parse --verify --quiet "$tree^{commit}" > /dev/null || fail "$tree is not a revision"
  fi
done

for tree in $trees; do

  # Export a revision's sources, or use the checkout
  if [ "$tree" = worktree ]; then
    name=worktree
    work=$out/$name
    source=$root
    echo "throughput: $tree: sources in $source at $(git -C "$root" rev-parse --short HEAD)," \
      "$(git -C "$root" status --short rtl tb designs/rtu.json | wc -l) changed files under rtl/, tb/ and designs/rtu.json"
  else
    name=$(git -C "$root" rev-parse --short "$tree^{commit}")
    work=$out/$name
    source=$work/src
    rm -rf "$source"
    mkdir -p "$source"
    git -C "$root" archive "$name" rtl tb designs tests/cases tests/unit/icg_model.sv | tar -x -C "$source"
    echo "throughput: $tree: sources of $name in $source"
  fi
  mkdir -p "$work"

  # Build the sign-off bench with the monitor bound in
  files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$source/designs/rtu.json")
  rtl=""
  for file in $files; do
    rtl="$rtl $source/$file"
  done
  echo "throughput: $name: building"
  verilator --binary --timing --timescale 1ns/1ps -j "$threads" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module rtu_tb --prefix Vbench -o bench --Mdir "$work/obj" \
    -I"$source/tb" -I"$source/rtl" \
    "$source"/tb/models/*.v "$source/tests/unit/icg_model.sv" $rtl \
    "$source/tb/rtu_tb.sv" "$here/frame_monitor.sv" \
    > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; fail "$tree: build failed"; }

  # Run the workload test as sign-off does
  echo "throughput: $name: running test=workload"
  (cd "$source" && "$work/obj/bench" +verilator+seed+1 +test=workload +period_ns=1 \
    +frame_trace="$work/frames.trace") > "$work/run.log" 2>&1 || { tail -20 "$work/run.log"; fail "$tree: bench run failed"; }
  grep "FIGURE\|steady window\|frame monitor" "$work/run.log" | sed "s/^/throughput: $name: /"
  grep -q "BENCH PASS" "$work/run.log" || fail "$tree: the bench did not pass"

  # Classify the frames of the steady window
  python3 "$here/frame_table.py" --name "$name" --log "$work/run.log" --trace "$work/frames.trace" \
    --rst "$work/table.rst" || fail "$tree: frame table failed"
done

echo "PASS"
