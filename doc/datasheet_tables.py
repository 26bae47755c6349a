#!/usr/bin/env python3
# ==============================================================================
#  datasheet_tables.py             datasheet tables from the correlation checks
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import textwrap

# ------------------------------------------------------------------------------
#  Stages of the margin table
# ------------------------------------------------------------------------------

# Table row, then the names the flow's margins and the check may give it
STAGES = [
    ("synthesis", ["synthesis", "synth"]),
    ("placement", ["place", "placement"]),
    ("clock tree", ["cts"]),
    ("global routing", ["global_route"]),
    ("ECO", ["eco"]),
]

# Rows that the release run fills while their stage is not yet measured
RELEASE_ROWS = {"synthesis", "placement"}

# The ECO stage repairs on the extracted parasitics of the finished block
ECO_NOTE = "repairs on extracted wires"

# Pins of the SRAM instances, whose views are typical only
SRAM_PIN = re.compile(r"\.u_sram\.u_macro/")


class TableError(Exception):
    pass


def read_lines(path, what):
    if not os.path.isfile(path):
        raise TableError(f"no {what} {path}")
    with open(path) as stream:
        return stream.read().splitlines()


# reStructuredText simple table
def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, width=76, break_on_hyphens=False)


def banner(name, generator_line):
    return [
        ".. " + "=" * 76,
        "..  " + f"{name:<31}" + "datasheet table, generated",
        ".. " + "=" * 76,
        "",
        *textwrap.wrap(f"Written by {generator_line}. Do not edit by hand.", width=76,
                       initial_indent=".. ", subsequent_indent="   "),
        "",
    ]


