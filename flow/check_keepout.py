#!/usr/bin/env python3
"""Keep-out view: the keep-out's placement blockage and M1 to M4 obstructions, nothing else"""

import argparse
import re
import sys

HEADER = [
    r'VERSION \S+ ;',
    r'DIVIDERCHAR "\S" ;',
    r'BUSBITCHARS "\S+" ;',
    r'DESIGN (?P<design>\S+) ;',
    r'UNITS DISTANCE MICRONS (?P<units>\d+) ;',
    r'DIEAREA \( (?P<x1>-?\d+) (?P<y1>-?\d+) \) \( (?P<x2>-?\d+) (?P<y2>-?\d+) \) ;',
    r'BLOCKAGES (?P<count>\d+) ;',
]
ENTRY = re.compile(r'- (?:PLACEMENT|LAYER (?P<layer>\S+)) RECT '
                   r'\( (?P<x1>-?\d+) (?P<y1>-?\d+) \) \( (?P<x2>-?\d+) (?P<y2>-?\d+) \) ;')
LAYERS = ['M1', 'M2', 'M3', 'M4']


def final_keepout(path):
    """The one hard placement blockage of a level's final DEF."""
    text = open(path).read()
    section = re.search(r'^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES', text, re.S | re.M)
    if not section:
        return None
    rects = re.findall(r'- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', section.group(1))
    return [tuple(map(int, rect)) for rect in rects]


def check(view, final_def):
    lines = [line.strip() for line in open(view) if line.strip()]
    problems = []
    header = {}
    for pattern in HEADER:
        if not lines:
            problems.append(f'ends before "{pattern}"')
            return problems
        match = re.fullmatch(pattern, lines[0])
        if not match:
            problems.append(f'unparsed line "{lines[0]}"')
            return problems
        header.update(match.groupdict())
        lines.pop(0)
    if lines[-2:] != ['END BLOCKAGES', 'END DESIGN']:
        problems.append('does not end with END BLOCKAGES and END DESIGN')
        return problems
    entries = lines[:-2]

    placement = []
    layers = {}
    for line in entries:
        match = ENTRY.fullmatch(line)
        if not match:
            problems.append(f'unparsed line "{line}"')
            continue
        rect = tuple(int(match.group(key)) for key in ('x1', 'y1', 'x2', 'y2'))
        if match.group('layer') is None:
            placement.append(rect)
        else:
            layers.setdefault(match.group('layer'), []).append(rect)
    if int(header['count']) != len(entries):
        problems.append(f'BLOCKAGES {header["count"]} for {len(entries)} entries')

    if len(placement) != 1:
        problems.append(f'{len(placement)} placement blockages, not one')
        return problems
    keepout = placement[0]
    die = tuple(int(header[key]) for key in ('x1', 'y1', 'x2', 'y2'))
    if not (die[0] <= keepout[0] < keepout[2] <= die[2] and die[1] <= keepout[1] < keepout[3] <= die[3]):
        problems.append(f'keep-out {keepout} not inside the die {die}')
    for layer in sorted(set(layers) | set(LAYERS)):
        rects = layers.get(layer, [])
        if layer not in LAYERS:
            problems.append(f'{len(rects)} entries on {layer}, which the keep-out does not block')
        elif rects != [keepout]:
            problems.append(f'{layer}: {rects}, expected one rectangle equal to the keep-out {keepout}')

    if final_def:
        final = final_keepout(final_def)
        if final is None:
            problems.append(f'no BLOCKAGES section in {final_def}')
        elif final != [keepout]:
            problems.append(f'hard placement blockages {final} in {final_def}, expected the keep-out {keepout}')
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('view')
    parser.add_argument('--final-def', help="the level's final DEF, whose hard placement blockage must be the keep-out")
    args = parser.parse_args()
    problems = check(args.view, args.final_def)
    for problem in problems:
        print(f'Keep-out view: {problem}')
    verdict = 'FAIL' if problems else 'PASS'
    print(f'Keep-out view: {verdict} {args.view}')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
