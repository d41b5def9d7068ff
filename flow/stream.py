"""usage: klayout -zz -r flow/stream.py, with DESIGN, FLOW_DIR, PLATFORM_DIR and the macro names in the environment"""

import os
import sys

import pya


def main():
    platform = os.environ["PLATFORM_DIR"]
    design = os.environ["DESIGN"]
    def_file = f"{os.environ['FLOW_DIR']}/final.def"
    gds_file = f"{os.environ['FLOW_DIR']}/final.gds"
    technology = pya.Technology()
    technology.load(f"{platform}/KLayout/asap7.lyt")
    options = technology.load_layout_options

    # the kit's .lyt names its LEF relative to the DEF's folder, and a DEF read from elsewhere then
    # loses its vias with only a warning, so every LEF is given by its full path
    vts = os.environ["SYNTH_VT"].split()
    lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vts]
    lefs += [f"{platform}/lef/{macro}.lef" for macro in (os.environ["SRF_MACRO"], os.environ["SCRATCHPAD_MACRO"])]
    for lef in lefs:
        if not os.path.isfile(lef):
            print(f"stream: missing {lef}")
            return 1
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)

    # cells keep their names and lose the LEF abstract, and the kit's GDS fills them in; vias stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for vt in vts:
        layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(design).copy_tree(top)

    # the fakeram macros ship no layout, so only they may stay empty
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not cell.name.startswith("fakeram"):
            print(f"stream: {cell.name} has no layout")
            errors += 1
        if cell.name != design and cell.parent_cells() == 0:
            print(f"stream: {cell.name} is not placed under {design}")
            errors += 1
    if errors:
        return 1

    merged.write(gds_file)
    print(f"stream: wrote {gds_file} with {merged.cells()} cells")
    return 0


sys.exit(main())