# The table names the commit of the values it shows, so they must be committed
def last_commit(path):
    try:
        changed = subprocess.run(["git", "status", "--porcelain", "--", path],
                                 capture_output=True, text=True, check=True)
        result = subprocess.run(["git", "log", "-1", "--format=%h", "--", path],
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise TableError(f"cannot read the history of {path}: {error}")
    if changed.stdout.strip():
        raise TableError(f"{path} has changes that are not committed")
    commit = result.stdout.strip()
    if not commit:
        raise TableError(f"{path} has no commit")
    return commit


# ------------------------------------------------------------------------------
#  Layer RC
# ------------------------------------------------------------------------------

def read_layer_rc(path):
    values = {}
    for line in read_lines(path, "layer RC table"):
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            layer, kohms, femtofarads = match.groups()
            values[layer] = (float(kohms) * 1000.0, float(femtofarads))
    if not values:
        raise TableError(f"{path} sets no layer")
    return values


def read_rc_log(path):
    lines = read_lines(path, "layer RC check log")
    rows = []
    wire = None
    worst = None
    verdict = None
    header_seen = False
    number = r"([-+]?\d+(?:\.\d+)?)"
    for line in lines:
        if re.match(r"^layer\s+share\s+est fF", line):
            header_seen = True
            continue
        match = re.match(r"^(\d+) routed nets, (\d+) um of wire$", line)
        if match:
            wire = (int(match.group(1)), int(match.group(2)))
            continue
        match = re.match(r"^FIGURE rc_error_max_pct (\S+)$", line)
        if match:
            worst = float(match.group(1))
            continue
        if line.startswith(("PASS ", "FAIL ")):
            verdict = line
            continue
        if not header_seen or not re.match(r"^M\d+\s", line):
            continue
        match = re.match(rf"^(M\d+)\s+{number}%\s+{number}\s+{number}\s+{number}%\s+{number}\s+{number}\s+{number}%$",
                         line)
        if not match:
            raise TableError(f"unread line in {path}: {line}")
        layer, share, est_c, ext_c, error_c, est_d, ext_d, error_d = match.groups()
        rows.append((layer, float(share), float(est_c), float(ext_c), float(error_c),
                     float(est_d), float(ext_d), float(error_d)))
    if not header_seen or not rows:
        raise TableError(f"{path} holds no layer comparison")
    if wire is None:
        raise TableError(f"{path} gives no count of routed nets")
    if worst is None:
        raise TableError(f"{path} gives no largest error")
    if verdict is None:
        raise TableError(f"{path} has no verdict")
    return rows, wire, worst, verdict


def layer_rc_include(options, name):
    values = read_layer_rc(options.layer_rc)
    rows, (nets, length), worst, verdict = read_rc_log(options.rc_log)
    commit = last_commit(options.layer_rc)

    lines = banner(name, "doc/datasheet_tables.py from the layer RC table and the layer RC check")
    lines += paragraph(f"The values of the flow's table (``{options.layer_rc}``, as committed in "
                       f"``{commit}``) are given in the table below, per um of wire.") + [""]
    lines += table(["Layer", "Resistance (ohm/um)", "Capacitance (fF/um)"],
                   [[layer, f"{ohms:.2f}", f"{femtofarads:.4f}"]
                    for layer, (ohms, femtofarads) in sorted(values.items(), key=lambda item: int(item[0][1:]))])
    lines += [""] + paragraph(
        f"The comparison of the {options.run} is given in the table below. It extracted {nets:,} routed "
        f"nets with {length:,} um of wire. Capacitance is summed over the signal wires of each layer, and "
        "the RC delay is the sum of each wire segment's resistance times its capacitance, halved. The error "
        "is the table's estimate against extraction.") + [""]
    body = []
    for layer, share, est_c, ext_c, error_c, est_d, ext_d, error_d in rows:
        body.append([layer, f"{share:.1f}", f"{est_c / 1000:,.2f}", f"{ext_c / 1000:,.2f}", f"{error_c:+.1f}",
                     f"{est_d / 1000:,.1f}", f"{ext_d / 1000:,.1f}", f"{error_d:+.1f}"])
    lines += table(["Layer", "Wire (%)", "C est (pF)", "C ext (pF)", "C error (%)",
                    "RC est (ps)", "RC ext (ps)", "RC error (%)"], body)
    outcome = "passed" if verdict.startswith("PASS") else "failed"
    lines += [""] + paragraph(
        f"The largest error is {worst:.2f}%, and the check {outcome} against its limit of "
        f"{options.rc_limit}% on every layer that carries at least {options.rc_share}% of the wire.")
    return lines


# ------------------------------------------------------------------------------
#  Stage margins
# ------------------------------------------------------------------------------

# Setup and hold margin of each stage, read by the flow's own procedures
def read_margins(path):
    script = (
        "source [lindex $argv 0]\n"
        "foreach stage [lrange $argv 1 end] {\n"
        "  if {![catch {setup_margin $stage} setup] && ![catch {hold_margin $stage} hold]} {\n"
        "    puts \"$stage $setup $hold\"\n"
        "  }\n"
        "}\n"
    )
    names = [alias for _, aliases in STAGES for alias in aliases]
    if not os.path.isfile(path):
        raise TableError(f"no margin file {path}")
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", path, *names], input=script,
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise TableError(f"cannot read the margins of {path}: {error}")
    margins = {}
    for line in result.stdout.splitlines():
        stage, setup, hold = line.split()
        # A stage that repairs no hold gives its hold margin as "-"
        margins[stage] = (float(setup), None if hold == "-" else float(hold))
    if not margins:
        raise TableError(f"{path} gives no stage margin")
    return margins


def read_margin_log(path):
    lines = read_lines(path, "margin check log")
    stages = {}
    verdict = None
    header_seen = False
    for line in lines:
        if re.match(r"^stage\s+endpoints\s+unmatched", line):
            header_seen = True
            continue
        if line.startswith(("PASS ", "FAIL ")):
            verdict = line
            continue
        if not header_seen or line.startswith(("  escape", "FIGURE")) or not line.strip():
            continue
        match = re.match(r"^(\S+)\s+(\d+)\s+(\d+)\s+([-+]?\d+(?:\.\d+)?)\s+([-+]?\d+(?:\.\d+)?) ps\s+(\d+)\s+(\S+)$",
                         line)
        if not match:
            raise TableError(f"unread line in {path}: {line}")
        stage, endpoints, unmatched, margin, loss, escapes, endpoint = match.groups()
        stages[stage] = (int(endpoints), int(unmatched), float(margin), float(loss), int(escapes), endpoint)
    if not header_seen or not stages:
        raise TableError(f"{path} holds no stage comparison")
    if verdict is None:
        raise TableError(f"{path} has no verdict")
    known = {alias for _, aliases in STAGES for alias in aliases}
    for stage in stages:
        if stage not in known:
            raise TableError(f"{path} names a stage that the table has no row for: {stage}")
    return stages, verdict


def margins_include(options, name):
    margins = read_margins(options.margins)
    measured, verdict = read_margin_log(options.margin_log)

    lines = banner(name, "doc/datasheet_tables.py from the flow's margins and the margin check")
    lines += paragraph(
        f"The margins of ``{options.margins}`` and the comparison of the {options.run} are given in the "
        "table below. The worst loss is the largest fall in an endpoint's setup slack from the stage to "
        "extraction, and an escape is an endpoint that meets the stage's setup margin but fails setup "
        "after extraction.") + [""]
    body = []
    notes = []
    for row, aliases in STAGES:
        margin = next((margins[alias] for alias in aliases if alias in margins), None)
        result = next((measured[alias] for alias in aliases if alias in measured), None)
        setup = f"{margin[0]:g}" if margin else "none"
        hold = f"{margin[1]:g}" if margin and margin[1] is not None else "none"
        if result:
            endpoints, _, _, loss, escapes, endpoint = result
            note = ""
            if SRAM_PIN.search(endpoint):
                note = "estimate, ends at an SRAM"
                notes.append(row)
            body.append([row, setup, hold, f"{endpoints:,}", f"{loss:.1f}", str(escapes), note])
        elif row in RELEASE_ROWS:
            body.append([row, "", "", "", "", "", "renewed by the release run"])
        elif row == "ECO":
            body.append([row, setup, hold, "", "", "", ECO_NOTE])
        else:
            raise TableError(f"{options.margin_log} has no result for stage {row}")
    lines += table(["Stage", "Setup (ps)", "Hold (ps)", "Endpoints", "Worst loss (ps)", "Escapes", "Note"], body)

    worst_rows = [(row, measured[alias][5]) for row, aliases in STAGES for alias in aliases if alias in measured]
    lines += [""] + paragraph("The endpoint of the worst loss at each measured stage is given in the table below.")
    lines += [""]
    lines += table(["Stage", "Endpoint"], [[row, f"``{endpoint}``"] for row, endpoint in worst_rows])
    outcome = "passed" if verdict.startswith("PASS") else "failed"
    last = [row for row, _ in worst_rows][-1]
    text = f"The check {outcome}, judged at the last measured stage ({last})."
    if notes:
        text += " A loss marked as an estimate ends at an SRAM, whose timing views are typical only."
    lines += [""] + paragraph(text)
    return lines


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--rc-log", required=True)
    parser.add_argument("--rc-limit", required=True)
    parser.add_argument("--rc-share", required=True)
    parser.add_argument("--margins", required=True)
    parser.add_argument("--margin-log", required=True)
    parser.add_argument("--out-dir", required=True)
    options = parser.parse_args()
    if not options.run.strip():
        print("datasheet_tables: name the run that made the figures", file=sys.stderr)
        return 1

    outputs = {"datasheet_layer_rc.inc": layer_rc_include, "datasheet_margins.inc": margins_include}
    try:
        texts = {name: "\n".join(build(options, name)) + "\n" for name, build in outputs.items()}
    except TableError as error:
        print(f"datasheet_tables: {error}", file=sys.stderr)
        return 1
    for name, text in texts.items():
        path = os.path.join(options.out_dir, name)
        with open(path, "w") as stream:
            stream.write(text)
        print(f"wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
