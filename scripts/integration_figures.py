#!/usr/bin/env python3
"""Figures of doc/integration.rst from one run's build folder, as key<TAB>value lines."""

import argparse
import hashlib
import json
import os
import re
import statistics
import subprocess
import sys
from collections import Counter, defaultdict

DATABASE_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "integration_figures.tcl")
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OPENROAD_TIMEOUT_S = 1200
# Folder suffix and design description of each grade
GRADES = {"xpc": ("", None), "xpc_l2": ("_l2", "designs/xpc_l2.json")}
NEW_SAMPLES_PER_BLOCK = 48
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk", "aclk")
EDGES = ("north", "south", "east", "west")


class FigureError(Exception):
    pass


def fixed(value, places):
    text = f"{value:.{places}f}"
    return text.lstrip("-") if float(text) == 0 else text


def signed(value, places):
    text = fixed(value, places)
    return text if text.startswith("-") else "+" + text


def plain(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def layer_range(layers):
    numbers = sorted(int(layer[1:]) for layer in layers)
    if numbers != list(range(numbers[0], numbers[-1] + 1)):
        return ",".join(f"M{n}" for n in numbers)
    return f"M{numbers[0]}" if len(numbers) == 1 else f"M{numbers[0]}-M{numbers[-1]}"


# Sign-off report

class Report:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise FigureError(f"{path}: no such file")
        try:
            with open(path) as handle:
                self.data = json.load(handle)
        except (OSError, ValueError) as error:
            raise FigureError(f"{path}: cannot be read as JSON ({error})")
        self.path = path
        for key in ("verdict", "figures", "checks"):
            if key not in self.data:
                raise FigureError(f"{path}: no '{key}'")

    def figure(self, name):
        value = self.data["figures"].get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise FigureError(f"{self.path}: figures.{name} is missing or not a number")
        return float(value)

    def check(self, name):
        check = self.data["checks"].get(name)
        if not isinstance(check, dict) or "status" not in check:
            raise FigureError(f"{self.path}: checks.{name} is missing")
        return check

    def note(self, check_name, pattern):
        for note in self.check(check_name).get("notes", []):
            match = re.search(pattern, note)
            if match:
                return match
        raise FigureError(f"{self.path}: checks.{check_name} has no note that matches {pattern!r}")

    def item(self, check_name, item_name):
        for item in self.check(check_name).get("items", []):
            if item.get("name") == item_name:
                return item
        raise FigureError(f"{self.path}: checks.{check_name} has no item {item_name}")

    def parse(self, check_name, item_name, pattern):
        text = self.item(check_name, item_name).get("text", "")
        match = re.search(pattern, text)
        if not match:
            raise FigureError(
                f"{self.path}: cannot parse {check_name}/{item_name}: {text!r}")
        return match


# Layout records of the database

def read_layout(odb, threads):
    if not os.path.isfile(odb):
        raise FigureError(f"{odb}: no such file")
    if not os.path.isfile(DATABASE_SCRIPT):
        raise FigureError(f"{DATABASE_SCRIPT}: no such file")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), DATABASE_SCRIPT]
    try:
        result = subprocess.run(command, env=dict(os.environ, DB=odb), capture_output=True,
                                text=True, timeout=OPENROAD_TIMEOUT_S)
    except FileNotFoundError:
        raise FigureError("openroad is not on the PATH")
    except subprocess.TimeoutExpired:
        raise FigureError(f"{DATABASE_SCRIPT} took more than {OPENROAD_TIMEOUT_S} s on {odb}")
    records = defaultdict(list)
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "figure" and len(fields) > 1:
            records[fields[1]].append([field.replace("\\", "") for field in fields[2:]])
    if result.returncode != 0 or "end" not in records:
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        raise FigureError(f"{DATABASE_SCRIPT} failed on {odb} (exit {result.returncode}): "
                          + " | ".join(tail))
    return records


def only(records, kind):
    if len(records.get(kind, [])) != 1:
        raise FigureError(f"database: expected one '{kind}' record, found "
                          f"{len(records.get(kind, []))}")
    return records[kind][0]


def to_int(values, what):
    try:
        return [int(value) for value in values]
    except ValueError:
        raise FigureError(f"database: cannot parse {what}: {values}")


# Figures

