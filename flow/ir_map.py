#!/usr/bin/env python3
# ==============================================================================
#  ir_map.py                       supply drop by region from a drop analysis
# ==============================================================================

"""Worst static drop of each region: payload SRAMs, checkpoint SRAMs, and
the standard-cell rows that draw the most power per micrometre.

    ir_map.py IR_DIR [--power INSTANCES_TSV] [--volts 0.7] [--rows 5]

IR_DIR holds NET.voltage.csv for VDD and VSS, as the sign-off drop analysis
writes them. INSTANCES_TSV (the sign-off power analysis's per-instance
table) ranks the rows; without it rows are ranked by their cell count.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

ROW_HEIGHT = 0.27

REGIONS = [
    ("payload SRAMs", re.compile(r"^u_payload_store\.g_bank\[\d\]\.u_sram\.u_macro$")),
    ("checkpoint SRAMs", re.compile(r"^u_ckpt_store\.g_pair\[\d\]\.g_thread\[\d\]\.u_sram\.u_macro$")),
]


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def read_drops(path, net, volts):
    if not path.is_file():
        fail(f"cannot run: no {path}")
    drops = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            name = row.get("Instance", "").replace("\\", "")
            try:
                voltage = float(row["Voltage"])
                x, y = float(row["X location"]), float(row["Y location"])
            except (KeyError, ValueError):
                fail(f"cannot run: unread line in {path}: {row}")
            drop = volts - voltage if net == "VDD" else voltage
            drops[name] = (drop, x, y)
    if not drops:
        fail(f"cannot run: {path} holds no instance")
    return drops


def read_power(path):
    power = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"])
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", type=Path)
    parser.add_argument("--power", type=Path)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--rows", type=int, default=5)
    options = parser.parse_args()

    power = read_power(options.power) if options.power else {}
    print(f"{'region':<34} {'net':<4} {'drop mV':>8} {'% VDD':>6}  worst instance (x, y um)")
    for net in ("VDD", "VSS"):
        drops = read_drops(options.ir_dir / f"{net}.voltage.csv", net, options.volts)
        cells = {name: value for name, value in drops.items()
                 if not any(pattern.match(name) for _, pattern in REGIONS)}

        # Rows ranked by power per micrometre of row, or by cell count
        rows = defaultdict(list)
        for name, (drop, x, y) in cells.items():
            rows[round(y / ROW_HEIGHT)].append(name)
        weight = {row: sum(power.get(name, 0.0) for name in names) if power else len(names)
                  for row, names in rows.items()}
        dense = sorted(rows, key=lambda row: -weight[row])[:options.rows]

        groups = [(label, [name for name in drops if pattern.match(name)]) for label, pattern in REGIONS]
        groups.append(("standard cells", list(cells)))
        groups.append((f"{options.rows} densest cell rows", [name for row in dense for name in rows[row]]))
        for label, names in groups:
            if not names:
                fail(f"cannot run: no instance of {label} in {net}.voltage.csv")
            worst = max(names, key=lambda name: drops[name][0])
            drop, x, y = drops[worst]
            print(f"{label:<34} {net:<4} {1e3 * drop:8.2f} {100 * drop / options.volts:6.2f}  "
                  f"{worst} ({x:.2f}, {y:.2f})")
        if power:
            listed = ", ".join(f"y {row * ROW_HEIGHT:.2f} ({1e3 * weight[row]:.2f} mW)" for row in dense)
            print(f"{'':<34} {net:<4} densest rows: {listed}")


if __name__ == "__main__":
    main()
