#!/usr/bin/env python3
"""Joins the setup views of scripts/report_hold_correlation.tcl into one table
and prints the error from the flow's view at global route to sign-off's, by
endpoint class, path stage and net.

    setup_correlation_table.py RUN WORK_DIR OUT.csv [--stage]

With --stage the routing stage's own view (stage.tsv) joins the table, and
the error is also given against it.
"""

import csv
import statistics
import sys

import numpy

from hold_correlation_table import load, percentile, pin_class, step_class

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# Global-route values of flow/global_route_rc.tcl (fF/um)
ESTIMATE_CAPACITANCE = {"M2": 0.65 * 0.184542, "M3": 0.71 * 0.153955, "M4": 0.189434,
                        "M5": 0.171593, "M6": 0.176146, "M7": 0.147030}


def load_stages(path):
    stages = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise SystemExit(f"{path}: cannot read line: {line!r}")
            endpoint, driver, net, cell, load_cap, wire, slew, load_pin = fields
            stages.setdefault(endpoint, []).append({
                "driver": driver, "net": net, "cell": float(cell), "load": float(load_cap),
                "wire": float(wire), "slew": float(slew), "load_pin": load_pin})
    if not stages:
        raise SystemExit(f"{path}: no stages")
    return stages


def load_nets(path):
    nets = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 + len(LAYERS):
                raise SystemExit(f"{path}: cannot read line: {line!r}")
            nets[fields[0]] = {"pins": int(fields[1]), "capacitance": float(fields[2]),
                               "vias": int(fields[3]), "lengths": [float(value) for value in fields[4:]]}
    if not nets:
        raise SystemExit(f"{path}: no nets")
    return nets


def net_class(detailed):
    length = sum(detailed["lengths"])
    if length < 20:
        return "short, under 20 um"
    upper = sum(detailed["lengths"][2:])
    if upper < 0.5 * length:
        return f"20 um or more, M2/M3, {'10 pins or more' if detailed['pins'] >= 10 else 'under 10 pins'}"
    top = max(range(2, len(LAYERS)), key=lambda index: detailed["lengths"][index])
    return f"20 um or more, mostly {'M4/M5' if top < 4 else 'M6/M7'}"


def spread(values):
    return (f"{percentile(values, 0.01):+6.1f} {percentile(values, 0.05):+6.1f} "
            f"{statistics.median(values):+6.1f}")


def top_unit(endpoint):
    return endpoint.split("/")[0].split(".")[0]


def joined_row(final, routed, extracted_stages, routed_stages, suffix):
    same_path = ([stage["driver"] for stage in extracted_stages]
                 == [stage["driver"] for stage in routed_stages]) and bool(extracted_stages)
    row = {
        "same_path": int(same_path),
        f"slack_{suffix}": routed["slack"],
        "slack_extracted": final["slack"],
        f"launch_{suffix}": routed["launch"],
        "launch_extracted": final["launch"],
        f"capture_{suffix}": routed["capture"],
        "capture_extracted": final["capture"],
        f"requirement_{suffix}": routed["requirement"],
        "requirement_extracted": final["requirement"],
        f"data_{suffix}": routed["data"],
        "data_extracted": final["data"],
        f"cell_{suffix}": sum(stage["cell"] for stage in routed_stages),
        "cell_extracted": sum(stage["cell"] for stage in extracted_stages),
        f"wire_{suffix}": sum(stage["wire"] for stage in routed_stages),
        "wire_extracted": sum(stage["wire"] for stage in extracted_stages),
    }
    row["error"] = row["slack_extracted"] - row[f"slack_{suffix}"]
    row["clock"] = ((row["capture_extracted"] - row[f"capture_{suffix}"])
                    - (row["launch_extracted"] - row[f"launch_{suffix}"]))
    row["requirement"] = row["requirement_extracted"] - row[f"requirement_{suffix}"]
    row["data"] = -(row["data_extracted"] - row[f"data_{suffix}"])
    row["cell"] = -(row["cell_extracted"] - row[f"cell_{suffix}"])
    row["wire"] = -(row["wire_extracted"] - row[f"wire_{suffix}"])
    return row