def outline_figures(out, report, records, area_limit):
    dbu = to_int(only(records, "dbu"), "dbu")[0]
    die = to_int(only(records, "die"), "die")
    core = to_int(only(records, "core"), "core")
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    for name, value in (("die_width_um", width), ("die_height_um", height)):
        if abs(report.figure(name) - value) > 0.001:
            raise FigureError(f"{name}: sign-off has {report.figure(name)}, "
                              f"the database {value}")
    out("die.size_um", f"{plain(width)} x {plain(height)}")
    out("die.area_um2", fixed(report.figure("die_area_um2"), 0))
    if area_limit:
        limit = report.parse("goals", "die_area_um2", r"\(at most ([0-9.]+)\)")
        out("die.area_limit_um2", limit.group(1))
    out("core.size_um", f"{plain(report.figure('core_width_um'))} x "
                        f"{plain(report.figure('core_height_um'))}")
    out("core.area_um2", fixed(report.figure("core_area_um2"), 0))
    margins = {core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]}
    out("core.margin_um", " ".join(plain(margin / dbu) for margin in sorted(margins)))

    counts = Counter()
    areas = Counter()
    for name, *numbers, kind in records.get("master", []):
        count, master_width, master_height = to_int(numbers, f"master {name}")
        if kind == "block":
            group = "macros"
        elif name.startswith("FILLER"):
            group = "fillers"
        elif name.startswith("DECAP"):
            group = "decaps"
        elif name.startswith("TAPCELL"):
            group = "taps"
        else:
            group = "cells"
        counts[group] += count
        areas[group] += count * master_width * master_height / dbu / dbu
    if counts["cells"] != report.figure("placed_cells"):
        raise FigureError(f"placed cells: sign-off has {report.figure('placed_cells'):.0f}, "
                          f"the database {counts['cells']} without taps, decaps and fillers")
    out("cells.synthesized", fixed(report.figure("synth_cells"), 0))
    out("cells.placed", str(counts["cells"]))
    hold_buffers = to_int(only(records, "hold_buffers"), "hold_buffers")[0]
    out("cells.hold_buffers", str(hold_buffers))
    out("cells.hold_buffers_pct", fixed(100 * hold_buffers / counts["cells"], 2))

    # SLVT share as scripts/check_vt.tcl counts it
    flavours = Counter()
    for name, count, *_size, kind in records.get("master", []):
        if kind == "block" or name.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        match = re.search(r"_ASAP7_75t_(L|SL|R)$", name)
        if not match:
            raise FigureError(f"database: master {name} has no threshold suffix")
        flavours[match.group(1)] += int(count)
    out("cells.slvt_pct", fixed(100 * flavours["SL"] / sum(flavours.values()), 1))
    for kind in ("taps", "decaps", "fillers"):
        out(f"cells.{kind}", str(counts[kind]))
    # Taps and macros count towards utilization, decaps and fillers do not.
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    utilization = 100 * (areas["cells"] + areas["taps"] + areas["macros"]) / core_area
    if abs(utilization - report.figure("utilisation_pct")) > 0.01:
        raise FigureError(f"utilization: sign-off has {report.figure('utilisation_pct'):.2f}%, "
                          f"the database {utilization:.2f}% with taps and macros")
    out("utilization_pct", fixed(report.figure("utilisation_pct"), 1))
    out("macros.count", str(counts["macros"]))
    out("macros.area_um2", fixed(report.figure("macro_area_um2"), 0))

    instances = defaultdict(list)
    for name, master, *_box in records.get("macro", []):
        instances[master].append(name)
    if sum(len(names) for names in instances.values()) != counts["macros"]:
        raise FigureError("database: macro records do not match the macro count")
    for master in sorted(instances):
        out(f"macro.{master}.count", str(len(instances[master])))
        out(f"macro.{master}.instances", ",".join(sorted(instances[master])))
    return dbu, die, instances


