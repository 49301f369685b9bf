#!/usr/bin/env python3
"""Lane energies and the expected container for the partition testbench (same cells every event)."""
import argparse
import json
import random
import sys
from pathlib import Path

LANES = 24
CELLS = 48
CONTAINER_BITS = 5632
ADDRESS_BITS = 13


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected container bit, to show that the testbench fails")
    args = parser.parse_args(argv)

    data = json.loads(Path(args.map).read_text())
    rng = random.Random(args.seed)
    energy = [[0 if rng.random() < 0.2 else rng.randrange(1, 128) for _ in range(CELLS)]
              for _ in range(LANES)]
    for lane, present in enumerate(data["lane_present"]):
        if not present:
            energy[lane] = [0] * CELLS

    words = []
    sums = []
    for b in data["bins"]:
        keys = sorted(((energy[c["lane"]][c["cell"]] << 7 | (~c["local_id"] & 0x7F), c["global_address"])
                       for c in b["cells"]), reverse=True)
        ranked = []
        for key, address in keys[:b["budget"]]:
            ranked.append(0 if key >> 7 == 0 else (key >> 7) << ADDRESS_BITS | address)
        words.append(ranked)
        sums.append(sum(key >> 7 for key, _ in keys[b["budget"]:]))

    container = 0
    for f in data["fields"]:
        value = words[f["bin"]][f["rank"]] if f["kind"] == "cell" else sums[f["bin"]]
        container |= (value & ((1 << f["width"]) - 1)) << (CONTAINER_BITS - f["offset"] - f["width"])

    if args.corrupt:
        container ^= 1 << 1000

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "energy.hex").write_text("".join(f"{e:02x}\n" for lane in energy for e in lane))
    (out / "container.hex").write_text(f"{container:0{CONTAINER_BITS // 4}x}\n")
    print(f"{args.out}: {sum(1 for lane in energy for e in lane if e)} nonzero cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
