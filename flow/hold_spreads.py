#!/usr/bin/env python3
"""Hold spreads between the sessions of flow/hold_spreads.tcl, from one folder of their dumps."""
import sys
from pathlib import Path

SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
CONSIDERED_PS = 40.0


def read_dump(path):
    ends, throughs, from_slice = {}, {}, {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "end":
            ends[fields[1]] = (float(fields[2]), fields[3], fields[4], fields[5])
        elif fields[0] == "through":
            throughs[fields[1]] = float(fields[2])
        elif fields[0] == "from_slice":
            from_slice[fields[1]] = float(fields[2])
    return ends, throughs, from_slice


def end_class(kind, start_kind):
    if kind == "slice":
        return "slice input pin"
    if kind == "sram":
        return "SRAM input"
    if kind == "port":
        return "output port"
    if kind == "gate":
        return "clock gate"
    if start_kind == "slice":
        return f"{kind.replace('register_', 'register ')} from a slice"
    if start_kind == "port":
        return f"{kind.replace('register_', 'register ')} from an input"
    return kind.replace("register_", "register ")


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def row(title, pairs):
    # pairs: (reference slack, other slack); the reference is what the repair saw
    spreads = [other - reference for reference, other in pairs if reference < CONSIDERED_PS]
    if not pairs:
        return f"  {title:34s} {0:6d}"
    lowest = f" {min(reference for reference, other in pairs):7.1f} {min(other for reference, other in pairs):7.1f}"
    if not spreads:
        return f"  {title:34s} {len(pairs):6d} {0:6d} {'':31s}" + lowest
    return (f"  {title:34s} {len(pairs):6d} {len(spreads):6d} {sum(spreads) / len(spreads):7.1f} {min(spreads):7.1f}"
            f" {percentile(spreads, 0.01):7.1f} {percentile(spreads, 0.05):7.1f}" + lowest)


def table(title, classes):
    lines = [title, f"  {'endpoints':34s} {'all':>6s} {'<40ps':>6s} {'mean':>7s} {'worst':>7s} {'1%':>7s} {'5%':>7s}"
             f" {'min ref':>7s} {'min new':>7s}"]
    everything = []
    for name in sorted(classes):
        lines.append(row(name, classes[name]))
        everything += classes[name]
    lines.append(row("all", everything))
    return "\n".join(lines)


def by_class(reference, other, name_in_other=lambda name: [name]):
    classes = {}
    for name, (slack, kind, start, start_kind) in reference.items():
        for other_name in name_in_other(name):
            if other_name in other:
                classes.setdefault(end_class(kind, start_kind), []).append((slack, other[other_name]))
    return classes


def against_stage(folder, level, mode, stage, other):
    reference, _, _ = read_dump(folder / f"{level}_{mode}_{stage}.tsv")
    if other == "flat":
        if level == "slice":
            return slice_against_flat(folder, mode, stage)
        return top_against_flat(folder, mode, stage)
    compared, _, _ = read_dump(folder / f"{level}_{mode}_{other}.tsv")
    compared = {name: values[0] for name, values in compared.items()}
    return table(f"{level}, {mode}: {other} minus {stage}", by_class(reference, compared))


def slice_against_flat(folder, mode, session):
    alone, _, ports = read_dump(folder / f"slice_{mode}_{session}.tsv")
    flat, throughs, _ = read_dump(folder / f"flat_{mode}.tsv")
    flat = {name: values[0] for name, values in flat.items()}
    flat.update(throughs)
    classes = {}
    for name, (slack, kind, start, start_kind) in alone.items():
        if kind == "port":
            group = "output port"
        elif start_kind == "port":
            group = end_class(kind, start_kind)
        else:
            group = f"{end_class(kind, start_kind)}, internal"
        for slice_name in SLICES:
            if f"{slice_name}/{name}" in flat:
                classes.setdefault(group, []).append((slack, flat[f"{slice_name}/{name}"]))
    return table(f"slice, {mode}: flat minus {session} (four copies)", classes)


def top_against_flat(folder, mode, session):
    top, _, top_from_slice = read_dump(folder / f"top_{mode}_{session}.tsv")
    flat, throughs, flat_from_slice = read_dump(folder / f"flat_{mode}.tsv")
    flat = {name: values[0] for name, values in flat.items()}
    flat.update(throughs)
    classes = by_class(top, flat)
    # Paths that start in a slice, at the top endpoints they reach
    classes["paths from slice outputs"] = [(slack, flat_from_slice[name]) for name, slack in top_from_slice.items()
                                           if name in flat_from_slice]
    return table(f"top, {mode}: flat minus {session} (slices by their views)", classes)


def worst(folder, file_name, count):
    ends, _, _ = read_dump(folder / file_name)
    ordered = sorted(ends.items(), key=lambda item: item[1][0])[:count]
    return "\n".join(f"    {slack:7.1f}  {name}  from {start}" for name, (slack, kind, start, start_kind) in ordered)


def main():
    folder = Path(sys.argv[1])
    print(f"Hold spreads at FF in {folder} (ps; spread = other minus reference, over endpoints whose"
          f" reference slack is under {CONSIDERED_PS:.0f} ps)\n")
    # The stages repair hold in functional mode only, so shift has no tree session.
    # The top's route session comes before the balance stage, which takes out
    # hold buffers down to a small guard.
    comparisons = (("estimate", "routed"), ("routed", "flat"), ("tree", "routed"), ("estimate", "flat"), ("tree", "flat"))
    for mode in ("func", "shift"):
        for stage, other in comparisons:
            if mode == "shift" and stage == "tree":
                continue
            for level in ("slice", "top"):
                print(against_stage(folder, level, mode, stage, other) + "\n")
        if mode == "func":
            print(against_stage(folder, "top", mode, "estimate", "route") + "\n")
            print(against_stage(folder, "top", mode, "route", "routed") + "\n")
    for file_name in ("slice_func_routed.tsv", "flat_func.tsv", "flat_shift.tsv"):
        print(f"Worst endpoints of {file_name}\n{worst(folder, file_name, 5)}\n")


if __name__ == "__main__":
    main()