def pin_figures(out, records, dbu, die):
    pins = []
    widths = set()
    depths = set()
    for name, layer, *box in records.get("pin", []):
        x0, y0, x1, y1 = to_int(box, f"pin {name}")
        if y1 == die[3]:
            edge, position, width, depth = "north", (x0 + x1) / 2, x1 - x0, y1 - y0
        elif y0 == die[1]:
            edge, position, width, depth = "south", (x0 + x1) / 2, x1 - x0, y1 - y0
        elif x1 == die[2]:
            edge, position, width, depth = "east", (y0 + y1) / 2, y1 - y0, x1 - x0
        elif x0 == die[0]:
            edge, position, width, depth = "west", (y0 + y1) / 2, y1 - y0, x1 - x0
        else:
            raise FigureError(f"database: pin {name} is on no edge of the die")
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        bus, bit = (match.group(1), int(match.group(2))) if match else (None, None)
        pins.append(dict(name=name, layer=layer, edge=edge, position=position / dbu,
                         centre=position, bus=bus, bit=bit))
        widths.add(width)
        depths.add(depth)
    if not pins:
        raise FigureError("database: no signal pins")
    out("pins.count", str(len(pins)))
    out("pins.width_um", " ".join(plain(width / dbu) for width in sorted(widths)))
    out("pins.depth_um", " ".join(plain(depth / dbu) for depth in sorted(depths)))

    # Tracks across each edge: y tracks on the east and west edges, x on the others
    tracks = defaultdict(list)
    for layer, axis, origin, count, step in records.get("track", []):
        tracks[layer, axis].append(to_int([origin, count, step], f"tracks of {layer}"))
    off_track = 0
    steps = set()
    for pin in pins:
        axis = "y" if pin["edge"] in ("east", "west") else "x"
        patterns = tracks.get((pin["layer"], axis))
        if not patterns:
            raise FigureError(f"database: no {axis} tracks on {pin['layer']} for pin {pin['name']}")
        on_track = False
        for origin, count, step in patterns:
            offset = pin["centre"] - origin
            if offset >= 0 and offset % step == 0 and offset // step < count:
                on_track = True
                steps.add(step)
        off_track += not on_track
    out("pins.off_track", str(off_track))
    out("pins.track_um", " ".join(plain(step / dbu) for step in sorted(steps)))

    # Buses, and runs of single pins between them
    # A run of single pins is split where the gap is over twice the edge's
    # median pitch, which keeps clk and rst_n apart from the smp_* controls.
    bit0_first = True
    deviation = 0.0
    for edge in EDGES:
        on_edge = sorted((pin for pin in pins if pin["edge"] == edge),
                         key=lambda pin: pin["position"])
        if not on_edge:
            raise FigureError(f"database: no pins on the {edge} edge")
        out(f"edge.{edge}.layers", ",".join(sorted({pin["layer"] for pin in on_edge})))
        gaps = [b["position"] - a["position"] for a, b in zip(on_edge, on_edge[1:])]
        split_gap = 2 * statistics.median(gaps) if gaps else 0
        groups = []
        for pin in on_edge:
            last = groups[-1] if groups else None
            if pin["bus"] is not None:
                if last and last[0]["bus"] == pin["bus"]:
                    last.append(pin)
                else:
                    groups.append([pin])
            elif (last and last[-1]["bus"] is None
                  and pin["position"] - last[-1]["position"] <= split_gap):
                last.append(pin)
            else:
                groups.append([pin])
        buses = [group[0]["bus"] for group in groups if group[0]["bus"] is not None]
        if len(buses) != len(set(buses)):
            raise FigureError(f"database: a bus on the {edge} edge is split by other pins")
        for group in groups:
            if group[0]["bus"] is not None:
                by_bit = sorted(group, key=lambda pin: pin["bit"])
                if [pin["bit"] for pin in by_bit] != list(range(len(by_bit))):
                    raise FigureError(f"database: bus {group[0]['bus']} has gaps in its bits")
                if by_bit != group:
                    bit0_first = False
                label = f"{group[0]['bus']}[{len(group) - 1}:0]"
                ends = (by_bit[0], by_bit[-1])
            else:
                label = ",".join(pin["name"] for pin in group)
                ends = (group[0], group[-1])
            layers = ",".join(sorted({pin["layer"] for pin in group}))
            out(f"pins.{label}.place", f"{edge} {layers}")
            out(f"pins.{label}.first_um", fixed(ends[0]["position"], 3))
            if len(group) > 1:
                out(f"pins.{label}.last_um", fixed(ends[1]["position"], 3))
                pitch = abs(ends[1]["position"] - ends[0]["position"]) / (len(group) - 1)
                out(f"pins.{label}.pitch_um", fixed(pitch, 3))
                positions = sorted(pin["position"] for pin in group)
                deviation = max([deviation] + [abs(b - a - pitch)
                                               for a, b in zip(positions, positions[1:])])
    out("pins.bit0_first", "yes" if bit0_first else "no")
    out("pins.step_deviation_max_um", fixed(deviation, 3))


