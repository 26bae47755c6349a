#!/usr/bin/env python3
# ==============================================================================
#  check_floorplan.py              floorplan, pin and scan targets
# ==============================================================================

import argparse
import re
import sys

RAM = "fakeram7_64x256"
FILE = "fakeregfile_128x64"
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
VERTICAL = {"M5", "M7"}
HORIZONTAL = {"M4", "M6"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


# ------------------------------------------------------------------------------
#  Readers
# ------------------------------------------------------------------------------

def read_lef_sizes(list_file):
    sizes = {}
    with open(list_file) as paths:
        for path in paths.read().split():
            macro = None
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        macro = words[1]
                    elif macro and len(words) >= 4 and words[0] == "SIZE":
                        sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|REGIONS|GROUPS) \d+ ;(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "blockages": [],
              "fences": {}, "groups": {}}
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if match:
        design["units"] = int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if match:
        design["die"] = tuple(int(value) for value in match.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count_x * step_x, y + count_y * max(step_y, 270)))
    parts = sections(text)
    for entry in parts.get("COMPONENTS", "").split(";"):
        match = re.search(r"- (\S+) (\S+)", entry)
        if not match:
            continue
        name, master = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if place:
            design["components"][name] = (master, int(place.group(1)), int(place.group(2)), place.group(3))
        else:
            design["components"][name] = (master, None, None, None)
    design["pins"] = read_pins(parts.get("PINS", ""))
    for entry in parts.get("BLOCKAGES", "").split(";"):
        match = re.search(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            kind = "soft" if "SOFT" in match.group(1) else ("partial" if "PARTIAL" in match.group(1) else "hard")
            design["blockages"].append((kind, tuple(int(value) for value in match.groups()[1:])))
    for entry in parts.get("REGIONS", "").split(";"):
        match = re.search(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ TYPE FENCE", entry, re.S)
        if match:
            design["fences"][match.group(1)] = tuple(int(value) for value in match.groups()[1:])
    for entry in parts.get("GROUPS", "").split(";"):
        match = re.search(r"- (\S+)(.*?)\+ REGION (\S+)", entry, re.S)
        if match:
            design["groups"][match.group(3)] = len(match.group(2).split())
    return design


def read_pins(text):
    pins = {}
    for entry in text.split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        use = re.search(r"\+ USE (\w+)", entry)
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": [layer[0] for layer in layers],
            "at": (int(place.group(1)), int(place.group(2))) if place else None,
        }
    return pins


def read_chains(path):
    chains = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]),
                               "scan_in": words[4], "scan_out": words[5], "flops": []})
            elif chains:
                chains[-1]["flops"].append(words[0])
    return chains


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^(\w+)\s*:?=\s*(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------

def core_box(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))


def check_outline(report, design, sizes):
    core = core_box(design)
    width = core[2] - core[0]
    height = core[3] - core[1]
    ratio = width / height
    report.check(abs(ratio - 1.5) <= 0.015,
                 f"core {width / 1000:.2f} x {height / 1000:.2f} um, long side north, ratio {ratio:.3f} (3:2)")
    area = 0.0
    for master, *_ in design["components"].values():
        if master not in sizes:
            report.check(False, f"master {master} has no LEF size")
            return core
        area += sizes[master][0] * sizes[master][1]
    utilization = 100 * area / (width * height / 1e6)
    report.check(abs(utilization - 50) <= 2.5,
                 f"floorplan utilization {utilization:.1f}% (50% planned, cells, taps and macros)")
    return core


def macros_of(design, master):
    return sorted((x, y, orient, name) for name, (cell, x, y, orient) in design["components"].items()
                  if cell == master)


