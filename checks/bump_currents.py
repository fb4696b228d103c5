#!/usr/bin/env python3
"""Supply current of each bump (top) or supply pin (partition) from a sign-off IR run"""

import argparse
import hashlib
import json
import math
import re
import subprocess
import sys
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS")
TOLERANCE_PCT = 1.0
# The CSV gives node positions to 0.1 nm
POSITION_SLACK_UM = 1e-4


class CurrentError(Exception):
    pass


class Feed:
    """One feed area of a net: a bump's point or a pin shape, on one layer."""

    def __init__(self, owner, layer, x0, y0, x1, y1):
        self.owner = owner
        self.layer = layer
        self.box = (x0 - POSITION_SLACK_UM, y0 - POSITION_SLACK_UM, x1 + POSITION_SLACK_UM, y1 + POSITION_SLACK_UM)
        self.nodes = 0
        self.current = 0.0

    def holds(self, x, y):
        x0, y0, x1, y1 = self.box
        return x0 <= x <= x1 and y0 <= y <= y1


class FeedIndex:
    """Feed areas by 2 um tiles, and the owner of every grid node met so far."""

    TILE_UM = 2.0

    def __init__(self, feeds):
        self.feeds = feeds
        self.layers = {feed.layer for feed in feeds}
        self.tiles = {}
        for feed in feeds:
            x0, y0, x1, y1 = feed.box
            for tile_x in range(math.floor(x0 / self.TILE_UM), math.floor(x1 / self.TILE_UM) + 1):
                for tile_y in range(math.floor(y0 / self.TILE_UM), math.floor(y1 / self.TILE_UM) + 1):
                    self.tiles.setdefault((tile_x, tile_y), []).append(feed)
        self.owners = {}

    def owner(self, layer, x_text, y_text):
        if layer not in self.layers:
            return None
        key = (layer, x_text, y_text)
        if key in self.owners:
            return self.owners[key]
        x = float(x_text)
        y = float(y_text)
        found = None
        for feed in self.tiles.get((math.floor(x / self.TILE_UM), math.floor(y / self.TILE_UM)), ()):
            if feed.layer == layer and feed.holds(x, y):
                found = feed
                break
        if found is None:
            # A node on a tile edge can belong to a feed area of the tile beside it.
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for feed in self.tiles.get((math.floor(x / self.TILE_UM) + dx,
                                                math.floor(y / self.TILE_UM) + dy), ()):
                        if found is None and feed.layer == layer and feed.holds(x, y):
                            found = feed
        if found is not None:
            found.nodes += 1
        self.owners[key] = found
        return found


def read_currents(path, index):
    """Adds the current of every resistor that leaves a feed area to that area.

    Inside a feed area every node is held at the supply, so its resistors
    carry almost nothing, and the current across the area's edge is what the
    supply puts into the grid there. The file gives magnitudes only, and at
    an ideal supply the current can only flow out of the area (VDD) or into
    it (VSS), which is the same magnitude.
    """
    inside = 0.0
    with open(path) as table:
        header = table.readline().strip().split(",")
        if header != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                      "Node1 X location", "Node1 Y location", "Current"]:
            raise CurrentError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 7:
                raise CurrentError(f"{path}:{number}: unparsed line {line.rstrip()}")
            first = index.owner(fields[0], fields[1], fields[2])
            second = index.owner(fields[3], fields[4], fields[5])
            if first is None and second is None:
                continue
            try:
                current = float(fields[6])
            except ValueError:
                raise CurrentError(f"{path}:{number}: unparsed current {fields[6]}") from None
            if current < 0:
                raise CurrentError(f"{path}:{number}: negative current {current}")
            if first is not None and second is not None:
                inside += current
            else:
                (first or second).current += current
    return inside


def run_figures(run):
    path = Path(run) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as problem:
        raise CurrentError(f"{path}: {problem}") from None
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise CurrentError(f"{path}: no power figure")
    layouts = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    return figures, layouts


def config_entry(path, section, key, seen=()):
    """An entry of a sign-off configuration or of the files that it includes, the file's own first."""
    if path in seen:
        raise CurrentError(f"{path} includes itself")
    with open(path, "rb") as source:
        config = tomllib.load(source)
    value = config.get(section, {}).get(key)
    if value is not None:
        return value
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        value = config_entry(name, section, key, seen + (path,))
        if value is not None:
            return value
    return None