def clock_figures(out, report, records):
    for clock in CLOCKS:
        out(f"clock.{clock}.period_ps", fixed(report.figure(f"period_{clock}_ns") * 1000, 0))
    trees = {fields[0]: fields[1:] for fields in records.get("clock_tree", [])}
    for clock in CLOCKS:
        if clock not in trees:
            raise FigureError(f"database: no clock tree record for {clock}")
        registers, macros = to_int(trees[clock], f"clock tree {clock}")
        out(f"clock.{clock}.registers", str(registers))
        out(f"clock.{clock}.macros", str(macros))
    delays = records.get("aclk_delay", [])
    if not delays:
        raise FigureError("database: no aclk_delay buffer")
    out("clock.aclk.delay_buffers", str(len(delays)))
    out("clock.aclk.delay_cells", ",".join(sorted({master for _name, master in delays})))

    for mode in MODES:
        for corner in CORNERS:
            arrival = {clock: report.figure(f"clock_arrival_{clock}_{mode}_{corner}_ns") * 1000
                       for clock in CLOCKS}
            for clock in CLOCKS:
                out(f"clock.{mode}.{corner}.{clock}.mean_ps", fixed(arrival[clock], 1))
            out(f"clock.{mode}.{corner}.aclk_minus_clk_ps",
                signed(arrival["aclk"] - arrival["clk"], 1))
            for clock in CLOCKS:
                match = report.parse(
                    "clocks", f"port_skew/{mode}/{corner}/{clock}",
                    r"^([0-9.eE+-]+) ns \(at most ([0-9.eE+-]+)\).*?(\d+) of (\d+) port registers over")
                out(f"clock.{mode}.{corner}.{clock}.port_spread_ps",
                    fixed(float(match.group(1)) * 1000, 1))
                out(f"clock.{mode}.{corner}.{clock}.port_spread_limit_ps",
                    fixed(float(match.group(2)) * 1000, 2))
                out(f"clock.{mode}.{corner}.{clock}.port_registers", match.group(4))
    out("clock.skew_ps", fixed(report.figure("clock_skew_ns") * 1000, 1))
    match = report.parse("clocks", "slew/func/TT", r"^([0-9.]+) ps \(at most ([0-9.]+)\)")
    out("clock.slew.func.TT_ps", fixed(float(match.group(1)), 1))
    out("clock.slew.limit_ps", plain(float(match.group(2))))


def bench_figures(out, report):
    for name in ("latency", "min_latency", "max_latency"):
        out(f"bench.{name}_cycles", fixed(report.figure(f"bench_{name}_cycles"), 0))
    out("bench.frame_cycles", fixed(report.figure("bench_frame_cycles"), 0))
    out("bench.lanes", fixed(report.figure("bench_lanes"), 0))
    period_ns = report.figure("period_clk_ns")
    rate = NEW_SAMPLES_PER_BLOCK / (report.figure("bench_frame_cycles") * period_ns) * 1000
    out("bench.channel_rate_msps", fixed(rate, 1))


