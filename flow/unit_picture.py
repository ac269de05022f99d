# Layout picture with the standard cells coloured by unit (klayout -zz -r flow/unit_picture.py)
import collections
import os
import re

import pya

def_file = os.environ["PICTURE_DEF"]
png_file = os.environ["PICTURE_PNG"]
lef_files = os.environ["PICTURE_LEFS"].split()
width = int(os.environ.get("PICTURE_WIDTH", "1000"))

# Units by the top-level prefix of the instance name
UNITS = [
    ("bank 0", r"u_bank\[0\]", "#1f5fa8"),
    ("bank 1", r"u_bank\[1\]", "#4aa3df"),
    ("bank 2", r"u_bank\[2\]", "#1b8a5a"),
    ("bank 3", r"u_bank\[3\]", "#7cc46a"),
    ("lag product array", r"u_product_array", "#e8a33c"),
    ("station interface", r"u_station", "#d62728"),
    ("lag delay line", r"u_lag_line", "#9c1c6b"),
    ("fringe rotators", r"u_rotator_\d+", "#f06eaa"),
    ("plane control", r"u_plane_control", "#8c564b"),
    ("peak search and fit", r"u_peak_search", "#7b4fc4"),
    ("result stream", r"u_result_stream", "#17becf"),
    ("register ring", r"u_ring(_reset)?", "#bcbd22"),
    ("configuration sync", r"u_config_sync", "#ff7f0e"),
    ("status sync", r"u_status_sync", "#2f2f2f"),
]
OTHER = ("clock tree, repair and other", None, "#c8c8c8")
MACRO_COLOUR = "#9a9a9a"
PIN_COLOUR = "#000000"

SKIPPED_MASTERS = re.compile(r"sg13g2_(fill|decap)_")
CLOCK_TREE = re.compile(r"(clkbuf|clkload)")
SYNTHESIS_NAME = re.compile(r"_\d+_$")
# Clock, reset and scan pins tie every unit together, so they carry no unit.
UNRELATED_PINS = {"CLK", "GCLK", "RESET_B", "SCD", "SCE"}
LARGEST_NET = 40

unit_patterns = [re.compile(pattern) for _, pattern, _ in UNITS]


def unit_of(name):
    top = re.split(r"[./]", name, maxsplit=1)[0]
    for index, pattern in enumerate(unit_patterns):
        if pattern.fullmatch(top):
            return index
    return None


# Cell sizes from the LEF files
sizes = {}
for lef_file in lef_files:
    with open(lef_file) as lef:
        master = None
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))

# Components, pins and net members from the DEF
cells = {}
macros = []
pins = []
nets = []
die = None
dbu = 1000.0
with open(def_file) as source:
    section = None
    pending = []
    collecting = False
    for line in source:
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                die = pya.DBox(numbers[0] / dbu, numbers[1] / dbu, numbers[2] / dbu, numbers[3] / dbu)
            elif re.match(r"(COMPONENTS|PINS|NETS) \d+", stripped):
                section = stripped.split()[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue

        if section == "COMPONENTS":
            pending.append(stripped)
            if not stripped.endswith(";"):
                continue
            words = " ".join(pending).split()
            pending = []
            name, master = words[1].replace("\\", ""), words[2]
            if SKIPPED_MASTERS.match(master):
                continue
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
            if place is None:
                raise RuntimeError(f"unit_picture: {name} is not placed")
            x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
            if master not in sizes:
                raise RuntimeError(f"unit_picture: no size for {master} in {' '.join(lef_files)}")
            cell_width, cell_height = sizes[master]
            if place.group(3) in ("E", "W", "FE", "FW"):
                cell_width, cell_height = cell_height, cell_width
            box = pya.DBox(x, y, x + cell_width, y + cell_height)
            if master.startswith("RM_IHPSG13"):
                macros.append((name, box))
            cells[name] = box

        elif section == "PINS":
            pending.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(pending)
            pending = []
            if "USE POWER" in text or "USE GROUND" in text:
                continue
            layer = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if layer and place:
                centre_x = (int(place.group(1)) + (int(layer.group(1)) + int(layer.group(3))) / 2) / dbu
                centre_y = (int(place.group(2)) + (int(layer.group(2)) + int(layer.group(4))) / 2) / dbu
                pins.append(pya.DPoint(centre_x, centre_y))

        elif section == "NETS":
            # Only the members before the first option count, since the routing follows them.
            if stripped.startswith("- "):
                pending = [stripped]
                collecting = True
            elif collecting:
                pending.append(stripped)
            if collecting and ("+" in stripped or stripped.endswith(";")):
                head = re.split(r" \+ |;", " ".join(pending))[0]
                members = [(instance.replace("\\", ""), pin)
                           for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head) if instance != "PIN"]
                nets.append(members)
                collecting = False

if die is None or not cells:
    raise RuntimeError(f"unit_picture: no die area or no placed cells in {def_file}")

# Units by name, then by connection for the cells that synthesis named
unit = {}
for name in cells:
    unit[name] = unit_of(name)
