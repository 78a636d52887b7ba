"""Stream the routed DEF to GDS with the layouts of the cells merged in as instances."""

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

SETTINGS = ["platform_dir", "tech_lef", "cell_lefs", "macro_lefs", "cell_gds", "gds_allow_empty"]


def read_settings(path):
    script = f"source {path}\n" + "".join(f'puts "{name}\\t[set {name}]"\n' for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True,
                            env=dict(os.environ))
    settings = dict(line.split("\t", 1) for line in result.stdout.splitlines())
    missing = set(SETTINGS) - set(settings)
    if missing:
        raise SystemExit(f"gds: settings lack {sorted(missing)}")
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--settings", default=os.environ.get("FLOW_SETTINGS", "flow/settings.tcl"))
    args = parser.parse_args()
    settings = read_settings(args.settings)

    # DESIGN
    # The platform's technology file gives the layer map; the LEF paths are given in full, since
    # the technology file's own count from the DEF's folder.
    technology = db.Technology()
    technology.load(os.path.join(settings["platform_dir"], "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}
    masters = set()
    for path in options.lefdef_config.lef_files:
        masters |= set(re.findall(r"^MACRO (\S+)", open(path).read(), re.M))
    used &= masters

    # CELL LAYOUTS
    # Each cell's layout replaces the abstract that the LEF gave it.
    drawn = set()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in settings["cell_gds"].split():
        library = db.Layout()
        library.read(path)
        drawn |= {cell.name for cell in library.each_cell()} & used
        layout.read(path, merge)
    for cell in list(layout.top_cells()):
        if cell.name != top.name:
            cell.prune_cell()

    # Cells without a layout must be named as such. The SRAMs ship none and stay as abstracts.
    allow_empty = re.compile(settings["gds_allow_empty"])
    blank = sorted(used - drawn)
    missing = [name for name in blank if not allow_empty.fullmatch(name)]
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {missing[:5]}")
    print(f"gds: {len(drawn)} cells from the libraries, abstracts only for {' '.join(blank)}")

    layout.write(args.gds_file)
    print(f"gds: wrote {args.gds_file}")


if __name__ == "__main__":
    main()