def compare(label, rows, signoff_stages, estimate_stages, signoff_nets, estimate_nets):
    # Error by endpoint class
    print(f"slack error, extracted less {label} (ps): p1 p5 median; medians of clock, requirement, data, "
          "cell, wire (same path only)")
    groups = {"all": rows}
    for row in rows:
        groups.setdefault("port input" if row["step"].startswith("port") else row["pin"], []).append(row)
        groups.setdefault(row["step"], []).append(row)
        length = row["longest_net_um"]
        band = "under 50 um" if length < 50 else ("50 to 150 um" if length < 150 else "150 um or more")
        groups.setdefault(f"longest net {band}", []).append(row)
    for key, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        same = [row for row in members if row["same_path"]]
        parts = [statistics.median([row[part] for row in members]) for part in ("clock", "requirement", "data")]
        parts += [statistics.median([row[part] for row in same]) if same else float("nan") for part in ("cell", "wire")]
        print(f"  {key:36s} {len(members):5d}  {spread([row['error'] for row in members])}   "
              + " ".join(f"{part:+6.1f}" for part in parts))

    # Register endpoints, as the setup margin at global route is sized
    registers = [row for row in rows if not row["step"].startswith("port")]
    near = [row for row in registers if row["slack_extracted"] < 30]
    print(f"register endpoints, extracted less {label} (ps): p1 p5 median, worst; by unit those within 30 ps "
          "of a miss once extracted")
    margin_groups = {"register endpoints": registers, "within 30 ps of a miss": near}
    for row in near:
        margin_groups.setdefault(f"  {top_unit(row['endpoint'])}", []).append(row)
    for key, members in margin_groups.items():
        errors = [row["error"] for row in members]
        print(f"  {key:36s} {len(members):5d}  " + (f"{spread(errors)}  {min(errors):+6.1f}" if errors else "none"))

    # Stages of the paths that are the same in both views, by the class of their net
    print("stages of matching paths, by net (detailed route): stages, delay error sum over all paths (ps): "
          "cell, wire; wire delay and load extracted/estimate; slew error median")
    net_groups = {}
    for row in rows:
        if not row["same_path"]:
            continue
        for extracted, routed in zip(signoff_stages[row["endpoint"]], estimate_stages[row["endpoint"]]):
            key = net_class(signoff_nets[extracted["net"]])
            entry = net_groups.setdefault(key, {"stages": 0, "cell": 0.0, "wire": 0.0, "wire_estimate": 0.0,
                                                "load_extracted": 0.0, "load_estimate": 0.0, "slew": []})
            entry["stages"] += 1
            entry["cell"] += extracted["cell"] - routed["cell"]
            entry["wire"] += extracted["wire"] - routed["wire"]
            entry["wire_estimate"] += routed["wire"]
            entry["load_extracted"] += extracted["load"]
            entry["load_estimate"] += routed["load"]
            entry["slew"].append(extracted["slew"] - routed["slew"])
    for key, entry in sorted(net_groups.items()):
        print(f"  {key:36s} {entry['stages']:6d} {entry['cell']:+9.1f} {entry['wire']:+9.1f} "
              f"{(entry['wire'] + entry['wire_estimate']) / entry['wire_estimate']:6.2f} "
              f"{entry['load_extracted'] / entry['load_estimate']:6.2f} {statistics.median(entry['slew']):+6.2f}")

    # Nets of the paths
    common = sorted(set(signoff_nets) & set(estimate_nets))
    print(f"nets on the paths: {len(common)}; length by layer, global route over detailed; wire capacitance "
          "estimate over extracted; vias estimate over extracted")
    classes = {}
    for name in common:
        classes.setdefault(net_class(signoff_nets[name]), []).append(name)
    for key, names in sorted(classes.items()):
        detailed = [sum(signoff_nets[name]["lengths"][index] for name in names) for index in range(len(LAYERS))]
        routed = [sum(estimate_nets[name]["lengths"][index] for name in names) for index in range(len(LAYERS))]
        ratios = " ".join(f"{routed[index] / detailed[index]:5.2f}" if detailed[index] > 1 else "    -"
                          for index in range(len(LAYERS)))
        capacitance = (sum(estimate_nets[name]["capacitance"] for name in names)
                       / sum(signoff_nets[name]["capacitance"] for name in names))
        vias = sum(estimate_nets[name]["vias"] for name in names) / max(1, sum(signoff_nets[name]["vias"] for name in names))
        print(f"  {key:36s} {len(names):5d} {sum(detailed):9.0f} {sum(routed):9.0f}  {ratios}  {capacitance:5.2f} {vias:5.2f}")

    # Wire capacitance per micron by layer: a fit of the extracted capacitance
    # on the detailed lengths, and of the same on the global lengths
    for fit_label, source in (("detailed", signoff_nets), ("global", estimate_nets)):
        lengths = numpy.array([source[name]["lengths"] for name in common])
        target = numpy.array([signoff_nets[name]["capacitance"] for name in common])
        used = [index for index in range(len(LAYERS)) if lengths[:, index].sum() > 50]
        fit, *_ = numpy.linalg.lstsq(lengths[:, used], target, rcond=None)
        print(f"extracted wire capacitance over {fit_label} length, fitted (fF/um): "
              + " ".join(f"{LAYERS[index]} {value:.4f}" for index, value in zip(used, fit))
              + "; estimate: " + " ".join(f"{LAYERS[index]} {ESTIMATE_CAPACITANCE[LAYERS[index]]:.4f}" for index in used))


