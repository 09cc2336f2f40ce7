# Routed layout of dmt as a PNG for the README, drawn with KLayout from the
# shapes that picture_routed.tcl lists.
#
# Usage: picture_routed.py SHAPES IMAGE

import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

# About 1,300 pixels across, so that the README's 640 halves it.
IMAGE_WIDTH = 1300
OVERSAMPLING = 3

# Units by the prefix of their instances' names, in the legend's order.
UNITS = [
    ("u_setup",   ("u_setup.",),           0x4e79c7),
    ("u_lane",    ("g_lane[0].u_lane.",),  0xf28e2b),
    ("u_secant",  ("u_secant.",),          0xe15759),
    ("u_bank",    ("u_bank.", "g_bank["),  0x4fb8b0),
    ("u_miss",    ("u_miss.",),            0x6cc04a),
    ("u_xbar",    ("u_xbar.",),            0xedc948),
    ("u_ingress", ("u_ingress.",),         0xb07aa1),
    ("u_egress",  ("u_egress.",),          0xff9da7),
    ("u_regs",    ("u_regs.",),            0xc49a6c),
]
OTHER_LABEL = "other cells"
OTHER_COLOUR = 0x5c6370

BACKGROUND = 0x101318
DIE_FRAME = 0x8a929e
MACRO_FILL = 0x2a2f38
MACRO_FRAME = 0xb8c0cc
TRUNK = 0xffffff
CASING = 0x000000
INK = 0xffffff

# Sizes in um.
TRUNK_WIDTH = 3.0
TAP_WIDTH = 0.6
CASING_WIDTH = 0.7
BUFFER_SIZE = 5.0
TEXT_SIZE = 6.5
STACK_TEXT_SIZE = 5.6
MARGIN = 4.0

# The view's scalable sans-serif font. Its strokes are a pixel wide, so each
# label is drawn nine times a little apart to make it bold, over a ring of
# dark copies that keeps it legible on the cells.
FONT = 2
BOLD_STEP = 0.12
HALO_RADII = (0.45, 0.75)
CHARACTER_WIDTH = 0.85  # advance of a character, of the size


def unescape(name):
    return name.replace("\\", "")


