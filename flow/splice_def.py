#!/usr/bin/env python3
"""Splice the routed wiring of some nets from one DEF into another.

Every net named in the list takes its NETS entry from the routed DEF; every
other line of the target DEF stays as it is. Vias that the routed DEF defines
and the target lacks are added to its VIAS section.
"""
import argparse
import re
import sys


def sections(lines, name):
    """Start and end line of a DEF section, END line included."""
    start = next(i for i, line in enumerate(lines) if re.match(rf"{name}\s+\d+\s*;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].strip() == f"END {name}")
    return start, end


def entries(lines, start, end):
    """Entries of a section by name: each runs from '- name' to the line ending in ';'."""
    found = {}
    i = start + 1
    while i < end:
        match = re.match(r"\s*-\s+(\S+)", lines[i])
        if not match:
            i += 1
            continue
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
        found[match.group(1)] = (first, i + 1)
        i += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("target")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("out")
    args = parser.parse_args()

    target = open(args.target).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    names = [line.strip() for line in open(args.nets) if line.strip()]

    def_name = lambda name: name.replace("[", r"\[").replace("]", r"\]")
    target_nets = entries(target, *sections(target, "NETS"))
    routed_nets = entries(routed, *sections(routed, "NETS"))
    replacements = {}
    for name in names:
        key = def_name(name) if def_name(name) in target_nets else name
        if key not in target_nets or key not in routed_nets:
            sys.exit(f"splice: net {name} is missing from {'the target' if key not in target_nets else 'the routed DEF'}")
        first, last = routed_nets[key]
        replacements[target_nets[key][0]] = (target_nets[key][1], routed[first:last])

    # Vias
    target_vias = entries(target, *sections(target, "VIAS")) if any(line.startswith("VIAS ") for line in target) else {}
    routed_vias = entries(routed, *sections(routed, "VIAS")) if any(line.startswith("VIAS ") for line in routed) else {}
    new_vias = [name for name in routed_vias if name not in target_vias]

    out = []
    i = 0
    while i < len(target):
        if i in replacements:
            end, text = replacements[i]
            out.extend(text)
            i = end
            continue
        out.append(target[i])
        i += 1
    if new_vias:
        start, end = sections(out, "VIAS")
        added = [line for name in new_vias for line in routed[slice(*routed_vias[name])]]
        count = int(re.match(r"VIAS\s+(\d+)", out[start]).group(1))
        out[start] = f"VIAS {count + len(new_vias)} ;\n"
        out[end:end] = added
    open(args.out, "w").writelines(out)
    print(f"splice: {len(replacements)} nets spliced, {len(new_vias)} vias added")


if __name__ == "__main__":
    main()