neighbours = collections.defaultdict(list)
for members in nets:
    members = [(name, pin) for name, pin in members
               if name in cells and pin not in UNRELATED_PINS and not CLOCK_TREE.match(name)]
    if len(members) < 2 or len(members) > LARGEST_NET:
        continue
    names = [name for name, _ in members]
    for name in names:
        neighbours[name].extend(other for other in names if other != name)

# Each round gives an unnamed cell the most common unit among its
# neighbours, so logic takes the unit of the nearest named registers.
unknown = {name for name in cells if unit[name] is None and not CLOCK_TREE.match(name)}
rounds = 0
while unknown:
    found = {}
    for name in unknown:
        votes = collections.Counter(unit[other] for other in neighbours[name] if unit[other] is not None)
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    unit.update(found)
    unknown -= set(found)
    rounds += 1

# Repair and clock cells keep the neutral colour even when a unit reached them.
shown = {}
for name in cells:
    if unit[name] is not None and (unit_of(name) is not None or SYNTHESIS_NAME.match(name)):
        shown[name] = unit[name]
    else:
        shown[name] = len(UNITS)

# Layout of boxes, one layer per colour
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
entries = UNITS + [OTHER]
layers = [layout.layer(index + 1, 0) for index in range(len(entries))]
macro_layer = layout.layer(100, 0)
pin_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)
frame_layer = layout.layer(103, 0)

macro_names = {name for name, _ in macros}
named = collections.Counter()
connected = collections.Counter()
for name, box in cells.items():
    if name in macro_names:
        continue
    index = shown[name]
    top.shapes(layers[index]).insert(box)
    if index < len(UNITS):
        (named if unit_of(name) is not None else connected)[index] += 1
    else:
        named[index] += 1

font = pya.TextGenerator.default_generator()


def write_text(text, x, y, height, centred=False):
    region = font.text(text, layout.dbu, height / 0.7)
    box = region.bbox()
    left = x - box.width() * layout.dbu / 2 if centred else x
    bottom = y - box.height() * layout.dbu / 2 if centred else y
    region.move(int(left / layout.dbu) - box.left, int(bottom / layout.dbu) - box.bottom)
    top.shapes(text_layer).insert(region)


for name, box in macros:
    top.shapes(macro_layer).insert(box)
    match = re.match(r"u_bank\[(\d)\].*u_plane(\d)", name)
    write_text(f"bank {match.group(1)} plane {match.group(2)}" if match else name,
               box.center().x, box.center().y, 30.0, centred=True)

# Pins are drawn as ticks outside the die, long enough to see at this scale.
tick_length = 24.0
tick_width = 4.0
for point in pins:
    edge = min((point.x - die.left, "west"), (die.right - point.x, "east"),
               (point.y - die.bottom, "south"), (die.top - point.y, "north"))[1]
    if edge == "west":
        tick = pya.DBox(die.left - tick_length, point.y - tick_width / 2, die.left, point.y + tick_width / 2)
    elif edge == "east":
        tick = pya.DBox(die.right, point.y - tick_width / 2, die.right + tick_length, point.y + tick_width / 2)
    elif edge == "south":
        tick = pya.DBox(point.x - tick_width / 2, die.bottom - tick_length, point.x + tick_width / 2, die.bottom)
    else:
        tick = pya.DBox(point.x - tick_width / 2, die.top, point.x + tick_width / 2, die.top + tick_length)
    top.shapes(pin_layer).insert(tick)
frame = pya.Region(pya.Box(die.to_itype(layout.dbu))) - pya.Region(pya.Box(die.enlarged(-3.0, -3.0).to_itype(layout.dbu)))
top.shapes(frame_layer).insert(frame)

# Legend under the die, three columns
columns = 3
column_width = die.width() / columns
line_height = 55.0
legend_top = die.bottom - tick_length - 50.0
for index, (label, _, _) in enumerate(entries):
    column, row = index % columns, index // columns
    x = die.left + column * column_width
    y = legend_top - row * line_height
    top.shapes(layers[index]).insert(pya.DBox(x, y - 36.0, x + 36.0, y))
    write_text(label, x + 56.0, y - 33.0, 30.0)
rows = (len(entries) + columns - 1) // columns
margin = tick_length + 10.0
view_box = pya.DBox(die.left - margin, legend_top - rows * line_height - 10.0, die.right + margin, die.top + margin)

# Rendering
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()


def add_layer(layer_index, colour):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_index).layer}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)


add_layer(macro_layer, MACRO_COLOUR)
for index, (_, _, colour) in enumerate(entries):
    add_layer(layers[index], colour)
add_layer(pin_layer, PIN_COLOUR)
add_layer(frame_layer, "#000000")
add_layer(text_layer, "#000000")
view.max_hier()
height = int(width * view_box.height() / view_box.width())
view.save_image_with_options(png_file, width, height, 0, 1, 0, view_box, False)

# Caption list
print(f"unit_picture: {png_file}, {width} x {height} px, {len(macros)} macros, {len(pins)} pins, "
      f"units by connection in {rounds} rounds")
for index, (label, _, colour) in enumerate(UNITS):
    print(f"  {colour}  {label:30} {named[index]:6} cells by name, {connected[index]:6} by connection")
print(f"  {OTHER[2]}  {OTHER[0]:30} {named[len(UNITS)]:6} cells")
