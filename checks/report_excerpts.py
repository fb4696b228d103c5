#!/usr/bin/env python3
"""Hand-off report excerpts from a sign-off output folder and the check logs"""

import argparse
import csv
import difflib
import json
import math
import os
import re
import struct
import sys
import zlib

CORNERS = ("SS", "TT", "FF")
LEVELS = ("bev_partition", "bev_pool")
# Sign-off folder of each level, the top's set by --top-run
RUN_FOLDERS = {"bev_partition": "bev_partition", "bev_pool": "bev_pool"}
NETS = ("VDD", "VSS")

# Stagger groups by partition column, as the specification sets them
PARTITION_GROUP = {0: "shift_clk0", 3: "shift_clk0", 1: "shift_clk1", 4: "shift_clk1",
                   2: "shift_clk2", 5: "shift_clk2"}

OFFSET_LIMIT_PS = 1200.0
SPREAD_BUDGET_PS = 200.0


class ReportError(Exception):
    pass


def require_file(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing file {path}")
    return path


def literal(text):
    return f"``{text}``"


def table(headers, rows):
    cells = [list(headers)] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def title(text, mark="="):
    return f"{text}\n{mark * len(text)}"


# Name of the run that the outputs came from, if given (--run)
RUN_NAME = ""


def source_line(kind, folders, commit):
    listed = ", ".join(literal(folder) for folder in folders)
    run = f" of run {RUN_NAME}" if RUN_NAME else ""
    return f"Written by ``checks/report_excerpts.py`` from {kind} {listed}{run} at commit ``{commit}``."


def ps(value_ns):
    return f"{value_ns * 1000.0:+.1f}"


# Shift-mode hold
# The timer's endpoint table (sta.tsv) gives every hold endpoint with the
# startpoint of its worst path, the clock of every register clock pin and the
# clock of every port delay. hold.rpt gives the worst paths of each capture
# group, which must agree with the table.

def read_timing_table(path):
    sinks = {}
    port_clocks = {"input": {}, "output": {}}
    clocks = set()
    rows = []
    worst_min = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            where = f"{path}:{number}"
            if ended:
                raise ReportError(f"{where}: a line after the end record")
            if kind == "end":
                ended = True
            elif kind == "sink":
                if len(fields) != 4:
                    raise ReportError(f"{where}: unparsed sink line")
                sinks[fields[2]] = fields[1]
            elif kind == "clock":
                if len(fields) < 2 or not fields[1]:
                    raise ReportError(f"{where}: unparsed clock line")
                clocks.add(fields[1])
            elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                clock = [field[7:] for field in fields if field.startswith("clocks:")]
                port = [field[6:] for field in fields if field.startswith("ports:")]
                if len(clock) != 1 or len(port) != 1:
                    raise ReportError(f"{where}: unparsed port delay")
                direction = "input" if fields[1] == "set_input_delay" else "output"
                port_clocks[direction][port[0]] = clock[0]
            elif kind == "worst" and len(fields) == 3 and fields[1] == "min":
                worst_min = float(fields[2])
            elif kind == "slack":
                if len(fields) != 7:
                    raise ReportError(f"{where}: unparsed slack line")
                if fields[1] != "min":
                    continue
                if fields[2] not in ("hold", "output hold"):
                    raise ReportError(f"{where}: unknown hold check '{fields[2]}'")
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise ReportError(f"{where}: unparsed slack '{fields[4]}'") from None
                rows.append((slack, fields[6], fields[5]))
    if not ended:
        raise ReportError(f"{path}: no end record, the table is cut short")
    if not rows:
        raise ReportError(f"{path}: no hold endpoints")
    if worst_min is None:
        raise ReportError(f"{path}: no worst hold slack record")
    return sinks, port_clocks, clocks, rows, worst_min


def read_hold_paths(path):
    """Worst slack of each path group, and the clock that each partition pin reports."""
    group_worst = {}
    partition_clocks = {}
    group = None
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        raise ReportError(f"{path}: empty report")
    paths = re.split(r"^Startpoint: ", text, flags=re.M)[1:]
    if not paths:
        raise ReportError(f"{path}: no paths")
    for path_text in paths:
        found = re.search(r"^Path Group: (\S+)$", path_text, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$", path_text, re.M)
        if not found or not slack:
            raise ReportError(f"{path}: a path without its group or slack, the report is cut short")
        group = found.group(1)
        value = float(slack.group(1))
        group_worst[group] = min(value, group_worst.get(group, value))
        for partition, clock in re.findall(r"(u_part\d) \(rising edge-triggered flip-flop clocked by (\S+)\)",
                                           path_text):
            partition_clocks.setdefault(partition, set()).add(clock)
    return group_worst, partition_clocks


def pin_clock(pin, sinks, port_clocks, unit_clocks, direction):
    partition = re.match(r"u_part(\d)/", pin)
    if partition:
        return PARTITION_GROUP[int(partition.group(1))]
    if "/" not in pin:
        clock = port_clocks[direction].get(pin)
        if clock is None:
            raise ReportError(f"port {pin} has no {direction} delay")
        return clock
    instance = pin.rsplit("/", 1)[0]
    for clock_pin in ("CLK", "clk"):
        if f"{instance}/{clock_pin}" in sinks:
            return sinks[f"{instance}/{clock_pin}"]
    # Clock gates and macros are no sinks of their own. They take the clock of
    # their unit's registers, where that unit has exactly one.
    unit = instance.split(".", 1)[0]
    found = unit_clocks.get(unit, set())
    if len(found) != 1:
        raise ReportError(f"no clock for {pin}: its unit {unit} has registers on {sorted(found) or 'no clock'}")
    return next(iter(found))


def crossing_of(start, end, sinks, port_clocks, unit_clocks):
    start_clock = pin_clock(start, sinks, port_clocks, unit_clocks, "input")
    end_clock = pin_clock(end, sinks, port_clocks, unit_clocks, "output")
    if "/" not in start:
        source = "scan_in" if start.startswith("scan_in[") else "other inputs"
        crossing = f"{source} to {end_clock}"
    elif "/" not in end:
        sink = "scan_out" if end.startswith("scan_out[") else "other outputs"
        crossing = f"{start_clock} to {sink}"
    elif start_clock == end_clock:
        crossing = f"within {start_clock}"
    else:
        crossing = f"{start_clock} to {end_clock}"
    chain = (end.endswith("/SI") or re.search(r"/scan_in\[\d+\]$", end) or start.startswith("scan_in[")
             or end.startswith("scan_out["))
    return crossing, ("chain" if chain else "other"), end_clock


def shift_hold_level(run_folder):
    results = {}
    for corner in CORNERS:
        folder = os.path.join(run_folder, "timing", "shift", corner)
        log = require_file(os.path.join(folder, "sta.log"))
        with open(log) as handle:
            log_text = handle.read()
        if "SCRIPT FINISHED" not in log_text or re.search(r"^Error", log_text, re.M):
            raise ReportError(f"{log}: the timing run did not finish cleanly")
        sinks, port_clocks, clocks, rows, worst_min = read_timing_table(require_file(os.path.join(folder, "sta.tsv")))
        group_worst, partition_clocks = read_hold_paths(require_file(os.path.join(folder, "hold.rpt")))

        for partition, found in partition_clocks.items():
            expected = PARTITION_GROUP[int(partition[-1])]
            if found != {expected}:
                raise ReportError(f"{folder}: {partition} is clocked by {sorted(found)}, not its group's {expected}")
        unit_clocks = {}
        for pin, clock in sinks.items():
            unit_clocks.setdefault(pin.split(".", 1)[0].split("/", 1)[0], set()).add(clock)

        crossings = {}
        by_capture = {}
        for slack, start, end in rows:
            crossing, paths, capture = crossing_of(start, end, sinks, port_clocks, unit_clocks)
            entry = crossings.setdefault((crossing, paths), {"count": 0, "failing": 0, "worst": None})
            entry["count"] += 1
            entry["failing"] += slack < 0
            if entry["worst"] is None or slack < entry["worst"][0]:
                entry["worst"] = (slack, start, end)
            by_capture[capture] = min(slack, by_capture.get(capture, slack))

        # Agreement with the path report and the table's own worst
        lowest = min(row[0] for row in rows)
        if abs(lowest - worst_min) > 1e-6:
            raise ReportError(f"{folder}: worst hold {lowest} ns in the rows, {worst_min} ns in the worst record")
        for group, worst in group_worst.items():
            if group not in clocks:
                raise ReportError(f"{folder}: path group {group} is not a clock of the run")
            if group not in by_capture or abs(by_capture[group] - worst) > 0.00006:
                raise ReportError(f"{folder}: group {group} reads {worst} ns in hold.rpt and "
                                  f"{by_capture.get(group)} ns in sta.tsv")
        results[corner] = crossings
    return results


def crossing_order(key):
    crossing, paths = key
    rank = 1
    if crossing.startswith("scan_in"):
        rank = 0
    elif crossing.endswith("scan_out"):
        rank = 2
    elif crossing.startswith("other") or crossing.endswith("outputs") or "tck" in crossing:
        rank = 3
    return (rank, crossing, paths)


def shift_hold_excerpt(signoff, commit, out):
    sections = []
    for level in LEVELS:
        run_folder = os.path.join(signoff, RUN_FOLDERS[level])
        results = shift_hold_level(run_folder)
        keys = sorted({key for corner in CORNERS for key in results[corner]}, key=crossing_order)
        summary = []
        worst_paths = []
        for key in keys:
            row = [key[0], key[1]]
            counts = [str(results[corner][key]["count"]) if key in results[corner] else "0" for corner in CORNERS]
            row.append(counts[0] if len(set(counts)) == 1 else "/".join(counts))
            failing = []
            worst_corner = None
            for corner in CORNERS:
                entry = results[corner].get(key)
                if entry is None:
                    row.append("none")
                    failing.append("-")
                    continue
                row.append(ps(entry["worst"][0]))
                failing.append(str(entry["failing"]))
                if worst_corner is None or entry["worst"][0] < results[worst_corner][key]["worst"][0]:
                    worst_corner = corner
            row.append("/".join(failing))
            summary.append(row)
            slack, start, end = results[worst_corner][key]["worst"]
            worst_paths.append([key[0], key[1], worst_corner, ps(slack), literal(start), literal(end)])
        sections.append("\n\n".join([
            title(level, "-"),
            table(["Crossing", "Paths", "Endpoints", "SS (ps)", "TT (ps)", "FF (ps)", "Failing SS/TT/FF"], summary),
            "Worst path of each row, at its worst corner:",
            table(["Crossing", "Paths", "Corner", "Slack (ps)", "Startpoint", "Endpoint"], worst_paths)]))

    text = "\n\n".join([
        title("Shift-mode hold by stagger group"),
        source_line("the sign-off runs", [os.path.join(signoff, RUN_FOLDERS[level], "timing", "shift") for level in LEVELS],
                    commit),
        "Hold slack in shift mode at SS, TT and FF, with 5% OCV and 8 ps hold uncertainty, from the sign-off "
        "command's endpoint table (``sta.tsv``), checked against its path report (``hold.rpt``). Every hold "
        "endpoint counts once, with the startpoint of its worst path, so a crossing whose paths into an endpoint "
        "are all less critical than another crossing's does not show, and the endpoint counts can differ by "
        "corner (SS/TT/FF). At the top each partition is its timing view, so the paths inside a partition are "
        "in the partition's rows. Chain paths end at a scan input (an "
        "``SI`` pin, a partition's ``scan_in`` pin or a ``scan_out`` port) or start at ``scan_in``. Other "
        "paths are the functional inputs of the flops and the clock-gate enables, which the sign-off command "
        "times in shift as well. At the top a partition pin takes its stagger group's clock, and at the "
        "partition every register is on ``shift_clk``.",
        *sections])
    write_text(out, "shift_hold.rst", text)


# Static IR drop

def read_ir_log(path):
    with open(require_file(path)) as handle:
        text = handle.read()
    values = {}
    for key, pattern in (("supply", r"^Supply voltage\s*:\s*(\S+) V$"), ("worst", r"^Worstcase IR drop\s*:\s*(\S+) V$"),
                         ("percent", r"^Percentage drop\s*:\s*(\S+) %$")):
        found = re.search(pattern, text, re.M)
        if not found:
            raise ReportError(f"{path}: no '{key}' line")
        values[key] = float(found.group(1))
    return values


def read_voltages(path):
    points = []
    with open(require_file(path), newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ReportError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise ReportError(f"{path}:{number}: unparsed line")
            try:
                points.append((row[0], float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise ReportError(f"{path}:{number}: unparsed line") from None
    if not points:
        raise ReportError(f"{path}: no points")
    return points


def read_report(run_folder):
    path = require_file(os.path.join(run_folder, "report.json"))
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: {error}") from None
    for check in ("power", "ir"):
        if check in report.get("not_run", []) or check not in report.get("checks", {}):
            raise ReportError(f"{path}: the {check} check did not run")
    return path, report


def check_item(report, check, name, path):
    for item in report["checks"][check]["items"]:
        if item["name"] == name:
            return item
    raise ReportError(f"{path}: no item {name} in the {check} check")


def ir_run(run_folder):
    path, report = read_report(run_folder)
    total = check_item(report, "power", "total", path)["text"]
    workload = re.match(r"([\d.]+) mW on the run (.+), mode (\w+), corner (\w+)$", total)
    if not workload:
        raise ReportError(f"{path}: unparsed power total '{total}'")
    power_mw = report["figures"].get("power_mw")
    if power_mw is None:
        raise ReportError(f"{path}: no power figure")
    supply = read_ir_log(os.path.join(run_folder, "ir", "VDD.log"))["supply"]
    nets = {}
    for net in NETS:
        log = read_ir_log(os.path.join(run_folder, "ir", f"{net}.log"))
        points = read_voltages(os.path.join(run_folder, "ir", f"{net}.voltage.csv"))
        drops = [(supply - volts if net == "VDD" else volts, name, x, y) for name, x, y, volts in points]
        worst = max(drops)
        top_cells = [drop for drop in drops if not drop[1].startswith("u_part")]
        partitions = {}
        for drop in drops:
            if re.fullmatch(r"u_part\d", drop[1]):
                partitions[drop[1]] = max(drop[0], partitions.get(drop[1], 0.0))
        item = check_item(report, "ir", f"drop/{net}", path)
        stated = re.match(r"([\d.]+) % \(at most ([\d.]+)\)", item["text"])
        if not stated:
            raise ReportError(f"{path}: unparsed IR item '{item['text']}'")
        percent = 100.0 * worst[0] / supply

        # The solver's log and the sign-off item must read the same drop.
        if abs(worst[0] - log["worst"]) > 0.006 * max(log["worst"], 1e-3) + 1e-6:
            raise ReportError(f"{run_folder} {net}: worst drop {worst[0]:.6f} V in the map, {log['worst']} V in the log")
        if abs(percent - float(stated.group(1))) > 0.001 * max(percent, 0.01):
            raise ReportError(f"{run_folder} {net}: {percent:.4f}% in the map, {stated.group(1)}% in the report")
        nets[net] = {"worst": worst, "percent": percent, "limit": float(stated.group(2)), "status": item["status"],
                     "top_cells": max(top_cells) if top_cells else None, "partitions": partitions, "drops": drops}
    return {"report": path, "power_mw": power_mw, "workload": workload.groups(), "supply": supply, "nets": nets}


PALETTE = [(0.0, (40, 40, 160)), (0.25, (0, 150, 220)), (0.5, (60, 190, 80)), (0.75, (240, 210, 0)),
           (1.0, (210, 30, 30))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(PALETTE, PALETTE[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return PALETTE[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def drop_map(path, drops, die_width, die_height, full_scale):
    """Worst drop in each 2 um square, drawn 2 x 2 pixels, with the colour bar below."""
    bin_um = 2.0
    scale = 2
    columns = int(math.ceil(die_width / bin_um))
    rows = int(math.ceil(die_height / bin_um))
    grid = [None] * (columns * rows)
    marks = []
    for drop, name, x, y in drops:
        column = min(max(int(x / bin_um), 0), columns - 1)
        row = min(max(rows - 1 - int(y / bin_um), 0), rows - 1)
        if re.fullmatch(r"u_part\d", name):
            marks.append((column, row, drop))
            continue
        index = row * columns + column
        if grid[index] is None or drop > grid[index]:
            grid[index] = drop
    cells = [(70, 70, 70) if value is None else colour(value / full_scale) for value in grid]
    for column, row, drop in marks:
        for y in range(max(row - 5, 0), min(row + 6, rows)):
            for x in range(max(column - 5, 0), min(column + 6, columns)):
                edge = abs(x - column) == 5 or abs(y - row) == 5
                cells[y * columns + x] = (0, 0, 0) if edge else colour(drop / full_scale)

    width = columns * scale
    pixels = []
    for row in range(rows):
        line = [cell for cell in cells[row * columns:(row + 1) * columns] for _ in range(scale)]
        pixels += line * scale
    pixels += [(255, 255, 255)] * (width * 4)
    pixels += [colour(x / (width - 1)) for x in range(width)] * 20
    write_png(path, width, len(pixels) // width, pixels)


def ir_excerpt(signoff, commit, out):
    runs = [("bev_partition", "func", "bev_partition"), ("bev_partition", "shift", "bev_partition_shift"),
            ("bev_pool", "func", RUN_FOLDERS["bev_pool"]), ("bev_pool", "shift", RUN_FOLDERS["bev_pool"] + "_shift")]
    results = {}
    rows = []
    for level, mode, folder in runs:
        run = ir_run(os.path.join(signoff, folder))
        results[(level, mode)] = run
        power, workload, run_mode, corner = run["workload"]
        for net in NETS:
            entry = run["nets"][net]
            drop, name, x, y = entry["worst"]
            rows.append([level, mode, net, f"{run['power_mw']:.1f}", f"{drop * 1000:.1f}", f"{entry['percent']:.2f}",
                         f"{entry['limit']:g}", entry["status"].upper(), f"{literal(name)} ({x:.1f}, {y:.1f})"])

    # Top maps, one scale for both nets of a mode
    _, pool_report = read_report(os.path.join(signoff, RUN_FOLDERS["bev_pool"]))
    die_width = pool_report["figures"].get("die_width_um")
    die_height = pool_report["figures"].get("die_height_um")
    if not die_width or not die_height:
        raise ReportError("bev_pool report.json: no die size")
    pictures = []
    for mode in ("func", "shift"):
        run = results[("bev_pool", mode)]
        full_scale = max(run["nets"][net]["worst"][0] for net in NETS)
        for net in NETS:
            name = f"ir_bev_pool_{mode}_{net}.png"
            drop_map(os.path.join(out, name), run["nets"][net]["drops"], die_width, die_height, full_scale)
            pictures.append(f".. figure:: {name}\n\n   Top, {mode}, {net}: worst drop in each 2 um square, from "
                            f"0 mV (blue) to {full_scale * 1000:.1f} mV (red), as in the bar below the map. "
                            f"Grey squares hold no node. The solver gives each partition one node at its "
                            f"centre, drawn as a framed square.")

    partition_rows = []
    for mode in ("func", "shift"):
        run = results[("bev_pool", mode)]
        for net in NETS:
            entry = run["nets"][net]
            cells = entry["top_cells"]
            partition_rows.append([mode, net] + [f"{entry['partitions'].get(f'u_part{index}', float('nan')) * 1000:.1f}"
                                                 for index in range(6)] + [f"{cells[0] * 1000:.1f}" if cells else "none"])

    workloads = []
    for (level, mode), run in results.items():
        power, workload, run_mode, corner = run["workload"]
        workloads.append([level, mode, f"{run['power_mw']:.1f}", literal(workload), run_mode, corner,
                          f"{run['supply']:g}"])

    text = "\n\n".join([
        title("Static IR drop"),
        source_line("the sign-off runs", [os.path.join(signoff, folder) for _, _, folder in runs], commit),
        "Worst static drop on each rail, from the solver's node voltages (``ir/NET.voltage.csv``), checked "
        "against its log and the sign-off item. A drop is counted from the supply for VDD and from 0 V for "
        "VSS, and the percentage is of the supply. The limits are the level's share of the specification's "
        "drop at the workload's power.",
        table(["Level", "Mode", "Net", "Power (mW)", "Drop (mV)", "Drop (%)", "Limit (%)", "Result", "Worst node (um)"],
              rows),
        "The power of each run, as the sign-off command measured it:",
        table(["Level", "Mode", "Power (mW)", "Bench run", "Mode", "Corner", "Supply (V)"], workloads),
        "At the top the solver gives each partition one node, at its centre. Drop in mV:",
        table(["Mode", "Net", "u_part0", "u_part1", "u_part2", "u_part3", "u_part4", "u_part5", "Top cells"],
              partition_rows),
        *pictures])
    write_text(out, "ir_drop.rst", text)


# Shift clock edge offsets
# The log is make's output of the edge-offset target, with the summary of
# each corner's run as checks/edge_offsets.tcl writes it.

EDGE_PAIR = re.compile(r"^(shift_clk\d) (rise|fall)\s+(shift_clk\d) (rise|fall)\s+(-?\d+\.\d)$")
EDGE_WINDOW = re.compile(r"^(shift_clk\d)\s+(rise|fall)\s+all\s+" + r"\s+".join([r"(-?\d+\.\d)"] * 5) + r"$")


def offsets_section(lines, corner, log):
    starts = [index for index, line in enumerate(lines) if line.strip() == f"OFFSETS, mode shift, corner {corner}"]
    if len(starts) != 1:
        raise ReportError(f"{log}: {len(starts)} summaries of the {corner} run, expected one")
    section = []
    for line in lines[starts[0] + 1:]:
        if line.startswith("OFFSETS, mode"):
            break
        section.append(line)
    verdicts = [line for line in section if re.match(rf"^OFFSETS (PASS|FAIL) shift {corner}\b", line)]
    if len(verdicts) != 1:
        raise ReportError(f"{log}: the {corner} summary has no verdict line")
    if verdicts[0].startswith(f"OFFSETS FAIL shift {corner}:") and not any(
            line.startswith("Derated arrivals") for line in section):
        raise ReportError(f"{log}: the {corner} run did not measure: {verdicts[0]}")

    part = None
    pairs = {}
    windows = []
    derated_line = None
    for line in section:
        text = line.strip()
        if text.startswith("Derated arrivals"):
            part = "derated"
            continue
        if text.startswith("Nominal arrivals"):
            part = "nominal"
            continue
        if part != "derated":
            if re.match(rf"^{corner}\s+derated:", text):
                derated_line = text
            continue
        if not text or text.startswith("group ") or re.match(r"^edge\s+edge\s+offset$", text):
            continue
        pair = EDGE_PAIR.match(text)
        window = EDGE_WINDOW.match(text)
        if pair:
            key = ((pair.group(1), pair.group(2)), (pair.group(3), pair.group(4)))
            if key in pairs:
                raise ReportError(f"{log}: pair {key} twice in the {corner} summary")
            pairs[key] = float(pair.group(5))
        elif window:
            windows.append((float(window.group(6)), float(window.group(7))))
        else:
            raise ReportError(f"{log}: unparsed line in the {corner} summary: '{text}'")

    groups = sorted(PARTITION_GROUP.values())
    expected = {((first, first_edge), (second, second_edge))
                for first in set(groups) for second in set(groups) if first < second
                for first_edge in ("rise", "fall") for second_edge in ("rise", "fall")}
    if set(pairs) != expected:
        raise ReportError(f"{log}: the {corner} summary has {len(pairs)} of the 12 edge pairs")
    if len(windows) != 6:
        raise ReportError(f"{log}: the {corner} summary has {len(windows)} of the 6 edge windows")
    if not derated_line:
        raise ReportError(f"{log}: the {corner} summary has no derated result line")
    stated = re.search(r"smallest offset (-?[\d.]+) ps .*spread (-?[\d.]+) ps", derated_line)
    if not stated:
        raise ReportError(f"{log}: unparsed result line '{derated_line}'")
    smallest = min(pairs.values())
    spread = max(late for _, late in windows) - min(early for early, _ in windows)
    if abs(smallest - float(stated.group(1))) > 0.051 or abs(spread - float(stated.group(2))) > 0.15:
        raise ReportError(f"{log}: the {corner} table and its result line disagree")
    return pairs, spread, verdicts[0]


def offsets_excerpt(log, commit, out):
    with open(require_file(log)) as handle:
        lines = handle.read().splitlines()
    errors = [line for line in lines if line.startswith("Error")]
    if errors:
        raise ReportError(f"{log}: tool errors, such as '{errors[0]}'")
    if not any(line.startswith("OFFSETS, mode") for line in lines):
        raise ReportError(f"{log}: no run summary in its {len(lines)} lines, so the check's output is missing")
    results = {corner: offsets_section(lines, corner, log) for corner in CORNERS}
    if "OFFSETS fails on missing parasitics, as it must" not in [line.strip() for line in lines]:
        raise ReportError(f"{log}: no sign that the check failed with a partition's parasitics missing")

    rows = []
    edge_rank = {"rise": 0, "fall": 1}
    for key in sorted(results["SS"][0], key=lambda pair: [(clock, edge_rank[edge]) for clock, edge in pair]):
        row = [f"{key[0][0]} {key[0][1]}", f"{key[1][0]} {key[1][1]}"]
        for corner in CORNERS:
            offset = results[corner][0][key]
            row.append(f"{offset:.1f}" + ("" if offset >= OFFSET_LIMIT_PS else " (short)"))
        rows.append(row)
    minimum = ["smallest", "-"] + [f"{min(results[corner][0].values()):.1f}" for corner in CORNERS]
    spread = ["spread", "-"] + [f"{results[corner][1]:.1f}" for corner in CORNERS]
    verdicts = "\n".join(f"  {results[corner][2]}" for corner in CORNERS)

    text = "\n\n".join([
        title("Shift clock edge offsets"),
        source_line("the edge-offset log", [log], commit),
        f"Every edge of one stagger group against every edge of another, measured flat over all registers of "
        f"the top and the six partitions, with 5% OCV (earliest arrival early, latest late). An offset is the "
        f"smallest distance between the two edges' arrival windows over a 5 ns period and must be at least "
        f"{OFFSET_LIMIT_PS:.0f} ps at every corner. The spread is the arrival window over all edges, against "
        f"the plan's budget of {SPREAD_BUDGET_PS:.0f} ps. Offsets in ps:",
        table(["Edge", "Edge", "SS", "TT", "FF"], rows + [minimum, spread]),
        f"The check's verdicts::\n\n{verdicts}",
        "A run with a partition's parasitics missing failed, as it must."])
    write_text(out, "edge_offsets.rst", text)


# Memory BIST on the netlists

BIST_LINES = {
    "status": re.compile(r"^BIST MBIST_STATUS (0x[0-9a-f]+) after (\d+) polls, (\d+) clk cycles from the start$"),
    "partition": re.compile(r"^BIST partition (\d) STATUS (0x[0-9a-f]+)$"),
    "tap": re.compile(r"^BIST TAP MBIST register (0x[0-9a-f]+)$"),
    "samples": re.compile(r"^BIST (\d+) unknown APB samples, (\d+) failures$"),
    "verdict": re.compile(r"^BIST BENCH (PASS|FAIL)$"),
    "failure": re.compile(r"^BIST FAIL at ([\d.]+) ns: (.+)$"),
}


def read_bist_log(path):
    found = {"partitions": {}, "failures": [], "tool_errors": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith("BIST "):
                # The simulator's own lines are only searched for errors.
                if re.search(r"\b(error|fatal)\b", line, re.I):
                    found["tool_errors"].append(line.strip())
                continue
            for kind, pattern in BIST_LINES.items():
                match = pattern.match(line)
                if match:
                    break
            else:
                raise ReportError(f"{path}:{number}: unparsed line '{line}'")
            if kind == "partition":
                found["partitions"][int(match.group(1))] = int(match.group(2), 16)
            elif kind == "failure":
                found["failures"].append(f"{match.group(1)} ns: {match.group(2)}")
            elif kind in found:
                raise ReportError(f"{path}:{number}: a second {kind} line")
            else:
                found[kind] = match.groups()
    return found


def bist_folder(folder):
    sources = require_file(os.path.join(folder, "sources.f"))
    with open(sources) as handle:
        files = [line.strip() for line in handle if line.strip()]
    netlists = {}
    for path in files:
        name = os.path.basename(path)
        if name in ("bev_partition.v", "bev_pool.v"):
            netlists[name] = os.path.basename(os.path.dirname(path))
    if set(netlists) != {"bev_partition.v", "bev_pool.v"}:
        raise ReportError(f"{sources}: lists {sorted(netlists)}, not both netlists")
    source_time = os.path.getmtime(sources)
    runs = []
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".log"):
            continue
        run = name[:-4]
        log = os.path.join(folder, name)
        entry = {"name": run, "log": log, "stale": os.path.getmtime(log) < source_time}
        entry.update(read_bist_log(log))
        status_path = os.path.join(folder, f"{run}.status")
        if os.path.isfile(status_path):
            with open(status_path) as handle:
                fields = handle.read().split()
            if len(fields) != 2:
                raise ReportError(f"{status_path}: unparsed")
            entry["exit"] = int(fields[0])
            entry["seconds"] = float(fields[1])
        runs.append(entry)
    if not runs:
        raise ReportError(f"{folder}: no simulation logs")
    return netlists, runs


def start_state(run):
    if run == "four_state":
        return "unknown (four-state)"
    seed = re.fullmatch(r"random_(\d+)", run)
    return f"random, seed {seed.group(1)}" if seed else run


def partition_result(value):
    done = bool(value & (1 << 9))
    fail = bool(value & (1 << 10))
    return "pass" if done and not fail else ("fail" if done else "not done")


def model_difference(passing, faulty):
    lines = []
    folder = os.path.join("design", "rtl", "macro_models")
    for name in sorted(os.listdir(os.path.join(passing, folder))):
        good = os.path.join(passing, folder, name)
        bad = os.path.join(faulty, folder, name)
        if not os.path.isfile(bad):
            raise ReportError(f"{bad}: missing from the fault run")
        with open(good) as first, open(bad) as second:
            for line in difflib.unified_diff(first.readlines(), second.readlines(), n=0):
                if line.startswith(("+", "-")) and not line.startswith(("+++", "---")):
                    lines.append(f"{name}: {line.rstrip()}")
    return lines


def bist_excerpt(passing, faulty, commit, out):
    pass_netlists, pass_runs = bist_folder(passing)
    fault_netlists, fault_runs = bist_folder(faulty)
    if set(pass_netlists.values()) != {"final"}:
        raise ReportError(f"{passing}: the runs took the {pass_netlists} netlists, not the final ones")

    counted = [run for run in pass_runs if not run["stale"]]
    if not counted:
        raise ReportError(f"{passing}: every log is older than the folder's source list")
    run_rows = []
    notes = []
    for run in pass_runs:
        if run["stale"]:
            notes.append(f"``{run['name']}`` is older than the folder's source list, so it comes from an earlier "
                         f"build and is not counted.")
            continue
        if "exit" not in run:
            raise ReportError(f"{run['log']}: no status file, so the run's exit is unknown")
        for kind in ("status", "tap", "samples", "verdict"):
            if kind not in run:
                raise ReportError(f"{run['log']}: no {kind} line, the log is cut short")
        if sorted(run["partitions"]) != list(range(6)):
            raise ReportError(f"{run['log']}: status of partitions {sorted(run['partitions'])}, expected 0 to 5")
        passed = (run["exit"] == 0 and run["verdict"][0] == "PASS" and not run["failures"] and not run["tool_errors"]
                  and all(partition_result(value) == "pass" for value in run["partitions"].values()))
        run_rows.append([run["name"], start_state(run["name"]), str(run["exit"]), f"{run['seconds']:.1f}",
                         run["status"][2], run["status"][0], run["tap"][0], "PASS" if passed else "FAIL"])
        if not passed:
            notes.append(f"``{run['name']}`` fails: " + "; ".join(run["failures"][:3] + run["tool_errors"][:2]))
    partition_rows = []
    for index in range(6):
        row = [f"u_part{index}"]
        for run in counted:
            value = run["partitions"][index]
            row.append(f"{value:#010x} {partition_result(value)}")
        partition_rows.append(row)

    fault_rows = []
    fault_seen = False
    for run in fault_runs:
        for kind in ("status", "verdict"):
            if kind not in run:
                raise ReportError(f"{run['log']}: no {kind} line, the log is cut short")
        failing = [f"u_part{index}" for index, value in sorted(run["partitions"].items())
                   if partition_result(value) != "pass"]
        seen = run["verdict"][0] == "FAIL" and bool(failing) and run.get("exit", 1) != 0
        fault_seen = fault_seen or seen
        fault_rows.append([run["name"], start_state(run["name"]), str(run.get("exit", "no status file")),
                           run["status"][0], run.get("tap", ("none",))[0], ", ".join(failing) or "none",
                           "FAIL as required" if seen else "NOT FAILED"])
    if not fault_seen:
        raise ReportError(f"{faulty}: no run failed on the fault")
    if any("exit" not in run for run in fault_runs):
        fault_rows_note = ("Runs of the fault folder without a status file have no known exit code, so their "
                           "failure is read from the log alone.")
    else:
        fault_rows_note = "Every fault run exited with an error."
    difference = model_difference(passing, faulty)
    fault_netlist_note = ("on the final netlists" if set(fault_netlists.values()) == {"final"} else
                          f"on the {'/'.join(sorted(set(fault_netlists.values())))} netlists, not the final ones")

    text = "\n\n".join([
        title("Memory BIST on the netlists"),
        source_line("the simulation folders", [passing, faulty], commit),
        f"The testbench starts BIST on all six partitions from APB, polls ``MBIST_STATUS``, reads each "
        f"partition's ``STATUS`` and the TAP's MBIST register, with ``test_mode`` and ``scan_en`` low. The runs "
        f"took the netlists {', '.join(f'{literal(name)} ({kind})' for name, kind in sorted(pass_netlists.items()))} "
        f"and the project's macro models. A partition passes with ``MBIST_DONE`` set and ``MBIST_FAIL`` clear.",
        table(["Run", "Start state", "Exit", "Time (s)", "Cycles", "MBIST_STATUS", "TAP register", "Result"],
              run_rows),
        "Each partition's ``STATUS`` after BIST, by run (" + ", ".join(run["name"] for run in counted) + "):",
        table(["Partition"] + [run["name"] for run in counted], partition_rows),
        *notes,
        f"The fault run took macro models that differ from the passing ones as follows, {fault_netlist_note}::"
        + "\n\n" + "\n".join(f"  {line}" for line in difference or ["(no difference found)"]),
        table(["Run", "Start state", "Exit", "MBIST_STATUS", "TAP register", "Partitions failing", "Result"],
              fault_rows),
        fault_rows_note])
    if not difference:
        raise ReportError(f"{faulty}: its macro models equal the passing run's, so it is no fault run")
    write_text(out, "memory_bist.rst", text)


def write_text(out, name, text):
    with open(os.path.join(out, name), "w") as handle:
        handle.write(text.rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off output folder, holding a folder for each run")
    parser.add_argument("out", help="folder for the excerpts")
    parser.add_argument("--commit", required=True, help="commit that the outputs came from")
    parser.add_argument("--edge-log", required=True, help="log of the edge-offset check")
    parser.add_argument("--bist", required=True, help="folder of the memory BIST runs on the final netlists")
    parser.add_argument("--bist-fault", required=True, help="folder of the memory BIST runs with a macro fault")
    parser.add_argument("--only", default="hold,ir,offsets,bist", help="excerpts to write, by comma")
    parser.add_argument("--run", default="", help="name of the run that the outputs came from")
    parser.add_argument("--top-run", default="bev_pool", help="sign-off folder of the top, beside its _shift folder")
    arguments = parser.parse_args()
    RUN_FOLDERS["bev_pool"] = arguments.top_run
    global RUN_NAME
    RUN_NAME = arguments.run

    os.makedirs(arguments.out, exist_ok=True)
    excerpts = {
        "hold": ("shift_hold.rst", lambda: shift_hold_excerpt(arguments.signoff, arguments.commit, arguments.out)),
        "ir": ("ir_drop.rst", lambda: ir_excerpt(arguments.signoff, arguments.commit, arguments.out)),
        "offsets": ("edge_offsets.rst", lambda: offsets_excerpt(arguments.edge_log, arguments.commit, arguments.out)),
        "bist": ("memory_bist.rst", lambda: bist_excerpt(arguments.bist, arguments.bist_fault, arguments.commit,
                                                          arguments.out)),
    }
    failed = 0
    for key in arguments.only.split(","):
        if key not in excerpts:
            print(f"REPORT FAIL unknown excerpt '{key}'")
            failed += 1
            continue
        name, write = excerpts[key]
        # An excerpt that fails leaves no file, so an older one is never read as current.
        stale = [name] + ([picture for picture in os.listdir(arguments.out) if picture.startswith("ir_")
                           and picture.endswith(".png")] if key == "ir" else [])
        for old in stale:
            if os.path.exists(os.path.join(arguments.out, old)):
                os.remove(os.path.join(arguments.out, old))
        try:
            write()
        except (ReportError, OSError) as error:
            print(f"REPORT FAIL {name}: {error}")
            failed += 1
            continue
        print(f"REPORT {name} written")
    if failed:
        print(f"REPORTS FAIL: {failed} excerpts not written")
        return 1
    print("REPORTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
