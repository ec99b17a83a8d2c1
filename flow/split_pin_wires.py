#!/usr/bin/env python3
# ---------------------------------------------------------------
# split_pin_wires.py : nets whose wire is split on a GCell line over its own pin
# ---------------------------------------------------------------
"""Print the nets of a routed DEF that a detailed route which keeps wires
cannot start from.

The detailed router works in boxes on the GCell grid. In a route that
keeps wires, the first pass finds a cell pin of a kept net from the
net's wire ends that touch the pin's shapes in a box, and then needs one
of that pin's access points in the same box, or it stops (DRT-1231,
"Pin ... does not have access point"). A wire that an earlier route left
split exactly on a GCell line, where that line crosses an M2 shape of one
of the net's own pins, has a zero-extension end on the pin in the box
beyond the line, while the pin's access points can all lie in the box
before it. The SDFHx1 cells of the ASAP7 kit carry 1 um long M2 bars in
their D, SI and SE pins, and each stop on DRT-1231 whose pin the run
records name was on one of those pins. On MS8's finished
cluster this script names 11 nets with 12 such ends, among them the two
scan enable nets on which runs LR1 to LR3 stopped.

Usage: split_pin_wires.py DEF LEF... prints one net name a line, as the
DEF writes it. It exits with an error when the DEF holds no GCell grid,
no placed cell with an M2 pin shape or no routed net.
"""

import collections
import re
import sys


def read_m2_pins(lef_paths):
    """M2 rectangles of each signal pin, in DBU of 1000 per um, and sizes."""
    shapes = collections.defaultdict(dict)
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for macro in re.finditer(r'^MACRO (\S+)(.*?)^END \1', text, re.M | re.S):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', body)
            if not size:
                continue
            sizes[name] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
            for pin in re.finditer(r'^  PIN (\S+)(.*?)^  END \1', body, re.M | re.S):
                if re.search(r'USE (POWER|GROUND)', pin.group(2)):
                    continue
                rects = []
                for layer in re.finditer(r'LAYER (\S+) ;(.*?)(?=LAYER|END)', pin.group(2), re.S):
                    if layer.group(1) != 'M2':
                        continue
                    for rect in re.finditer(r'RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)', layer.group(2)):
                        rects.append([round(float(v) * 1000) for v in rect.groups()])
                if rects:
                    shapes[name][pin.group(1)] = rects
    return shapes, sizes


def placed(rect, orient, x0, y0, width, height):
    x1, y1, x2, y2 = rect
    if orient == 'N':
        points = [(x1, y1), (x2, y2)]
    elif orient == 'FS':
        points = [(x1, height - y1), (x2, height - y2)]
    elif orient == 'S':
        points = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient == 'FN':
        points = [(width - x1, y1), (width - x2, y2)]
    else:
        sys.exit(f'split_pin_wires.py: orientation {orient} of a row cell is not handled')
    xs = sorted(p[0] for p in points)
    ys = sorted(p[1] for p in points)
    return (x0 + xs[0], y0 + ys[0], x0 + xs[1], y0 + ys[1])


def main():
    if len(sys.argv) < 3:
        sys.exit('usage: split_pin_wires.py DEF LEF...')
    shapes, sizes = read_m2_pins(sys.argv[2:])
    text = open(sys.argv[1]).read()
    scale = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if not scale or scale.group(1) != '1000':
        sys.exit('split_pin_wires.py: the DEF is not in 1000 units per um')
    grid = {}
    for axis, start, count, step in re.findall(r'GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+)', text):
        grid.setdefault(axis, []).append((int(start), int(count), int(step)))
    if 'X' not in grid or 'Y' not in grid:
        sys.exit('split_pin_wires.py: the DEF holds no GCell grid')

    def on_line(value, axis):
        return any(start <= value <= start + count * step and (value - start) % step == 0
                   for start, count, step in grid[axis])

    begin, end = text.find('\nCOMPONENTS'), text.find('END COMPONENTS')
    cells = {}
    for comp in re.finditer(r'- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)',
                            text[begin:end]):
        if comp.group(2) in shapes:
            cells[comp.group(1)] = (comp.group(2), int(comp.group(3)), int(comp.group(4)), comp.group(5))
    if not cells:
        sys.exit('split_pin_wires.py: no placed cell with an M2 pin shape')

    begin, end = text.find('\nNETS'), text.find('END NETS')
    routed = 0
    names = []
    for net in re.finditer(r'^    - (\S+) (.*?);\s*$', text[begin:end], re.M | re.S):
        name, body = net.group(1), net.group(2)
        if '+ ROUTED' not in body:
            continue
        routed += 1
        pins = []
        for inst, pin in re.findall(r'\( (\S+) (\S+) \)', body.split('+ ROUTED')[0]):
            if inst in cells and pin in shapes[cells[inst][0]]:
                master, x0, y0, orient = cells[inst]
                pins.extend(placed(rect, orient, x0, y0, *sizes[master]) for rect in shapes[master][pin])
        if not pins:
            continue
        ends = []
        for seg in re.finditer(r'(?:ROUTED|NEW) M2 \( (\d+) (\d+)( 0)? \) \( (\S+) (\S+)( 0)? \)', body):
            x1, y1 = int(seg.group(1)), int(seg.group(2))
            x2 = x1 if seg.group(4) == '*' else int(seg.group(4))
            y2 = y1 if seg.group(5) == '*' else int(seg.group(5))
            if seg.group(3):
                ends.append((x1, y1, x1 != x2))
            if seg.group(6):
                ends.append((x2, y2, x1 != x2))
        for x, y, horizontal in ends:
            split = on_line(x, 'X') if horizontal else on_line(y, 'Y')
            if split and any(a <= x <= c and b <= y <= d for a, b, c, d in pins):
                names.append(name)
                break
    if routed == 0:
        sys.exit('split_pin_wires.py: the DEF holds no routed net')
    for name in names:
        print(name)


if __name__ == '__main__':
    main()
