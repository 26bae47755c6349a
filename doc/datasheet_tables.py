#!/usr/bin/env python3
# ==============================================================================
#  datasheet_tables.py             datasheet tables from the correlation checks
# ==============================================================================

import argparse
import collections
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

# Rule of the margins, as the margin check applies it
RULE_ALL_ENDPOINTS = "global routing"
NEAR_PS            = 200.0
RULE_PERCENTILE    = 98
TOLERANCE_PS       = 10.0
TOLERANCE_SHARE    = 0.1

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

NUMBER = r"([-+]?\d+(?:\.\d+)?)"


def by_layer(values):
    return sorted(values.items(), key=lambda item: int(item[0][1:]))


# Wires in ohm and fF per um, vias in ohm per via
def read_layer_rc(path):
    layers = {}
    vias = {}
    for line in read_lines(path, "layer RC table"):
        if not re.match(r"\s*set_layer_rc\s", line):
            continue
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(M\d+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$", line)
        if match:
            layer, kohms, femtofarads = match.groups()
            layers[layer] = (float(kohms) * 1000.0, float(femtofarads))
            continue
        match = re.match(r"\s*set_layer_rc\s+-via\s+(V\d+)\s+-resistance\s+(\S+)\s*$", line)
        if match:
            via, kohms = match.groups()
            vias[via] = float(kohms) * 1000.0
            continue
        raise TableError(f"unread line in {path}: {line}")
    if not layers:
        raise TableError(f"{path} sets no layer")
    if not vias:
        raise TableError(f"{path} sets no via")
    return layers, vias


# A rounded error of -0.0 is shown as +0.0
def signed(value):
    return f"{value + 0.0:+.1f}"


def names(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def read_rc_log(path, options):
    lines = read_lines(path, "layer RC check log")
    layers = []
    vias = []
    wire = None
    share = None
    figures = {}
    verdict = None
    section = None
    for line in lines:
        if re.match(r"^layer\s+share\s+est fF\s+ext fF\s+C err\s+est fs\s+ext fs\s+RC err$", line):
            section = "layers"
            continue
        if re.match(r"^cut\s+vias\s+est ohm\s+ext ohm\s+R err$", line):
            section = "vias"
            continue
        match = re.match(r"^(\d+) routed nets, (\d+) um of wire$", line)
        if match:
            wire = (int(match.group(1)), int(match.group(2)))
            continue
        match = re.match(r"^FIGURE (rc_error_max_pct|via_error_max_pct) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
            section = None
            continue
        if line.startswith(("PASS ", "FAIL ")):
            verdict = line
            section = None
            continue

        # Every line of the two comparisons must be read
        if section == "layers":
            match = re.match(rf"^layers under {NUMBER}% of the wire are not judged$", line)
            if match:
                share = float(match.group(1))
                continue
            match = re.match(rf"^(M\d+)\s+{NUMBER}%\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}%"
                             rf"\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}%$", line)
            if not match:
                raise TableError(f"unread line in {path}: {line}")
            layers.append((match.group(1), *map(float, match.groups()[1:])))
        elif section == "vias":
            match = re.match(rf"^(V\d+)\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}%$", line)
            if not match:
                raise TableError(f"unread line in {path}: {line}")
            via, count, estimate, extracted, error = match.groups()
            vias.append((via, int(count), float(estimate), float(extracted), float(error)))

    if not layers:
        raise TableError(f"{path} holds no layer comparison")
    if not vias:
        raise TableError(f"{path} holds no via comparison")
    if wire is None:
        raise TableError(f"{path} gives no count of routed nets")
    for figure in ("rc_error_max_pct", "via_error_max_pct"):
        if figure not in figures:
            raise TableError(f"{path} gives no {figure}")
    if share is None or share != float(options.rc_share):
        raise TableError(f"{path} does not judge the layers from {options.rc_share}% of the wire")
    if verdict is None:
        raise TableError(f"{path} has no verdict")

    # The verdict names the limit and the layers and vias that missed it
    limit = float(options.rc_limit)
    match = re.match(rf"^PASS  capacitance and RC delay within {NUMBER}% on .+, via resistance on .+$", verdict)
    if match:
        misses = []
    else:
        match = re.match(rf"^FAIL  estimate off extraction by more than {NUMBER}% on (.+)$", verdict)
        if not match:
            raise TableError(f"{path} did not compare: {verdict}")
        misses = match.group(2).split(", ")
        unknown = set(misses) - {row[0] for row in layers + vias}
        if unknown:
            raise TableError(f"{path} fails on {', '.join(sorted(unknown))}, which it does not list")
    if float(match.group(1)) != limit:
        raise TableError(f"{path} was judged against {match.group(1)}%, not {options.rc_limit}%")
    return layers, vias, wire, figures, misses


def layer_rc_include(options, name):
    table_layers, table_vias = read_layer_rc(options.layer_rc)
    layers, vias, (nets, length), figures, misses = read_rc_log(options.rc_log, options)
    for via, _, estimate, _, _ in vias:
        if via not in table_vias or abs(table_vias[via] - estimate) > 0.005:
            raise TableError(f"{options.rc_log} was not compared with the via values of {options.layer_rc}")
    commit = last_commit(options.layer_rc)
    limit = f"{float(options.rc_limit):g}%"
    share = f"{float(options.rc_share):g}%"

    lines = banner(name, "doc/datasheet_tables.py from the layer RC table and the layer RC check")

    # Values of the table
    lines += paragraph(f"The wire values of the flow's table (``{options.layer_rc}``, as committed in "
                       f"``{commit}``) are given in the table below, per um of wire.") + [""]
    lines += table(["Layer", "Resistance (ohm/um)", "Capacitance (fF/um)"],
                   [[layer, f"{ohms:.2f}", f"{femtofarads:.4f}"]
                    for layer, (ohms, femtofarads) in by_layer(table_layers)])
    lines += [""] + paragraph(
        "The via values of the same table are given in the table below. Each is the mean extracted "
        "resistance of one via of its cut, with the platform's via resistance.") + [""]
    lines += table(["Via", "Resistance (ohm)"],
                   [[via, f"{ohms:.2f}"] for via, ohms in by_layer(table_vias)])

    # Wires against extraction
    lines += [""] + paragraph(
        f"The comparison of the {options.run} is given in the table below. It extracted {nets:,} routed "
        f"nets with {length:,} um of wire, with the platform's via resistance. Capacitance is summed over "
        "the signal wires of each layer, and the RC delay is the sum of each wire segment's resistance "
        "times its capacitance, halved. The error is the table's estimate against extraction.") + [""]
    body = []
    for layer, wire_share, est_c, ext_c, error_c, est_d, ext_d, error_d in layers:
        body.append([layer, f"{wire_share:.1f}", f"{est_c / 1000:,.2f}", f"{ext_c / 1000:,.2f}", signed(error_c),
                     f"{est_d / 1000:,.1f}", f"{ext_d / 1000:,.1f}", signed(error_d)])
    lines += table(["Layer", "Wire (%)", "C est (pF)", "C ext (pF)", "C error (%)",
                    "RC est (ps)", "RC ext (ps)", "RC error (%)"], body)

    # Vias against extraction
    lines += [""] + paragraph(
        "The vias of the same run are compared in the table below. The extracted resistance is the mean "
        "over every via of the cut in the signal and clock nets, and the error is the table's value "
        "against it.") + [""]
    lines += table(["Via", "Vias", "R est (ohm)", "R ext (ohm)", "R error (%)"],
                   [[via, f"{count:,}", f"{estimate:.2f}", f"{extracted:.2f}", signed(error)]
                    for via, count, estimate, extracted, error in vias])

    # Verdict
    text = (f"The largest error is {figures['rc_error_max_pct']:.2f}% on the layers and "
            f"{figures['via_error_max_pct']:.2f}% on the vias.")
    missed_layers = [layer for layer in misses if layer.startswith("M")]
    missed_vias = [via for via in misses if via.startswith("V")]
    if not misses:
        text += (f" The check passed, with every layer that carries at least {share} of the wire and "
                 f"every via within its limit of {limit}.")
    else:
        text += f" The check failed, with the estimate more than {limit} off extraction on {names(misses)}."
        if not missed_layers:
            text += f" Every layer that carries at least {share} of the wire lies within the limit."
        if not missed_vias:
            text += " Every via lies within the limit."
    lines += [""] + paragraph(text)
    return lines


# ------------------------------------------------------------------------------
#  Stage margins
# ------------------------------------------------------------------------------

# Margin, repair aim and hold margin of each stage, read by the flow's own
# procedures
def read_margins(path):
    script = (
        "source [lindex $argv 0]\n"
        "foreach stage [lrange $argv 1 end] {\n"
        "  if {![catch {correlation_margin $stage} margin] && ![catch {setup_margin $stage} aim]\n"
        "      && ![catch {hold_margin $stage} hold]} {\n"
        "    puts \"$stage $margin $aim $hold\"\n"
        "  }\n"
        "}\n"
    )
    stages = [alias for _, aliases in STAGES for alias in aliases]
    if not os.path.isfile(path):
        raise TableError(f"no margin file {path}")
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", path, *stages], input=script,
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise TableError(f"cannot read the margins of {path}: {error}")
    margins = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) != 4:
            raise TableError(f"unread margin of {path}: {line}")
        stage, margin, aim, hold = fields
        # A stage that repairs no hold gives its hold margin as "-"
        margins[stage] = (float(margin), float(aim), None if hold == "-" else float(hold))
    if not margins:
        raise TableError(f"{path} gives no stage margin")
    return margins


StageResult = collections.namedtuple(
    "StageResult", "endpoints unmatched margin loss rule_loss counted settled escapes endpoint rule_endpoint")


def tolerance(margin):
    return max(TOLERANCE_PS, TOLERANCE_SHARE * margin)


def read_margin_log(path, margins, margin_file):
    lines = read_lines(path, "margin check log")
    stages = {}
    escapes_figure = None
    verdict = None
    header_seen = False
    for line in lines:
        if re.match(r"^stage\s+endpoints\s+unmatched\s+margin ps\s+worst loss\s+rule loss\s+counted\s+settled"
                    r"\s+escapes\s+endpoint of the worst loss, of the rule loss$", line):
            header_seen = True
            continue
        if line.startswith(("PASS ", "FAIL ")):
            verdict = line
            continue
        if not header_seen or not line.strip():
            continue
        if re.match(rf"^  escape \S+\s+{NUMBER} ps at \S+,\s+{NUMBER} ps extracted$", line):
            continue
        match = re.match(rf"^FIGURE (\S+) {NUMBER}$", line)
        if match:
            if match.group(1) == "margin_escapes":
                escapes_figure = int(float(match.group(2)))
            continue
        match = re.match(rf"^(\S+)\s+(\d+)\s+(\d+)\s+{NUMBER}\s+{NUMBER} ps\s+{NUMBER} ps\s+(\d+)\s+(yes|no)"
                         r"\s+(\d+)\s+(\S+), (\S+)$", line)
        if not match:
            raise TableError(f"unread line in {path}: {line}")
        (stage, endpoints, unmatched, margin, loss, rule_loss, counted, settled, escapes, endpoint,
         rule_endpoint) = match.groups()
        stages[stage] = StageResult(int(endpoints), int(unmatched), float(margin), float(loss), float(rule_loss),
                                    int(counted), settled == "yes", int(escapes), endpoint, rule_endpoint)
    if not header_seen or not stages:
        raise TableError(f"{path} holds no stage comparison")
    if verdict is None:
        raise TableError(f"{path} has no verdict")
    known = {alias for _, aliases in STAGES for alias in aliases}
    for stage, result in stages.items():
        if stage not in known:
            raise TableError(f"{path} names a stage that the table has no row for: {stage}")
        if stage not in margins or margins[stage][0] != result.margin:
            raise TableError(f"{path} holds {stage} to {result.margin:g} ps, not to its margin in {margin_file}")
        # The log rounds the loss to 0.1 ps, so only a clear disagreement counts
        distance = abs(result.rule_loss - result.margin) - tolerance(result.margin)
        if (result.settled and distance > 0.05) or (not result.settled and distance < -0.05):
            raise TableError(f"{path} judges {stage} settled or not by another tolerance than "
                             f"{TOLERANCE_SHARE:.0%} or {TOLERANCE_PS:g} ps")

    # The verdict must agree with the rows
    escapes = sum(result.escapes for result in stages.values())
    unsettled = [stage for stage, result in stages.items() if not result.settled]
    if escapes_figure != escapes:
        raise TableError(f"{path} counts {escapes_figure} escapes against {escapes} in its rows")
    if verdict.startswith("PASS "):
        if escapes or unsettled:
            raise TableError(f"{path} passes with escapes or an unsettled margin: {verdict}")
    else:
        reasons = []
        if escapes:
            reasons.append(f"{escapes} endpoints that meet their stage's margin fail setup after extraction")
        if unsettled:
            reasons.append(f"the rule's losses of {', '.join(unsettled)} lie outside the tolerance of their margins")
        if verdict != "FAIL  " + "; ".join(reasons):
            raise TableError(f"{path} has a verdict that its rows do not give: {verdict}")
    return stages


def margins_include(options, name):
    margins = read_margins(options.margins)
    measured = read_margin_log(options.margin_log, margins, options.margins)

    # Rows in table order, with the margins and the result of each
    rows = []
    for row, aliases in STAGES:
        margin = next((margins[alias] for alias in aliases if alias in margins), None)
        result = next((measured[alias] for alias in aliases if alias in measured), None)
        if result is None and row != "ECO":
            raise TableError(f"{options.margin_log} has no result for stage {row}")
        if margin is None:
            raise TableError(f"{options.margins} gives no margin for stage {row}")
        rows.append((row, margin, result))

    lines = banner(name, "doc/datasheet_tables.py from the flow's margins and the margin check")
    targets = {aim - margin for _, (margin, aim, _), _ in rows if aim != margin}
    alone = [row for row, (margin, aim, _), _ in rows if aim == margin]
    if len(targets) == 1:
        aim_text = f"Each stage's repair aims at its margin plus the setup target of {targets.pop():g} ps"
        aim_text += f", except the {names(alone)} stage, which aims at its margin alone." if alone else "."
    else:
        aim_text = "The repair aim of each stage is given beside its margin."
    lines += paragraph(
        f"The margins of ``{options.margins}`` and the comparison of the {options.run} are given in the "
        f"table below. {aim_text} The worst loss is the largest fall in an endpoint's setup slack from "
        "the stage to extraction, and an escape is an endpoint that meets the stage's margin but fails "
        "setup after extraction.") + [""]
    near = [row for row, _, result in rows if result is not None and row != RULE_ALL_ENDPOINTS]
    lines += paragraph(
        "By the rule of \"Commit unit: specification\", section 10.2, the rule loss is the worst loss of "
        f"every endpoint at {RULE_ALL_ENDPOINTS}, and at the {names(near)} stages the {RULE_PERCENTILE}th "
        f"percentile of the losses of the endpoints left with less than {NEAR_PS:g} ps after extraction "
        "whose worst path holds logic and no hold buffer (counted). A margin has settled when its rule loss "
        f"lies within {TOLERANCE_SHARE:.0%} or {TOLERANCE_PS:g} ps of it, whichever is larger.") + [""]

    body = []
    notes = []
    for row, (margin, aim, hold), result in rows:
        cells = [row, f"{margin:g}", f"{aim:g}", "none" if hold is None else f"{hold:g}"]
        if result is None:
            body.append(cells + ["", "", "", "", "", "", ECO_NOTE])
            continue
        note = ""
        if SRAM_PIN.search(result.endpoint):
            note = "estimate, ends at an SRAM"
            notes.append(row)
        body.append(cells + [f"{result.endpoints:,}", f"{result.loss:.1f}", f"{result.rule_loss:.1f}",
                             f"{result.counted:,}", "yes" if result.settled else "no", str(result.escapes), note])
    lines += table(["Stage", "Setup margin (ps)", "Repair aim (ps)", "Hold margin (ps)", "Endpoints",
                    "Worst loss (ps)", "Rule loss (ps)", "Counted", "Settled", "Escapes", "Note"], body)

    measured_rows = [(row, result) for row, _, result in rows if result is not None]
    lines += [""] + paragraph("The endpoints of the worst loss and of the rule loss at each measured stage "
                              "are given in the table below.")
    lines += [""]
    lines += table(["Stage", "Endpoint of the worst loss", "Endpoint of the rule loss"],
                   [[row, f"``{result.endpoint}``", f"``{result.rule_endpoint}``"] for row, result in measured_rows])

    # Verdict, on escapes and settling at every measured stage
    escapes = [(row, result.escapes) for row, result in measured_rows if result.escapes]
    unsettled = [row for row, result in measured_rows if not result.settled]
    outcome = "failed" if escapes or unsettled else "passed"
    text = f"The check {outcome}, judged at every measured stage."
    if not escapes:
        text += " No endpoint that meets its stage's margin fails setup after extraction."
    elif sum(count for _, count in escapes) == 1:
        text += f" An endpoint that meets its stage's margin fails setup after extraction at {escapes[0][0]}."
    else:
        text += (" Endpoints that meet their stage's margin fail setup after extraction, "
                 f"{names(f'{count} at {row}' for row, count in escapes)}.")
    if not unsettled:
        text += " The rule loss of every stage lies within the tolerance of its margin, so the margins have settled."
    elif len(unsettled) == 1:
        text += (f" The rule loss of {unsettled[0]} lies outside the tolerance of its margin, so that margin "
                 "has not settled.")
    else:
        text += (f" The rule losses of {names(unsettled)} lie outside the tolerances of their margins, so those "
                 "margins have not settled.")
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
