#!/usr/bin/env python3
"""Lists, row by row, the stretches of a routed DEF that signal wires cover on the given layers."""
import argparse
import re

VIA_ENCLOSURE = 300
WIRE_HALF_WIDTH = 100


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--layers', nargs='+', default=['Metal1'])
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    rows = sorted({(int(y), int(height)) for y, height in
                   re.findall(r'^ROW \S+ \S+ \d+ (\d+) \S+ DO \d+ BY 1 STEP \d+ (\d+)', text, re.M)})
    row_height = 3780
    row_ys = sorted({y for y, _ in rows})
    if not row_ys:
        raise SystemExit('wired_sites: no rows in the DEF')

    section = text[text.index('\nNETS '):text.index('END NETS')]
    shapes = []
    for statement in re.findall(r'(?:\+ ROUTED|NEW)\s+([^\n]*)', section):
        tokens = statement.split()
        if tokens[0] not in arguments.layers:
            continue
        points = []
        last_x = last_y = None
        for x, y in re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', statement.split('RECT')[0]):
            x = last_x if x == '*' else int(x)
            y = last_y if y == '*' else int(y)
            points.append((x, y))
            last_x, last_y = x, y
        if not points:
            raise SystemExit(f'wired_sites: no point in "{statement}"')
        if 'RECT' in statement:
            dx0, dy0, dx1, dy1 = map(int, re.search(r'RECT\s*\(\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\)', statement).groups())
            x, y = points[0]
            shapes.append((x + dx0, y + dy0, x + dx1, y + dy1))
        elif len(points) == 2:
            (x0, y0), (x1, y1) = points
            shapes.append((min(x0, x1) - WIRE_HALF_WIDTH, min(y0, y1) - WIRE_HALF_WIDTH,
                           max(x0, x1) + WIRE_HALF_WIDTH, max(y0, y1) + WIRE_HALF_WIDTH))
        else:
            x, y = points[0]
            shapes.append((x - VIA_ENCLOSURE, y - VIA_ENCLOSURE, x + VIA_ENCLOSURE, y + VIA_ENCLOSURE))

    covered = {}
    for x0, y0, x1, y1 in shapes:
        for row_y in row_ys:
            if row_y < y1 and row_y + row_height > y0:
                covered.setdefault(row_y, []).append((x0, x1))
    with open(arguments.output, 'w') as output:
        output.write('# Stretches of each row under signal wires on %s, in database units\n' % ' and '.join(arguments.layers))
        for row_y in sorted(covered):
            stretches = sorted(covered[row_y])
            output.write('dict set wired_rows %d {%s}\n' % (row_y, ' '.join('{%d %d}' % stretch for stretch in stretches)))
    print(f'wired_sites: {len(shapes)} shapes on {" and ".join(arguments.layers)} over {len(covered)} rows')


if __name__ == '__main__':
    main()
