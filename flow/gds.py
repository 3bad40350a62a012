# ------------------------------------------------------------------
# gds.py    Routed DEF to GDS with the kit's cell layouts
# ------------------------------------------------------------------
# $PYTHON_EXE flow/gds.py DEF GDS

import os
import sys

import klayout.db as db

# ==================================================================
# Views
# ==================================================================

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in macros]

gds_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in macros
]


def main(def_path, gds_path):
    # The technology's LEF list is relative to the DEF's folder, so the files are named in full
    # here: a DEF read without them loses its vias with a warning only.
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = lef_files
    lefdef.map_file = os.path.join(platform, "sg13g2.map")
    lefdef.read_lef_with_def = True

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # ==================================================================
    # Cell layouts
    # ==================================================================

    # The DEF reader draws each cell from its LEF. Every such cell is emptied and gets the
    # kit's layout instead, so that only vias made by the reader keep their own geometry.
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    replaced = set()
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name in placed and cell.name not in replaced:
                target = layout.cell(cell.name)
                target.clear()
                target.copy_tree(cell)
                replaced.add(cell.name)

    missing = sorted(name for name in placed - replaced if not name.startswith("VIA_"))
    if missing:
        sys.exit("gds: no layout for " + ", ".join(missing))

    # Without time stamps the same DEF always gives the same file.
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    layout.write(gds_path, save_options)
    print(f"gds: {len(replaced)} cell layouts from the kit, top cell {top.name}, written to {gds_path}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gds.py DEF GDS")
    main(sys.argv[1], sys.argv[2])
