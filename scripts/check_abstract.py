# =============================================================================
# check_abstract.py
# Placed abstract against the routed block, pins and cover
# =============================================================================

# Run by klayout -b -zz -r with the globals block_file, outline_file,
# block_def, tech_lef and lef_files set by -rd. Coordinates are in database
# units, and the block's are moved by the outline's offset before comparing.

import re
import sys
from collections import defaultdict

import pya

failures = []


def fail(message):
    failures.append(message)
    print(f"views: FAIL {message}")


def read_dump(path):
    values = {}
    ports = {}
    pins = defaultdict(set)
    obstructions = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "port":
                ports[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "pin":
                pins[fields[1]].add((fields[2], *map(int, fields[3:7])))
            elif fields[0] == "obs":
                obstructions.append((fields[2], *map(int, fields[3:7])))
            else:
                values[fields[0]] = [int(value) for value in fields[1:]]
    if not ports:
        raise SystemExit(f"views: {path} lists no ports")
    return values, ports, pins, obstructions


# A shape in um of the block, back from the outline's coordinates
def shape_text(shape):
    layer, x0, y0, x1, y1 = shape
    return f"{layer} ({(x0 - dx) / units:g} {(y0 - dy) / units:g} {(x1 - dx) / units:g} {(y1 - dy) / units:g})"


block_values, block_ports, block_pins, _ = read_dump(block_file)
outline_values, outline_ports, outline_pins, obstructions = read_dump(outline_file)
units = block_values["units"][0]
if outline_values["units"][0] != units:
    fail(f"the outline has {outline_values['units'][0]} units a micron, the block {units}")
dx, dy = outline_values["offset"]

# -----------------------------------------------------------------------------
# Outline and pins
# -----------------------------------------------------------------------------

x0, y0, x1, y1 = block_values["die"]
width, height = outline_values["size"]
if (width, height) != (x1 - x0, y1 - y0):
    fail(f"kgrid.lef is {width / units:g} by {height / units:g} um, the die {(x1 - x0) / units:g} by {(y1 - y0) / units:g} um")
if outline_values["bbox"] != [x0 + dx, y0 + dy, x1 + dx, y1 + dy]:
    fail(f"the placed block spans {outline_values['bbox']}, expected the die moved by ({dx}, {dy})")

for name in sorted(set(block_ports) - set(outline_ports)):
    fail(f"kgrid.lef has no pin {name}")
for name in sorted(set(outline_ports) - set(block_ports)):
    fail(f"kgrid.lef pin {name} is not a port of the block")

shapes = 0
for name in sorted(set(block_ports) & set(outline_ports)):
    if outline_ports[name] != block_ports[name]:
        fail(f"kgrid.lef pin {name} is {' '.join(outline_ports[name])}, the port {' '.join(block_ports[name])}")
    expected = {(layer, a + dx, b + dy, c + dx, d + dy) for layer, a, b, c, d in block_pins[name]}
    placed = outline_pins[name]
    if not expected:
        fail(f"port {name} has no shape in the block")
    for shape in sorted(placed - expected):
        fail(f"kgrid.lef pin {name} has {shape_text(shape)}, which the block has not")
    for shape in sorted(expected - placed):
        fail(f"kgrid.lef pin {name} lacks {shape_text(shape)} of the block")
    shapes += len(placed & expected)
print(f"views: kgrid.lef, {len(outline_ports)} pins and {shapes} pin shapes placed as in the block")

# -----------------------------------------------------------------------------
# Cover of each routing layer
# -----------------------------------------------------------------------------

with open(tech_lef) as handle:
    routing = re.findall(r"^LAYER\s+(\S+)\s*\n(?:(?!END\s+\1).*\n)*?\s*TYPE\s+ROUTING\s*;", handle.read(), re.M)
if not routing:
    raise SystemExit(f"views: {tech_lef} has no routing layer")

options = pya.LoadLayoutOptions()
config = pya.LEFDEFReaderConfiguration()
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_labels = False
config.produce_lef_labels = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_blockages = False
config.produce_regions = False
options.lefdef_config = config
layout = pya.Layout()
layout.read(block_def, options)
if abs(layout.dbu * units - 1.0) > 1e-9:
    raise SystemExit(f"views: {block_def} reads at {layout.dbu} um, not 1/{units}")
top = layout.top_cell()

# Wires, vias, pins and the cells' and SRAMs' own pins and obstructions all
# count as metal of the block.
layers = defaultdict(list)
for index in layout.layer_indexes():
    layers[layout.get_info(index).name.split(".")[0]].append(index)
unknown = sorted(name for name in layers if name not in routing and not re.fullmatch(r"V\d+|[LRS]*VT[NP]|SLVT[NP]", name))
if unknown:
    fail(f"the block DEF has shapes on {', '.join(unknown)}, which the check does not know")

cover = defaultdict(pya.Region)
for layer, a, b, c, d in obstructions:
    cover[layer].insert(pya.Box(a, b, c, d))
for name in outline_pins:
    for layer, a, b, c, d in outline_pins[name]:
        cover[layer].insert(pya.Box(a, b, c, d))

area = 1.0 / (units * units)
print(f"views: {'layer':5s} {'block metal (um2)':>18s} {'obstructed (um2)':>17s} {'open metal (um2)':>17s} {'cover':>7s}")
metal_layers = 0
for layer in routing:
    metal = pya.Region()
    for index in layers.get(layer, []):
        metal.insert(pya.Region(top.begin_shapes_rec(index)))
    metal.move(dx, dy)
    metal.merge()
    covered = cover[layer].merged()
    if metal.is_empty() and covered.is_empty():
        continue
    metal_layers += 1
    open_metal = metal - covered
    metal_area = metal.area() * area
    open_area = open_metal.area() * area
    share = 100.0 * (1.0 - open_area / metal_area) if metal_area > 0 else 100.0
    print(f"views: {layer:5s} {metal_area:18.1f} {covered.area() * area:17.1f} {open_area:17.3f} {share:6.2f}%")
    if not open_metal.is_empty():
        box = open_metal.bbox()
        fail(f"kgrid.lef leaves {open_area:.3f} um2 of the block's {layer} open, within "
             f"({(box.left - dx) / units:g} {(box.bottom - dy) / units:g} {(box.right - dx) / units:g} {(box.top - dy) / units:g}) um of the block")
if metal_layers == 0:
    fail(f"{block_def} gave no metal on {', '.join(routing)}")

if failures:
    print(f"views: abstract in the outline check failed {len(failures)} times")
    sys.exit(1)
print("views: abstract in the outline check passed")
