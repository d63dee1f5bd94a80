#!/usr/bin/env python3
"""Fail when any M6 wire or via of a routed DEF touches a free M6 track."""

import argparse
import re
import sys

LAYER = "M6"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("offset", type=float, help="first free track, um")
    parser.add_argument("pitch", type=float, help="M6 track pitch, um")
    parser.add_argument("period", type=int, help="tracks from one free track to the next")
    parser.add_argument("--width", type=float, default=0.032, help="M6 wire width, um")
    parser.add_argument("--spacing", type=float, default=0.032, help="M6 spacing, um")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        sys.exit(f"FREE_TRACKS FAIL no UNITS or DIEAREA in {args.def_file}")
    dbu = int(units.group(1))
    die_top = int(die.group(4))
    width = round(args.width * dbu)
    keep_off = width // 2 + round(args.spacing * dbu)
    period = round(args.pitch * dbu) * args.period
    tracks = list(range(round(args.offset * dbu), die_top + 1, period))

    # Via definitions with an M6 shape, and the half height of that shape
    via_half = {}
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if vias:
        for name, body in re.findall(r"^\s*- (\S+)(.*?);", vias.group(1), re.M | re.S):
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            if layers and LAYER in (layers.group(1), layers.group(3)):
                enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body)
                size = re.search(r"\+ CUTSIZE (\d+) (\d+)", body)
                rows = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
                spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", body)
                height = int(size.group(2)) if size else width
                if rows and spacing:
                    count = int(rows.group(1))
                    height = count * height + (count - 1) * int(spacing.group(2))
                extra = 0
                if enclosure:
                    index = 4 if layers.group(3) == LAYER else 2
                    extra = int(enclosure.group(index))
                via_half[name] = height // 2 + extra
            for rect_layer, y1, y2 in re.findall(r"\+ RECT (\S+) \( -?\d+ (-?\d+) \) \( -?\d+ (-?\d+) \)", body):
                if rect_layer == LAYER:
                    via_half[name] = max(abs(int(y1)), abs(int(y2)))
    # Fixed vias of the technology between M5 and M6 or M6 and M7
    for name in ("VIA56", "VIA67"):
        via_half.setdefault(name, width // 2)

    # Wider rules of non-default nets
    ndr_width = {}
    rules = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if rules:
        for name, body in re.findall(r"^\s*- (\S+)(.*?);", rules.group(1), re.M | re.S):
            match = re.search(r"\+ LAYER M6 WIDTH (\d+)", body)
            if match:
                ndr_width[name] = int(match.group(1))

    shapes = []
    for section in ("SPECIALNETS", "NETS"):
        block = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        if not block:
            if section == "NETS":
                sys.exit(f"FREE_TRACKS FAIL no NETS section in {args.def_file}")
            continue
        for net in re.split(r"^\s*- ", block.group(1), flags=re.M)[1:]:
            name = net.split()[0]
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", net)
            half = ndr_width.get(rule.group(1), width) // 2 if rule else width // 2
            for path in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", net)[1:]:
                tokens = path.split()
                if not tokens:
                    continue
                layer = tokens[0]
                rest = " ".join(tokens[1:])
                special_width = re.match(r"(\d+)", rest) if section == "SPECIALNETS" else None
                wire_half = int(special_width.group(1)) // 2 if special_width else half
                points = []
                for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest):
                    previous = points[-1] if points else (0, 0)
                    points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                if layer == LAYER:
                    rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
                    if rect and points:
                        base = points[0][1]
                        shapes.append((name, base + int(rect.group(2)), base + int(rect.group(4))))
                    elif points:
                        ys = [point[1] for point in points]
                        shapes.append((name, min(ys) - wire_half, max(ys) + wire_half))
                for via in re.findall(r"\) (\S+)(?= |$)", rest):
                    if via in via_half and points:
                        y = points[-1][1]
                        shapes.append((name, y - via_half[via], y + via_half[via]))

    if not shapes:
        sys.exit(f"FREE_TRACKS FAIL no {LAYER} shape read from {args.def_file}")

    intruders = []
    for name, low, high in shapes:
        for track in tracks:
            if low < track + keep_off and high > track - keep_off:
                intruders.append((name, track / dbu))
                break
    for name, track in intruders[:20]:
        print(f"  {name} on the free track at y {track:.3f} um")
    if intruders:
        print(f"FREE_TRACKS FAIL {len(intruders)} of {len(shapes)} {LAYER} shapes on {len(tracks)} free tracks")
        sys.exit(1)
    print(f"FREE_TRACKS PASS {len(shapes)} {LAYER} shapes, none on the {len(tracks)} free tracks")


if __name__ == "__main__":
    main()