def check_macros(report, design, core, sizes):
    units = design["units"]
    rams = macros_of(design, RAM)
    files = macros_of(design, FILE)
    report.check(len(rams) == 4 and len(files) == 4, f"{len(rams)} checkpoint and {len(files)} payload SRAMs")
    if len(rams) != 4 or len(files) != 4:
        return
    ram_width, ram_height = (int(round(value * units)) for value in sizes[RAM])
    file_width, file_height = (int(round(value * units)) for value in sizes[FILE])

    row_y = {ram[1] for ram in rams}
    top_gap = core[3] - (rams[0][1] + ram_height)
    report.check(len(row_y) == 1 and 0 <= top_gap <= 2.16 * units,
                 f"checkpoint SRAMs in one row under the north edge ({top_gap / units:.2f} um below it)")
    orients = [ram[2] for ram in rams]
    report.check(orients == ["FN", "N", "FN", "N"],
                 f"checkpoint pairs mirrored to face each other: {' '.join(orients)}")
    for pair in (0, 2):
        channel = (rams[pair + 1][0] - (rams[pair][0] + ram_width)) / units
        report.check(19.9 <= channel <= 21.0, f"pair {'AB'[pair // 2]} channel {channel:.2f} um (20 um)")

    files_east = all(item[2] == "FN" for item in files)
    report.check(files_east, "payload SRAMs mirrored, pins facing the core logic on the east")
    west = all(item[0] + file_width < core[0] + 0.25 * (core[2] - core[0]) for item in files)
    below = all(item[1] + file_height <= rams[0][1] for item in files)
    report.check(west and below, "payload SRAMs on the west side below the checkpoint row")

    on_grid = all((x - core[0]) % 54 == 0 and (y - core[1]) % 270 == 0 for x, y, *_ in rams + files)
    report.check(on_grid, "macros on the placement grid (0.054 x 0.27 um)")


def touches(box, edge_x, y0, y1, side):
    x0, by0, x1, by1 = box
    lined_up = by0 <= y0 and by1 >= y1
    if side == "east":
        return lined_up and x0 == edge_x and x1 - x0 >= 2000
    return lined_up and x1 == edge_x and x1 - x0 >= 2000


def check_keepouts(report, design, sizes):
    units = design["units"]
    soft = [box for kind, box in design["blockages"] if kind == "soft"]
    partial = [box for kind, box in design["blockages"] if kind == "partial"]
    missing = []
    for master in (RAM, FILE):
        width, height = (int(round(value * units)) for value in sizes[master])
        for x, y, orient, name in macros_of(design, master):
            if orient == "FN":
                found = any(touches(box, x + width, y, y + height, "east") for box in soft)
            else:
                found = any(touches(box, x, y, y + height, "west") for box in soft)
            if not found:
                missing.append(name)
    report.check(not missing, "soft halo on the pin edge of every macro for hold buffers"
                 + (f", missing at {' '.join(missing)}" if missing else ""))

    rams = macros_of(design, RAM)
    ram_width = int(round(sizes[RAM][0] * units))
    fenced = 0
    for pair in (0, 2):
        if len(rams) < pair + 2:
            break
        left = rams[pair][0] + ram_width
        right = rams[pair + 1][0]
        for name, (x0, y0, x1, y1) in design["fences"].items():
            if left <= x0 and x1 <= right and y0 >= rams[pair][1] and design["groups"].get(name, 0) > 0:
                fenced += 1
                break
    report.check(fenced == 2, f"{fenced} of 2 checkpoint channels fenced for their own logic")
    files = macros_of(design, FILE)
    file_width = int(round(sizes[FILE][0] * units))
    capped = any(files and box[0] >= files[0][0] + file_width and box[2] <= max(item[0] for item in files)
                 for box in partial)
    report.check(capped, "payload channel capped by a partial blockage")


EDGES = [
    (r"rn_", "top"), (r"cp_", "bottom"), (r"fr_", "left"), (r"irq_", "left"), (r"ahb_", "right"),
    (r"(clk_core|rst_core_n|test_mode|scan_en)$", "bottom"), (r"(hclk|hresetn)$", "right"),
    (r"scan_(in|out)\[15\]$", "right"), (r"scan_(in|out)\[\d+\]$", "bottom"),
]


def expected_edge(name):
    for pattern, edge in EDGES:
        if re.match(pattern, name):
            return edge
    return None


