#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# feed_points.py    Supply feed points of the sign-off configuration
# ------------------------------------------------------------------------------
"""Prints one line "NET LAYER X Y" (um) for each [power] source of a TOML file.

usage: feed_points.py CONFIG.toml [--net VDD --net VSS]
"""

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("--net", action="append", help="rail to print (default: every rail)")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    nets = args.net or sorted(sources)
    for net in nets:
        points = sources.get(net)
        if not points:
            print(f"{args.config} gives no [power] sources.{net}", file=sys.stderr)
            return 1
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str):
                print(f"{args.config}: source {point!r} of {net} is not [LAYER, X, Y]", file=sys.stderr)
                return 1
            layer, x, y = point
            print(f"{net} {layer} {float(x):.3f} {float(y):.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
