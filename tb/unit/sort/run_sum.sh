#!/bin/sh
# usage: run_sum.sh <repo> <build folder>
set -eu
repo=$1
out=$2

python3 "$repo/tb/unit/sort/make_sum_vectors.py" --out "$out/unit" \
  --map a="$repo/maps/variant_a.json" --map b="$repo/maps/variant_b.json"
first=$(head -n 1 "$out/unit/bins")
python3 "$repo/tb/unit/sort/make_sum_vectors.py" --out "$out/corrupt" --corrupt \
  --map a="$repo/maps/variant_a.json" --bins "$first" > /dev/null

# each bin against the committed network package of its variant
sources() {
  echo "$repo/rtl/part/tpg_timing_pkg.sv $repo/rtl/gen/${1%%_*}/tpg_sortnet_pkg.sv" \
    "$repo/rtl/part/sort_network.sv $repo/rtl/part/bin_sort.sv $repo/tb/unit/sort/tb_bin_sum.sv"
}

# verilator builds four at a time; a build that hangs is stopped and its bin fails, because no
# simulator binary appears
build() {
  timeout 600 verilator --binary --timing --timescale 1ns/1ps -j 2 \
    $(cat "$out/unit/$1/params") --top-module tb_bin_sum \
    -Mdir "$out/obj/$1" -o sim $(sources "$1") > "$out/obj/$1.log" 2>&1 || true
}
mkdir -p "$out/obj"
running=0
for name in $(cat "$out/unit/bins"); do
  build "$name" &
  running=$((running + 1))
  if [ $running -ge 4 ]; then
    wait
    running=0
  fi
done
wait

status=0
for name in $(cat "$out/unit/bins"); do
  if [ ! -x "$out/obj/$name/sim" ]; then
    echo "FAIL $name: verilator build failed, see $out/obj/$name.log"
    status=1
    continue
  fi
  "$out/obj/$name/sim" +vectors="$out/unit/$name" > "$out/obj/$name.run" 2>&1 || status=1
  grep -E "^(PASS|FAIL)" "$out/obj/$name.run" | sed "s/^/$name: /"
  grep -q "^PASS" "$out/obj/$name.run" || status=1
done

# a wrong expected sum and a window one cycle early or late must each fail
if [ -x "$out/obj/$first/sim" ]; then
  for check in "corrupt:+vectors=$out/corrupt/$first" "early:+sum_offset=-1" "late:+sum_offset=1"; do
    label=${check%%:*}
    arg=${check#*:}
    if [ "$label" = corrupt ]; then
      set -- "$arg"
    else
      set -- +vectors="$out/unit/$first" "$arg"
    fi
    if "$out/obj/$first/sim" "$@" > "$out/obj/self_$label.run" 2>&1; then
      echo "FAIL self-check $label on $first: the testbench passed"
      status=1
    elif grep -q "^FAIL.*errors" "$out/obj/self_$label.run"; then
      echo "PASS self-check $label on $first: $(grep "^FAIL:" "$out/obj/self_$label.run")"
    else
      echo "FAIL self-check $label on $first: no result line"
      status=1
    fi
  done
else
  echo "FAIL self-checks: no simulator for $first"
  status=1
fi

# four-state runs in icarus, side by side
for name in $(cat "$out/unit/four_state"); do
  (iverilog -g2012 -o "$out/obj/icarus_$name.vvp" $(sed 's/-G/-Ptb_bin_sum./g' "$out/unit/$name/params") \
     -s tb_bin_sum $(sources "$name") > "$out/obj/icarus_$name.log" 2>&1 &&
   vvp -n "$out/obj/icarus_$name.vvp" +vectors="$out/unit/$name" > "$out/obj/icarus_$name.run" 2>&1) &
done
wait
for name in $(cat "$out/unit/four_state"); do
  if [ -f "$out/obj/icarus_$name.run" ] && grep -q "^PASS" "$out/obj/icarus_$name.run"; then
    grep "^PASS" "$out/obj/icarus_$name.run" | sed "s/^/icarus $name: /"
  else
    echo "icarus $name: FAIL, see $out/obj/icarus_$name.log and .run"
    status=1
  fi
done
exit $status
