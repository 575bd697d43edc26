import re
import sys

import pya

# settings arrive as klayout -rd words
arguments = {
    "tech": tech,
    "map": layer_map,
    "lefs": lefs,
    "def": def_file,
    "gds": cell_gds,
    "blocks": block_gds,
    "top": top,
    "out": out_file,
}

# the kit's SRAM views hold empty placeholder cells of their own
KIT_PLACEHOLDER = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")

technology = pya.Technology()
technology.load(arguments["tech"])
options = technology.load_layout_options
lefdef = options.lefdef_config

# the technology names its LEFs and map relative to the DEF's folder, so
# every path is given absolute; a lost LEF would drop the vias silently
lefdef.map_file = arguments["map"]
lefdef.read_lef_with_def = False
lefdef.lef_files = arguments["lefs"].split()

layout = pya.Layout()
layout.read(arguments["def"], options)
top_cell = layout.cell(arguments["top"])
if top_cell is None:
    sys.exit(f"stream: no cell {arguments['top']} in {arguments['def']}")

# cell bodies from the kit's GDS in place of their LEF views; the vias that
# the DEF reader made stay
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in arguments["gds"].split():
    layout.read(path)

# a hardened block brings its own copies of the kit's cells and of vias
# that the top has too: the block's top cell and the cells that only it
# has are copied in, and the rest are taken from the top as they are
errors = 0
for path in arguments["blocks"].split():
    source = pya.Layout()
    source.read(path)
    for source_top in source.top_cells():
        target = layout.cell(source_top.name)
        if target is None:
            print(f"stream: {path} holds {source_top.name}, which the DEF does not place")
            errors += 1
            continue
        mapping = pya.CellMapping()
        mapping.from_names(layout, target.cell_index(), source, source_top.cell_index())
        shared = set()
        for cell in source.each_cell():
            if cell.cell_index() != source_top.cell_index() and mapping.has_mapping(cell.cell_index()):
                existing = layout.cell(mapping.cell_mapping(cell.cell_index()))
                if existing.bbox() != cell.bbox():
                    print(f"stream: {cell.name} of {path} differs from the top's own")
                    errors += 1
                shared.add(cell.cell_index())
        mapping = pya.CellMapping()
        mapping.from_names_full(layout, target.cell_index(), source, source_top.cell_index())
        layers = pya.LayerMapping()
        layers.create_full(layout, source)
        for cell in source.each_cell():
            if cell.cell_index() in shared:
                continue
            destination = layout.cell(mapping.cell_mapping(cell.cell_index()))
            destination.clear()
            destination.copy_shapes(cell, layers)
            for instance in cell.each_inst():
                array = instance.cell_inst.dup()
                array.cell_index = mapping.cell_mapping(array.cell_index)
                destination.insert(array)

# the design's own tree alone
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(arguments["top"])
result_top.copy_tree(layout.cell(arguments["top"]))

for cell in result.each_cell():
    if cell.is_empty() and not KIT_PLACEHOLDER.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != arguments["top"] and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} faults, {arguments['out']} not written")

# no date in the header, so that the same layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(arguments["out"], save_options)
print(f"stream: wrote {arguments['out']} with {result.cells()} cells")
