#!/usr/bin/env python3
# ==============================================================================
#  power_sources.py                parent feed points on the M9 straps
# ==============================================================================

import argparse
import re
import sys

# ------------------------------------------------------------------------------
#  Parent grid
# ------------------------------------------------------------------------------

# The parent crosses the block with horizontal straps above M9, VDD and VSS
# alternating every 10 um (a pitch of 20 um per net), and lands a via array
# on each M9 strap of the same net that it crosses. VDD comes first, half a
# pitch above the block's bottom edge.
PARENT_PITCH = 20.0

# A landing keeps clear of a strap's ends
END_CLEARANCE = 1.0

BANNER = """\
# ==============================================================================
#  cmt.sources.toml                parent feed points on the M9 straps
# ==============================================================================

# Written by flow/power_sources.py from the final DEF; do not edit by hand.
# Each point is a crossing of a parent supply strap with a block M9 strap
# of the same net (doc/integration.rst, section 5).
"""


def read_straps(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nSPECIALNETS")
    section = text[start:text.index("END SPECIALNETS", start)]
    straps = {"VDD": [], "VSS": []}
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0]
        if name not in straps:
            continue
        pattern = r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)"
        for width, x0, y0, x1, y1 in re.findall(pattern, block):
            if x0 != x1:
                continue
            straps[name].append((int(x0) / units, int(y0) / units, int(y1) / units))
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pitch", type=float, default=PARENT_PITCH, help="parent strap pitch per net, um")
    options = parser.parse_args()
    first = {"VDD": options.pitch / 2, "VSS": options.pitch}

    straps = read_straps(options.def_file)
    lines = [BANNER, "[power]"]
    for net in ("VDD", "VSS"):
        if not straps[net]:
            sys.exit(f"power_sources: no M9 strap of {net} in {options.def_file}")
        points = []
        for x, low, high in sorted(set(straps[net])):
            y = first[net]
            while y < high:
                if low + END_CLEARANCE <= y <= high - END_CLEARANCE:
                    points.append(f'["M9", {x:.3f}, {y:.3f}]')
                y += options.pitch
        lines.append(f"sources.{net} = [")
        lines += [f"  {point}," for point in points]
        lines.append("]")
    open(options.out, "w").write("\n".join(lines) + "\n")
    print(f"power_sources: {options.out}, "
          + ", ".join(f"{net} {len(straps[net])} straps" for net in ("VDD", "VSS")))


if __name__ == "__main__":
    main()
