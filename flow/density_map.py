"""Density or congestion map as PNG: python density_map.py CSV PNG [FULL] (klayout's pixel buffer), with FULL the
value drawn red, 0.65 by default."""
import sys
import klayout.lay as lay

scale = 8  # pixels per bin
lines = open(sys.argv[1]).read().split("\n")
columns, rows, bin_um = lines[1].split(",")
columns, rows, bin_um = int(columns), int(rows), float(bin_um)
density = [[float(value) for value in line.split(",")] for line in lines[2:2 + rows]]
macros = [[float(value) for value in line.split(",")[1:]] for line in lines[2 + rows:] if line.startswith("macro")]


full = float(sys.argv[3]) if len(sys.argv) > 3 else 0.65


def colour(value):
    # black at 0, through blue and green to red at full, white above 1.23 times full
    stops = [(0.0, (0, 0, 0)), (0.2, (0, 0, 200)), (0.45, (0, 200, 0)), (0.65, (230, 0, 0)), (0.8, (255, 255, 255))]
    stops = [(level * full / 0.65, rgb) for level, rgb in stops]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            t = max(0.0, (value - low) / (high - low))
            rgb = [int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb)]
            return 0xff000000 | rgb[0] << 16 | rgb[1] << 8 | rgb[2]
    return 0xffffffff


image = lay.PixelBuffer(columns * scale, rows * scale)
for row in range(rows):
    for column in range(columns):
        for dy in range(scale):
            for dx in range(scale):
                image.set_pixel(column * scale + dx, (rows - 1 - row) * scale + dy, colour(density[row][column]))
for left, bottom, width, height in macros:
    x0, x1 = int(left / bin_um * scale), int((left + width) / bin_um * scale)
    y0, y1 = int(bottom / bin_um * scale), int((bottom + height) / bin_um * scale)
    for x in range(x0, min(x1, columns * scale)):
        for y in (y0, y1 - 1):
            image.set_pixel(x, rows * scale - 1 - min(y, rows * scale - 1), 0xffffff00)
    for y in range(y0, min(y1, rows * scale)):
        for x in (x0, x1 - 1):
            image.set_pixel(min(x, columns * scale - 1), rows * scale - 1 - y, 0xffffff00)
image.write_png(sys.argv[2])
