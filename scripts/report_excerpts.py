#!/usr/bin/env python3
# ============================================================================
# report_excerpts.py : sign-off report excerpts of a routed run
# ============================================================================
"""Write the worst paths, slack, slew, capacitance, IR and verdict of a
sign-off run as a reStructuredText run record.

Usage: report_excerpts.py --signoff DIR --build DIR --run NAME --commit HASH --out FILE
"""

import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
import tempfile
import textwrap

MODES = ("func", "mbist", "shift")
CORNERS = ("SS", "FF", "TT")
CHECKS = ("setup", "hold")
RAILS = ("VDD", "VSS")
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
KEPT_CELLS = 2
WIDTH = 100

# Reports print four decimals, so a path slack and its figure may differ by half of the last digit.
SLACK_TOLERANCE_NS = 0.00006
DROP_TOLERANCE_MV = 0.05


class InputError(Exception):
    pass


def shown(path):
    full = os.path.abspath(path)
    if full.startswith(REPOSITORY + os.sep):
        return os.path.relpath(full, REPOSITORY)
    return full


def fail(path, message):
    raise InputError(f"{shown(path)}: {message}")


def read_lines(path):
    try:
        with open(path, encoding="utf-8") as stream:
            return stream.read().splitlines()
    except OSError as error:
        fail(path, f"cannot be read ({error.strerror})")


def number(text, path, where):
    try:
        value = float(text)
    except ValueError:
        fail(path, f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(path, f"{where}: '{text}' is not a finite number")
    return value


def code(text):
    return f"``{text}``"


def inline(text):
    """Quote the names in a sentence of the sign-off report, whose '$_' and '_/' read as markup."""
    words = []
    for word in text.split(" "):
        match = re.match(r"^([(]?)(.*?)([,;:)]*)$", word)
        lead, core, tail = match.groups()
        if re.search(r"[_$*|`\[\\]", core):
            core = code(core)
        words.append(lead + core + tail)
    return " ".join(words)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule, *[line(row) for row in rows], rule]


def literal(lines):
    return ["::", ""] + ["    " + line if line else "" for line in lines]


# ----------------------------------------------------------------------------
# Sign-off report
# ----------------------------------------------------------------------------

def load_report(path):
    try:
        with open(path, encoding="utf-8") as stream:
            report = json.load(stream)
    except OSError as error:
        fail(path, f"cannot be read ({error.strerror})")
    except json.JSONDecodeError as error:
        fail(path, f"is not JSON ({error.msg}, line {error.lineno})")
    if not isinstance(report, dict):
        fail(path, "holds no object")
    for key, kind in (("verdict", str), ("figures", dict), ("checks", dict), ("inputs", dict)):
        if not isinstance(report.get(key), kind):
            fail(path, f"has no '{key}' {kind.__name__}")
    return report


def figure(report, name, path):
    value = report["figures"].get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(path, f"has no numeric figure '{name}'")
    return float(value)


def failed_checks(report, path):
    counts = {}
    rows = []
    for name, check in report["checks"].items():
        if not isinstance(check, dict) or not isinstance(check.get("status"), str):
            fail(path, f"check '{name}' has no status")
        items = check.get("items", [])
        if not isinstance(items, list):
            fail(path, f"check '{name}' has no item list")
        counts[check["status"]] = counts.get(check["status"], 0) + 1
        if check["status"] != "fail":
            continue
        missed = [item for item in items if isinstance(item, dict) and item.get("status") == "fail"]
        if not missed:
            rows.append((name, "(check)", "no", "no item failed"))
        for item in missed:
            if not isinstance(item.get("name"), str) or not isinstance(item.get("text"), str):
                fail(path, f"a failed item of check '{name}' has no name or text")
            pending = "yes" if item.get("pending") else "no"
            rows.append((name, item["name"], pending, item["text"]))
    if not counts:
        fail(path, "lists no check")
    return counts, rows


