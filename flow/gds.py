"""Layout as GDS: python gds.py DEF GDS. KLayout reads the DEF with the platform's layer map and technology, the
cells' GDS fill in the standard cells, and the macros, which ship no GDS, stay empty cells of their own name."""
import sys
import klayout.db as db

platform = "/opt/orfs/flow/platforms/asap7"
empty_allowed = {"fakeram_256x128", "fakeregfile_128x64"}
def_file, gds_file = sys.argv[1], sys.argv[2]

technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
# absolute paths: the technology's own are counted from the DEF's folder, and without them vias go missing
lefdef.lef_files = [f"{platform}/lef/{name}" for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "fakeram_256x128.lef", "fakeregfile_128x64.lef")]
# cells come as empty placeholders, which the cells' GDS then fills by name
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
placeholders = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}
for name in ("asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds"):
    layout.read(f"{platform}/gds/{name}")

# library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        if cell.name in empty_allowed:
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

instances = sum(1 for inst in top.each_inst() if inst.cell.name in placeholders)
layout.write(gds_file)
print(f"gds: {gds_file}, top {top.name}, {instances} instances of {len(placeholders)} cells and macros, "
      f"the macros {', '.join(sorted(empty_allowed))} empty")
