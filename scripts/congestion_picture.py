import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser(description='Placed cells of a partition beside the gcells that its global route overflowed.')
parser.add_argument('--def', dest='def_file', required=True, help='placed DEF')
parser.add_argument('--report', required=True, help="the global route's congestion report")
parser.add_argument('--output', required=True, help='PNG to write')
parser.add_argument('--scale', type=float, default=2.5, help='pixels per um')
args = parser.parse_args()

# OUTLINE
text = open(args.def_file).read()
dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
width = int(die.group(3)) / dbu
height = int(die.group(4)) / dbu
columns = int(width * args.scale) + 1
rows = int(height * args.scale) + 1
gap = 6
white = (255, 255, 255)
pixels = [[white] * (2 * columns + gap) for _ in range(rows)]

# CELLS BY UNIT
# Clock gates and other logic stay grey.
unit_colours = [
    ('u_skid.', (70, 110, 230)),
    ('u_select.', (40, 170, 70)),
    ('u_crc.', (220, 50, 50)),
    ('u_output.', (240, 160, 30)),
]
components = re.search(r'^COMPONENTS.*?^END COMPONENTS', text, re.S | re.M).group(0)
for match in re.finditer(r'^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)', components, re.M):
    name = match.group(1).replace('\\', '')
    if name.startswith('PHY_') or name.startswith('TAP'):
        continue
    colour = (150, 150, 150)
    for prefix, unit_colour in unit_colours:
        if name.startswith(prefix) and '.u_' not in name:
            colour = unit_colour
    column = int(int(match.group(3)) / dbu * args.scale)
    row = rows - 1 - int(int(match.group(4)) / dbu * args.scale)
    if 0 <= row < rows and 0 <= column < columns:
        pixels[row][column] = colour

# OVERFLOW BY GCELL
overflow = [[0] * columns for _ in range(rows)]
report = open(args.report).read()
pattern = r'congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)'
for match in re.finditer(pattern, report):
    tracks = int(match.group(1))
    left, bottom, right, top = (float(match.group(index)) for index in range(2, 6))
    for row in range(max(0, rows - 1 - int(top * args.scale)), min(rows, rows - int(bottom * args.scale))):
        for column in range(int(left * args.scale), min(columns, int(right * args.scale) + 1)):
            overflow[row][column] += tracks

# The shade saturates at four tracks over a pixel, so that a run with few
# overflows still shows where they lie.
for row in range(rows):
    for column in range(columns):
        level = min(1.0, overflow[row][column] / 4.0)
        shade = int(255 * (1.0 - level))
        pixels[row][columns + gap + column] = (255, shade, shade) if level > 0 else (235, 245, 235)

# PNG
raw = b''.join(b'\x00' + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)


with open(args.output, 'wb') as png:
    png.write(b'\x89PNG\r\n\x1a\n')
    png.write(chunk(b'IHDR', struct.pack('>IIBBBBB', len(pixels[0]), rows, 8, 2, 0, 0, 0)))
    png.write(chunk(b'IDAT', zlib.compress(raw, 9)))
    png.write(chunk(b'IEND', b''))
