#!/usr/bin/env python3
# Power figures for the integration notes

import argparse
import hashlib
import json
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_ir import LIMIT_PCT, SCALE, CheckError as IrError, read_level  # noqa: E402
from power_sram import CLASSES, MW_PER_64_BITS, CheckError as SramError, class_of, read_counts  # noqa: E402

PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
WINDOWS = [("workload", "Full load"), ("half", "Half the antennas"), ("idle", "Idle")]
IDLE_LIMIT_PCT = 15.0
HALF_LIMIT_PCT = 60.0
DUTY_TOLERANCE_PCT = 1e-6
NAMING_FIGURES = [
    ("setup_slack_ns", "setup slack", 1000.0, "{:+.1f} ps"),
    ("hold_slack_ns", "hold slack", 1000.0, "{:+.1f} ps"),
    ("power_mw", "power", 1.0, "{:.2f} mW"),
    ("cell_area_um2", "cell area", 1.0, "{:,.1f} um2"),
]


class FigureError(Exception):
    pass


def number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value)


# Six significant digits, as runs/signoff.csv keeps them
def recorded_form(value):
    return float(f"{value:.6g}")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def load_json(path, what):
    if not os.path.isfile(path):
        raise FigureError(f"no {what} at {path}")
    try:
        with open(path) as handle:
            return json.load(handle)
    except ValueError as error:
        raise FigureError(f"the {what} {path} cannot be parsed: {error}")


def figure_of(report, path, check, name):
    entry = ((report.get("checks") or {}).get(check) or {}).get("figures", {}).get(name)
    value = entry.get("value") if isinstance(entry, dict) else None
    if not number(value):
        raise FigureError(f"{path} has no {name} figure in its {check} check")
    return float(value)