def matching_database(report, report_path, build):
    """Hash the build's final database against the one sign-off read."""
    entries = [digest for name, digest in report["inputs"].items() if name.endswith("/final.odb")]
    if len(entries) != 1:
        fail(report_path, "does not list exactly one final.odb among its inputs")
    database = os.path.join(build, "final.odb")
    hasher = hashlib.sha256()
    try:
        with open(database, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
    except OSError as error:
        fail(database, f"cannot be read ({error.strerror})")
    if hasher.hexdigest() != entries[0]:
        fail(database, f"is not the database that {shown(report_path)} signed off (SHA-256 differs)")
    return database


# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------

def header_field(block, key, path, index):
    for position, line in enumerate(block):
        if line.startswith(key + ":"):
            text = line[len(key) + 1:].strip()
            for follow in block[position + 1:]:
                if not follow.startswith(" ") or not follow.strip():
                    break
                text += " " + follow.strip()
            if not text:
                fail(path, f"path {index} has an empty '{key}' line")
            return text
    fail(path, f"path {index} has no '{key}' line")


def table_row(line, width, path, line_number):
    fields = line[:width].split()
    for field in fields:
        number(field, path, f"line {line_number}")
    description = line[width:].strip()
    if not fields or not description:
        fail(path, f"line {line_number} is not a path line")
    if description[:2] in ("^ ", "v "):
        description = description[2:]
    return {"text": line.rstrip(), "cell": len(fields) == 5, "description": description,
            "pin": description.split()[0]}


def parse_path(block, first_line, index, path):
    start = header_field(block, "Startpoint", path, index)
    end = header_field(block, "Endpoint", path, index)
    group = header_field(block, "Path Group", path, index)

    columns = [position for position, line in enumerate(block)
               if re.match(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description\s*$", line)]
    if len(columns) != 1:
        fail(path, f"path {index} has no column header (Fanout Cap Slew Delay Time Description)")
    column_line = block[columns[0]]
    width = column_line.index("Time") + len("Time")

    rows = []
    for position in range(columns[0] + 1, len(block)):
        line = block[position]
        if not line.strip() or re.match(r"^-+$", line):
            rows.append(None)
            continue
        rows.append(table_row(line, width, path, first_line + position))

    def find(label, after=0):
        for position in range(after, len(rows)):
            if rows[position] and rows[position]["description"] == label:
                return position
        fail(path, f"path {index} has no '{label}' line")

    arrival = find("data arrival time")
    required = find("data required time", arrival + 1)
    slacks = [row for row in rows if row and re.match(r"^slack \((MET|VIOLATED)\)$", row["description"])]
    if len(slacks) != 1:
        fail(path, f"path {index} has {len(slacks)} slack lines, not one")
    slack = float(slacks[0]["text"][:width])

    launch = [row for row in rows[:arrival] if row]
    name = start.split()[0]
    if "(input port" in start:
        split = next((position for position, row in enumerate(launch)
                      if row["description"] == "input external delay"), None)
    else:
        split = next((position + 1 for position, row in enumerate(launch)
                      if row["pin"].startswith(name + "/")), None)
    if split is None:
        fail(path, f"path {index} has no launch clock pin of {name}")
    clock, data = launch[:split], launch[split:]
    if not data:
        fail(path, f"path {index} has no data path lines")

    cells = [position for position, row in enumerate(data) if row["cell"]]
    dropped = len(cells) - 2 * KEPT_CELLS
    if dropped > 0:
        first, last = cells[KEPT_CELLS], cells[-KEPT_CELLS - 1]
        marker = " " * width + f"   ... {dropped} cells left out ..."
        data = data[:first] + [{"text": marker}] + data[last + 1:]

    capture = [row for row in rows[arrival + 1:required + 1] if row]
    text = [f"Startpoint: {start}", f"Endpoint: {end}", f"Path Group: {group}", "",
            column_line.rstrip()]
    text += [row["text"] for row in clock + data + [rows[arrival]]]
    text += [""] + [row["text"] for row in capture] + [slacks[0]["text"]]
    return {"start": name, "end": end.split()[0], "group": group, "slack": slack, "text": text}


def worst_path(path):
    lines = read_lines(path)
    starts = [position for position, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        fail(path, "holds no path")
    paths = []
    for index, (first, after) in enumerate(zip(starts, starts[1:] + [len(lines)]), 1):
        paths.append(parse_path(lines[first:after], first + 1, index, path))
    worst = min(range(len(paths)), key=lambda position: paths[position]["slack"])
    return dict(paths[worst], index=worst + 1, count=len(paths))


def limit_report(path, quantity):
    lines = read_lines(path)
    rows = []
    for line_number, line in enumerate(lines, 1):
        if (not line.strip() or line.strip() == f"max {quantity}" or re.match(r"^-+$", line)
                or re.match(r"^Pin\s+Limit\s+\S+\s+Slack\s*$", line)):
            continue
        match = re.match(rf"^(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+\((MET|VIOLATED)\)\s*$", line)
        if not match:
            fail(path, f"line {line_number} is not a pin line")
        pin, limit, value, slack, state = match.groups()
        rows.append({"pin": pin, "limit": limit, "value": value, "slack": float(slack), "text": slack,
                     "violated": state == "VIOLATED"})
    if not rows:
        fail(path, f"lists no pin under max {quantity}")
    worst = min(rows, key=lambda row: row["slack"])
    violations = len({row["pin"] for row in rows if row["violated"]})
    return dict(worst, violations=violations)


# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------

def rail_voltages(path, rail, supply_mv):
    try:
        stream = open(path, newline="", encoding="utf-8")
    except OSError as error:
        fail(path, f"cannot be read ({error.strerror})")
    with stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        wanted = ("Instance", "X location", "Y location", "Voltage")
        missing = [name for name in wanted if name not in header]
        if missing:
            fail(path, f"header lacks the column(s) {', '.join(missing)}")
        columns = [header.index(name) for name in wanted]
        worst = None
        nodes = 0
        for line_number, row in enumerate(reader, 2):
            if len(row) != len(header):
                fail(path, f"line {line_number} has {len(row)} fields, not {len(header)}")
            instance, x, y, voltage = (row[column] for column in columns)
            volts = number(voltage, path, f"line {line_number}")
            drop = supply_mv - 1000.0 * volts if rail == "VDD" else 1000.0 * volts
            nodes += 1
            if worst is None or drop > worst["drop"]:
                worst = {"drop": drop, "instance": instance, "x": x, "y": y}
    if worst is None:
        fail(path, "holds no node")
    return dict(worst, nodes=nodes)


def shift_ir(path):
    lines = read_lines(path)
    fields = {}
    rails = {}
    in_table = False
    for line in lines:
        words = line.split()
        if not words:
            in_table = False
            continue
        if words[:2] == ["rail", "drop_mV"]:
            in_table = True
            continue
        if in_table:
            if len(words) != 4 or words[0] not in RAILS:
                fail(path, f"unexpected rail line '{line.strip()}'")
            for word in words[1:]:
                number(word, path, f"rail {words[0]}")
            rails[words[0]] = words[1:]
            continue
        fields.setdefault(words[0], " ".join(words[1:]))
    for key in ("group", "toggling", "supply", "slot", "power", "current", "result"):
        if key not in fields:
            fail(path, f"has no '{key}' line")
    for rail in RAILS:
        if rail not in rails:
            fail(path, f"has no {rail} row in its rail table")
    return {"lines": [line.rstrip() for line in lines], "fields": fields, "rails": rails}


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

def gather(arguments):
    signoff, build = arguments.signoff, arguments.build
    report_path = os.path.join(signoff, "report.json")
    report = load_report(report_path)
    data = {"report": report, "report_path": report_path}

    data["database"] = matching_database(report, report_path, build)
    data["counts"], data["failed"] = failed_checks(report, report_path)

    data["paths"] = {}
    data["slack"] = {}
    for mode in MODES:
        for corner in CORNERS:
            folder = os.path.join(signoff, "timing", mode, corner)
            for check in CHECKS:
                path = os.path.join(folder, f"{check}.rpt")
                worst = worst_path(path)
                name = f"{check}_slack_{mode}_{corner}_ns"
                value = figure(report, name, report_path)
                if abs(value - worst["slack"]) > SLACK_TOLERANCE_NS:
                    fail(path, f"worst slack {worst['slack']:.4f} ns disagrees with {name} = {value}")
                data["paths"][check, mode, corner] = worst
                data["slack"][check, mode, corner] = value
            data["slew", mode, corner] = limit_report(os.path.join(folder, "max_slew.rpt"), "slew")
            data["cap", mode, corner] = limit_report(os.path.join(folder, "max_capacitance.rpt"),
                                                     "capacitance")

    for name in ("ir_drop_pct", "ir_drop_mv", "power_mw", "workload_ns",
                 "bench_sustained_from_ns", "bench_sustained_to_ns"):
        data[name] = figure(report, name, report_path)
    if data["ir_drop_pct"] <= 0.0:
        fail(report_path, "ir_drop_pct is not positive, so the supply cannot be derived")
    supply_mv = data["ir_drop_mv"] / data["ir_drop_pct"] * 100.0
    data["supply_mv"] = supply_mv
    data["rails"] = {}
    for rail in RAILS:
        path = os.path.join(signoff, "ir", f"{rail}.voltage.csv")
        data["rails"][rail] = dict(rail_voltages(path, rail, supply_mv), path=path)
    worst_rail = max(data["rails"].values(), key=lambda rail: rail["drop"])
    if abs(worst_rail["drop"] - data["ir_drop_mv"]) > DROP_TOLERANCE_MV:
        fail(worst_rail["path"], f"worst drop {worst_rail['drop']:.3f} mV disagrees with ir_drop_mv = "
                                 f"{data['ir_drop_mv']:.3f} in {shown(report_path)}")

    data["shift_ir_path"] = os.path.join(build, "shift_ir.rpt")
    data["shift_ir"] = shift_ir(data["shift_ir_path"])
    return data


def section(title, underline="="):
    return ["", title, underline * len(title), ""]


def paragraph(*sentences):
    text = " ".join(sentences)
    return textwrap.wrap(text, WIDTH, break_long_words=False, break_on_hyphens=False) + [""]


def verdict_part(data, run):
    counts = data["counts"]
    spoken = {"pass": "passed", "fail": "failed", "n/a": "did not apply"}
    parts = [f"{count} {spoken.get(status, 'ended ' + status)}" for status, count in counts.items()]
    listed = ", ".join(parts[:-1]) + " and " + parts[-1] if len(parts) > 1 else parts[0]
    sentences = [f"The sign-off verdict of run {run} is {data['report']['verdict']}.",
                 f"Of its {sum(counts.values())} checks, {listed}."]
    not_run = data["report"].get("not_run") or []
    if not_run:
        sentences.append("The checks not run were " + ", ".join(code(name) for name in not_run) + ".")
    lines = section("1. Verdict") + paragraph(*sentences)
    if data["failed"]:
        lines += paragraph("The failed items are listed below. Pending marks an item that the sign-off "
                           "report carries with a pending note, which is not repeated here.")
        rows = [(check, code(item), pending, inline(text)) for check, item, pending, text in data["failed"]]
        lines += table(("Check", "Item", "Pending", "Result"), rows)
    return lines


def slack_part(data, run):
    lines = section("2. Slack")
    lines += paragraph(f"The worst setup and hold slack of each mode and corner are the sign-off figures "
                       f"of run {run}. Each agrees with the smallest slack of its path report to the "
                       "report's four decimals, and the path group is that of the worst path.")
    for index, mode in enumerate(MODES, 1):
        lines += section(f"2.{index} Mode {mode}", "-")
        lines += paragraph(f"The table below gives the slack in mode {mode}.")
        rows = []
        for corner in CORNERS:
            setup, hold = data["paths"]["setup", mode, corner], data["paths"]["hold", mode, corner]
            rows.append((corner, f"{data['slack']['setup', mode, corner]:.6f}", setup["group"],
                         f"{data['slack']['hold', mode, corner]:.6f}", hold["group"]))
        lines += table(("Corner", "Setup (ns)", "Setup group", "Hold (ns)", "Hold group"), rows)
    return lines


def limits_part(data):
    lines = section("3. Slew and capacitance")
    lines += paragraph("The worst pin of each mode and corner against its slew limit is given below, with "
                       "the number of distinct pins that the report marks VIOLATED. Slew is in ns.")
    for key, intro in (("slew", None), ("cap", "The same summary for capacitance, in fF, follows.")):
        if intro:
            lines += [""] + paragraph(intro)
        rows = []
        for mode in MODES:
            for corner in CORNERS:
                row = data[key, mode, corner]
                rows.append((mode, corner, code(row["pin"]), row["limit"], row["value"], row["text"],
                             row["violations"]))
        lines += table(("Mode", "Corner", "Worst pin", "Limit", "Value", "Slack", "Violations"), rows)
    return lines


def ir_part(data, run):
    supply = data["supply_mv"]
    lines = section("4. IR drop") + section("4.1 Functional", "-")[1:]
    lines += paragraph(
        f"The functional IR drop of run {run} is static, at the sign-off power of {data['power_mw']:.2f} mW "
        f"averaged over the sustained window of the workload bench, from "
        f"{data['bench_sustained_from_ns']:g} to {data['bench_sustained_to_ns']:g} ns (workload_ns is "
        f"{data['workload_ns']:g} ns). The sign-off figure is {data['ir_drop_mv']:.2f} mV, or "
        f"{data['ir_drop_pct']:.2f}% on the worse rail.")
    lines += paragraph(
        "The voltage files give node voltages and no supply, so the supply is taken as the ratio of "
        f"ir_drop_mv to ir_drop_pct in the sign-off report, {supply / 1000.0:.3f} V (the kit's nominal is "
        "0.7 V). The VDD drop is measured from that supply and the VSS drop from 0 V. The table below "
        "gives the worst node of each rail, with its location in um.")
    rows = []
    for rail in RAILS:
        node = data["rails"][rail]
        rows.append((rail, f"{node['drop']:.3f}", f"{100.0 * node['drop'] / supply:.2f}%", node["nodes"],
                     code(node["instance"]), f"{node['x']}, {node['y']}"))
    lines += table(("Rail", "Drop (mV)", "Drop", "Nodes", "Worst instance", "Location"), rows)

    shift = data["shift_ir"]
    fields, rails = shift["fields"], shift["rails"]
    vdd, vss = rails["VDD"], rails["VSS"]
    limits = (f"a limit of {vdd[2]}% on each rail" if vdd[2] == vss[2]
              else f"limits of {vdd[2]}% and {vss[2]}%")
    lines += section("4.2 Scan shift", "-")
    lines += paragraph(
        f"The shift IR drop is the static drop of one shift edge of scan group {fields['group']} in a "
        f"{fields['slot']} slot, with {fields['toggling']} toggling at a supply of {fields['supply']}. "
        f"The report gives the load as {fields['power']} and {fields['current']}. VDD drops {vdd[0]} mV "
        f"({vdd[1]}%) and VSS {vss[0]} mV ({vss[1]}%), with {limits}, and the result is "
        f"{fields['result']}. The report in {code(shown(data['shift_ir_path']))} reads:")
    lines += literal(shift["lines"])
    return lines


def paths_part(data):
    lines = section("5. Worst paths")
    lines += paragraph("Each excerpt below is the path of smallest slack in its report, which need not be "
                       "the first path printed. The launch and capture clock paths are kept whole. The "
                       f"data path keeps its first and last {KEPT_CELLS} cells and the endpoint pin, and "
                       "says how many cells were left out.")
    first_shown = {}
    for index, mode in enumerate(MODES, 1):
        lines += section(f"5.{index} Mode {mode}", "-")[1:]
        for corner in CORNERS:
            for check in CHECKS:
                path = data["paths"][check, mode, corner]
                key = (check, corner, tuple(path["text"]))
                if key in first_shown:
                    lines += paragraph(f"In mode {mode} at {corner} the worst {check} path is the one "
                                       f"shown for mode {first_shown[key]}, with the same figures.")
                    continue
                first_shown[key] = mode
                lines += paragraph(
                    f"In mode {mode} at {corner} the worst {check} path runs from {code(path['start'])} to "
                    f"{code(path['end'])} in path group {code(path['group'])}, with {path['slack']:.4f} ns "
                    f"of slack (path {path['index']} of {path['count']}).")
                lines += literal(path["text"]) + [""]
    return lines


def render(data, arguments):
    run, commit = arguments.run, arguments.commit
    signoff, build = shown(arguments.signoff), shown(arguments.build)
    title = f"Run {run}: sign-off report excerpts at commit {commit}"
    lines = [f".. Generated by scripts/report_excerpts.py from the sign-off folder {signoff}",
             f"   and the build folder {build}. Edits are lost when it is generated again.", "",
             "=" * len(title), title, "=" * len(title), ""]
    lines += paragraph(
        f"Run {run} is the routed design of commit {commit}. This record is generated by "
        f"{code('scripts/report_excerpts.py')} from the whole sign-off run in {code(signoff)} and the build "
        f"folder {code(build)}, whose {code('final.odb')} is the database that was signed off (its SHA-256 "
        "is the one the sign-off report lists). Times and slews are in ns and capacitances in fF, as in "
        "the reports.")
    for part in (verdict_part(data, run), slack_part(data, run), limits_part(data), ir_part(data, run),
                 paths_part(data)):
        lines += part
    text = []
    for line in lines:
        if line or (text and text[-1]):
            text.append(line)
    while text and not text[-1]:
        text.pop()
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write sign-off report excerpts as a run record.")
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--build", required=True, help="flow build folder")
    parser.add_argument("--run", required=True, help="run name")
    parser.add_argument("--commit", required=True, help="commit of the run")
    parser.add_argument("--out", required=True, help="record to write")
    arguments = parser.parse_args()

    try:
        for folder in (arguments.signoff, arguments.build):
            if not os.path.isdir(folder):
                fail(folder, "is not a folder")
        record = render(gather(arguments), arguments)
    except InputError as error:
        print(f"report_excerpts: {error}", file=sys.stderr)
        return 1

    # Written beside the target and renamed, so a failed run never leaves part of a record.
    folder = os.path.dirname(os.path.abspath(arguments.out))
    os.makedirs(folder, exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=folder, prefix=".report_excerpts.")
    with os.fdopen(handle, "w", encoding="utf-8") as stream:
        stream.write(record)
    os.chmod(temporary, 0o644)
    os.replace(temporary, arguments.out)
    print(f"report_excerpts: wrote {shown(arguments.out)} ({record.count(chr(10))} lines)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
