#!/usr/bin/env python3
"""Nets that the global route takes across a vertical cut of the spine.

Reads a route guide file (the global router's guides, one box per layer and
gcell run) and counts, for each layer, the nets with a guide box that spans
the cut line x = X inside the spine's height. A box that only touches the line
is not counted. The counts are compared with the tracks of each horizontal
layer over the spine's height. A guide that does not parse, or a cut that no
net crosses, fails the run.

    python3 scripts/spine_cut.py route.guide --x 293.256 --y 140.4 180.9 \
        --pitch M2=0.036 M4=0.048 M6=0.064
"""
import argparse
import re
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("guide")
    parser.add_argument("--x", type=float, required=True, help="cut line, um")
    parser.add_argument("--y", type=float, nargs=2, required=True, help="spine bottom and top, um")
    parser.add_argument("--dbu", type=int, default=1000, help="guide units per um")
    parser.add_argument("--pitch", nargs="+", default=[], help="LAYER=PITCH_UM of the horizontal layers")
    arguments = parser.parse_args()

    cut = arguments.x * arguments.dbu
    bottom, top = (value * arguments.dbu for value in arguments.y)
    box = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
    crossing = defaultdict(set)
    any_layer = set()
    net = None
    in_net = False
    lines = 0
    with open(arguments.guide) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if not line:
                continue
            lines += 1
            if line == "(":
                if net is None or in_net:
                    sys.exit(f"FAIL spine cut: {arguments.guide}:{number}: '(' out of place")
                in_net = True
            elif line == ")":
                if not in_net:
                    sys.exit(f"FAIL spine cut: {arguments.guide}:{number}: ')' out of place")
                in_net = False
                net = None
            elif in_net:
                match = box.match(line)
                if not match:
                    sys.exit(f"FAIL spine cut: {arguments.guide}:{number}: unparsed line: {line}")
                x0, y0, x1, y1 = (int(match.group(i)) for i in range(1, 5))
                layer = match.group(5)
                if x0 < cut < x1 and y0 < top and y1 > bottom:
                    crossing[layer].add(net)
                    any_layer.add(net)
            else:
                net = line
    if in_net:
        sys.exit(f"FAIL spine cut: {arguments.guide} ends inside net {net}")
    if not any_layer:
        sys.exit("FAIL spine cut: no net crosses the cut")

    height = arguments.y[1] - arguments.y[0]
    pitches = dict(item.split("=") for item in arguments.pitch)
    print(f"spine cut at x = {arguments.x} um, y = {arguments.y[0]} to {arguments.y[1]} um ({height:.3f} um)")
    print(f"{'layer':6} {'nets':>6} {'tracks':>7} {'use':>6}")
    total_tracks = 0
    total_nets = 0
    for layer in sorted(crossing, key=lambda name: (len(name), name)):
        count = len(crossing[layer])
        if layer in pitches:
            tracks = int(height / float(pitches[layer]))
            total_tracks += tracks
            total_nets += count
            print(f"{layer:6} {count:6d} {tracks:7d} {count / tracks:6.1%}")
        else:
            print(f"{layer:6} {count:6d} {'-':>7} {'-':>6}")
    if total_tracks:
        print(f"{'listed':6} {total_nets:6d} {total_tracks:7d} {total_nets / total_tracks:6.1%}")
    print(f"nets crossing on any layer: {len(any_layer)}")


if __name__ == "__main__":
    main()
