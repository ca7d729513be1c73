#!/usr/bin/env python3
"""Breakdown tables of one level from breakdown.tcl's lists and its sign-off run."""

import argparse
import csv
import json
import re
from collections import defaultdict

CLASSES = ["logic", "port buffers", "fan-out trees", "scan_en tree", "repair", "tie cells", "clock tree",
           "spares", "taps", "hold buffers", "late change"]
APART = ["fill", "macros"]
PARTS = {"  registers": "logic/registers", "  SRAM clock buffers": "clock tree/SRAM clock buffers"}
POWER_GROUPS = [("SRAM macros", "macro_power_mw"), ("clock network", "clock_power_mw"),
                ("registers", "sequential_power_mw"), ("combinational logic", "combinational_power_mw")]


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


parser = argparse.ArgumentParser()
parser.add_argument("output", help="prefix of breakdown.tcl's lists, and of the report and CSV")
parser.add_argument("signoff", help="the level's sign-off folder (report.json, power/instances.tsv)")
parser.add_argument("--name", required=True)
arguments = parser.parse_args()

figures = json.load(open(f"{arguments.signoff}/report.json"))["figures"]
power = {row["instance"]: row for row in read_tsv(f"{arguments.signoff}/power/instances.tsv")}

# Cells by class
rows = defaultdict(lambda: {"cells": 0, "area": 0.0, "power": 0.0, "leakage": 0.0})
missing_power = 0
has_slices = False
for cell in read_tsv(f"{arguments.output}.cells.tsv"):
    keys = [cell["class"]]
    if cell["class"] == "logic" and re.match(r"(SDFH|DFF)", cell["cell"]):
        keys.append("  registers")
    if cell["class"] == "clock tree" and cell["instance"].endswith("_clock_buffer"):
        keys.append("  SRAM clock buffers")
    if cell["class"] not in APART:
        keys += ["total", "total without taps"] if cell["class"] != "taps" else ["total"]
    has_slices |= cell["cell"] == "alpm_slice"
    entry = power.get(cell["instance"])
    if entry is None:
        missing_power += 1
    for key in keys:
        row = rows[key]
        row["cells"] += 1
        row["area"] += float(cell["area_um2"])
        if entry:
            row["power"] += float(entry["total_w"]) * 1e3
            row["leakage"] += float(entry["leakage_w"]) * 1e3

unknown = set(key for key in rows if key.strip() not in CLASSES + APART + ["registers", "SRAM clock buffers", "total", "total without taps"])
if unknown:
    raise SystemExit(f"breakdown: classes not in the table: {sorted(unknown)}")
order = []
for name in CLASSES:
    order.append(name)
    order += {"logic": ["  registers"], "clock tree": ["  SRAM clock buffers"]}.get(name, [])
order += ["total", "total without taps"] + APART

# Hold buffers by endpoint kind
kinds = defaultdict(lambda: {"buffers": 0, "chains": 0, "worst": None})
unconstrained = []
for chain in read_tsv(f"{arguments.output}.hold.tsv"):
    kind = kinds[chain["kind"]]
    kind["buffers"] += int(chain["buffers"])
    kind["chains"] += 1
    if chain["slack_ps"]:
        slack = float(chain["slack_ps"])
        kind["worst"] = slack if kind["worst"] is None else min(kind["worst"], slack)
    else:
        unconstrained.append(chain["chain"])


def kind_order(name):
    rank = 0 if name.startswith("port") else 1 if name.startswith("slice") else \
        ["SRAM", "scan", "register to register", "unconstrained"].index(name) + 2
    return (rank, name)


# Report
lines = [f"{arguments.name}: cells, area and power by class", ""]
lines.append(f"{'class':<24}{'cells':>8}{'area um2':>12}{'power mW':>11}{'leakage mW':>12}")
for name in order:
    row = rows[name]
    lines.append(f"{name:<24}{row['cells']:>8}{row['area']:>12.1f}{row['power']:>11.3f}{row['leakage']:>12.4f}")
# The sign-off counts neither taps nor fill nor macros.
total = rows["total without taps"]
extra_cells = total["cells"] - figures["placed_cells"]
extra_area = total["area"] - figures["cell_area_um2"]
verdict = "equal" if extra_cells == 0 and abs(extra_area) < 0.01 else f"differ by {extra_cells} cells and {extra_area:.2f} um2"
lines += ["",
          f"Sign-off: placed_cells {figures['placed_cells']}, cell_area_um2 {figures['cell_area_um2']:.1f}. "
          f"Here, without taps: {total['cells']} cells, {total['area']:.1f} um2 ({verdict}).",
          "Registers are the netlist's flip-flops, scan or not and synchronizers included. Clock gates count as logic.",
          f"Power is the sign-off's own per-instance power at its power corner with the workload's activity "
          f"({missing_power} placed instances have no row there)."]
instance_sum = sum(float(entry["total_w"]) for entry in power.values()) * 1e3
added = figures["macro_power_mw"] - rows["macros"]["power"]
lines.append(f"Its rows add up to {instance_sum:.3f} mW against the report's {figures['power_mw']:.3f} mW. The report's macro "
             f"group is {added:.3f} mW above the macros' rows, which is the configured macro power (power.macro_mw) "
             f"that the sign-off adds to what their Liberty gives.")

lines += ["", "Hold buffers by endpoint kind (worst hold path at FF through each chain's last output)", ""]
lines.append(f"{'kind':<24}{'buffers':>8}{'chains':>8}{'worst ps':>10}")
for name in sorted(kinds, key=kind_order):
    kind = kinds[name]
    worst = "" if kind["worst"] is None else f"{kind['worst']:.1f}"
    lines.append(f"{name:<24}{kind['buffers']:>8}{kind['chains']:>8}{worst:>10}")
lines.append(f"{'total':<24}{sum(k['buffers'] for k in kinds.values()):>8}{sum(k['chains'] for k in kinds.values()):>8}")
if unconstrained:
    lines += ["", "Unconstrained chains: " + " ".join(unconstrained)]

lines += ["", "Power by group (sign-off report)", ""]
for name, key in POWER_GROUPS + [("total", "power_mw"), ("leakage (within the groups)", "leakage_power_mw")]:
    lines.append(f"{name:<30}{figures[key]:>10.3f} mW")
if has_slices:
    lines.append("Note that at the top the macro group holds the four slices as well as the SRAMs.")

report = "\n".join(lines) + "\n"
open(f"{arguments.output}.rpt", "w").write(report)
print(report, end="")

with open(f"{arguments.output}.csv", "w", newline="") as handle:
    table = csv.writer(handle)
    table.writerow(["table", "name", "cells", "area_um2", "power_mw", "leakage_mw", "chains", "worst_hold_ps"])
    for name in order:
        row = rows[name]
        table.writerow(["cells", PARTS.get(name, name), row["cells"], f"{row['area']:.3f}", f"{row['power']:.4f}",
                        f"{row['leakage']:.5f}", "", ""])
    for name in sorted(kinds, key=kind_order):
        kind = kinds[name]
        table.writerow(["hold", name, kind["buffers"], "", "", "", kind["chains"],
                        "" if kind["worst"] is None else f"{kind['worst']:.1f}"])
    for name, key in POWER_GROUPS + [("total", "power_mw"), ("leakage", "leakage_power_mw")]:
        table.writerow(["power", name, "", "", f"{figures[key]:.4f}", "", "", ""])
    table.writerow(["signoff", "placed_cells", figures["placed_cells"], f"{figures['cell_area_um2']:.3f}", "", "", "", ""])
