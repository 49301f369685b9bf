#!/usr/bin/env python3
"""Network packages with the first compare-exchange of every group sort left out."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "gen"))
import sortnet  # noqa: E402

complete = sortnet.group_network


def broken(width, depth, keep, block):
    net = complete(width, depth, keep, block)
    levels = [list(ops) for ops in net.levels]
    for ops in levels:
        for op in ops:
            if op[2] != sortnet.MOVE:
                ops.remove(op)
                return sortnet.Network(net.wires, levels, net.live, net.inputs, net.outputs)
    return net


sortnet.group_network = broken
sys.exit(sortnet.main(sys.argv[1:]))
