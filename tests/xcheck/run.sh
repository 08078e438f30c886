#!/bin/bash
# Four-state reset check of both levels

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

levels="rtu_tile rtu"
declare -A replace=()
while [ $# -gt 0 ]; do
  case "$1" in
    --level)
      levels="$2"
      shift 2
      ;;
    --replace)
      replace["${2%%=*}"]="${2#*=}"
      shift 2
      ;;
    *)
      echo "usage: $0 [--level rtu|rtu_tile] [--replace rtl/FILE=COPY]..."
      echo "FAIL"
      exit 2
      ;;
  esac
done

fail() {
  echo "xcheck: $1"
  echo "FAIL"
  exit 1
}

# Tools and kit files
for tool in yosys iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on the PATH"
done
echo "xcheck: $(iverilog -V 2>&1 | head -1)"
echo "xcheck: $(yosys -V)"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit=$flow_home/platforms/asap7
cell_lib=$(ls "$kit"/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib 2> /dev/null | head -1)
cell_model=$(ls "$kit"/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v 2> /dev/null | head -1)
[ -n "$cell_lib" ] || fail "no sequential RVT SS Liberty in $kit/lib/NLDM"
[ -n "$cell_model" ] || fail "no sequential RVT Verilog model in $kit/verilog/stdcell"
for path in "${!replace[@]}"; do
  [ -f "${replace[$path]}" ] || fail "replacement ${replace[$path]} for $path does not exist"
done

sram_models="tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v"

check_level() {
  local level=$1
  local json bench bench_top work files used path
  case "$level" in
    rtu)
      json=designs/rtu.json
      bench=tests/xcheck/rtu_xcheck_tb.sv
      bench_top=rtu_xcheck_tb
      ;;
    rtu_tile)
      json=designs/rtu_tile.json
      bench=tests/xcheck/tile_xcheck_tb.sv
      bench_top=tile_xcheck_tb
      ;;
    *)
      fail "unknown level $level"
      ;;
  esac
  work=build/xcheck/$level
  rm -rf "$work"
  mkdir -p "$work"

  # Take the file list of the level, with any replacements
  files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$json") \
    || fail "cannot read the file list of $json"
  used=""
  for path in $files; do
    if [ -n "${replace[$path]+set}" ]; then
      echo "xcheck $level: $path replaced by ${replace[$path]}"
      path=${replace[$path]}
    fi
    [ -f "$path" ] || fail "$path is missing"
    used="$used $path"
  done

  # Icarus Verilog rejects the RTL's variable indices into multi-dimensional
  # packed arrays, so the check simulates the RTL as Yosys reads it. Its muxes
  # pass X on where an RTL if statement would pick a branch, which makes the
  # check stricter, not weaker. Assertions are left out.
  echo "xcheck $level: reading the RTL with Yosys (read_slang)"
  timeout 600 yosys -q -l "$work/yosys.log" -p "
    read_liberty -lib $cell_lib
    read_verilog -lib $sram_models
    read_slang --top $level $used
    hierarchy -check -top $level
    chformal -remove
    proc
    pmuxtree
    bwmuxmap
    bmuxmap
    demuxmap
    opt_clean
    write_verilog -noattr $work/${level}_yosys.v" > /dev/null 2>&1 \
    || { tail -20 "$work/yosys.log"; fail "Yosys could not read the RTL of $level"; }
  if grep -q '^ *\\\$' "$work/${level}_yosys.v"; then
    grep -m 5 '^ *\\\$' "$work/${level}_yosys.v"
    fail "the netlist of $level holds internal Yosys cells that Icarus cannot simulate"
  fi

  # Compile with the kit's clock-gate model and run
  echo "xcheck $level: compiling the netlist with Icarus Verilog"
  timeout 900 iverilog -g2012 -I tests/xcheck -o "$work/sim.vvp" -s "$bench_top" \
    "$bench" "$work/${level}_yosys.v" $sram_models -l "$cell_model" > "$work/iverilog.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$work/iverilog.log" | tail -20; fail "Icarus Verilog could not compile $level"; }
  echo "xcheck $level: simulating"
  timeout 300 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
  local status=$?
  cat "$work/sim.log"
  [ $status -eq 0 ] || fail "the simulation of $level ended with status $status"
  grep -q "XCHECK FAIL" "$work/sim.log" && fail "$level has unknown control outputs after reset"
  [ "$(grep -c "^XCHECK PASS $level\$" "$work/sim.log")" -eq 1 ] || fail "the simulation of $level gave no verdict"
  echo "xcheck $level: passed"
}

for level in $levels; do
  check_level "$level"
done
echo "PASS"
