import os
import sys

import klayout.db as pya

platform_dir = os.environ["PLATFORM_DIR"]
sram_dir = os.environ["SRAM_DIR"]
build_dir = os.environ["BUILD_DIR"]
design = os.environ["TOP"]
macros = os.environ["MACROS"].split()
def_file = f"{build_dir}/final/{design}.def"
gds_file = f"{build_dir}/final/{design}.gds"

# The technology's reader options, with the layer map and LEF given by full path: relative ones count from the DEF's
# folder, and a via that is not found is dropped with a warning only.
technology = pya.Technology()
technology.load(f"{platform_dir}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{platform_dir}/sg13g2.map"
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    f"{platform_dir}/lef/sg13g2_tech.lef",
    f"{platform_dir}/lef/sg13g2_stdcell.lef",
] + [f"{sram_dir}/lef/{macro}.lef" for macro in macros]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")

# every cell below the top takes its drawn layout, each library read on its own so that the SRAMs' shared subcells
# keep apart
sources = {f"{platform_dir}/gds/sg13g2_stdcell.gds": None}
sources.update({f"{sram_dir}/gds/{macro}.gds": macro for macro in macros})
masters = {}
for index in top.each_child_cell():
    cell = layout.cell(index)
    if not cell.name.startswith("VIA_"):
        masters[cell.name] = cell

filled = set()
for path, only in sources.items():
    library = pya.Layout()
    library.read(path)
    for name, cell in masters.items():
        if name in filled or (only is not None and name != only):
            continue
        drawn = library.cell(name)
        if drawn is None:
            continue
        cell.clear()
        cell.copy_tree(drawn)
        filled.add(name)

missing = sorted(set(masters) - filled)
if missing:
    sys.exit(f"gds: no layout for {', '.join(missing)}")

# the top and what it holds, without cells left over from the LEF
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"gds: cells outside the top: {', '.join(orphans)}")
empty = [result.cell(index).name for index in result.top_cell().each_child_cell() if result.cell(index).is_empty()]
if empty:
    sys.exit(f"gds: empty cells in the top: {', '.join(empty)}")
result.write(gds_file)
print(f"gds: {gds_file}, {len(filled)} cells from their libraries, {result.cells()} cells in all")
