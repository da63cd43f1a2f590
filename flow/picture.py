import os
import pya

build_dir = os.environ.get("BUILD_DIR", "build/bluestem_pcc")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef")
         for name in ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist")]

# placement only, with instance names, and no wires
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.instance_property_name = "name"
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_fills = False
layout = pya.Layout()
layout.read(os.path.join(build_dir, "9_final.def"), options)
top = layout.top_cell()
dbu = layout.dbu
die = top.dbbox()

# units by instance name prefix, in legend order
units = [
    ("lanes", "#1f77b4", ("lane_i", "lane_q", "deskew", "core_reset_lane")),
    ("resampler", "#17becf", ("resampler",)),
    ("reference window", "#9467bd", ("ref_window", "tx_reset")),
    ("replica", "#2ca02c", ("replica",)),
    ("residual and capture", "#bcbd22", ("residual", "capture")),
    ("far-end path", "#d62728", ("equalizer", "carrier_loop", "slicer", "remod")),
    ("decision output", "#ff7f0e", ("dec_out",)),
    ("ring and registers", "#e377c2", ("ring_node", "regs", "run_ctrl", "ring_reset", "core_reset", "ring_out")),
]
# an ECO's picture marks the cells that its start database does not hold
start_names = None
if os.environ.get("START_DEF"):
    start_names = set()
    with open(os.environ["START_DEF"]) as start_def:
        in_components = False
        for line in start_def:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                start_names.add(line.split()[1].replace("\\", ""))
added = pya.Region()

named = [pya.Region() for unit in units]
unnamed = pya.Region()
macros = pya.Region()
roots = []
for instance in top.each_inst():
    master = layout.cell(instance.cell_index).name
    name = str(instance.property("name") or "").replace("\\", "")
    box = instance.bbox()
    if start_names is not None and name not in start_names and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
        added.insert(box)
    if master.startswith("RM_IHPSG13_"):
        macros.insert(box)
    elif master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        continue
    elif name in ("root_gate.gate_cell", "free_gate.gate_cell"):
        roots.append(box)
    else:
        for index, (label, colour, prefixes) in enumerate(units):
            if name.startswith(prefixes):
                named[index].insert(box)
                break
        else:
            unnamed.insert(box)

# Synthesis names only the registers, so every other cell takes the unit of the nearest named
# cells, found by growing each unit's cells in steps.
unnamed.merged_semantics = False
cells = [region.dup() for region in named]
for step in (5.0, 10.0, 20.0, 40.0, 80.0, 160.0):
    for index, region in enumerate(named):
        grown = region.sized(round(step / dbu))
        cells[index] += unnamed.interacting(grown)
        unnamed = unnamed.not_interacting(grown)
        unnamed.merged_semantics = False

# drawing layers
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")


def draw(region, label, fill, frame):
    layer = layout.layer(pya.LayerInfo(label))
    top.shapes(layer).insert(region.merged())
    return fill, frame, layer


layers = [draw(pya.Region(pya.Box(0, 0, round(die.width() / dbu), round(die.height() / dbu))),
               "die", "#f4f4f4", "#000000")]
layers += [draw(region, label, colour, colour) for region, (label, colour, prefixes) in zip(cells, units)]
layers.append(draw(unnamed, "other", "#c8c8c8", "#c8c8c8"))
layers.append(draw(macros, "macros", "#6e6e6e", "#000000"))

# clock root, a ring round each of the two gates
if len(roots) != 2:
    raise SystemExit("picture: %d of the two root clock gates found" % len(roots))
marker = pya.Region()
for box in roots:
    ring = pya.Region(pya.Polygon.ellipse(box.enlarged(round(30.0 / dbu), round(30.0 / dbu)), 64))
    marker += ring - ring.sized(round(-6.0 / dbu))
    marker += pya.Region(box).sized(round(2.0 / dbu))
layers.append(draw(marker, "clock root", "#000000", "#000000"))

# added cells drawn large enough to see at the picture's scale
if start_names is not None:
    layers.append(draw(added.sized(round(4.0 / dbu)), "added", "#ff00ff", "#ff00ff"))

# legend right of the die, text as polygons
text = pya.TextGenerator.default_generator()
legend = pya.Region()
swatches = []
x0 = die.right + 80.0
entries = [(label, colour) for label, colour, prefixes in units]
entries += [("other logic", "#c8c8c8"), ("SRAM macros", "#6e6e6e"), ("clock root", "#000000")]
if start_names is not None:
    entries.append(("ECO cells", "#ff00ff"))
for row, (label, colour) in enumerate(entries):
    y = die.top - 40.0 - row * 110.0
    swatches.append((pya.Region(pya.Box(round(x0 / dbu), round((y - 60.0) / dbu),
                                        round((x0 + 60.0) / dbu), round(y / dbu))), colour))
    legend += text.text(label, dbu, 60.0).moved(round((x0 + 90.0) / dbu), round((y - 60.0) / dbu))
for index, (region, colour) in enumerate(swatches):
    layers.append(draw(region, "swatch %d" % index, colour, colour))
layers.append(draw(legend, "legend", "#000000", "#000000"))

view.show_layout(layout, False)
view.clear_layers()
for fill, frame, layer in layers:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(die.left - 20.0, die.bottom - 20.0, x0 + 800.0, die.top + 20.0))
view.save_image(os.path.join(build_dir, "9_final.png"), 1000, 505)