def config_layout(path):
    """The layout that a configuration signs off: its files.def, with its [vars] put in."""
    layout = config_entry(path, "files", "def")
    if layout is None:
        raise CurrentError(f"no files.def in {path} or the files that it includes")
    for name in re.findall(r"\$(\w+)", layout):
        value = config_entry(path, "vars", name)
        if value is None:
            raise CurrentError(f"{path}: files.def names ${name}, which no [vars] gives")
        layout = layout.replace(f"${name}", value)
    return layout


def config_sources(path, net, seen=()):
    """Feed points of a net from a sign-off configuration or the files that it includes."""
    if path in seen:
        raise CurrentError(f"{path} includes itself")
    with open(path, "rb") as source:
        config = tomllib.load(source)
    points = config.get("power", {}).get("sources", {}).get(net)
    if points is not None:
        return points
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        points = config_sources(name, net, seen + (path,))
        if points is not None:
            return points
    if not seen:
        raise CurrentError(f"no power sources for {net} in {path} or the files that it includes")
    return None


def bump_array(bumps_script, die_width, die_height):
    """The bump array as the floorplan builds it, from its own script."""
    script = (f"set die_width {die_width}\nset die_height {die_height}\nsource {bumps_script}\n"
              "puts \"pad $bump_pad\"\nforeach bump $bumps { puts \"bump $bump\" }\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise CurrentError(f"{bumps_script}: {result.stderr.strip()}")
    pad = None
    bumps = []
    for line in result.stdout.splitlines():
        fields = line.split() or [""]
        if fields[0] == "pad":
            pad = float(fields[1])
        elif fields[0] == "bump" and len(fields) == 4:
            bumps.append((fields[1], float(fields[2]), float(fields[3])))
        else:
            raise CurrentError(f"{bumps_script}: unparsed output {line}")
    if pad is None or not bumps:
        raise CurrentError(f"{bumps_script}: no bumps")
    return pad, bumps


def bump_feeds(arguments, die_width, die_height):
    """Feed areas of every bump, one a feed point.

    Each point stands for the stretch of its strap halfway to the next
    point on either side, so that the points of a strap tile it.
    """
    pad, bumps = bump_array(arguments.bumps_script, die_width, die_height)
    xs = sorted({round(x, 3) for _, x, _ in bumps})
    ys = sorted({round(y, 3) for _, _, y in bumps})
    owners = {}
    for net, x, y in bumps:
        name = f"r{ys.index(round(y, 3))}c{xs.index(round(x, 3))}"
        owners[name] = {"name": name, "net": net, "x": x, "y": y, "points": 0}

    feeds = {}
    for net in NETS:
        points = config_sources(arguments.config, net)
        by_strap = {}
        for point in points:
            if len(point) != 3:
                raise CurrentError(f"{arguments.config}: source {point} is not [layer, x, y]")
            by_strap.setdefault((point[0], point[1]), []).append(point[2])
        steps = [b - a for ys_on in by_strap.values() for a, b in zip(sorted(ys_on), sorted(ys_on)[1:])]
        if not steps or min(steps) <= 0:
            raise CurrentError(f"{arguments.config}: {net} points give no spacing along a strap")
        half = min(steps) / 2.0
        feeds[net] = []
        for layer, x, y in points:
            under = [owner for owner in owners.values()
                     if owner["net"] == net and abs(owner["x"] - x) <= pad / 2 and abs(owner["y"] - y) <= pad / 2]
            if len(under) != 1:
                raise CurrentError(f"{net} point ({x}, {y}) lies under {len(under)} pads of its net")
            under[0]["points"] += 1
            feeds[net].append(Feed(under[0]["name"], layer, x - half, y - half, x + half, y + half))
    bare = [owner["name"] for owner in owners.values() if owner["points"] == 0]
    if bare:
        raise CurrentError(f"bumps without a feed point: {' '.join(bare)}")
    return owners, feeds, pad


def lef_pin_feeds(path, level):
    """Supply pin shapes of a block from its LEF, named by net and counted from the south."""
    shapes = {net: [] for net in NETS}
    macro = None
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            fields = line.replace(";", " ; ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif macro == level and fields[0] == "PIN":
                pin = fields[1] if fields[1] in NETS else None
            elif pin and fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
            elif pin and fields[0] == "LAYER":
                layer = fields[1]
            elif pin and fields[0] == "RECT":
                x0, y0, x1, y1 = (float(value) for value in fields[1:5])
                shapes[pin].append((y0, x0, y1, x1, layer))
    owners = {}
    feeds = {}
    for net in NETS:
        if not shapes[net]:
            raise CurrentError(f"{path}: no {net} pin shapes in macro {level}")
        feeds[net] = []
        for number, (y0, x0, y1, x1, layer) in enumerate(sorted(shapes[net])):
            name = f"{net}_{number}"
            owners[name] = {"name": name, "net": net, "x": (x0 + x1) / 2, "y": (y0 + y1) / 2,
                            "layer": layer, "span": (x0, x1)}
            feeds[net].append(Feed(name, layer, x0, y0, x1, y1))
    return owners, feeds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("bev_pool", "bev_partition"))
    parser.add_argument("--mode", required=True)
    parser.add_argument("--run", required=True, help="sign-off output folder of the IR run")
    parser.add_argument("--layout-run", help="whole sign-off run of the same layout, for its die size")
    parser.add_argument("--config", help="sign-off configuration with the bump feed points (top)")
    parser.add_argument("--bumps-script", help="the floorplan's bump array script (top)")
    parser.add_argument("--lef", help="the block's LEF, for its supply pins (partition)")
    parser.add_argument("--supply-v", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    figures, layouts = run_figures(arguments.run)
    layout_figures, layout_layouts = run_figures(arguments.layout_run or arguments.run)
    # With a configuration, both runs must have read its layout with the same
    # content; a whole run of the top after the ECO also reads release 1.0's
    # final DEF as its frozen reference, which the IR runs do not.
    if arguments.config:
        layout = config_layout(arguments.config)
        if layout not in layouts or layouts[layout] != layout_layouts.get(layout):
            raise CurrentError(f"{arguments.run} and {arguments.layout_run} read different layouts ({layout})")
    elif layouts != layout_layouts:
        raise CurrentError(f"{arguments.run} and {arguments.layout_run} read different layouts")
    power_mw = figures["power_mw"]
    expected_ma = power_mw / arguments.supply_v

    if arguments.level == "bev_pool":
        if not (arguments.config and arguments.bumps_script):
            raise CurrentError("the top needs --config and --bumps-script")
        try:
            die = (layout_figures["die_width_um"], layout_figures["die_height_um"])
        except KeyError:
            raise CurrentError(f"{arguments.layout_run or arguments.run}: no die size") from None
        owners, feeds, pad = bump_feeds(arguments, *die)
        kind = "bump"
    else:
        if not arguments.lef:
            raise CurrentError("the partition needs --lef")
        owners, feeds = lef_pin_feeds(arguments.lef, arguments.level)
        kind = "pin"

    # Current of each feed area, summed by bump or pin shape
    summary = {}
    for net in NETS:
        path = Path(arguments.run) / "ir" / f"{net}.current.csv"
        index = FeedIndex(feeds[net])
        try:
            inside = read_currents(path, index)
        except OSError as problem:
            raise CurrentError(str(problem)) from None
        empty = [feed for feed in feeds[net] if feed.nodes == 0]
        if empty:
            feed = empty[0]
            x0, y0, x1, y1 = (round(value, 3) for value in feed.box)
            raise CurrentError(f"{path}: {len(empty)} feed areas hold no grid node, the first "
                               f"{feed.owner}'s from ({x0}, {y0}) to ({x1}, {y1})")
        for owner in owners.values():
            if owner["net"] == net:
                owner["current_ma"] = 0.0
        for feed in feeds[net]:
            owners[feed.owner]["current_ma"] += feed.current * 1e3
        currents = [owner["current_ma"] for owner in owners.values() if owner["net"] == net]
        worst = max((owner for owner in owners.values() if owner["net"] == net), key=lambda o: o["current_ma"])
        summary[net] = {"total": sum(currents), "inside": inside * 1e3, "count": len(currents),
                        "max": max(currents), "min": min(currents), "mean": sum(currents) / len(currents),
                        "worst": worst, "apart": (sum(currents) - expected_ma) / expected_ma * 100}

    # Table
    run_name = Path(arguments.run).name
    layout = " ".join(f"{name} (sha256 {digest[:16]})" for name, digest in sorted(layouts.items()))
    lines = [f"# Supply current of each {'bump' if kind == 'bump' else 'supply pin shape'} of {arguments.level} "
             f"in {arguments.mode}, generated by make",
             f"# (checks/bump_currents.py) from the sign-off IR run {arguments.run}",
             f"# on {layout}: {power_mw:.1f} mW at {arguments.supply_v} V, {expected_ma:.1f} mA a net.",
             "# Each current is the one that enters the grid (VDD) or leaves it (VSS) there, and",
             "# apart_pct is how far the sum of a net lies from the current a net above."]
    if kind == "bump":
        lines.append(f"# Bumps are named r<row>c<column>, counted from the south-west one, with {pad:.0f} um pads.")
    else:
        lines.append("# Pin shapes are those of the LEF view, named by net and counted from the south.")
        digest = hashlib.sha256(Path(arguments.lef).read_bytes()).hexdigest()
        lines.append(f"# LEF view {arguments.lef} (sha256 {digest[:16]}).")
    lines.append("#")
    lines.append(f"# net  {kind + 's':>5}  total_mA  apart_pct  max_mA  max_{kind:<6} min_mA  mean_mA  max/mean")
    for net in NETS:
        figures_of = summary[net]
        lines.append(f"# {net}  {figures_of['count']:5d}  {figures_of['total']:8.2f}  {figures_of['apart']:+9.3f}  "
                     f"{figures_of['max']:6.3f}  {figures_of['worst']['name']:<10} {figures_of['min']:6.3f}  "
                     f"{figures_of['mean']:7.3f}  {figures_of['max'] / figures_of['mean']:8.3f}")
    lines.append("#")
    if kind == "bump":
        lines.append(f"{'bump':<6} {'x_um':>8} {'y_um':>8} net {'current_mA':>10}")
        ordered = sorted(owners.values(), key=lambda o: (o["y"], o["x"]))
        for owner in ordered:
            lines.append(f"{owner['name']:<6} {owner['x']:8.2f} {owner['y']:8.2f} {owner['net']} "
                         f"{owner['current_ma']:10.3f}")
    else:
        lines.append(f"{'pin':<6} layer {'x0_um':>8} {'x1_um':>8} {'y_um':>8} net {'current_mA':>10}")
        ordered = sorted(owners.values(), key=lambda o: (o["y"], o["x"]))
        for owner in ordered:
            lines.append(f"{owner['name']:<6} {owner['layer']:<5} {owner['span'][0]:8.3f} {owner['span'][1]:8.3f} "
                         f"{owner['y']:8.3f} {owner['net']} {owner['current_ma']:10.3f}")

    # Totals against the run's power
    failed = False
    for net in NETS:
        figures_of = summary[net]
        status = "PASS" if abs(figures_of["apart"]) <= TOLERANCE_PCT else "FAIL"
        failed |= status == "FAIL"
        print(f"{status}  {arguments.level} {arguments.mode} {net}: {figures_of['count']} {kind}s carry "
              f"{figures_of['total']:.2f} mA against {expected_ma:.2f} mA ({figures_of['apart']:+.3f}%, at most "
              f"{TOLERANCE_PCT}%); max {figures_of['max']:.3f} mA at {figures_of['worst']['name']}, "
              f"min {figures_of['min']:.3f}, mean {figures_of['mean']:.3f}; "
              f"{figures_of['inside']:.4f} mA inside the feed areas")
    if failed:
        print(f"CURRENTS {arguments.level.upper()} {arguments.mode.upper()} FAIL")
        return 1
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"CURRENTS {arguments.level.upper()} {arguments.mode.upper()} PASS: {arguments.out} ({run_name})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CurrentError as problem:
        print(f"FAIL  {problem}")
        print("CURRENTS FAIL")
        sys.exit(1)