def pin_edge(at, die):
    x, y = at
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, design, core):
    die = design["die"]
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    wrong_edge = []
    wrong_layer = []
    unknown = []
    for name, pin in sorted(signals.items()):
        edge = expected_edge(name)
        if edge is None:
            unknown.append(name)
            continue
        if pin["at"] is None or pin_edge(pin["at"], die) != edge:
            wrong_edge.append(f"{name} ({pin_edge(pin['at'], die) if pin['at'] else 'unplaced'}, not {edge})")
        layers = set(pin["layers"])
        allowed = VERTICAL if edge in ("top", "bottom") else HORIZONTAL
        if not layers or not layers <= allowed:
            wrong_layer.append(f"{name} on {' '.join(sorted(layers))}")
    for name in wrong_edge:
        print(f"      pin {name} is on the wrong edge")
    report.check(not wrong_edge, f"{len(signals)} signal pins on their edges, {len(wrong_edge)} on the wrong edge")
    report.check(not wrong_layer, "signal pins on M4 to M7 across their edge"
                 + (f", not {wrong_layer[:3]}" if wrong_layer else ""))
    report.check(not unknown, "every signal pin has an edge" + (f", not {unknown[:3]}" if unknown else ""))
    north = sum(1 for name in signals if expected_edge(name) == "top")
    report.check(1300 <= north <= 1360, f"{north} pins on the north edge (about 1,330)")

    # map bits above the pair that holds them
    rams = macros_of(design, RAM)
    if len(rams) == 4:
        spans = [(rams[0][0], rams[1][0] + 33250), (rams[2][0], rams[3][0] + 33250)]
        astray = []
        for name, pin in signals.items():
            match = re.match(r"rn_(ckpt|restore)_map\[(\d+)\]$", name)
            if match and pin["at"]:
                low, high = spans[int(match.group(2)) // 256]
                if not low <= pin["at"][0] <= high:
                    astray.append(name)
        report.check(not astray, "map bits 0-255 above pair A and 256-511 above pair B"
                     + (f", not {astray[:3]}" if astray else ""))

    supply = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    on_m9 = supply and all(pin["layers"] and set(pin["layers"]) == {"M9"} for pin in supply.values())
    report.check(bool(on_m9), f"supply pins {' '.join(sorted(supply))} on M9")


def check_chains(report, design, chains):
    core = [chain for chain in chains if chain["clock"] == "clk_core"]
    fabric = [chain for chain in chains if chain["clock"] == "hclk"]
    report.check(len(chains) == 16 and len(core) == 15 and len(fabric) == 1,
                 f"{len(chains)} chains, {len(core)} on clk_core and {len(fabric)} on hclk")
    lengths = [chain["length"] for chain in core]
    if lengths:
        report.check(max(lengths) - min(lengths) <= 1,
                     f"clk_core chain lengths {min(lengths)} to {max(lengths)}")
    ports = sorted(chain["index"] for chain in chains)
    named = all(chain["scan_in"] == f"scan_in[{chain['index']}]" and chain["scan_out"] == f"scan_out[{chain['index']}]"
                for chain in chains)
    report.check(ports == list(range(16)) and named, "each chain runs from scan_in[i] to scan_out[i]")
    components = design["components"]
    flops = [flop for chain in chains for flop in chain["flops"]]
    counted = all(len(chain["flops"]) == chain["length"] for chain in chains)
    scan = {name for name, (master, *_) in components.items() if master.startswith("SDFH")}
    plain = [name for name, (master, *_) in components.items() if master.startswith("DFFHQN")]
    report.check(counted and set(flops) == scan and len(flops) == len(scan),
                 f"{len(flops)} chained flops, {len(scan)} scan flops placed")
    report.check(not plain, f"{len(plain)} functional flops left unswapped")


def check_settings(report, settings, design):
    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        value = settings.get(key, "")
        match = re.match(r"^(M\d)-(M\d)$", value)
        inside = bool(match) and {match.group(1), match.group(2)} <= SIGNAL_LAYERS
        report.check(inside, f"{key} = {value or 'unset'} within M1 to M7")


def apply_patch(design, path):
    with open(path) as stream:
        patch = read_pins(stream.read())
    for name, pin in patch.items():
        design["pins"][name] = pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--patch")
    arguments = parser.parse_args()

    report = Report()
    try:
        sizes = read_lef_sizes(arguments.lefs)
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        if arguments.patch:
            apply_patch(placed, arguments.patch)
        chains = read_chains(arguments.chains)
        settings = read_settings(arguments.settings)
        for design, path in ((floorplan, arguments.floorplan), (placed, arguments.placed)):
            if not design["die"] or not design["rows"] or not design["components"] or not design["pins"]:
                raise ValueError(f"{path} lacks the die, rows, components or pins")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  cannot run: {error}")
        return 1

    core = check_outline(report, floorplan, sizes)
    check_macros(report, floorplan, core, sizes)
    check_keepouts(report, floorplan, sizes)
    check_pins(report, placed, core)
    check_chains(report, placed, chains)
    check_settings(report, settings, placed)
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
