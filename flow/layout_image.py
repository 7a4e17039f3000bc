# ============================================================================
# layout_image.py
# Layout picture from a DEF, for runs/
# ============================================================================

# Run as: klayout -zz -r layout_image.py -rd def=FILE -rd lefs=A,B -rd png=FILE
#         -rd width=PIXELS [-rd window=X0,Y0,X1,Y1]
# The window is in um. Without it the whole die is drawn.

import re

import pya

def_file = globals()["def"]
lef_files = lefs.split(",")
pixels = int(width)
window_text = globals().get("window", "")

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Each placed cell takes the color of the first group whose pattern matches
# its instance name. Cells on a clock net that buffer, invert or gate it
# form their own group, whatever their name.
CLOCK = ("clock buffers and gates", 0xe00000)
REPAIR = ("repair and hold buffers", 0xb4b4b4)
OTHER = ("other logic", 0x909090)

GROUPS = {
    "ase_top": [
        ("clamps", r"g_slice\[\d\]\.u_clamp/", 0x00a0a0),
        ("DMA stages", r"u_dma_stage\d/", 0x2060e0),
        ("response buffers", r"g_slice\[\d\]\.u_response_buffer/", 0xe08000),
        ("ingress and dispatch", r"u_(ingress|dispatch)/", 0x30a030),
        ("merge and local queue", r"u_(merge|local_queue)/", 0xa040c0),
        ("control and synchronizers", r"u_(config|power_seq|\w+_sync)/", 0xd0c000),
    ],
    "ase_slice": [
        ("probe: slot compares and write-back", r"u_probe/", 0x2060e0),
        ("inline store and directory", r"u_(inline|directory)/", 0x00a0a0),
        ("ingress queue and issue", r"u_(ingress|issue)/", 0x30a030),
        ("pipeline", r"u_pipeline/", 0xa040c0),
        ("hazard tracker", r"u_tracker/", 0xd0c000),
        ("run allocator and sweep", r"u_(allocator|sweep)/", 0x806040),
        ("rehash engine", r"u_rehash/", 0xe08000),
        ("response queue", r"u_responses/", 0xe070a0),
    ],
}
REPAIR_NAME = re.compile(r"(hold|place|input|output|wire|rebuffer|max_length|load_slew|split)\d+")
CLOCK_CELL = re.compile(r"(BUF|INV|ICG|CKINV|CLKBUF)")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")

# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------
sizes = {}
blocks = set()
for file in lef_files:
    macro = None
    for line in open(file):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
            blocks.add(macro)
        elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
text = open(def_file).read()
design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [float(value) / units for value in
       re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]

def section(name):
    start = text.index(f"\n{name} ")
    return text[start:text.index(f"\nEND {name}", start)]

components = {}
for statement in section("COMPONENTS").split("\n    - ")[1:]:
    words = statement.split()
    placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    if placed and not PHYSICAL.match(words[1]):
        name = words[0].replace("\\", "")
        components[name] = (words[1], float(placed.group(2)) / units,
                            float(placed.group(3)) / units, placed.group(4))

# Clock nets are marked USE CLOCK. A clock cell on two of them drives one,
# and only the nets that feed such cells are drawn, because the leaf nets to
# the registers would cover the logic. Each routed segment is drawn one
# pixel wide, and vias and patches are left out.
clock_nets = []
clock_count = {}
for statement in section("NETS").split("\n    - ")[1:]:
    head = statement.split("+ ROUTED")[0]
    if "+ USE CLOCK" not in head:
        continue
    on_net = set()
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
        instance = instance.replace("\\", "")
        if instance in components and CLOCK_CELL.match(components[instance][0]):
            on_net.add(instance)
            clock_count[instance] = clock_count.get(instance, 0) + 1
    clock_nets.append((on_net, "( PIN " in head, statement))

clock_cells = set(clock_count)
tree_cells = {name for name, count in clock_count.items() if count > 1}
clock_wires = []
for on_net, from_port, statement in clock_nets:
    if len(on_net & tree_cells) < 2 and not from_port:
        continue
    for x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW) M\d(?: TAPER)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)", statement):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        clock_wires.append((float(x0) / units, float(y0) / units, float(x1) / units, float(y1) / units))

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
if window_text:
    window = [float(value) for value in window_text.split(",")]
else:
    window = die
scale = pixels / (window[2] - window[0])
wire_width = 1.0 / scale

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(design)
groups = GROUPS.get(design, [])
blocks_label = {"ase_top": "slices, outline only", "ase_slice": "SRAM macros"}.get(design, "macros")
order = [(label, color) for label, pattern, color in groups] + [REPAIR, OTHER, (blocks_label, 0x304070), CLOCK]
layers = {label: layout.layer(index + 1, 0) for index, (label, color) in enumerate(order)}
patterns = [(re.compile(pattern), label) for label, pattern, color in groups]

def box(x, y, master, orient):
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)

# Shapes are clipped to the window, so that the legend below it stays clear.
frame = pya.DBox(*window)

def insert(label, shape):
    clipped = shape & frame
    if not clipped.empty():
        top.shapes(layers[label]).insert(clipped)

for name, (master, x, y, orient) in components.items():
    if name in clock_cells:
        label = CLOCK[0]
    elif master in blocks:
        label = blocks_label
    else:
        label = next((label for pattern, label in patterns if pattern.match(name)), None)
        if label is None:
            label = REPAIR[0] if REPAIR_NAME.fullmatch(name) else OTHER[0]
    insert(label, box(x, y, master, orient))

half = wire_width / 2
for x0, y0, x1, y1 in clock_wires:
    insert(CLOCK[0], pya.DBox(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))

top.shapes(layout.layer(99, 0)).insert(pya.DBox(*die) & frame)

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------
# Three columns under the window, one row for each group
row = 18 / scale
legend = layout.layer(98, 0)
used = [label for label, color in order if not top.shapes(layers[label]).is_empty()]
rows = (len(used) + 2) // 3
column = (window[2] - window[0]) / 3
for index, label in enumerate(used):
    x = window[0] + (index // rows) * column + 4 / scale
    y = window[1] - (index % rows + 1.5) * row
    top.shapes(layers[label]).insert(pya.DBox(x, y + 4 / scale, x + 10 / scale, y + 14 / scale))
    top.shapes(legend).insert(pya.DText(label, pya.DTrans(x + 16 / scale, y + 4 / scale), 10 / scale, 0))
picture = pya.DBox(window[0], window[1] - (rows + 1) * row, window[2], window[3])

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
# At the top the slices are drawn as outlines, so that the top's own cells
# in the channels and the spine stay in view.
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")

colors = dict(order)
node = view.begin_layers()
while not node.at_end():
    layer = node.current()
    info = layout.get_info(layer.layer_index())
    if info.layer in (98, 99):
        layer.frame_color = layer.fill_color = 0x000000
        layer.dither_pattern = 1
    else:
        label = order[info.layer - 1][0]
        layer.frame_color = layer.fill_color = colors[label]
        layer.dither_pattern = 1 if label == blocks_label and design == "ase_top" else 0
        layer.width = 2 if label == blocks_label else 0
    node.next()

view.zoom_box(picture)
view.max_hier()
height = int(pixels * picture.height() / picture.width())
view.save_image(png, pixels, height)

print(f"flow: {design} picture {png}, {len(components)} cells, {len(clock_cells)} clock cells, "
      f"{len(clock_wires)} clock wire segments")
for label, color in order:
    print(f"flow: #{color:06x} {label}")
