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
for config in "$@"; do
  IFS=, read -r v w k p <<CONFIG
$config
CONFIG
  name="${v}_w${w}_k${k}_p${p}"
  echo "$name" >> "$out/names"
  cat > "$out/$name.ys" <<SCRIPT
read_slang $repo/rtl/part/tpg_timing_pkg.sv $out/ref/tpg_sortnet_ref_pkg_$v.sv $out/ref/sort_network_ref.sv $out/ref/bin_sort_ref.sv --top bin_sort_ref -G W=$w -G K=$k -G P=$p
read_slang $repo/rtl/part/tpg_timing_pkg.sv $packages/$v/tpg_sortnet_pkg.sv $repo/rtl/part/sort_network.sv $repo/rtl/part/bin_sort.sv --top bin_sort -G W=$w -G K=$k -G P=$p
proc
setattr -mod -unset top *
flatten
opt_clean -purge
rename -hide bin_sort_ref/w:chain* bin_sort_ref/w:group_keys* bin_sort_ref/w:sort_result bin_sort_ref/w:group_sort.* bin_sort_ref/c:chain* bin_sort_ref/c:group_sort.*
rename -hide bin_sort/w:chain* bin_sort/w:group_keys* bin_sort/w:sort_result bin_sort/w:group_sort.* bin_sort/c:chain* bin_sort/c:group_sort.*
rename -hide bin_sort/w:presort.* bin_sort/w:block_sort.* bin_sort/c:presort.* bin_sort/c:block_sort.*
equiv_make bin_sort_ref bin_sort equiv
hierarchy -top equiv
equiv_simple -seq 16 w:sorted_q %ci1 t:\$equiv %i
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
