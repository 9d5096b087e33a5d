"""Static IR drop map as PNG: python drop_map.py IR_FOLDER PNG [VOLTS] [LIMIT_PCT] (klayout's pixel buffer), from
sign-off's VDD.voltage.csv and VSS.voltage.csv, VDD on the left and VSS on the right, each bin of 2.16 um showing its
worst pin. The solver takes each macro as one point at its centre, drawn here as a square of five bins."""
import csv
import sys
import klayout.lay as lay

folder, picture = sys.argv[1], sys.argv[2]
volts = float(sys.argv[3]) if len(sys.argv) > 3 else 0.7
limit = float(sys.argv[4]) if len(sys.argv) > 4 else 2.0
bin_um, scale, gap = 2.16, 4, 24
# die of the frozen outline
columns, rows = round(179.28 / bin_um), round(233.28 / bin_um)


def worst_drop(net, reference):
    drop, macros = {}, []
    with open(f"{folder}/{net}.voltage.csv") as table:
        for row in csv.DictReader(table):
            key = (int(float(row["X location"]) / bin_um), int(float(row["Y location"]) / bin_um))
            value = abs(reference - float(row["Voltage"])) / volts * 100
            drop[key] = max(value, drop.get(key, 0.0))
            if row["Instance"].endswith("u_macro"):
                macros.append((key, value))
    for (column, row), value in macros:
        for dx in range(-2, 3):
            for dy in range(-2, 3):
                drop[column + dx, row + dy] = value
    print(f"{net}: worst {max(drop.values()):.3f}% of {volts} V in {len(drop)} bins")
    return drop


def colour(value):
    # black at 0, through blue and green to red at the limit, white at 1.25 times the limit and over
    stops = [(0.0, (0, 0, 0)), (0.3, (0, 0, 200)), (0.65, (0, 200, 0)), (1.0, (230, 0, 0)), (1.25, (255, 255, 255))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value / limit <= high:
            t = max(0.0, (value / limit - low) / (high - low))
            rgb = [int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb)]
            return 0xff000000 | rgb[0] << 16 | rgb[1] << 8 | rgb[2]
    return 0xffffffff


image = lay.PixelBuffer(2 * columns * scale + gap, rows * scale)
image.fill(0xff404040)
for panel, (net, reference) in enumerate([("VDD", volts), ("VSS", 0.0)]):
    for (column, row), value in worst_drop(net, reference).items():
        if not (0 <= column < columns and 0 <= row < rows):
            continue
        for dy in range(scale):
            for dx in range(scale):
                image.set_pixel(panel * (columns * scale + gap) + column * scale + dx, (rows - 1 - row) * scale + dy,
                                colour(value))
image.write_png(picture)
