import argparse
import os
import sys
import time

import klayout.db as db
import klayout.lay as lay

# STYLE
# Layers by their names in the technology's layer map, each drawn over the
# ones before it: fill, frame, dither pattern (0 solid, 1 hollow, 2 half),
# frame width in subpixels and the hierarchy levels drawn (1 for the top cell
# alone, 3 down to the cells in the slices). M9 is drawn from the top cell
# only, because the pads of the M8 to M9 via cells would outline a grid.
STYLES = [
    ("BOUNDARY", "#262b33", "#262b33", 0, 1, 3),
    ("M4", "#3b4250", "#3b4250", 0, 1, 3),
    ("M5", "#4a5263", "#4a5263", 0, 1, 3),
    ("M7", "#ff9f1c", "#ff9f1c", 0, 1, 2),
    ("STRAP", "#5a4a36", "#5a4a36", 0, 1, 2),
    ("M9", "#3d9bff", "#8cc4ff", 2, 3, 1),
    ("M9.PIN", "#9fd0ff", "#ffffff", 0, 1, 1),
    ("DIEAREA", "#ffffff", "#f0f0f0", 1, 6, 2),
]


def layer_sources(tech_path):
    technology = db.Technology()
    technology.load(tech_path)
    options = technology.load_layout_options
    layer_map = options.lefdef_config.layer_map
    sources = {}
    for name, *_ in STYLES:
        index = layer_map.logical(db.LayerInfo(name))
        target = layer_map.mapping(index) if index >= 0 else db.LayerInfo(name)
        sources[name] = f"{target.layer}/{target.datatype}" if target.layer >= 0 else name
    return sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    parser.add_argument("--tech", default=os.environ.get("KLAYOUT_TECH", f"{platform}/KLayout/asap7.lyt"))
    args = parser.parse_args()
    start = time.time()

    view = lay.LayoutView()
    view.set_config("background-color", "#101318")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.load_layout(args.gds, True)
    view.max_hier()
    cellview = view.active_cellview()
    layout = cellview.layout()
    top = cellview.cell
    sources = layer_sources(args.tech)

    # M7 STRAPS
    # The supply straps share M7 with the through bus. Shapes wider than
    # 0.2 um are copied to a layer of their own, which is drawn dark over it.
    wires = db.Region(top.shapes(layout.layer(db.LayerInfo.from_string(sources["M7"]))))
    wires.merged_semantics = False
    straps = wires.with_bbox_min(round(0.2 / layout.dbu), None, False)
    top.shapes(layout.layer(db.LayerInfo("STRAP"))).insert(straps)

    # LAYERS
    view.clear_layers()
    for name, fill, frame, dither, width, depth in STYLES:
        properties = lay.LayerProperties()
        properties.source = sources[name]
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = dither
        properties.width = width
        properties.set_upper_hier_level(depth, False)
        view.insert_layer(view.end_layers(), properties)

    # IMAGE
    # Line widths and dither patterns are given in subpixels of a threefold
    # oversampling, so a wire narrower than a pixel comes out as a tint.
    box = top.dbbox().enlarged(2.0)
    height = round(args.width * box.height() / box.width())
    view.save_image_with_options(args.out, args.width, height, 1, 3, 1, box, False)
    print(f"Wrote {args.out}: {args.width} x {height} pixels in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