def unit_of(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    return len(UNITS)


def macro_label(name):
    """Short name of a macro: its kind and the lines of its label."""
    match = re.match(r"g_bank\[\d+\]\.u_bank\.g_way\[(\d+)\]\.u_(data_high|data_low|tag)\.", name)
    if match:
        way, part = match.groups()
        if part == "tag":
            return "tag", [f"tag {way}"]
        return "data", [f"way {way}", "high" if part == "data_high" else "low"]
    match = re.match(r"g_lane\[\d+\]\.u_lane\..*u_(?:state|row)_([a-c])\.u_macro$", name)
    if match:
        return "state", ["state", match.group(1).upper()]
    match = re.match(r"g_lane\[\d+\]\.u_lane\.u_stack\.g_macro\[(\d+)\]\.", name)
    if match:
        return "stack", [f"stack {match.group(1)}"]
    return "other", [name.split(".")[-2]]


def segment_line(x0, y0, x1, y1):
    """The centre line of a wire segment's rectangle."""
    if x1 - x0 >= y1 - y0:
        middle = (y0 + y1) / 2
        return [(x0, middle), (x1, middle)]
    middle = (x0 + x1) / 2
    return [(middle, y0), (middle, y1)]


def text_box(string, x, y, size=TEXT_SIZE, align="center"):
    """The room that a one-line label takes, estimated."""
    width = CHARACTER_WIDTH * size * len(string)
    left = {"left": x, "center": x - width / 2, "right": x - width}[align]
    return db.DBox(left, y - 0.7 * size, left + width, y + 0.7 * size)


def overlap(box, obstacles):
    return sum((box & obstacle).area() for obstacle in obstacles if box.overlaps(obstacle))


class Picture:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("dmt_routed")
        self.styles = []

    def layer(self, fill, frame=None, width=1):
        """A new layer, drawn over those made before it."""
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def line(self, layer, points, width):
        self.top.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in points], width))

    def text(self, layers, string, x, y, size=TEXT_SIZE, align="center", upwards=False):
        halo_layer, ink_layer = layers
        halign = {"left": db.DText.HAlignLeft, "center": db.DText.HAlignCenter,
                  "right": db.DText.HAlignRight}[align]
        rotation = 1 if upwards else 0
        halo = [(radius * math.cos(step * math.pi / 8), radius * math.sin(step * math.pi / 8))
                for radius in HALO_RADII for step in range(16)]
        bold = [(dx * BOLD_STEP, dy * BOLD_STEP) for dx in (-1, 0, 1) for dy in (-1, 0, 1)]
        for layer, offsets in ((halo_layer, halo), (ink_layer, bold)):
            for dx, dy in offsets:
                label = db.DText(string, db.DTrans(rotation, False, db.DVector(x + dx, y + dy)), size, FONT)
                label.halign = halign
                label.valign = db.DText.VAlignCenter
                self.top.shapes(layer).insert(label)

    def save(self, path, area):
        view = lay.LayoutView()
        view.set_config("background-color", f"#{BACKGROUND:06x}")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", str(FONT))
        # Lazy rendering draws only one of a pile of overlapping labels, which
        # loses the bold copies and the halos.
        view.set_config("text-lazy-rendering", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, width in self.styles:
            info = self.layout.get_info(index)
            properties = lay.LayerProperties()
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 0
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = round(IMAGE_WIDTH * area.height() / area.width())
        view.save_image_with_options(path, IMAGE_WIDTH, height, 0, OVERSAMPLING, 0, area, False)


def read_shapes(path):
    dbu = None
    records = []
    with open(path) as shapes:
        for line in shapes:
            kind, *fields = line.split()
            if kind == "dbu":
                dbu = int(fields[0])
            else:
                records.append((kind, unescape(fields[0]), [int(value) for value in fields[1:]]))
    if dbu is None:
        sys.exit(f"picture_routed: no database unit in {path}")
    return dbu, [(kind, name, db.DBox(*(value / dbu for value in box))) for kind, name, box in records]


def main(shapes_path, image_path):
    dbu, records = read_shapes(shapes_path)
    picture = Picture(dbu)

    # layers, bottom to top
    die_layer = picture.layer(BACKGROUND, DIE_FRAME)
    unit_layers = [picture.layer(colour) for _, _, colour in UNITS]
    unit_layers.append(picture.layer(OTHER_COLOUR))
    macro_layer = picture.layer(MACRO_FILL, MACRO_FRAME, 2)
    tap_casing = picture.layer(CASING)
    tap_layer = picture.layer(TRUNK)
    trunk_casing = picture.layer(CASING)
    trunk_layer = picture.layer(TRUNK)
    buffer_layer = picture.layer(TRUNK, CASING, 2)
    # Text layers have no frame, which would mark each label's origin.
    text_layers = (picture.layer(CASING, width=0), picture.layer(INK, width=0))

    # shapes of the layout
    die = None
    port = None
    macros = []
    buffers = []
    trunk = []
    cells = [0] * len(unit_layers)
    for kind, name, box in records:
        if kind == "die":
            die = box
            picture.box(die_layer, box)
        elif kind == "port":
            port = box
        elif kind == "cell":
            unit = unit_of(name)
            cells[unit] += 1
            picture.box(unit_layers[unit], box)
        elif kind == "macro":
            macros.append((name, box))
            picture.box(macro_layer, box)
        elif kind == "wire":
            points = segment_line(box.left, box.bottom, box.right, box.top)
            if re.fullmatch(r"clk_trunk_tap\d+", name):
                picture.line(tap_casing, points, TAP_WIDTH + 2 * CASING_WIDTH)
                picture.line(tap_layer, points, TAP_WIDTH)
            else:
                picture.line(trunk_casing, points, TRUNK_WIDTH + 2 * CASING_WIDTH)
                picture.line(trunk_layer, points, TRUNK_WIDTH)
                trunk.append(box.enlarged(TRUNK_WIDTH / 2))
        elif kind == "buffer":
            buffers.append((name, box.center()))

    # A list without these would give a picture that misses them.
    missing = [what for what, found in (("die", die), ("clk port", port), ("macros", macros),
                                        ("trunk wires", trunk), ("trunk buffers", buffers)) if not found]
    missing += [label for (label, _, _), count in zip(UNITS, cells) if count == 0]
    if missing:
        sys.exit(f"picture_routed: none in {shapes_path}: {', '.join(missing)}")

    # macro names
    for name, box in macros:
        kind, lines = macro_label(name)
        centre = box.center()
        if kind == "stack":
            picture.text(text_layers, lines[0], centre.x, centre.y, STACK_TEXT_SIZE, upwards=True)
        elif kind == "tag":
            # A tag macro is too low for its name, which reads upwards from
            # its top, in the channel between the bank's data macros.
            picture.text(text_layers, lines[0], centre.x, box.top + 1.5, align="left", upwards=True)
        else:
            pitch = 1.5 * TEXT_SIZE
            for row, line in enumerate(lines):
                picture.text(text_layers, line, centre.x, centre.y + pitch * ((len(lines) - 1) / 2 - row))

    # Bank numbers above the die, over each bank's macros.
    banks = {}
    for name, box in macros:
        match = re.match(r"g_bank\[(\d+)\]", name)
        if match:
            banks[match.group(1)] = banks.get(match.group(1), box) + box
    label_y = die.top + 1.0 + 0.7 * TEXT_SIZE
    for bank, box in sorted(banks.items()):
        picture.text(text_layers, f"bank {bank}", box.center().x, label_y)

    # Trunk and tap buffers. Each tap's name goes on the side where it covers
    # the least of the other buffers, the macros, the trunk and the names
    # placed before it.
    half = BUFFER_SIZE / 2
    buffer_boxes = [db.DBox(point.x - half, point.y - half, point.x + half, point.y + half)
                    for _, point in buffers]
    for box in buffer_boxes:
        picture.box(buffer_layer, box)
    taken = buffer_boxes + [box for _, box in macros] + trunk
    for name, point in buffers:
        match = re.fullmatch(r"clock_tap_(\d+)", name)
        if not match:
            continue
        label = f"tap {match.group(1)}"
        gap = half + 1.5
        below = point.y - half - 1.0 - 0.7 * TEXT_SIZE
        above = point.y + half + 1.0 + 0.7 * TEXT_SIZE
        places = [(point.x + gap, point.y, "left"), (point.x - gap, point.y, "right"),
                  (point.x, below, "center"), (point.x, above, "center")]
        x, y, align = min(places, key=lambda place: overlap(text_box(label, *place[:2], align=place[2]), taken))
        picture.text(text_layers, label, x, y, align=align)
        taken.append(text_box(label, x, y, align=align))
    picture.text(text_layers, "clk", port.center().x, die.bottom - 1.0 - 0.7 * TEXT_SIZE)

    # Legend: the units in five columns, then the trunk's symbols.
    column = die.width() / 5
    row_pitch = 2.0 * TEXT_SIZE
    swatch = 1.4 * TEXT_SIZE
    top = die.bottom - 20.0
    entries = [label for label, _, _ in UNITS] + [OTHER_LABEL]
    for index, label in enumerate(entries):
        x = die.left + (index % 5) * column
        y = top - (index // 5) * row_pitch
        picture.box(unit_layers[index], db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        picture.text(text_layers, label, x + swatch + 2.0, y, align="left")
    x = die.left
    y = top - 2 * row_pitch
    for label, casing, layer, width in (("clock trunk", trunk_casing, trunk_layer, TRUNK_WIDTH),
                                        ("tap nets", tap_casing, tap_layer, TAP_WIDTH)):
        picture.line(casing, [(x, y), (x + 2 * swatch, y)], width + 2 * CASING_WIDTH)
        picture.line(layer, [(x + CASING_WIDTH, y), (x + 2 * swatch - CASING_WIDTH, y)], width)
        picture.text(text_layers, label, x + 2 * swatch + 2.0, y, align="left")
        x = text_box(label, x + 2 * swatch + 2.0, y, align="left").right + 8.0
    picture.box(buffer_layer, db.DBox(x, y - half, x + BUFFER_SIZE, y + half))
    picture.text(text_layers, "trunk and tap buffers", x + BUFFER_SIZE + 2.0, y, align="left")

    area = db.DBox(die.left - MARGIN, y - swatch / 2 - MARGIN, die.right + MARGIN, label_y + 0.7 * TEXT_SIZE + MARGIN)
    picture.save(image_path, area)
    print(f"picture_routed: {sum(cells)} cells, {len(macros)} macros, {len(buffers)} trunk and tap buffers")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