# One level's sign-off run: verdict, power check, drop per rail and the limit that the run applied
def read_signoff(folder, level, recorded, name):
    path = os.path.join(folder, "report.json")
    report = load_json(path, f"sign-off report of {level}")
    if report.get("top") != level:
        raise FigureError(f"{path} is a report of {report.get('top')!r}, not of {level}")
    power = {name: figure_of(report, path, "power", f"{name}_power_mw")
             for name in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")}
    power["total"] = figure_of(report, path, "power", "power_mw")
    try:
        drops, _, ir_status, _ = read_level(folder, level)
    except IrError as error:
        raise FigureError(str(error))
    for net in ("VDD", "VSS"):
        if net not in drops:
            raise FigureError(f"{path} gives no drop of {net}")
    applied = set()
    for item in report["checks"]["ir"].get("items", []):
        limit = re.search(r"\(at most ([0-9.]+)\)", item.get("text", ""))
        if limit:
            applied.add(float(limit[1]))
    if len(applied) != 1:
        raise FigureError(f"{path} states no single drop limit in its ir check")
    run = {
        "path": path,
        "verdict": report.get("verdict"),
        "power": power,
        "drops": drops,
        "ir_status": ir_status,
        "applied_limit": applied.pop(),
        "name": name,
        "gds": (report.get("inputs") or {}).get(f"build/{name}/final.gds"),
        "def": (report.get("inputs") or {}).get(f"build/{name}/final.def"),
        "partition_gds": (report.get("inputs") or {}).get("build/lcs_part/final.gds"),
    }
    run["naming"], run["differences"], run["compared"] = compare_recorded(report, path, name, recorded)
    print(f"figures: read {path}: verdict {run['verdict']}, {power['total']:.2f} mW, "
          f"VDD {drops['VDD']:.3f}% VSS {drops['VSS']:.3f}% (run's limit {run['applied_limit']:g}%)")
    if run["differences"]:
        print(f"figures: {name} differs from the recorded figures in {'; '.join(run['differences'])}")
    else:
        print(f"figures: {name} equals the recorded figures in all {run['compared']}")
    return run


# Spare cells' share of one level's sign-off power, from its power/instances.tsv
SPARE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_spares(folder, level):
    path = os.path.join(folder, "power", "instances.tsv")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise FigureError(f"cannot read the instance power of {level}: {error}")
    if not lines or lines[0].split("\t") != SPARE_COLUMNS:
        raise FigureError(f"{path} does not begin with the columns {', '.join(SPARE_COLUMNS)}")
    count, total, leakage = 0, 0.0, 0.0
    for number_, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(SPARE_COLUMNS):
            raise FigureError(f"{path} line {number_} has {len(fields)} columns, not {len(SPARE_COLUMNS)}")
        if not fields[0].startswith("spare_"):
            continue
        try:
            total += 1000.0 * float(fields[5])
            leakage += 1000.0 * float(fields[4])
        except ValueError:
            raise FigureError(f"{path} line {number_} gives no number for its power")
        count += 1
    if count == 0:
        raise FigureError(f"{path} lists no spare cell of {level}")
    print(f"figures: read {path}: {count} spare cells, {total:.4f} mW")
    return {"path": path, "count": count, "total": total, "leakage": leakage}


# Name a run by its main figures and compare it with every figure recorded for its level
def compare_recorded(report, path, level, recorded):
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise FigureError(f"{path} holds no figures")
    rows = {figure: value for (name, figure), value in recorded.items() if name == level}
    if not rows:
        raise FigureError(f"the recorded figures hold no row of {level}")
    differences = []
    for figure in sorted(rows):
        value = figures.get(figure)
        if not number(value):
            differences.append(f"{figure} (not in the run's report, {rows[figure]:g} recorded)")
        elif recorded_form(value) != rows[figure]:
            differences.append(f"{figure} ({recorded_form(value):g} in the run, {rows[figure]:g} recorded)")
    naming = []
    for figure, label, scale, form in NAMING_FIGURES:
        value = figures.get(figure)
        if not number(value):
            raise FigureError(f"{path} has no {figure} figure")
        naming.append(f"{label} {form.format(scale * value)}")
    return naming, differences, len(rows)


def read_recorded(path):
    if not os.path.isfile(path):
        raise FigureError(f"no run table at {path}")
    values = {}
    with open(path) as handle:
        for line in handle.read().splitlines()[1:]:
            words = line.split(",")
            if len(words) != 3:
                raise FigureError(f"{path} has a malformed line: {line!r}")
            try:
                values[(words[0], words[1])] = float(words[2])
            except ValueError:
                raise FigureError(f"{path} has a value that is not a number: {line!r}")
    print(f"figures: read {path}: {len(values)} recorded figures")
    return values


def read_limits(folder):
    shares = {}
    for level in ("lcs_part", "lcs_top"):
        path = os.path.join(folder, f"{level}.limits.toml")
        if not os.path.isfile(path):
            raise FigureError(f"no limits at {path}")
        try:
            with open(path, "rb") as handle:
                share = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
        except tomllib.TOMLDecodeError as error:
            raise FigureError(f"the limits {path} cannot be parsed: {error}")
        if not number(share):
            raise FigureError(f"{path} sets no ir_drop_pct")
        shares[level] = float(share)
    print(f"figures: drop shares {shares['lcs_part']:g}% partition, {shares['lcs_top']:g}% top")
    return shares


# Each partition's draw in the top's run, which stands for the partition's abstract there
def read_partition_draw(path):
    try:
        with open(path, "rb") as handle:
            draw = tomllib.load(handle).get("power", {}).get("macro_mw", {}).get("lcs_part")
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise FigureError(f"the top's configuration {path} cannot be read: {error}")
    if not number(draw):
        raise FigureError(f"{path} sets no power.macro_mw.lcs_part")
    return float(draw)


# Standard cells and the macros' Liberty power by window and level
def read_cells(path):
    summary = load_json(path, "standard-cell power summary")
    cells = {}
    for window, _ in WINDOWS:
        levels = (summary.get("windows") or {}).get(window, {}).get("levels")
        if not isinstance(levels, dict):
            raise FigureError(f"{path} has no {window} window")
        cells[window] = {}
        for name in PARTITIONS + ["dut"]:
            entry = levels.get(name)
            if not isinstance(entry, dict) or not number(entry.get("total")) or not number(entry.get("macros_mw")):
                raise FigureError(f"{path} has no standard-cell or macro power of {name} in the {window} window")
            if entry.get("nets_without_activity") != 0:
                raise FigureError(f"{path}: {name} has nets without activity in the {window} window")
            cells[window][name] = {"cells": float(entry["total"]), "liberty": float(entry["macros_mw"])}
        total = sum(level["cells"] for level in cells[window].values())
        print(f"figures: read {path}: {window} standard cells {total:.3f} mW")
    return cells


# SRAM counts at their enable duty by window and level, from the enable logs, checked against duties.json
def read_srams(folder):
    duties = load_json(os.path.join(folder, "duties.json"), "SRAM duty summary")
    counts = {}
    for window, _ in WINDOWS:
        try:
            count = read_counts(folder, window)
        except SramError as error:
            raise FigureError(str(error))
        if min(count["core"], count["dfe"]) == 0:
            raise FigureError(f"the {window} enable log in {folder} holds no clock cycle")
        levels = {name: 0.0 for name in PARTITIONS + ["dut"]}
        classes = {}
        seen = 0
        for macro_path, (high, unknown) in count["macros"].items():
            if unknown:
                raise FigureError(f"{macro_path} has unknown enables in the {window} window")
            try:
                entry = class_of(macro_path)
            except SramError as error:
                raise FigureError(str(error))
            name, _, macro, bits, _, clock = entry
            duty = 100.0 * high / count[clock]
            owner = re.search(r"\.(u_part\d)\.", macro_path)
            levels[owner[1] if owner else "dut"] += MW_PER_64_BITS * bits / 64.0 * duty / 100.0
            classes.setdefault(name, []).append(duty)
            seen += 1
        if seen != sum(entry[4] for entry in CLASSES):
            raise FigureError(f"the {window} enable log in {folder} reports {seen} macros, not 45")
        counts[window] = {"levels": levels, "classes": {name: sum(v) / len(v) for name, v in classes.items()},
                          "window": count["window"], "cycles": (count["core"], count["dfe"])}
        print(f"figures: read {folder}/{window}.log: SRAM counts {sum(levels.values()):.3f} mW")

    # The enable logs must be the runs that duties.json summarizes
    for name, entry in (duties.get("classes") or {}).items():
        logged = counts["workload"]["classes"].get(name)
        if not number(entry.get("duty_pct")) or logged is None or abs(logged - entry["duty_pct"]) > DUTY_TOLERANCE_PCT:
            raise FigureError(f"{folder}/duties.json gives the {name} a duty of {entry.get('duty_pct')}%, "
                              f"the workload log {logged}%")
    if set(duties.get("classes") or {}) != {entry[0] for entry in CLASSES}:
        raise FigureError(f"{folder}/duties.json does not list every memory class")
    return counts


def window_figures(count):
    start, end = count["window"]
    return (f"{start:g} to {end:g} ns, {count['cycles'][0]:,} core_clk and {count['cycles'][1]:,} dfe_clk cycles, "
            f"{sum(count['levels'].values()):.2f} mW counted")


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def level_label(name):
    return "Top (own logic)" if name == "dut" else f"Partition ``{name}``"


def write_document(path, runs, cells, srams, shares, draw, sources, layouts, recorded):
    out = [
        ".. Generated by scripts/power_figures.py from the runs listed under Sources. Do not edit by hand,",
        "   run the generator again after new power or sign-off runs.",
        "",
        "The tables below are generated by ``scripts/power_figures.py`` from the runs",
        "listed at their end. Power is at the typical corner, from activity of the",
        "routed netlists simulated without delays (``make power``). SRAM figures rest",
        "on the kit's typical-only SRAM views and are estimates, and so is every total",
        "that contains them.",
        "",
    ]

    # States by level
    full_cells = sum(level["cells"] for level in cells["workload"].values())
    for window, title in WINDOWS:
        rows = []
        for name in PARTITIONS + ["dut"]:
            own = cells[window][name]
            count = srams[window]["levels"][name]
            rows.append([level_label(name), f"{own['cells']:.2f}", f"{own['liberty']:.2f}", f"{count:.2f}",
                         f"{own['cells'] + own['liberty'] + count:.2f}"])
        whole_cells = sum(level["cells"] for level in cells[window].values())
        whole_liberty = sum(level["liberty"] for level in cells[window].values())
        whole_count = sum(srams[window]["levels"].values())
        rows.append(["Whole design", f"{whole_cells:.2f}", f"{whole_liberty:.2f}", f"{whole_count:.2f}",
                     f"{whole_cells + whole_liberty + whole_count:.2f}"])
        out += [title, "~" * len(title), ""]
        if window != "workload":
            share = 100.0 * whole_cells / full_cells
            limit = IDLE_LIMIT_PCT if window == "idle" else HALF_LIMIT_PCT
            out += [f"Standard cells draw {share:.1f}% of their full-load power here, against the",
                    f"specification's {limit:g}%.", ""]
        out += table(["Level", "Standard cells (mW)", "SRAM, Liberty (mW, estimate)",
                      "SRAM counts at duty (mW, estimate)", "Total (mW, estimate)"], rows, [24, 16, 20, 20, 20])

    # Enable duties
    out += ["SRAM enable duties", "~~~~~~~~~~~~~~~~~~", "",
            "Each SRAM counts 2 mW per 64 data bits at full access, times its enable",
            "duty, on top of its Liberty power. The duty is the mean over the macros of",
            "a class, counted on the cycles of its own clock.", ""]
    rows = []
    for name, _, macro, bits, count, clock in CLASSES:
        duty = srams["workload"]["classes"][name]
        rows.append([name.capitalize(), f"``{macro}``", str(count), clock,
                     f"{duty:.2f}%", f"{srams['half']['classes'][name]:.2f}%", f"{srams['idle']['classes'][name]:.2f}%",
                     f"{MW_PER_64_BITS * bits / 64.0 * duty / 100.0:.3f}"])
    out += table(["Memory", "Macro", "Count", "Clock", "Full load", "Half", "Idle", "Full-load count, each (mW)"],
                 rows, [16, 18, 7, 7, 10, 10, 8, 14])

    # Sign-off's own power check
    part, top = runs["lcs_part"], runs["lcs_top"]
    out += ["Power in the sign-off runs", "~~~~~~~~~~~~~~~~~~~~~~~~~~", "",
            "The sign-off command's power check runs its own workload window at the",
            "typical corner, with the SRAM counts added as macro power. The partition's",
            "figure comes from the partition's own testbench. In the top's run each",
            f"partition is an abstract that draws {draw:g} mW, so the top's total is an",
            "estimate.", ""]
    rows = []
    for level, run in (("lcs_part", part), ("lcs_top", top)):
        power = run["power"]
        standard = power["clock"] + power["sequential"] + power["combinational"]
        rows.append([f"``{level}``", f"{standard:.2f}", f"{power['macro']:.2f}", f"{power['total']:.2f}"])
    out += table(["Level", "Standard cells (mW)", "Macros with SRAM counts (mW, estimate)", "Total (mW, estimate)"],
                 rows, [16, 22, 36, 26])
    out += ["Of the standard cells' power above, the spare cells draw the share below,",
            "summed over the instances named ``spare_*`` in each run's instance table.",
            "Their gates' inputs are tied and their flops are clocked, so nearly all of",
            "it is the spare flops' and clock gates' clock pins and the cells' leakage.", ""]
    rows = []
    for level, run in (("lcs_part", part), ("lcs_top", top)):
        power = run["power"]
        standard = power["clock"] + power["sequential"] + power["combinational"]
        spares = run["spares"]
        rows.append([f"``{level}``", str(spares["count"]), f"{spares['total']:.4f}", f"{1000.0 * spares['leakage']:.2f}",
                     f"{100.0 * spares['total'] / standard:.2f}%"])
    out += table(["Level", "Spare cells", "Power (mW)", "Of which leakage (uW)", "Share of standard cells"],
                 rows, [16, 12, 12, 22, 24])

    # Static drop
    out += ["Static drop", "~~~~~~~~~~~", "",
            "Each level's sign-off run gives its static drop at the workload's power.",
            "The drops of the two levels add, and static drop scales with current, so",
            f"the rails at {SCALE:g} times full load are {SCALE:g} times the sum. The drops",
            "rest on the SRAM counts and, at the top, on the partitions' abstracts, so",
            "they are estimates.", ""]
    rows = []
    for net in ("VDD", "VSS"):
        total = SCALE * (part["drops"][net] + top["drops"][net])
        rows.append([net, f"{part['drops'][net]:.3f}%", f"{top['drops'][net]:.3f}%",
                     f"{part['drops'][net] + top['drops'][net]:.3f}%", f"{total:.3f}%"])
    rows.append(["Limit", f"{shares['lcs_part']:.1f}% (share)", f"{shares['lcs_top']:.1f}% (share)",
                 f"{shares['lcs_part'] + shares['lcs_top']:.1f}%",
                 f"{SCALE * (shares['lcs_part'] + shares['lcs_top']):.1f}% from the shares, {LIMIT_PCT:.1f}% required"])
    out += table(["Rail", "Partition", "Top", "Sum at full load", f"At {SCALE:g} times full load"], rows,
                 [12, 16, 16, 18, 30])
    for level, run in (("lcs_part", part), ("lcs_top", top)):
        if run["applied_limit"] != shares[level]:
            out += [f"The ``{level}`` run judged its drop against {run['applied_limit']:.1f}%, the share at the",
                    f"time of the run, so its ir check reads {run['ir_status']}. The share is now {shares[level]:.1f}%.", ""]

    # Sources
    out += ["Sources", "~~~~~~~", "",
            "No commit is recorded with a sign-off run, so each run is named by its own",
            "figures and the digest of the routed DEF that it read; the GDS holds the time",
            "it was written, so its digest changes with every build. Every figure that",
            f"``{recorded}`` records for a level is compared with the run's report,",
            "at the six significant digits that the file keeps.", ""]
    rows = []
    for level, run in (("lcs_part", part), ("lcs_top", top)):
        layout = f"DEF ``{run['def'][:12]}``" if run["def"] else "no DEF digest"
        if run["differences"]:
            against = f"differs from ``{recorded}`` in {'; '.join(run['differences'])}"
        else:
            against = f"equal to ``{recorded}`` in all {run['compared']} figures"
        rows.append([f"``{run['path']}``", f"sign-off of ``{run['name']}``, verdict {run['verdict']}",
                     f"{', '.join(run['naming'])}, {layout}, {against}"])
    for source, what, figures in sources:
        rows.append([f"``{source}``", what, figures])
    out += table(["File", "Run", "Figures"], rows, [34, 26, 40])
    for level, run in (("lcs_part", part), ("lcs_top", top)):
        if run["differences"]:
            out += [f"The ``{run['name']}`` run is not the run that ``{recorded}`` records. Its figures",
                    f"differ in {'; '.join(run['differences'])}.", ""]
    for note in layout_notes(runs, layouts):
        out += [note, ""]

    # Write whole or not at all
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    temporary = path + ".partial"
    with open(temporary, "w") as handle:
        handle.write("\n".join(out).rstrip() + "\n")
    os.replace(temporary, path)


# Say whether the runs were made on the layouts that are now in the build
def layout_notes(runs, layouts):
    notes = []
    if runs["lcs_part"]["gds"] != runs["lcs_top"]["partition_gds"]:
        notes.append("The two sign-off runs read different partition layouts.")
    for level in ("lcs_part", "lcs_top"):
        gds = os.path.join(layouts, runs[level]["name"], "final.gds")
        if not os.path.isfile(gds):
            notes.append(f"``{gds}`` is not in this build, so the runs cannot be tied to a layout here.")
        elif digest(gds) != runs[level]["gds"]:
            notes.append(f"``{gds}`` has changed since its sign-off run, so these figures are older than it.")
        else:
            print(f"figures: {gds} is the layout that its sign-off run read")
    return notes


def main():
    parser = argparse.ArgumentParser(description="Power and drop figures of both levels for doc/power_figures.rst")
    parser.add_argument("--part", default="build/signoff/lcs_part", help="sign-off folder of the partition")
    parser.add_argument("--top", default="build/signoff/lcs_top", help="sign-off folder of the top")
    parser.add_argument("--top-name", default="lcs_top",
                        help="the top's configuration, which names its recorded figures and its build folder")
    parser.add_argument("--sram", default="build/power/sram", help="folder of the SRAM enable runs")
    parser.add_argument("--cells", default="build/power/cells/power.json", help="standard-cell power summary")
    parser.add_argument("--recorded", default="runs/signoff.csv", help="table of recorded sign-off figures")
    parser.add_argument("--limits", default="signoff", help="folder of the levels' limits")
    parser.add_argument("--layouts", default="build", help="build folder whose final.gds files the runs must have read")
    parser.add_argument("--out", default="doc/power_figures.rst")
    options = parser.parse_args()

    try:
        recorded = read_recorded(options.recorded)
        shares = read_limits(options.limits)
        draw = read_partition_draw(os.path.join(options.limits, "lcs_top.toml"))
        runs = {level: read_signoff(folder, level, recorded, name)
                for level, folder, name in (("lcs_part", options.part, "lcs_part"),
                                            ("lcs_top", options.top, options.top_name))}
        for level, folder in (("lcs_part", options.part), ("lcs_top", options.top)):
            runs[level]["spares"] = read_spares(folder, level)
        cells = read_cells(options.cells)
        srams = read_srams(options.sram)
        sources = [(options.cells, "standard-cell and macro power of the three windows (``make power-cells``)",
                    "standard cells " + ", ".join(f"{sum(level['cells'] for level in cells[window].values()):.2f}"
                                                  for window, _ in WINDOWS) + " mW (full load, half, idle)")]
        sources += [(os.path.join(options.sram, f"{window}.log"), f"SRAM enables of the {window} window "
                     "(``make power-sram``)", window_figures(srams[window])) for window, _ in WINDOWS]
        sources += [(os.path.join(options.sram, "duties.json"), "SRAM duties of the full-load window, checked "
                     "against its log (``make power-sram``)", "accumulator banks at "
                     f"{srams['workload']['classes']['accumulator bank']:.2f}% of core_clk cycles")]
        write_document(options.out, runs, cells, srams, shares, draw, sources, options.layouts, options.recorded)
    except (FigureError, OSError) as error:
        print(f"figures: cannot generate: {error}")
        print(f"figures: FAIL, {options.out} not written")
        return 1

    print(f"figures: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
