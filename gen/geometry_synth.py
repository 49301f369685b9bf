#!/usr/bin/env python3
"""Write the synthetic geometry files of both variants.

The geometry is invented for this project: modules are rectangles of 6 x 8 cells on a
projective grid (one unit per cell in each direction), and bins are rectangles of that
grid cut into strips of constant eta. It only has to give bins of the sizes that the
requirements name, spread over lanes and link positions the way a real map would be.
"""
import argparse
from pathlib import Path

MODULE_ETA = 6
MODULE_PHI = 8

# variant A: 4 x 6 modules, link order eta row by eta row
# strips: (eta from, eta to, [(phi width, budget), ...])
VARIANT_A = {
    "name": "A",
    "rows": 4,
    "columns": 6,
    "row_shift": [0, 0, 0, 0],
    "order": "eta",
    "strips": [
        (0, 5, [(24, 30), (10, 12), (14, 16)]),
        (5, 7, [(4, 2), (12, 6), (8, 4), (12, 5), (12, 6)]),
        (7, 12, [(9, 10), (15, 20), (6, 7), (18, 24)]),
        (12, 15, [(16, 12), (7, 1), (10, 8), (15, 11)]),
        (15, 20, [(11, 13), (13, 15), (8, 10), (16, 19)]),
        (20, 24, [(5, 5), (27, 28), (3, 3), (13, 13)]),
    ],
}

# variant B: 5 x 4 modules, odd module rows shifted by half a module in phi,
# link order phi column by phi column
VARIANT_B = {
    "name": "B",
    "rows": 5,
    "columns": 4,
    "row_shift": [0, 4, 0, 4, 0],
    "order": "phi",
    "strips": [
        (0, 6, [(16, 30), (4, 7), (12, 21)]),
        (6, 9, [(6, 2), (8, 6), (8, 7), (8, 8), (6, 5)]),
        (9, 12, [(12, 7), (16, 14), (8, 6)]),
        (12, 14, [(2, 4), (8, 5), (12, 1), (14, 6)]),
        (14, 18, [(12, 12), (8, 9), (6, 7), (10, 8)]),
        (18, 24, [(10, 11), (16, 30), (10, 19)]),
        (24, 30, [(5, 9), (8, 14), (6, 11), (5, 8), (4, 7), (8, 6)]),
    ],
}


def lane_of(variant, row, column):
    half = variant["columns"] // 2
    if column < half:
        return row * half + column
    return 12 + row * half + column - half


def build(variant):
    modules = []
    cells = []
    for row in range(variant["rows"]):
        for column in range(variant["columns"]):
            index = len(modules)
            eta0 = row * MODULE_ETA
            phi0 = column * MODULE_PHI + variant["row_shift"][row]
            modules.append((index, lane_of(variant, row, column), eta0, phi0))
            for cell in range(MODULE_ETA * MODULE_PHI):
                if variant["order"] == "eta":
                    deta, dphi = divmod(cell, MODULE_PHI)
                else:
                    dphi, deta = divmod(cell, MODULE_ETA)
                cells.append((index, cell, eta0 + deta + 0.5, phi0 + dphi + 0.5))

    phi_end = max(m[3] for m in modules) + MODULE_PHI
    bins = []
    for eta_lo, eta_hi, segments in variant["strips"]:
        phi = 0
        for number, (width, budget) in enumerate(segments):
            phi_hi = phi_end if number == len(segments) - 1 else phi + width
            bins.append((len(bins), eta_lo, eta_hi, phi, phi_hi, budget))
            phi = phi_hi
    return modules, cells, bins


def render(variant, script):
    modules, cells, bins = build(variant)
    lines = [
        f"# synthetic geometry of variant {variant['name']}, invented for seafloor-tpg and written by "
        f"{script}; not a detector description",
        f"variant: {variant['name']}",
        "units: projective grid, one unit per cell in eta and in phi; cell coordinates are cell centres",
        "modules:",
    ]
    for index, lane, eta0, phi0 in modules:
        lines.append(f"  - {{id: {index}, lane: {lane}, eta: [{eta0}, {eta0 + MODULE_ETA}], "
                     f"phi: [{phi0}, {phi0 + MODULE_PHI}]}}")
    lines.append("# cells: [module, index on the link, eta, phi]")
    lines.append("cells:")
    for module, cell, eta, phi in cells:
        lines.append(f"  - [{module}, {cell}, {eta}, {phi}]")
    lines.append("# bins: regions are half-open, eta_lo <= eta < eta_hi and phi_lo <= phi < phi_hi")
    lines.append("bins:")
    for index, eta_lo, eta_hi, phi_lo, phi_hi, budget in bins:
        lines.append(f"  - {{index: {index}, eta: [{eta_lo}, {eta_hi}], phi: [{phi_lo}, {phi_hi}], "
                     f"budget: {budget}}}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="geometry")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for variant in (VARIANT_A, VARIANT_B):
        path = out / f"variant_{variant['name'].lower()}.yaml"
        path.write_text(render(variant, "gen/geometry_synth.py"))


if __name__ == "__main__":
    main()
