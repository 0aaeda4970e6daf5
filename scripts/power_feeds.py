#!/usr/bin/env python3
"""Writes the bump and row feed configurations of the IR checks from the M9 pins of the abstract."""
import argparse
import re
import sys

BUMP_PITCH = 50.0
PAD_SIZE = 16.0
ROW_POINTS = (0.0, 50.0, 100.0, 150.0, 200.0)
BUMP_ORIGIN = {"VDD": (BUMP_PITCH / 2, BUMP_PITCH / 2), "VSS": (0.0, 0.0)}


def read_pins(lef_path):
    pins = {"VDD": [], "VSS": []}
    size = None
    net = None
    layer = None
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            net = words[1] if words[1] in pins else None
        elif words[0] == "END" and len(words) > 1 and words[1] == net:
            net = None
        elif net and words[0] == "LAYER":
            layer = words[1]
        elif net and words[0] == "RECT" and layer == "M9":
            pins[net].append(tuple(float(value) for value in words[1:5]))
    for net, boxes in pins.items():
        if not boxes:
            sys.exit(f"power_feeds: no M9 pin of {net} in {lef_path}")
        boxes.sort()
    if size is None:
        sys.exit(f"power_feeds: no SIZE in {lef_path}")
    return pins, size


def number(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return text if text else "0"


def point(x, y):
    return f'["M9", {number(x)}, {number(y)}]'


# BUMP FEED
# A bump is a square pad that joins every pin of its rail whose centre lies under it. Each such
# pin is fed at points one pin width apart over the pad, ends included.
def bump_points(boxes, centre_x, centre_y):
    points = []
    for x1, y1, x2, y2 in boxes:
        pin_x = (x1 + x2) / 2
        width = x2 - x1
        if abs(pin_x - centre_x) > PAD_SIZE / 2:
            continue
        low = max(centre_y - PAD_SIZE / 2, y1)
        high = min(centre_y + PAD_SIZE / 2, y2)
        if high - low < width / 2:
            continue
        along = []
        y = low + width / 2
        while y <= high - width / 2 + 1e-6:
            along.append(y)
            y += width
        if not along or abs(along[-1] - (high - width / 2)) > 1e-6:
            along.append(high - width / 2)
        points += [point(pin_x, y) for y in along]
    return points


def bump_config(pins, size):
    lines = [
        "# Written by scripts/power_feeds.py from the M9 pins of views/l2pf.lef.",
        'include = "signoff/l2pf.toml"',
        "",
        f"# Bumps {number(BUMP_PITCH)} um apart for each rail, the VSS array offset by half a pitch in both",
        f"# directions. Each bump is a {number(PAD_SIZE)} um square pad that joins every M9 pin of its rail",
        "# whose centre lies under it, fed at points one pin width apart over the pad.",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        origin_x, origin_y = BUMP_ORIGIN[net]
        groups = []
        column = 0
        while origin_x + column * BUMP_PITCH <= size[0]:
            row = 0
            while origin_y + row * BUMP_PITCH <= size[1]:
                centre_x = origin_x + column * BUMP_PITCH
                centre_y = origin_y + row * BUMP_PITCH
                points = bump_points(pins[net], centre_x, centre_y)
                if points:
                    groups.append(f"  # bump at ({number(centre_x)}, {number(centre_y)})\n  " + ", ".join(points))
                row += 1
            column += 1
        if not groups:
            sys.exit(f"power_feeds: no bump of {net} lands on a pin")
        lines.append(f"sources.{net} = [")
        lines.append(",\n".join(groups))
        lines.append("]")
    return "\n".join(lines) + "\n"


# ROW FEED
def row_config(pins):
    lines = [
        "# Written by scripts/power_feeds.py from the M9 pins of views/l2pf.lef.",
        'include = "signoff/l2pf.toml"',
        "",
        "# Every M9 pin fed at points 50 um apart along it, for comparison with the bump feed.",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        points = []
        for x1, y1, x2, y2 in pins[net]:
            pin_x = (x1 + x2) / 2
            width = x2 - x1
            for y in ROW_POINTS:
                points.append(point(pin_x, min(max(y, y1 + width / 2), y2 - width / 2)))
        lines.append(f"sources.{net} = [" + ", ".join(points) + "]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", default="views/l2pf.lef")
    parser.add_argument("--bumps", default="signoff/l2pf-bumps.toml")
    parser.add_argument("--rows", default="signoff/l2pf-rows.toml")
    args = parser.parse_args()

    pins, size = read_pins(args.lef)
    with open(args.bumps, "w") as handle:
        handle.write(bump_config(pins, size))
    with open(args.rows, "w") as handle:
        handle.write(row_config(pins))
    print(f"power_feeds: {len(pins['VDD'])} VDD and {len(pins['VSS'])} VSS pins, wrote {args.bumps} and {args.rows}")


if __name__ == "__main__":
    main()
