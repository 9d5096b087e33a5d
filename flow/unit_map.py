"""Placed cells by unit as PNG: python unit_map.py CSV PNG (klayout's pixel buffer), from the CSV of
flow/unit_cells.tcl, at 4 pixels per um: the core dark grey, each unit's cells filled in its colour, the macros light
grey and the floorplan's regions outlined in white and black dashes, with a legend on the right. The legend's font
has capitals only."""
import sys
import klayout.db as db
import klayout.lay as lay

scale, margin, legend_width, text_height = 4, 8, 230, 12
colours = {
    "u_miss_file": 0xe6194b,
    "u_invalidate": 0xffa0a0,
    "u_bus_pipeline.stage1": 0xffe119,
    "u_bus_pipeline.stage2": 0xf58231,
    "u_bus_pipeline": 0xbfef45,
    "u_lane0": 0x42d4f4,
    "u_lane1": 0x4363d8,
    "u_ingress": 0x3cb44b,
    "u_release": 0xdcbeff,
    "u_ring_node": 0xf032e6,
    "u_prefetch": 0x00a89d,
    "rest": 0x9a6324,
    "taps": 0x505050,
    "hold": 0xff3030,
}
core_colour, macro_colour, paper, ink = 0x303030, 0xc8c8c8, 0xffffff, 0x000000
region_colours = 0xffffff, 0x000000

core, macros, regions, cells, drawn = None, [], [], [], set()
lines = open(sys.argv[1]).read().split("\n")
for line in lines[1:]:
    if not line:
        continue
    kind, name, *numbers = line.split(",")
    x, y, width, height = (float(number) for number in numbers)
    if kind == "core":
        core = (width, height)
    elif kind == "macro":
        macros.append((x, y, width, height))
    elif kind == "region":
        regions.append((x, y, width, height))
    elif kind == "cell":
        cells.append((colours[name], x - width / 2, y - height / 2, width, height))
        drawn.add(name)
    else:
        raise ValueError(f"unknown line: {line}")

core_width, core_height = round(core[0] * scale), round(core[1] * scale)
image = lay.PixelBuffer(core_width + 2 * margin + legend_width, core_height + 2 * margin)
image.fill(0xff000000 | paper)


def pixels(left, bottom, width, height):
    # edges to the nearest pixel, at least one pixel wide and high; a row of cells is 1.08 pixels high
    x0, y0 = round(left * scale), round(bottom * scale)
    x1, y1 = max(x0 + 1, round((left + width) * scale)), max(y0 + 1, round((bottom + height) * scale))
    return range(margin + x0, margin + x1), range(margin + core_height - y1, margin + core_height - y0)


def fill(box, colour):
    columns, rows = pixels(*box)
    for x in columns:
        for y in rows:
            image.set_pixel(x, y, 0xff000000 | colour)


def outline(columns, rows):
    # dashed in white and black, to show on the dark core and on light cells alike
    for x in columns:
        for y in (rows[0], rows[-1]):
            image.set_pixel(x, y, 0xff000000 | region_colours[x // 4 % 2])
    for y in rows:
        for x in (columns[0], columns[-1]):
            image.set_pixel(x, y, 0xff000000 | region_colours[y // 4 % 2])


font = db.TextGenerator.default_generator()


def text(string, left, top):
    # black on the paper, grey where a glyph covers part of a pixel; the font's cell is 0.8 units high
    glyphs = font.text(string, 0.8 / text_height)
    frame = glyphs.bbox()
    cover = glyphs.rasterize(db.Point(0, 0), db.Vector(1, 1), frame.right + 1, frame.top + 1)
    for row, values in enumerate(cover):
        for column, value in enumerate(values):
            if value > 0:
                grey = int(255 * (1 - min(1.0, value)))
                image.set_pixel(left + column, top + text_height - row, 0xff000000 | grey * 0x010101)


fill((0, 0) + core, core_colour)
# taps first, so that a cell sharing a pixel with one wins
for colour, *box in sorted(cells, key=lambda cell: cell[0] != colours["taps"]):
    fill(box, colour)
for box in macros:
    fill(box, macro_colour)
for box in regions:
    outline(*pixels(*box))

left = core_width + 2 * margin + 4
entries = [(name, colours[name]) for name in colours if name in drawn] + [("macro", macro_colour), ("region", None)]
for index, (name, colour) in enumerate(entries):
    top = margin + index * (text_height + 10)
    swatch = range(left, left + text_height + 2), range(top, top + text_height + 2)
    for x in swatch[0]:
        for y in swatch[1]:
            edge = x in (swatch[0][0], swatch[0][-1]) or y in (swatch[1][0], swatch[1][-1])
            image.set_pixel(x, y, 0xff000000 | (ink if edge else core_colour if colour is None else colour))
    if colour is None:
        outline(swatch[0], range(top + text_height // 2, top + text_height // 2 + 2))
    text(name, left + text_height + 10, top)
image.write_png(sys.argv[2])
