#!/usr/bin/env python3
"""Cost of every bin sort unit out of context, split into networks, registers, control and sum."""
import argparse
import importlib.util
import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CELLS = ("LUT4", "CCU2C", "TRELLIS_FF")
REUSE = False


def load_generator(repo):
    spec = importlib.util.spec_from_file_location("sortnet", os.path.join(repo, "gen", "sortnet.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def configs_of(path):
    with open(path) as handle:
        bins = json.load(handle)["bins"]
    configs = {}
    for entry in bins:
        key = (entry["width"], entry["budget"], entry["depth"])
        configs.setdefault(key, []).append(entry["index"])
    return configs


def synthesize(repo, variant, config, outputs_removed, out):
    """One yosys run of bin_sort, hierarchy kept; returns cell counts per module."""
    width, budget, depth = config
    sources = " ".join(os.path.join(repo, path) for path in (
        "rtl/part/tpg_timing_pkg.sv", f"rtl/gen/{variant}/tpg_sortnet_pkg.sv",
        "rtl/part/sort_network.sv", "rtl/part/bin_sort.sv"))
    removed = "".join(f"delete -output bin_sort/w:{port}; " for port in outputs_removed)
    script = (f"read_slang --keep-hierarchy {sources} --top bin_sort -G W={width} -G K={budget} "
              f"-G P={depth}; hierarchy -top bin_sort; {removed}"
              f"synth_ecp5 -nowidelut -noflatten -top bin_sort; tee -q -o {out} stat -json")
    if not (REUSE and os.path.exists(out)):
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(out):
            raise SystemExit(f"sort_cost: yosys failed on {variant} {config}:\n{result.stdout}{result.stderr}")
    with open(out) as handle:
        modules = json.load(handle)["modules"]
    counts = {}
    for name, entry in modules.items():
        by_type = {kind.lstrip("\\"): number for kind, number in entry.get("num_cells_by_type", {}).items()}
        unknown = set(by_type) - set(CELLS) - {name2.lstrip("\\") for name2 in modules}
        if unknown:
            raise SystemExit(f"sort_cost: unexpected cells {sorted(unknown)} in {name}")
        label = "top"
        for part in ("group_sort", "list_merge", "block_sort"):
            if name.endswith("." + part) or name.endswith("\\" + part):
                label = part
        if name.lstrip("\\") != "bin_sort" and label == "top":
            raise SystemExit(f"sort_cost: unknown module {name}")
        counts[label] = {cell: by_type.get(cell, 0) for cell in CELLS}
    return counts


def positions(cells):
    return cells["LUT4"] + 2 * cells["CCU2C"]


def unit_cost(repo, variant, config, folder):
    tag = f"{variant}_w{config[0]}_k{config[1]}_p{config[2]}"
    full = synthesize(repo, variant, config, [], os.path.join(folder, tag + "_full.json"))
    plain = synthesize(repo, variant, config, ["discarded"], os.path.join(folder, tag + "_nosum.json"))
    control = synthesize(repo, variant, config, ["discarded", "key_out"],
                         os.path.join(folder, tag + "_control.json"))
    zero = {cell: 0 for cell in CELLS}
    row = {}
    for part in ("block_sort", "group_sort", "list_merge"):
        cells = full.get(part, zero)
        if plain.get(part, zero) != cells:
            raise SystemExit(f"sort_cost: {tag} {part} changes without the sum")
        row[part] = {"compare": 2 * cells["CCU2C"], "mux": cells["LUT4"], "ff": cells["TRELLIS_FF"]}
    row["registers"] = {"lut4": positions(plain["top"]) - positions(control["top"]),
                        "ff": plain["top"]["TRELLIS_FF"] - control["top"]["TRELLIS_FF"]}
    row["control"] = {"lut4": positions(control["top"]), "ff": control["top"]["TRELLIS_FF"]}
    row["sum"] = {"lut4": positions(full["top"]) - positions(plain["top"]),
                  "ff": full["top"]["TRELLIS_FF"] - plain["top"]["TRELLIS_FF"]}
    row["lut4"] = sum(positions(cells) for cells in full.values())
    row["ff"] = sum(cells["TRELLIS_FF"] for cells in full.values())
    return row


def model_figures(sortnet, config):
    """Generator estimate and compare-exchange counts before and after pruning."""
    width, budget, depth = config
    plan = sortnet.evaluate(budget, budget, width, depth)
    group = width * depth
    kept = min(group, budget)
    padded = sortnet.next_pow2(max(group, 2))
    half = sortnet.next_pow2(max(budget, kept, 1))
    unpruned = sum(len(level) for level in sortnet.batcher_levels(padded)) + \
        sum(len(level) for level in sortnet.batcher_levels(2 * half, merge_only=True))
    gsort = sortnet.prune(padded, sortnet.batcher_levels(padded), range(group, padded), range(group))[0]
    constant = list(range(budget, half)) + list(range(half + kept, 2 * half))
    merge = sortnet.prune(2 * half, sortnet.batcher_levels(2 * half, merge_only=True), constant,
                          range(budget + kept))[0]
    untruncated = sum(1 for ops in gsort + merge for op in ops if op[2] != sortnet.MOVE)
    return {"estimate_lut4": plan["lut4_estimate"], "estimate_ff": plan["ff_estimate"],
            "cx_full": plan["cx_full"], "cx_single": plan["cx_single"],
            "cx_unpruned": unpruned, "cx_untruncated": untruncated}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--repo", default=".")
    parser.add_argument("--variant", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="read the netlists of an earlier run")
    args = parser.parse_args(argv)
    global REUSE
    REUSE = args.reuse

    repo = os.path.abspath(args.repo)
    sortnet = load_generator(repo)
    os.makedirs(args.out, exist_ok=True)
    jobs = []
    for variant in args.variant or ["a", "b"]:
        for config, bins in sorted(configs_of(os.path.join(repo, "maps", f"variant_{variant}.json")).items()):
            jobs.append((variant, config, bins))
    with ThreadPoolExecutor(args.jobs) as pool:
        rows = list(pool.map(lambda job: unit_cost(repo, job[0], job[1], args.out), jobs))

    report = []
    for (variant, config, bins), row in zip(jobs, rows):
        row.update(model_figures(sortnet, config))
        row.update({"variant": variant, "width": config[0], "budget": config[1], "depth": config[2],
                    "bins": bins})
        report.append(row)
    with open(os.path.join(args.out, "sort_cost.json"), "w") as handle:
        json.dump(report, handle, indent=1)

    head = (f"{'var':>3} {'W':>2} {'K':>3} {'P':>2} {'bins':>5} {'cmp':>5} {'mux':>5} {'netFF':>6} "
            f"{'regFF':>6} {'ctlL':>5} {'ctlFF':>5} {'sumL':>5} {'sumFF':>5} {'LUT4':>6} {'FF':>6} "
            f"{'est':>6} {'cx':>4} {'untr':>4} {'raw':>4}")
    print(head)
    totals = {}
    for row in report:
        networks = [row[part] for part in ("block_sort", "group_sort", "list_merge")]
        count = len(row["bins"])
        print(f"{row['variant']:>3} {row['width']:>2} {row['budget']:>3} {row['depth']:>2} {count:>5} "
              f"{sum(n['compare'] for n in networks):>5} {sum(n['mux'] for n in networks):>5} "
              f"{sum(n['ff'] for n in networks):>6} {row['registers']['ff']:>6} "
              f"{row['control']['lut4']:>5} {row['control']['ff']:>5} {row['sum']['lut4']:>5} "
              f"{row['sum']['ff']:>5} {row['lut4']:>6} {row['ff']:>6} {row['estimate_lut4']:>6} "
              f"{row['cx_full'] + row['cx_single']:>4} {row['cx_untruncated']:>4} {row['cx_unpruned']:>4}")
        if row["registers"]["lut4"]:
            print(f"sort_cost: {row['variant']} {row['width']},{row['budget']},{row['depth']} has "
                  f"{row['registers']['lut4']} LUT4 positions beside its data registers")
        total = totals.setdefault(row["variant"], {})
        figures = {"compare": sum(n["compare"] for n in networks), "mux": sum(n["mux"] for n in networks),
                   "network_ff": sum(n["ff"] for n in networks), "register_ff": row["registers"]["ff"],
                   "register_lut4": row["registers"]["lut4"],
                   "control_lut4": row["control"]["lut4"], "control_ff": row["control"]["ff"],
                   "sum_lut4": row["sum"]["lut4"], "sum_ff": row["sum"]["ff"], "lut4": row["lut4"],
                   "ff": row["ff"], "estimate_lut4": row["estimate_lut4"],
                   "cx": row["cx_full"] + row["cx_single"], "cx_untruncated": row["cx_untruncated"],
                   "cx_unpruned": row["cx_unpruned"]}
        for name, value in figures.items():
            total[name] = total.get(name, 0) + count * value
    for variant, total in sorted(totals.items()):
        print(f"total {variant}: " + " ".join(f"{name} {value}" for name, value in total.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
