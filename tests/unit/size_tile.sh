#!/bin/bash
# Size and speed of rtu_tile: size_tile.sh [--flat] [--rays N]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
hier=1
rays=32
while [ $# -gt 0 ]; do
  case $1 in
    --flat) hier=0 ;;
    --rays) rays=$2; shift ;;
    *) echo "usage: $0 [--flat] [--rays N]"; exit 2 ;;
  esac
  shift
done
name=tile$rays$([ $hier = 1 ] && echo h || echo f)
work=$root/build/tile_rtl/size
mkdir -p "$work/lib"

# Unpack the RVT SS Liberty files
for lib in "$FLOW_HOME"/platforms/asap7/lib/NLDM/*RVT_SS*; do
  case $lib in *FAKE*) continue ;; esac
  base=$(basename "$lib" .gz)
  if [ ! -f "$work/lib/$base" ]; then
    if [ "${lib%.gz}" != "$lib" ]; then gunzip -c "$lib" > "$work/lib/$base"; else cp "$lib" "$work/lib/$base"; fi
  fi
done
printf "set_driving_cell BUFx2_ASAP7_75t_R\nset_load 3.898\n" > "$work/abc.constr"

# Yosys caches the merged Liberty files by their paths, and two runs that
# build the same entry at once can spoil it, so each run reads its own links
libdir=$work/libs/$name
mkdir -p "$libdir"
for lib in "$work"/lib/*.lib; do
  ln -sf "$lib" "$libdir/$(basename "$lib")"
done

# Set the tile's size in a copy of the package
pkg=$work/rtu_pkg_$rays.sv
sed "s/RAYS_PER_TILE = 32;/RAYS_PER_TILE = $rays;/" "$root/rtl/rtu_pkg.sv" > "$pkg"
grep -q "RAYS_PER_TILE = $rays;" "$pkg" || { echo "cannot set RAYS_PER_TILE"; exit 1; }
srcs="$pkg"
for f in rtu_clock_gate rtu_fp24_sub rtu_fp24_mul rtu_plane_setup rtu_plane rtu_sort4 rtu_box_tester \
         rtu_tracker rtu_scheduler rtu_descent rtu_out_queue rtu_root_copy rtu_tile; do
  srcs="$srcs $root/rtl/$f.sv"
done

echo "synth: $name"
cd "$work"
OUT=$work/$name LIBDIR=$libdir CONSTR=$work/abc.constr HIER=$hier SRCS="$srcs" \
  yosys -q -l "$work/$name.log" -c "$root/tests/unit/synth_tile.tcl"
echo "sta: $name"
OUT=$work/$name LIBDIR=$libdir sta -no_init -exit "$root/tests/unit/sta_tile.tcl" > "$work/$name.sta" 2>&1
grep -q "slack" "$work/$name.sta" || { echo "sta failed, see $work/$name.sta"; exit 1; }

# Cells, by module when the hierarchy is kept
echo "cells: $(grep -E 'cells$' "$work/$name.stat" | tail -1 | awk '{print $1}')"
if [ $hier = 1 ]; then
  grep -E "^=== |cells$" "$work/$name.stat" | paste - - | grep -v "clock_gate\|design hierarchy" \
    | sed -E 's/=== ([a-z0-9_]+)[^ ]* ===/\1/' | awk '{n[$1] += 1; c[$1] += $2} END {for (m in n) printf "  %-16s %2d x %6d\n", m, n[m], c[m] / n[m]}' | sort -k4 -rn
fi

# Worst arrival by register group
echo "worst arrivals (ps), endpoints, register group:"
awk '/^Endpoint +Delay/ {f = 1; next} f && /VIOLATED|MET/ {print $1, $4}' "$work/$name.sta" \
  | sed -E 's/\$_[A-Z_0-9]*\/D//; s/\/D$//; s/\/ENA$/ (clock gate)/; s/\[[0-9]+\]//g' \
  | awk '{n[$1]++; if (!($1 in w) || $2 > w[$1]) w[$1] = $2} END {for (k in n) printf "  %8.1f %4d %s\n", w[k], n[k], k}' \
  | sort -rn | awk -v n=${PATHS:-20} 'NR <= n'
grep -E "slack" "$work/$name.sta" | tail -1
