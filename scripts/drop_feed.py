#!/usr/bin/env python3
"""Write a sign-off configuration's [power] table with one feed point left out.

A bad input of the project's IR/EM check (make irem-bad-feed): the top fed at
all but one of its supply pin shapes, as if the core ring missed that shape.
Fails unless exactly one feed point matches.

    scripts/drop_feed.py signoff/rxfe_top_eco.toml TopMetal2 3574.34 1519 > bad.toml
"""
import sys
import tomllib


def main(config, layer, x, y):
    sources = tomllib.load(open(config, "rb"))["power"]["sources"]
    point = (layer, float(x), float(y))
    kept = {net: [p for p in points if (p[0], float(p[1]), float(p[2])) != point]
            for net, points in sources.items()}
    left_out = sum(map(len, sources.values())) - sum(map(len, kept.values()))
    if left_out != 1:
        sys.exit(f"drop_feed: {left_out} feed points match {point}, not one")
    print(f"# {config} with the feed point {layer} ({x}, {y}) left out (scripts/drop_feed.py)")
    print("[power]")
    for net, points in kept.items():
        print(f"sources.{net} = [" + ", ".join(f'["{p[0]}", {p[1]}, {p[2]}]' for p in points) + "]")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
