#!/usr/bin/env python3
# Worst paths of the sign-off timing reports

import argparse
import collections
import json
import math
import os
import re
import sys
import textwrap

CHECKS = [("SS", "setup"), ("SS", "hold"), ("FF", "setup"), ("FF", "hold")]
CORNER_NAMES = {"SS": "slow corner (SS)", "FF": "fast corner (FF)"}
COLUMNS = ["Fanout", "Cap", "Slew", "Delay", "Time"]
EXCERPT_LINES = 25
SLACK_ROUNDING_NS = 0.00005
EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
PIN = re.compile(r"^(\S+) \(([^()]+)\)$")
TREE = ("clock source latency", "clock network delay (propagated)", "clock network delay (ideal)")
LIMITS = {
    "max": ("library setup time", "library recovery time", "clock gating setup time", "output external delay"),
    "min": ("library hold time", "library removal time", "clock gating hold time", "output external delay"),
}
MARGINS = ("clock uncertainty", "clock reconvergence pessimism", "inter-clock uncertainty")
BOUNDS = {"max": "max_delay", "min": "min_delay"}


class ReportError(Exception):
    pass


def nanoseconds(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise ReportError(f"{where}: {text!r} is not a finite number")
    return value


def ps(value):
    return f"{1000.0 * value:.1f} ps"


# One line of the path table, cut at the right ends of the header's column names
def parse_row(line, ends, where):
    row = {"raw": line}
    start = 0
    for name, end in zip(COLUMNS, ends):
        field = line[start:end].strip()
        row[name] = nanoseconds(field, where) if field else None
        start = end
    rest = line[start:]
    edge = re.match(r"^ ([\^v]) (\S.*)$", rest)
    if edge:
        row["edge"], row["text"] = edge[1], edge[2].strip()
    elif re.match(r"^ {2,}\S", rest):
        row["edge"], row["text"] = None, rest.strip()
    else:
        raise ReportError(f"{where}: cannot parse {line.strip()!r}")
    pin = PIN.match(row["text"]) if row["edge"] else None
    row["pin"], row["cell"] = (pin[1], pin[2]) if pin else (None, None)
    if row["edge"] and not pin and row["text"] not in ("input external delay", "output external delay"):
        raise ReportError(f"{where}: no pin and cell in {line.strip()!r}")
    return row


# A point of the header: its name and the description in parentheses, on one line or the next
def header_point(lines, index, key, where):
    match = re.match(rf"^{key}: (\S+)(?: (\(.*\)))?$", lines[index]) if index < len(lines) else None
    if not match:
        raise ReportError(f"{where}: no {key} line")
    if match[2]:
        return match[1], match[2], index + 1
    if index + 1 < len(lines) and re.match(r"^\s+\(.*\)$", lines[index + 1]):
        return match[1], lines[index + 1].strip(), index + 2
    return match[1], "", index + 1


def parse_path(lines, where):
    path = {}
    path["start"], path["start_kind"], index = header_point(lines, 0, "Startpoint", where)
    path["end"], path["end_kind"], index = header_point(lines, index, "Endpoint", where)
    group = re.match(r"^Path Group: (.+)$", lines[index]) if index < len(lines) else None
    kind = re.match(r"^Path Type: (max|min)$", lines[index + 1]) if index + 1 < len(lines) else None
    if not group or not kind:
        raise ReportError(f"{where}: no path group and type after the endpoint of {path['end']}")
    path["group"], path["type"], path["group_line"] = group[1], kind[1], lines[index]
    index += 2
    while index < len(lines) and not lines[index].strip():
        index += 1
    if index >= len(lines) or not lines[index].startswith("Fanout"):
        raise ReportError(f"{where}: no column header in the path to {path['end']}")
    path["header"] = lines[index]
    ends = []
    for name in COLUMNS:
        found = re.search(rf"\b{name}\b", lines[index])
        if not found:
            raise ReportError(f"{where}: the column header has no {name}")
        ends.append(found.end())

    # Arrival and required sections, then the slack
    sections = {"arrival": [], "required": []}
    current = "arrival"
    slack = None
    for line in lines[index + 1:]:
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        row = parse_row(line, ends, where)
        if row["text"] == "data arrival time" and current == "arrival":
            path["arrival"] = row
            current = "required"
        elif row["text"] == "data required time" and current == "required":
            path["required"] = row
            current = "summary"
        elif current in sections:
            sections[current].append(row)
        elif re.match(r"^slack \((MET|VIOLATED)\)$", row["text"]):
            slack = row
            break
        elif row["text"] not in ("data required time", "data arrival time"):
            raise ReportError(f"{where}: unexpected line after the required time: {line.strip()!r}")
    if current != "summary":
        raise ReportError(f"{where}: the path to {path['end']} has no {current.replace('arrival', 'data arrival')} "
                          "time")
    if slack is None or slack["Time"] is None:
        raise ReportError(f"{where}: the path to {path['end']} has no slack line")
    path["slack"], path["slack_row"] = slack["Time"], slack
    split_arrival(path, sections["arrival"], where)
    split_required(path, sections["required"], where)
    return path


# Launch clock lines, then the data path from the start's output or the input delay
def split_arrival(path, rows, where):
    begin = next((i for i, row in enumerate(rows) if row["text"] == "input external delay"), None)
    if begin is None and "input port" in path["start_kind"]:
        begin = next((i for i, row in enumerate(rows) if row["pin"] == path["start"]), None)
    elif begin is None:
        own = [i for i, row in enumerate(rows) if at_point(row["pin"], path["start"])]
        if len(own) >= 2:
            begin = own[1]
        elif own and not any(row["pin"] for row in rows[:own[0]]):
            begin = own[0]
    if begin is None:
        raise ReportError(f"{where}: cannot find where the data path from {path['start']} begins")
    clock, data = rows[:begin], rows[begin:]
    if not data or not at_point(data[-1]["pin"], path["end"]):
        raise ReportError(f"{where}: the data path does not end at {path['end']}")
    path["launch"] = clock_part(clock, where)
    path["data"] = data


# Capture clock lines up to the end's clock pin, then margins and the library's check
def split_required(path, rows, where):
    clock, others = [], []
    for row in rows:
        if not others and (EDGE.match(row["text"]) or row["text"] in TREE or row["pin"]
                           or row["text"] == BOUNDS[path["type"]]):
            clock.append(row)
        elif row["text"] in MARGINS or row["text"] in LIMITS[path["type"]]:
            others.append(row)
        else:
            raise ReportError(f"{where}: cannot place {row['raw'].strip()!r} in the required time")
    path["capture"] = clock_part(clock, where)
    path["margins"] = others
    limits = [row for row in others if row["text"] in LIMITS[path["type"]]]
    path["limit"] = limits[0] if limits else None


# The edge or bound, and the clock tree reduced to its sum at the register pin
def clock_part(rows, where):
    part = {"edge": None, "bound": None, "tree": [], "pin": None}
    for row in rows:
        if EDGE.match(row["text"]):
            part["edge"] = row
        elif row["text"] in BOUNDS.values():
            part["bound"] = row
        else:
            if row["Time"] is None:
                raise ReportError(f"{where}: no time in {row['raw'].strip()!r}")
            part["tree"].append(row)
            if row["pin"]:
                part["pin"] = row["pin"]
    origin = part["edge"]["Time"] if part["edge"] else 0.0
    part["latency"] = part["tree"][-1]["Time"] - origin if part["tree"] else 0.0
    part["arrival"] = part["tree"][-1]["Time"] if part["tree"] else origin
    return part


def read_report(path):
    if not os.path.isfile(path):
        raise ReportError(f"no report at {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    starts = [i for i, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        raise ReportError(f"{path} holds no path")
    paths = []
    for number, (first, last) in enumerate(zip(starts, starts[1:] + [len(lines)]), start=1):
        paths.append(parse_path(lines[first:last], f"{path}, path {number}"))
    return paths


# A line of our own in the report's columns
def column_line(ends, delay, time, text):
    line = " " * ends[2] + f"{delay:{ends[3] - ends[2]}.4f}"
    line += f"{time:{ends[4] - ends[3]}.4f}" if time is not None else " " * (ends[4] - ends[3])
    return line + "   " + text


def clock_lines(part, ends, side):
    lines = []
    for row in (part["edge"], part["bound"]):
        if row:
            lines.append(row["raw"])
    if part["tree"]:
        where = f" to {part['pin']}" if part["pin"] else ""
        lines.append(column_line(ends, part["latency"], part["arrival"],
                                 f"{side} clock tree{where}, {len(part['tree'])} lines summed"))
    return lines


# Start, end, group, the two clocks in one line each and the data path, cut in the middle when long
def excerpt(path):
    ends = [re.search(rf"\b{name}\b", path["header"]).end() for name in COLUMNS]
    head = [f"Startpoint: {path['start']} {path['start_kind']}".rstrip(),
            f"Endpoint: {path['end']} {path['end_kind']}".rstrip(),
            path["group_line"], path["header"]]
    launch = clock_lines(path["launch"], ends, "launch")
    tail = [path["arrival"]["raw"], ""] + clock_lines(path["capture"], ends, "capture")
    tail += [row["raw"] for row in path["margins"]] + [path["required"]["raw"], path["slack_row"]["raw"]]
    room = EXCERPT_LINES - len(head) - len(launch) - len(tail)
    data = [row["raw"] for row in path["data"]]
    if len(data) > room:
        keep = max(room - 1, 4)
        first, last = (keep + 1) // 2, keep // 2
        left_out = path["data"][first:len(data) - last]
        delay = sum(row["Delay"] or 0.0 for row in left_out)
        gap = column_line(ends, delay, left_out[-1]["Time"], f"... {len(left_out)} lines of the data path left out")
        data = data[:first] + [gap] + data[len(data) - last:]
    return head + launch + data + tail


def at_point(pin, point):
    return pin is not None and (pin == point or pin.startswith(point + "/"))


def cell_type(cell):
    return re.sub(r"_ASAP7_\w+$", "", cell)


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


# What limits the path, from its own lines
def findings(path):
    launch, capture = path["launch"], path["capture"]
    data = path["data"]
    rows = []
    first = data[0]
    if launch["pin"] and first["text"] == "input external delay":
        launched = f"{ps(launch['latency'])} at ``{launch['pin']}``, the reference pin of the input delay"
    elif launch["pin"]:
        launched = f"{ps(launch['latency'])} at ``{launch['pin']}``"
    else:
        launched = ps(launch["latency"])
    if capture["edge"]:
        rows.append(("Launch clock latency", launched))
        rows.append(("Capture clock latency", f"{ps(capture['latency'])}" +
                     (f" at ``{capture['pin']}``" if capture["pin"] else "")))
        name = "Capture minus launch" if path["type"] == "max" else "Skew (capture minus launch)"
        rows.append((name, f"{1000.0 * (capture['latency'] - launch['latency']):+.1f} ps"))
    else:
        bound = capture["bound"]
        rows.append(("Launch clock latency", launched))
        rows.append(("Capture clock", f"none, the path is bounded by {bound['text'] if bound else 'nothing'}"
                     + (f" of {ps(bound['Time'])}" if bound else "")))
    if first["text"] == "input external delay":
        rows.append(("Input delay", f"{ps(first['Delay'])} (input external delay)"))
    elif at_point(first["pin"], path["start"]) and first["pin"] != path["start"]:
        rows.append(("Clock to output", f"{ps(first['Delay'])} (``{first['cell']}``)"))
    else:
        rows.append(("Clock to output", f"none, the path starts at {path['start']}"))
    cells = [row for row in data if row["pin"] and row["cell"] not in ("in", "out")
             and not at_point(row["pin"], path["start"]) and not at_point(row["pin"], path["end"])]
    holds = [row for row in cells if re.match(r"^hold\d+$", instance_of(row["pin"]))]
    if path["type"] == "max":
        types = collections.Counter(cell_type(row["cell"]) for row in cells)
        ranked = sorted(types.items(), key=lambda item: (-item[1], item[0]))
        listed = ", ".join(f"{count} {name}" for name, count in ranked)
        delay = sum(row["Delay"] or 0.0 for row in cells)
        rows.append(("Cells on the data path", f"{len(cells)} in {ps(delay)}: {listed}" if cells else "none"))
        fanouts = [row for row in data if row["Fanout"] is not None]
        if fanouts:
            widest = max(fanouts, key=lambda row: row["Fanout"])
            rows.append(("Largest fanout", f"{widest['Fanout']:.0f} at ``{widest['pin'] or widest['text']}``"))
    rows.append(("Hold buffers on the data path", str(len(holds))))
    limit = path["limit"]
    name = "Setup time" if path["type"] == "max" else "Hold time"
    if limit is None:
        rows.append((name, "none in the report"))
    elif limit["text"] == "output external delay":
        rows.append((name, f"{ps(abs(limit['Delay']))} (output external delay)"))
    else:
        rows.append((name, f"{ps(abs(limit['Delay']))} ({limit['text']})"))
    return rows


def read_figures(folder, level):
    path = os.path.join(folder, level, "report.json")
    if not os.path.isfile(path):
        raise ReportError(f"no sign-off report at {path}")
    try:
        with open(path) as handle:
            figures = json.load(handle).get("figures")
    except (OSError, ValueError) as error:
        raise ReportError(f"the sign-off report {path} cannot be read: {error}")
    if not isinstance(figures, dict):
        raise ReportError(f"{path} holds no figures")
    return path, figures


def table(rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 30 70", "", "   * - Item", "     - Figure"]
    for name, figure in rows:
        lines += [f"   * - {name}", f"     - {figure}"]
    return lines + [""]


def level_section(folder, level):
    out = [f"``{level}``", "-" * (len(level) + 4), ""]
    figures = None
    for corner, check in CHECKS:
        path = os.path.join(folder, level, "timing", "func", corner, f"{check}.rpt")
        paths = read_report(path)
        kind = "max" if check == "setup" else "min"
        odd = [item for item in paths if item["type"] != kind]
        if odd:
            raise ReportError(f"{path} holds a {odd[0]['type']} path, not only {kind} paths")
        worst = min(range(len(paths)), key=lambda i: (paths[i]["slack"], i))
        chosen = paths[worst]

        # Hold the worst path against the figure that the sign-off run gives for the same check
        if figures is None:
            report_path, figures = read_figures(folder, level)
        name = f"{check}_slack_func_{corner}_ns"
        figure = figures.get(name)
        if not isinstance(figure, (int, float)) or isinstance(figure, bool):
            raise ReportError(f"{report_path} has no {name} figure")
        if abs(figure - chosen["slack"]) > SLACK_ROUNDING_NS + 1e-9:
            raise ReportError(f"the worst path of {path} has a slack of {chosen['slack']:.4f} ns, but {report_path} "
                              f"gives {name} = {figure:g} ns, so the report does not hold the worst path")
        groups = sorted({item["group"] for item in paths})
        print(f"worst paths: {level} {corner} {check}: slack {chosen['slack']:+.4f} ns, path {worst + 1} of "
              f"{len(paths)} in {path} ({chosen['group']}), equal to {name}")

        title = f"{check.capitalize()} at the {CORNER_NAMES[corner]}"
        where = "the first" if worst == 0 else f"number {worst + 1}"
        text = (f"``timing/func/{corner}/{check}.rpt`` holds {len(paths)} paths in {len(groups)} path "
                f"{'group' if len(groups) == 1 else 'groups'}. The worst is {where} in the file, in the path group "
                f"``{chosen['group']}``, with a slack of {ps(chosen['slack'])}, which matches the sign-off report's "
                f"figure ``{name}``.")
        out += [title, "~" * len(title), ""] + textwrap.wrap(text, 79, break_on_hyphens=False, break_long_words=False)
        out += ["", "::", ""]
        out += [f"   {line}".rstrip() for line in excerpt(chosen)]
        out += [""] + table(findings(chosen))
    return out


def main():
    parser = argparse.ArgumentParser(description="Excerpts of the worst setup and hold paths of sign-off")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off folder with a folder for each level")
    parser.add_argument("--levels", default="lcs_part,lcs_top", help="levels, with commas")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    options = parser.parse_args()

    out = [f".. Generated by scripts/worst_paths.py from the sign-off folder {options.signoff}. Do not edit by hand.",
           "   Run the script again after a new sign-off run.",
           "",
           "Worst paths at sign-off",
           "=======================",
           "",
           "Each level's worst setup and hold paths in the functional mode are shown",
           "below for the slow and the fast corner, as the sign-off timing reports give",
           "them. The clock-tree lines of each clock are summed into one line, and a",
           "long data path is cut in the middle. Report lines are in ns, and the",
           "figures below each path in ps.",
           ""]
    try:
        for level in options.levels.split(","):
            out += level_section(options.signoff, level)
    except (ReportError, OSError) as error:
        print(f"worst paths: FAIL, {error}")
        print(f"worst paths: {options.output} not written")
        return 1

    os.makedirs(os.path.dirname(options.output) or ".", exist_ok=True)
    temporary = options.output + ".partial"
    with open(temporary, "w") as handle:
        handle.write("\n".join(out).rstrip() + "\n")
    os.replace(temporary, options.output)
    print(f"worst paths: wrote {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