def power_figures(out, report, signoff, instances):
    match = report.parse("power", "total",
                         r"^([0-9.]+) mW on the run (\S+), mode (\w+), corner (\w+)$")
    out("power.run", match.group(2))
    out("power.mode", match.group(3))
    out("power.corner", match.group(4))
    out("power.total_mw", fixed(report.figure("power_mw"), 1))
    out("power.clock_mw", fixed(report.figure("clock_power_mw"), 1))
    out("power.leakage_mw", fixed(report.figure("leakage_power_mw"), 2))
    out("power.workload_us", fixed(report.figure("workload_ns") / 1000, 1))
    for clock in CLOCKS:
        match = report.parse("power", f"period/{clock}", rf"runs {clock} at ([0-9.]+) ns")
        out(f"power.workload.{clock}_ps", fixed(float(match.group(1)) * 1000, 0))

    # Power that sign-off adds to the macros over their Liberty
    path = os.path.join(signoff, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise FigureError(f"{path}: no such file")
    liberty_w = 0.0
    found = 0
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise FigureError(f"{path}: unexpected header {header}")
        total_column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[1] in instances:
                try:
                    liberty_w += float(fields[total_column])
                except (ValueError, IndexError):
                    raise FigureError(f"{path}: cannot parse {line.strip()!r}")
                found += 1
    expected = sum(len(names) for names in instances.values())
    if found != expected:
        raise FigureError(f"{path}: {found} macro rows, the database has {expected} macros")
    out("power.macro_liberty_mw", fixed(liberty_w * 1000, 1))
    out("power.macro_added_mw", fixed(report.figure("macro_power_mw") - liberty_w * 1000, 1))

    for net in ("VDD", "VSS"):
        match = report.parse(
            "ir", f"drop/{net}",
            r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([0-9.]+), ([0-9.]+)\)$")
        out(f"ir.{net}.drop_pct", fixed(float(match.group(1)), 2))
        out(f"ir.{net}.drop_mv", fixed(float(match.group(3)), 1))
        out(f"ir.{net}.worst_at", match.group(4))
        out(f"ir.{net}.worst_xy_um", f"{fixed(float(match.group(5)), 1)} {fixed(float(match.group(6)), 1)}")
        out(f"ir.{net}.limit_pct", plain(float(match.group(2))))
    supply = report.figure("ir_drop_mv") / report.figure("ir_drop_pct") / 10
    out("ir.supply_v", fixed(supply, 2))


def grid_figures(out, records, dbu, last=False):
    pins = defaultdict(list)
    for net, layer, *box in records.get("supply_pin", []):
        pins[net, layer].append(to_int(box, f"supply pin {net}"))
    if not pins:
        raise FigureError("database: no supply pins")
    for (net, layer), boxes in sorted(pins.items()):
        out(f"supply_pins.{net}", f"{len(boxes)} on {layer}")

    # Straps, patches under vias left out
    straps = defaultdict(list)
    for net, layer, *box in records.get("strap", []):
        x0, y0, x1, y1 = to_int(box, f"strap of {net}")
        if max(x1 - x0, y1 - y0) >= 5 * dbu:
            straps[layer, net].append((x0, y0, x1, y1))
    if not straps:
        raise FigureError("database: no power straps")
    for layer in sorted({layer for layer, _net in straps}, key=lambda name: int(name[1:])):
        shapes = straps[layer, "VDD"] + straps[layer, "VSS"]
        vertical = Counter(y1 - y0 > x1 - x0 for x0, y0, x1, y1 in shapes).most_common(1)[0][0]
        widths = Counter((x1 - x0) if vertical else (y1 - y0) for x0, y0, x1, y1 in shapes)
        out(f"grid.{layer}.direction", "vertical" if vertical else "horizontal")
        out(f"grid.{layer}.width_um", plain(widths.most_common(1)[0][0] / dbu))
        for net in ("VDD", "VSS"):
            centres = sorted({(x0 + x1) / 2 if vertical else (y0 + y1) / 2
                              for x0, y0, x1, y1 in straps[layer, net]})
            if not centres:
                raise FigureError(f"database: no {net} strap on {layer}")
            out(f"grid.{layer}.{net}.count", str(len(centres)))
            out(f"grid.{layer}.{net}.first_um", plain(centres[0] / dbu))
            if last:
                out(f"grid.{layer}.{net}.last_um", plain(centres[-1] / dbu))
            if len(centres) > 1:
                steps = Counter(round(b - a) for a, b in zip(centres, centres[1:]))
                out(f"grid.{layer}.{net}.pitch_um", plain(steps.most_common(1)[0][0] / dbu))
            low = min(y0 if vertical else x0 for x0, y0, x1, y1 in straps[layer, net])
            high = max(y1 if vertical else x1 for x0, y0, x1, y1 in straps[layer, net])
            out(f"grid.{layer}.{net}.span_um", f"{fixed(low / dbu, 3)} {fixed(high / dbu, 3)}")


def routing_figures(out, report, records, dbu):
    lengths = defaultdict(dict)
    for kind, layer, length in records.get("wire", []):
        lengths[kind][layer] = to_int([length], f"wire on {layer}")[0] / dbu
    if not lengths.get("signal") or not lengths.get("clock"):
        raise FigureError("database: no routed wire")
    for number in range(1, 10):
        layer = f"M{number}"
        total = lengths["signal"].get(layer, 0.0) + lengths["clock"].get(layer, 0.0)
        signed_off = report.figure(f"wire_length_{layer}_um")
        if abs(total - signed_off) > 0.01:
            raise FigureError(f"wire on {layer}: sign-off has {signed_off} um, "
                              f"the database {total:.3f} um")
    used = [layer for layer in lengths["signal"] if lengths["signal"][layer] > 0]
    out("routing.signal_layers", layer_range(set(used) | set(lengths["clock"])))
    out("routing.clock_layers", layer_range(list(lengths["clock"])))
    for layer in sorted(lengths["clock"], key=lambda name: int(name[1:])):
        out(f"routing.clock.{layer}_um", fixed(lengths["clock"][layer], 0))
    out("routing.above_M7_um", fixed(report.figure("wire_length_M8_um")
                                     + report.figure("wire_length_M9_um"), 3))
    match = report.parse("routing", "top_layer", r"^(\d+) nets above (M\d+)$")
    out(f"routing.nets_above_{match.group(2)}", match.group(1))
    out("routing.router_violations", fixed(report.figure("router_violations"), 0))
    out("drc.violations", fixed(report.figure("drc_violations"), 0))
    for check in ("drc", "lvs"):
        match = report.note(check, r"^black boxes with no layout, taken as their LEF pins: (.+)$")
        out(f"{check}.black_boxes", ",".join(sorted(match.group(1).split(", "))))
    report.note("lvs", r"no LVS deck: .*no device was extracted")
    out("lvs.devices_extracted", "no")


def scan_figures(out, records):
    flops = to_int(only(records, "flops"), "flops")
    out("scan.flops", str(flops[0]))
    out("scan.other_flops", str(flops[1]))
    chains = records.get("chain", [])
    if len(chains) != 8:
        raise FigureError(f"database: {len(chains)} chain records, expected 8")
    for index, length, inverters, clocks, end in chains:
        length, inverters = to_int([length, inverters], f"chain {index}")
        if end != f"scan_out[{index}]" or length == 0:
            raise FigureError(f"database: chain {index} ends on {end} after {length} flops")
        out(f"scan.chain.{index}.length", str(length))
        out(f"scan.chain.{index}.clock", clocks)
        out(f"scan.chain.{index}.inverters", str(inverters))
        # Every stage inverts, because the chain runs from QN to SI.
        out(f"scan.chain.{index}.data", "inverted" if (length + inverters) % 2 else "unchanged")


def timing_figures(out, report):
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                value = report.figure(f"{kind}_slack_{mode}_{corner}_ns") * 1000
                out(f"timing.{mode}.{corner}.{kind}_ps", signed(value, 1))


def signoff_figures(out, report):
    out("signoff.verdict", str(report.data["verdict"]))
    out("signoff.release", "yes" if report.data.get("release") else "no")
    not_run = report.data.get("not_run", [])
    out("signoff.not_run", ",".join(map(str, not_run)) if not_run else "none")
    failed = []
    for name in sorted(report.data["checks"]):
        check = report.check(name)
        out(f"check.{name}", str(check["status"]))
        for item in check.get("items", []):
            if item.get("status") == "fail":
                failed.append((f"{name}/{item.get('name')}", item.get("text", "")))
    out("signoff.failed_items", str(len(failed)))
    for name, text in failed:
        out(f"failed.{name}", " ".join(text.split()))


def grade_figures(out, report, records, grade, design_path):
    out("grade", grade)
    name = GRADES[grade][1]
    try:
        with open(design_path, "rb") as handle:
            content = handle.read()
        design = json.loads(content)
    except (OSError, ValueError) as error:
        raise FigureError(f"{design_path}: cannot be read as JSON ({error})")
    signed_off = report.data.get("inputs", {}).get(name)
    if signed_off is None:
        raise FigureError(f"{report.path}: sign-off recorded no digest of {name}")
    if hashlib.sha256(content).hexdigest() != signed_off:
        raise FigureError(f"{design_path} differs from the one that sign-off read")
    out("design.description", name)

    # Lane count, from the design's define, the bench and the layout
    lanes = 1
    for define in design.get("defines") or []:
        key, _, value = define.partition("=")
        if key == "XPC_LANES":
            if value not in ("1", "2"):
                raise FigureError(f"{design_path}: {define}, the top takes 1 or 2 lanes")
            lanes = int(value)
    out("design.lanes", str(lanes))
    if report.figure("bench_lanes") != lanes:
        raise FigureError(f"the bench ran {report.figure('bench_lanes'):.0f} lanes, "
                          f"the design description builds {lanes}")
    lane_records = {int(index): int(count) for index, count in records.get("lane", [])}
    if sorted(lane_records) != list(range(lanes)):
        raise FigureError(f"database: registers of lanes {sorted(lane_records)}, "
                          f"expected {lanes} lanes")
    for index in sorted(lane_records):
        out(f"lane.{index}.registers", str(lane_records[index]))

    # The interface gives the loopback register one entry a lane.
    second = to_int(only(records, "loopback_second"), "loopback_second")[0]
    entries = 2 if second else 1
    if entries != lanes:
        raise FigureError(f"database: {second} registers in the loopback's second entry "
                          f"with {lanes} lanes")
    out("loopback.entries", str(entries))
    out("loopback.second_entry_registers", str(second))

    # Bench runs, on RTL and on the final netlist
    tests = [item["name"].split("/", 1)[1] for item in report.check("bench").get("items", [])
             if item.get("name", "").startswith("run/")]
    if not tests:
        raise FigureError(f"{report.path}: checks.bench lists no run")
    passed = sum(report.item("bench", f"run/{test}").get("status") == "pass" for test in tests)
    out("bench.tests", ",".join(tests))
    out("bench.runs_passed", f"{passed} of {len(tests)}")
    passed = sum(report.item("gatesim", f"final/{test}").get("status") == "pass" for test in tests)
    out("gatesim.final_passed", f"{passed} of {len(tests)}")

    # Worst paths, their slacks as in timing.*
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                match = report.parse("slack", f"{kind}/{mode}/{corner}",
                                     r"^[0-9.eE+-]+ ns \(at least [0-9.]+\), (\S+) to (\S+)$")
                out(f"timing.{mode}.{corner}.{kind}_path", f"{match.group(1)} {match.group(2)}")

    # Goals that sign-off judged, in place of the die-area limit of xpc
    for item in report.check("goals").get("items", []):
        out(f"goal.{item.get('name')}", f"{item.get('status')}, {' '.join(item.get('text', '').split())}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="build folder of the run, holding its flow and signoff "
                                      "folders (flow_l2 and signoff_l2 for xpc_l2)")
    parser.add_argument("run", help="name of the run, printed with the figures")
    parser.add_argument("--grade", choices=sorted(GRADES), default="xpc",
                        help="grade of the run (default xpc)")
    parser.add_argument("--flow", help="flow folder, in place of the grade's folder under BUILD")
    parser.add_argument("--signoff", help="sign-off folder, in place of the grade's folder under BUILD")
    parser.add_argument("--design", help="copy of the grade's design description to read in place "
                                         "of the repository's")
    parser.add_argument("--threads", type=int, default=2, help="threads of OpenROAD (default 2)")
    args = parser.parse_args()
    suffix, design = GRADES[args.grade]
    flow = args.flow or os.path.join(args.build, "flow" + suffix)
    signoff = args.signoff or os.path.join(args.build, "signoff" + suffix)
    if args.design and not design:
        parser.error(f"{args.grade} has no design description")
    design = args.design or (design and os.path.join(REPOSITORY, design))

    lines = []
    seen = set()

    def out(key, value):
        if key in seen:
            raise FigureError(f"figure {key} is given twice")
        if value is None or str(value).strip() == "":
            raise FigureError(f"figure {key} has no value")
        seen.add(key)
        lines.append(f"{key}\t{value}")

    try:
        report = Report(os.path.join(signoff, "report.json"))
        if report.data.get("name") != args.grade:
            raise FigureError(f"{report.path}: sign-off judged {report.data.get('name')}, "
                              f"not {args.grade}")
        records = read_layout(os.path.join(flow, "6_final.odb"), args.threads)
        out("run", args.run)
        dbu, die, instances = outline_figures(out, report, records, area_limit=design is None)
        pin_figures(out, records, dbu, die)
        clock_figures(out, report, records)
        bench_figures(out, report)
        power_figures(out, report, signoff, instances)
        grid_figures(out, records, dbu, last=design is not None)
        routing_figures(out, report, records, dbu)
        scan_figures(out, records)
        timing_figures(out, report)
        signoff_figures(out, report)
        if design:
            grade_figures(out, report, records, args.grade, design)
    except FigureError as error:
        print(f"integration_figures: {error}", file=sys.stderr)
        return 1
    print(f"# Figures of run {args.run}, written by scripts/integration_figures.py "
          f"from its build folder; do not edit")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
