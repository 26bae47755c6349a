#!/usr/bin/env python3
# ==============================================================================
#  area_classes.py                 cell area and power by class
# ==============================================================================

"""Cell count, area and power of each class of instance, from sign-off's
power report (power/instances.tsv) and the cells' LEF sizes."""

import argparse
import collections
import csv
import re
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


# Names given by the flow's stages and the repair
CLASSES = [
    ("hold buffers", lambda inst, cell: re.fullmatch(r"hold\d+", inst)),
    ("SRAM clock branch", lambda inst, cell: inst.startswith(("sram_clock", "sram_trunk"))),
    ("clock tree", lambda inst, cell: inst.startswith(("clkbuf", "clkload", "clk_core_root", "hclk_root", "clk_core_lead"))),
    ("clock gates", lambda inst, cell: cell.startswith("ICG")),
    ("port buffers", lambda inst, cell: re.fullmatch(r"(input|output)\d+", inst) or inst.endswith("_port")),
    ("repair buffers", lambda inst, cell: inst.startswith(("rebuffer", "split", "wire", "max_cap", "max_length",
                                                           "gain", "clone", "load_slew", "fanout"))),
    ("registers", lambda inst, cell: cell.startswith(("SDF", "DFF", "ASYNC", "DHL", "DLL"))),
    ("SRAMs", lambda inst, cell: cell.startswith("fake")),
    ("decap", lambda inst, cell: cell.startswith("DECAP")),
    ("fill", lambda inst, cell: cell.startswith("FILLER")),
    ("taps", lambda inst, cell: cell.startswith("TAPCELL")),
]
NOT_CELL_AREA = {"SRAMs", "decap", "fill", "taps"}


def classify(inst, cell):
    for name, test in CLASSES:
        if test(inst, cell):
            return name
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--lefs", required=True, help="file listing the LEF paths, one a line")
    args = parser.parse_args()

    with open(args.lefs) as stream:
        sizes = lef_sizes([line.strip() for line in stream if line.strip()])
    count = collections.Counter()
    area = collections.Counter()
    power = collections.Counter()
    missing = set()
    with open(args.instances) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"FAIL  cannot run: no instance power in {args.instances}")
    for row in rows:
        name = classify(row["instance"], row["cell"])
        if row["cell"] not in sizes:
            missing.add(row["cell"])
        count[name] += 1
        area[name] += sizes.get(row["cell"], 0.0)
        power[name] += float(row["total_w"]) * 1e3
    if missing:
        sys.exit(f"FAIL  cannot run: no LEF size for {', '.join(sorted(missing))}")

    print(f"{'class':18s} {'cells':>7s} {'area um2':>10s} {'power mW':>9s}")
    for name in sorted(count, key=lambda key: -area[key]):
        print(f"{name:18s} {count[name]:7d} {area[name]:10.1f} {power[name]:9.3f}")
    cells = [name for name in count if name not in NOT_CELL_AREA]
    print(f"{'standard cells':18s} {sum(count[n] for n in cells):7d} {sum(area[n] for n in cells):10.1f} "
          f"{sum(power[n] for n in cells):9.3f}")
    print(f"FIGURE cell_area_um2 {sum(area[n] for n in cells):.1f}")
    print(f"FIGURE decap_cells {count['decap']}")
    print(f"FIGURE hold_buffers {count['hold buffers']}")


if __name__ == "__main__":
    main()
