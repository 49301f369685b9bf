#!/bin/sh
# usage: run.sh <repo> <build folder>
set -eu
repo=$1
out=$2
rtl="$repo/rtl/part/tpg_timing_pkg.sv $out/unit/tpg_sortnet_pkg.sv $repo/rtl/part/sort_network.sv $repo/rtl/part/bin_sort.sv $repo/tb/unit/sort/tb_bin_sort.sv"

python3 "$repo/tb/unit/sort/make_vectors.py" --out "$out/unit" \
  --map a="$repo/maps/variant_a.json" --map b="$repo/maps/variant_b.json" > /dev/null
python3 "$repo/tb/unit/sort/make_vectors.py" --out "$out/corrupt" --corrupt \
  --map a="$repo/maps/variant_a.json" > /dev/null

# one verilator build per bin, side by side; a build that hangs in elaboration is stopped and
# its bin fails, because no simulator binary appears
build() {
  name=$1
  timeout 600 verilator --binary --timing --timescale 1ns/1ps -j 2 \
    $(cat "$out/unit/$name/params") --top-module tb_bin_sort \
    -Mdir "$out/obj/$name" -o sim $rtl > "$out/obj/$name.log" 2>&1
}
mkdir -p "$out/obj"
for name in $(cat "$out/unit/bins"); do
  build "$name" &
done
wait

status=0
for name in $(cat "$out/unit/bins"); do
  if ! "$out/obj/$name/sim" +vectors="$out/unit/$name" > "$out/obj/$name.run" 2>&1; then
    status=1
  fi
  grep -E "^(PASS|FAIL)" "$out/obj/$name.run" | sed "s/^/$name: /"
  grep -q "^PASS" "$out/obj/$name.run" || status=1
done

# corrupted expectations must fail
if "$out/obj/a_bin0/sim" +vectors="$out/corrupt/a_bin0" > "$out/obj/corrupt.run" 2>&1; then
  echo "corrupt a_bin0: testbench passed a wrong expected list"
  status=1
else
  echo "corrupt a_bin0: failed as it must"
fi

# four-state run of the largest bin in icarus
name=$(cat "$out/unit/four_state")
iverilog -g2012 -o "$out/obj/icarus.vvp" $(sed 's/-G/-Ptb_bin_sort./g' "$out/unit/$name/params") \
  -s tb_bin_sort $rtl
vvp -n "$out/obj/icarus.vvp" +vectors="$out/unit/$name" > "$out/obj/icarus.run" 2>&1 || status=1
grep -E "^(PASS|FAIL)" "$out/obj/icarus.run" | sed "s/^/icarus $name: /"
grep -q "^PASS" "$out/obj/icarus.run" || status=1
exit $status