def main():
    if len(sys.argv) not in (4, 5) or sys.argv[4:] not in ([], ["--stage"]):
        raise SystemExit("usage: setup_correlation_table.py RUN WORK_DIR OUT.csv [--stage]")
    run, work, out = sys.argv[1:4]
    with_stage = sys.argv[4:] == ["--stage"]
    signoff = load(f"{work}/signoff.tsv")
    estimate = load(f"{work}/estimate.tsv")
    flow = load(f"{work}/flow.tsv")
    if set(signoff) != set(estimate) or set(signoff) != set(flow):
        raise SystemExit("setup_correlation_table.py: the views hold different endpoints")
    signoff_stages = load_stages(f"{work}/signoff_stages.tsv")
    estimate_stages = load_stages(f"{work}/estimate_stages.tsv")
    signoff_nets = load_nets(f"{work}/signoff_nets.tsv")
    estimate_nets = load_nets(f"{work}/estimate_nets.tsv")
    if with_stage:
        stage = load(f"{work}/stage.tsv")
        if set(stage) != set(signoff):
            raise SystemExit("setup_correlation_table.py: the stage's view holds other endpoints")
        stage_stages = load_stages(f"{work}/stage_stages.tsv")
        stage_nets = load_nets(f"{work}/stage_nets.tsv")

    # Endpoints
    rows = []
    stage_rows = []
    for name, final in sorted(signoff.items(), key=lambda item: item[1]["slack"]):
        extracted_stages = signoff_stages.get(name, [])
        row = {"endpoint": name, "pin": pin_class(name), "startpoint": final["startpoint"],
               "step": step_class(final)}
        row.update(joined_row(final, estimate[name], extracted_stages, estimate_stages.get(name, []),
                              "global_route"))
        row["slack_flow_libraries_extracted"] = flow[name]["slack"]
        row["longest_net_um"] = max((sum(signoff_nets[stage["net"]]["lengths"]) for stage in extracted_stages),
                                    default=0.0)
        rows.append(row)
        if with_stage:
            stage_row = dict(row)
            stage_row.update(joined_row(final, stage[name], extracted_stages, stage_stages.get(name, []),
                                        "stage"))
            stage_rows.append(stage_row)
            for key in ("same_path", "slack_stage", "launch_stage", "capture_stage", "requirement_stage",
                        "data_stage"):
                row[f"{key}_stage" if key == "same_path" else key] = stage_row[key]

    columns = ["endpoint", "pin", "startpoint", "step", "same_path", "slack_global_route", "slack_extracted",
               "slack_flow_libraries_extracted", "launch_global_route", "launch_extracted", "capture_global_route",
               "capture_extracted", "requirement_global_route", "requirement_extracted", "data_global_route",
               "data_extracted", "cell_global_route", "cell_extracted", "wire_global_route", "wire_extracted",
               "longest_net_um"]
    if with_stage:
        columns += ["same_path_stage", "slack_stage", "launch_stage", "capture_stage", "requirement_stage",
                    "data_stage"]
    with open(out, "w", newline="") as stream:
        stream.write(f"# Setup endpoints at SS (functional mode) in run {run}: sign-off's view of the routed\n")
        stream.write("# database before the ECO against the flow's view at global route. Times in ps.\n")
        if with_stage:
            stream.write("# The stage columns are the routing stage's own view, from its run again on 4_cts.odb.\n")
        stream.write("# Generated by scripts/setup_correlation.sh and scripts/setup_correlation_table.py.\n")
        writer = csv.DictWriter(stream, fieldnames=columns, extrasaction="ignore")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.2f}" if isinstance(value, float) else value
                             for key, value in row.items()})

    library = [row["slack_extracted"] - row["slack_flow_libraries_extracted"] for row in rows]
    print(f"run {run}: {len(rows)} endpoints, {sum(row['slack_extracted'] < 0 for row in rows)} under 0 "
          f"extracted, {sum(row['slack_global_route'] < 0 for row in rows)} under 0 at global route")
    print(f"sign-off's libraries against the flow's, same parasitics: p1 {percentile(library, 0.01):+.2f}, "
          f"worst {min(library):+.2f} ps")
    print(f"same worst path in both views: {sum(row['same_path'] for row in rows)}")
    compare("global route", rows, signoff_stages, estimate_stages, signoff_nets, estimate_nets)

    if with_stage:
        difference = [row["slack_stage"] - row["slack_global_route"] for row in rows]
        print(f"the stage's own view: {sum(row['slack_stage'] < 0 for row in rows)} under 0, worst "
              f"{min(row['slack_stage'] for row in rows):+.2f} ps; less the new global route: p1 p5 median "
              f"{spread(difference)}, p99 {percentile(difference, 0.99):+.1f} ps; same worst path as "
              f"extracted: {sum(row['same_path'] for row in stage_rows)}")
        compare("the stage's own view", stage_rows, signoff_stages, stage_stages, signoff_nets, stage_nets)


if __name__ == "__main__":
    main()
