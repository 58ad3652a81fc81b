# Congestion map of a placed level: the router's congestion report over its DEF, as a PNG
import argparse
import re
import struct
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument('--def', dest='def_file', required=True)
parser.add_argument('--report', required=True, help='congestion report of global_route')
parser.add_argument('--lef', action='append', default=[], help='LEF of a macro or block, for its size')
parser.add_argument('--width', type=int, default=1000)
parser.add_argument('--out', required=True)
arguments = parser.parse_args()

sizes = {}
for lef in arguments.lef:
    for match in re.finditer(r'MACRO (\S+).*?SIZE (\S+) BY (\S+) ;', open(lef).read(), re.S):
        sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))

text = open(arguments.def_file).read()
units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
die = [int(value) / units for value in re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
scale = arguments.width / die[2]
height = int(die[3] * scale) + 1
image = numpy.zeros((height, arguments.width, 3), dtype=numpy.uint8)


def fill(x0, y0, x1, y1, colour):
    left = max(0, int(x0 * scale))
    right = min(arguments.width, max(left + 1, int(x1 * scale)))
    top = max(0, height - int(y1 * scale))
    bottom = min(height, max(top + 1, height - int(y0 * scale)))
    image[top:bottom, left:right] = colour


# Lanes blue, SRAMs green, standard cells grey
components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
for match in re.finditer(r'- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)', components):
    master = match.group(2)
    x = int(match.group(3)) / units
    y = int(match.group(4)) / units
    if master in sizes:
        width, block_height = sizes[master]
        if match.group(5) in ('E', 'W', 'FE', 'FW'):
            width, block_height = block_height, width
        colour = (70, 110, 160) if master == 'cgt_lane' else (60, 130, 60)
        fill(x, y, x + width, y + block_height, colour)
    else:
        fill(x, y, x + 1.5, y + 3.78, (120, 120, 120))

# Each gcell over capacity from yellow (just over) to red (twice its capacity or more)
worst = {}
for entry in open(arguments.report).read().split('violation type:')[1:]:
    usage = re.search(r'capacity:(\d+) usage:(\d+)', entry)
    box = re.search(r'bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)', entry)
    if not usage or not box:
        raise SystemExit(f'unreadable congestion entry: {entry[:80]}')
    ratio = int(usage.group(2)) / max(int(usage.group(1)), 1)
    key = tuple(float(value) for value in box.groups())
    worst[key] = max(worst.get(key, 0.0), ratio)
for (x0, y0, x1, y1), ratio in worst.items():
    level = min(1.0, max(0.0, ratio - 1.0))
    fill(x0, y0, x1, y1, (255, int(230 * (1 - level)), 0))

rows = b''.join(b'\x00' + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)


with open(arguments.out, 'wb') as out:
    out.write(b'\x89PNG\r\n\x1a\n')
    out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', arguments.width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b'IDAT', zlib.compress(rows, 9)))
    out.write(chunk(b'IEND', b''))
print(f'congestion picture: {arguments.out}, {len(worst)} gcells over capacity')
