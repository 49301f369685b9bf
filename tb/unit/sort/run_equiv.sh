#!/bin/sh
# usage: run_equiv.sh <repo> <build folder> <reference commit> <package folder> <variant,W,K,P>...
set -eu
repo=$1
out=$2
ref=$3
packages=$4
shift 4
mkdir -p "$out/ref"
: > "$out/names"

# reference unit under its own module and package names
git -C "$repo" show "$ref:rtl/part/bin_sort.sv" \
  | sed -E 's/\bbin_sort\b/bin_sort_ref/g; s/\bsort_network\b/sort_network_ref/g; s/\btpg_sortnet_pkg\b/tpg_sortnet_ref_pkg/g' \
  > "$out/ref/bin_sort_ref.sv"
git -C "$repo" show "$ref:rtl/part/sort_network.sv" | sed -E 's/\bsort_network\b/sort_network_ref/g' \
  > "$out/ref/sort_network_ref.sv"
for v in a b; do
  git -C "$repo" show "$ref:rtl/gen/$v/tpg_sortnet_pkg.sv" | sed -E 's/\btpg_sortnet_pkg\b/tpg_sortnet_ref_pkg/g' \
    > "$out/ref/tpg_sortnet_ref_pkg_$v.sv"
done

# the front of each unit (delay chain, block and group sort) differs, so its names are hidden and
# sorted_q is the first matched point; the front has no feedback, so equiv_simple proves
# sorted_q from key_in over the front's depth (at most LEAD + 1 cycles), and equiv_induct the
# merge loop, bank and sum
# a configuration with a fifth field 01 is proven on keys whose lower 13 bits are zero, that is on
# 0/1 keys; both fronts are comparator networks, so by the 0-1 principle that covers every key,
# and it keeps the SAT problem of the wide group sorts small
for config in "$@"; do
  IFS=, read -r v w k p mode <<CONFIG
$config
CONFIG
  name="${v}_w${w}_k${k}_p${p}${mode:+_$mode}"
  echo "$name" >> "$out/names"
  ref_sources="$repo/rtl/part/tpg_timing_pkg.sv $out/ref/tpg_sortnet_ref_pkg_$v.sv $out/ref/sort_network_ref.sv $out/ref/bin_sort_ref.sv"
  new_sources="$repo/rtl/part/tpg_timing_pkg.sv $packages/$v/tpg_sortnet_pkg.sv $repo/rtl/part/sort_network.sv $repo/rtl/part/bin_sort.sv"
  if [ "$mode" = 01 ]; then
    for side in ref new; do
      unit=bin_sort; [ $side = ref ] && unit=bin_sort_ref
      cat > "$out/${name}_$side.sv" <<WRAPPER
module zero_one_$side (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [$w-1:0]       bits,
  output logic [$k*14-1:0]    key_out,
  output logic            done,
  output logic [13:0]     discarded
);
  logic [$w*14-1:0] key_in;
  for (genvar i = 0; i < $w; i++) begin : key
    assign key_in[i*14 +: 14] = {bits[i], 13'b0};
  end
  $unit #(.W($w), .K($k), .P($p)) unit (.clk, .rst_n, .start, .key_in, .key_out, .done, .discarded);
endmodule
WRAPPER
    done
    gold=zero_one_ref; gate=zero_one_new; inner=unit.
    read_ref="read_slang $ref_sources $out/${name}_ref.sv --top $gold"
    read_new="read_slang $new_sources $out/${name}_new.sv --top $gate"
  else
    gold=bin_sort_ref; gate=bin_sort; inner=
    read_ref="read_slang $ref_sources --top $gold -G W=$w -G K=$k -G P=$p"
    read_new="read_slang $new_sources --top $gate -G W=$w -G K=$k -G P=$p"
  fi
  cat > "$out/$name.ys" <<SCRIPT
$read_ref
$read_new
proc
setattr -mod -unset top *
flatten
opt_clean -purge
rename -hide $gold/w:${inner}chain* $gold/w:${inner}group_keys* $gold/w:${inner}sort_result $gold/w:${inner}group_sort.* $gold/c:${inner}chain* $gold/c:${inner}group_sort.*
rename -hide $gate/w:${inner}chain* $gate/w:${inner}group_keys* $gate/w:${inner}sort_result $gate/w:${inner}group_sort.* $gate/c:${inner}chain* $gate/c:${inner}group_sort.*
rename -hide $gate/w:${inner}presort.* $gate/w:${inner}block_sort.* $gate/c:${inner}presort.* $gate/c:${inner}block_sort.*
equiv_make $gold $gate equiv
hierarchy -top equiv
equiv_simple -seq 16 w:${inner}sorted_q %ci1 t:\$equiv %i
equiv_simple
equiv_induct
equiv_status -assert
SCRIPT
done

# four proofs side by side, each stopped after an hour; a stopped or crashed proof fails
sed 's/$/.ys/' "$out/names" | (cd "$out" && xargs -P 4 -I{} sh -c \
  'timeout 3600 yosys -q -l {}.log {} > /dev/null 2>&1; echo $? > {}.rc')

status=0
while read -r name; do
  if [ "$(cat "$out/$name.ys.rc")" = 0 ] && grep -q 'Equivalence successfully proven' "$out/$name.ys.log"; then
    echo "$name: proven, $(grep -E 'Of those cells' "$out/$name.ys.log" | sed 's/^ *//')"
  else
    echo "$name: not proven (exit $(cat "$out/$name.ys.rc")), $(grep -E 'Of those cells|ERROR' "$out/$name.ys.log" | head -2 | tr '\n' ' ')"
    status=1
  fi
done < "$out/names"
exit $status
