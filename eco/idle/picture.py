# Picture of change 1.1's ECO on the routed layout, drawn with KLayout.
#
# Usage: picture.py ECO_DEF START_DEF FIGURES LOG IMAGE LEF...

import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

TARGET = "u_regs.status_idle"

IMAGE_WIDTH = 1600
OVERSAMPLING = 3

BACKGROUND = 0x101318
DIE_FRAME = 0x8a929e
CELL_FILL = 0x2b3039
MACRO_FILL = 0x1c2027
MACRO_FRAME = 0x4a515c
NET = 0xffb000
NEW_CELL = 0x29d8ff
SWEPT = 0xff4d6d
REGISTER = 0xffffff
TARGET_MARK = 0x7cf05a
ZOOM_FRAME = 0xc8ced8
CASING = 0x000000
INK = 0xffffff

# Sizes in um of the die's picture; the inset scales its own.
NET_WIDTH = 0.9
NEW_CELL_SIZE = 2.4
MARK_SIZE = 3.6
MARK_WIDTH = 0.7
TEXT_SIZE = 6.5
LABEL_SIZE = 5.5
MARGIN = 4.0

# The inset: the new cells within ZOOM_REACH of status_idle, magnified.
ZOOM_REACH = 40.0
ZOOM_BORDER = 2.0
INSET_WIDTH = 170.0
INSET_GAP = 12.0
INSET_NET_WIDTH = 0.5

# As in the routed picture: the view's scalable font, made bold by nine
# copies a little apart over a ring of dark copies. Labels on the layout
# also get a dark box behind them.
FONT = 2
BOLD_STEP = 0.1
HALO_RADII = (0.4, 0.7, 1.0)
CHARACTER_WIDTH = 0.78


def fail(message):
    sys.exit(f"idle-picture: {message}")


def plain(name):
    return name.replace("\\", "")


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+$", "", name)


# ---------------------------------------------------------------- LEF

def read_lefs(paths):
    """Each master's size, class and whether it has a clock pin."""
    masters = {}
    for path in paths:
        name = None
        in_properties = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif in_properties:
                    in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    masters[name] = {"size": None, "class": None, "register": False}
                elif name is None:
                    continue
                elif words[:2] == ["END", name]:
                    name = None
                elif words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[:2] == ["PIN", "CLK"]:
                    masters[name]["register"] = True
    return masters


# ---------------------------------------------------------------- DEF

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def read_def(path, masters, wanted):
    """Die, placed non-filler components and the wiring of the wanted nets."""
    die = None
    dbu = None
    components = {}
    statements = {}
    unknown = set()
    section = None
    statement = None
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    die = values[:4]
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                if section == "nets":
                    break
                section = None
                continue
            if section == "components":
                statement = stripped if statement is None else statement + " " + stripped
                if not statement.endswith(";"):
                    continue
                match = COMPONENT.match(statement)
                if match:
                    name, master, x, y, orient = match.groups()
                    if master not in masters or masters[master]["size"] is None:
                        unknown.add(master)
                    elif masters[master]["class"] != "CORE SPACER":
                        components[plain(name)] = (master, int(x), int(y), orient)
                elif "UNPLACED" not in statement:
                    fail(f"unparsed component in {path}: {statement[:120]}")
                statement = None
            else:
                if stripped.startswith("- "):
                    name = plain(stripped.split()[1])
                    statement = [] if name in wanted else None
                    if statement is not None:
                        statements[name] = statement
                if statement is not None:
                    statement.append(stripped)
    if dbu is None or die is None:
        fail(f"no units or die area in {path}")
    if not components:
        fail(f"no placed components in {path}")
    if unknown:
        fail(f"masters of {path} without a LEF size: {', '.join(sorted(unknown)[:5])}")
    wiring = {name: wire_segments(" ".join(lines)) for name, lines in statements.items()}
    return dbu, die, components, wiring


def wire_segments(statement):
    """The centre lines of a net's wires, as pairs of points; vias and patches left out."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    segments = []
    routing = False
    points = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            routing = index + 1 < len(tokens) and tokens[index + 1] in ROUTING
            points = []
            index += 2
            continue
        if not routing:
            index += 1
            continue
        if token == "NEW" or token == "VIRTUAL":
            points = []
            index += 1 if token == "VIRTUAL" else 2
            continue
        if token == "RECT":
            index = tokens.index(")", index) + 1
            continue
        if token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            x, y = tokens[index + 1:index + 3]
            last = points[-1] if points else (None, None)
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if None in point:
                fail(f"wire point without a start: {statement[:120]}")
            if points and point != points[-1]:
                segments.append((points[-1], point))
            points.append(point)
            index = close + 1
            continue
        index += 1
    return segments


# ---------------------------------------------------------------- figures and log

def read_figures(path):
    figures = {}
    removed = []
    rerouted = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "removed" and len(words) == 3:
                removed.append(plain(words[1]))
            elif words[0] == "resized" and len(words) == 4:
                continue
            elif words[0] == "rerouted" and len(words) == 2:
                rerouted.append(plain(words[1]))
            elif len(words) in (2, 3) and re.fullmatch(r"-?[0-9.]+", words[1]):
                figures[words[0]] = float(words[1])
            else:
                fail(f"unparsed line in {path}: {line.rstrip()}")
    return figures, removed, rerouted


def named_registers(path):
    """Registers that the log's leaf buffer and far gate lines name."""
    beside = []
    far = []
    with open(path) as text:
        for line in text:
            if not line.startswith("eco: "):
                continue
            match = re.search(r"\bbeside\s+([^\s,;:]+)", line)
            if match:
                beside.append(match.group(1))
            if line.startswith("eco: far gate"):
                far.append([word.strip(",;:()") for word in line.split()[3:]])
    return beside, far


# ---------------------------------------------------------------- drawing

def text_box(string, x, y, size, align="left"):
    width = CHARACTER_WIDTH * size * len(string)
    left = {"left": x, "center": x - width / 2, "right": x - width}[align]
    return db.DBox(left, y - 0.7 * size, left + width, y + 0.7 * size)


def overlap(box, obstacles):
    return sum((box & obstacle).area() for obstacle in obstacles if box.overlaps(obstacle))


class Picture:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("dmt_idle_eco")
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

    def ring(self, layer, centre, size, width):
        half = size / 2
        corners = [(centre.x - half, centre.y - half), (centre.x + half, centre.y - half),
                   (centre.x + half, centre.y + half), (centre.x - half, centre.y + half)]
        self.line(layer, corners + corners[:2], width)

    def cross(self, layer, centre, size, width):
        half = size / 2
        self.line(layer, [(centre.x - half, centre.y - half), (centre.x + half, centre.y + half)], width)
        self.line(layer, [(centre.x - half, centre.y + half), (centre.x + half, centre.y - half)], width)

    def text(self, layers, string, x, y, size, align="left"):
        halo_layer, ink_layer = layers
        halign = {"left": db.DText.HAlignLeft, "center": db.DText.HAlignCenter,
                  "right": db.DText.HAlignRight}[align]
        halo = [(radius * math.cos(step * math.pi / 8), radius * math.sin(step * math.pi / 8))
                for radius in HALO_RADII for step in range(16)]
        bold = [(dx * BOLD_STEP, dy * BOLD_STEP) for dx in (-1, 0, 1) for dy in (-1, 0, 1)]
        for layer, offsets in ((halo_layer, halo), (ink_layer, bold)):
            for dx, dy in offsets:
                label = db.DText(string, db.DTrans(db.DVector(x + dx * size / 6, y + dy * size / 6)), size, FONT)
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


class Inset:
    """A magnified copy of a zoom box of the die, placed elsewhere in the picture."""

    def __init__(self, zoom, origin, scale):
        self.zoom = zoom
        self.origin = origin
        self.scale = scale
        self.frame = db.DBox(origin.x, origin.y, origin.x + zoom.width() * scale, origin.y + zoom.height() * scale)

    def point(self, x, y):
        return (self.origin.x + (x - self.zoom.left) * self.scale, self.origin.y + (y - self.zoom.bottom) * self.scale)

    def box(self, box):
        clipped = box & self.zoom
        if clipped.empty():
            return None
        return db.DBox(*self.point(clipped.left, clipped.bottom), *self.point(clipped.right, clipped.top))

    def segment(self, start, end):
        """An axis-parallel segment clipped to the zoom box."""
        (x0, y0), (x1, y1) = start, end
        low = (max(min(x0, x1), self.zoom.left), max(min(y0, y1), self.zoom.bottom))
        high = (min(max(x0, x1), self.zoom.right), min(max(y0, y1), self.zoom.top))
        if low[0] > high[0] or low[1] > high[1]:
            return None
        return [self.point(*low), self.point(*high)]


# ---------------------------------------------------------------- main

def main(eco_path, start_path, figures_path, log_path, image_path, lef_paths):
    for path in [eco_path, start_path, figures_path, log_path] + lef_paths:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    masters = read_lefs(lef_paths)
    if not masters:
        fail("no masters in the LEF files")
    figures, removed, rerouted = read_figures(figures_path)
    if not rerouted:
        fail(f"no rerouted net in {figures_path}")
    wanted = set(rerouted)

    dbu, die_area, cells, wiring = read_def(eco_path, masters, wanted)
    _, _, start_cells, start_wiring = read_def(start_path, masters, wanted)
    um = 1.0 / dbu

    # What the ECO changed, from the two DEFs, against the figures.
    new = sorted(name for name in cells if name not in start_cells)
    gone = sorted(name for name in start_cells if name not in cells)
    if not new:
        fail(f"no new cell in {eco_path} against {start_path}")
    checks = [("cells_added", len(new)), ("cells_removed", len(gone)), ("nets_rerouted", len(rerouted))]
    for key, count in checks:
        if key not in figures:
            fail(f"no {key} in {figures_path}")
        if figures[key] != count:
            fail(f"{figures_path} gives {key} {figures[key]:.0f}, the DEFs {count}")
    if sorted(removed) != gone:
        fail(f"removed cells of {figures_path} ({', '.join(removed)}) are not those that {eco_path} lacks ({', '.join(gone)})")
    missing = [name for name in rerouted if name not in wiring and name not in start_wiring]
    if missing:
        fail(f"rerouted nets in neither DEF: {', '.join(missing[:5])}")
    segments = {name: wiring[name] for name in rerouted if name in wiring}
    if not any(segments.values()):
        fail(f"no wire of a rerouted net in {eco_path}")

    # Registers to name: status_idle and those of the log's leaf and far gate lines.
    registers = {}
    for name, (master, *_) in cells.items():
        if masters[master]["register"]:
            registers.setdefault(register_name(name), []).append(name)
    doubles = [name for name, instances in registers.items() if len(instances) > 1]
    beside, far = named_registers(log_path)
    named = [TARGET]
    for name in beside:
        if name not in registers:
            fail(f"{log_path} puts a leaf buffer beside {name}, which is no register of {eco_path}")
        named.append(name)
    for words in far:
        found = [word for word in words if word in registers]
        if not found:
            fail(f"a far gate line of {log_path} names no register of {eco_path}")
        named += found
    named = list(dict.fromkeys(named))
    for name in named:
        if name not in registers:
            fail(f"no register {name} in {eco_path}")
        if name in doubles:
            fail(f"two registers are named {name} in {eco_path}")

    def cell_box(components, name):
        master, x, y, orient = components[name]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(x * um, y * um, x * um + width, y * um + height)

    die = db.DBox(*(value * um for value in die_area))
    picture = Picture(dbu)

    # layers, bottom to top
    die_layer = picture.layer(BACKGROUND, DIE_FRAME, 2)
    cell_layer = picture.layer(CELL_FILL)
    macro_layer = picture.layer(MACRO_FILL, MACRO_FRAME, 1)
    inset_back = picture.layer(BACKGROUND, ZOOM_FRAME, 2)
    inset_cells = picture.layer(CELL_FILL, 0x3c434f, 1)
    inset_macros = picture.layer(MACRO_FILL, MACRO_FRAME, 1)
    zoom_layer = picture.layer(ZOOM_FRAME, width=0)
    net_casing = picture.layer(CASING)
    net_layer = picture.layer(NET)
    new_layer = picture.layer(NEW_CELL, CASING, 1)
    register_layer = picture.layer(REGISTER)
    target_layer = picture.layer(TARGET_MARK)
    swept_layer = picture.layer(SWEPT)
    leader_layer = picture.layer(ZOOM_FRAME, width=0)
    backdrop_layer = picture.layer(BACKGROUND)
    halo_layer = picture.layer(CASING, width=0)
    text_layers = (halo_layer, picture.layer(INK, width=0))
    target_text = (halo_layer, picture.layer(TARGET_MARK, width=0))
    swept_text = (halo_layer, picture.layer(SWEPT, width=0))

    # the block, dimmed
    picture.box(die_layer, die)
    for name, (master, *_) in cells.items():
        kind = masters[master]["class"]
        if kind == "BLOCK":
            picture.box(macro_layer, cell_box(cells, name))
        elif kind != "CORE WELLTAP" and name not in new:
            picture.box(cell_layer, cell_box(cells, name))

    # rerouted nets, then new cells over them
    for lines in segments.values():
        for start, end in lines:
            points = [(start[0] * um, start[1] * um), (end[0] * um, end[1] * um)]
            picture.line(net_casing, points, NET_WIDTH + 0.5)
            picture.line(net_layer, points, NET_WIDTH)
    new_boxes = [cell_box(cells, name) for name in new]
    half = NEW_CELL_SIZE / 2
    for box in new_boxes:
        centre = box.center()
        picture.box(new_layer, db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

    # swept gates at their 1.0 place
    swept_boxes = [cell_box(start_cells, name) for name in gone]
    for box in swept_boxes:
        picture.cross(swept_layer, box.center(), MARK_SIZE, MARK_WIDTH)

    # registers
    places = {name: cell_box(cells, registers[name][0]) for name in named}
    for name, box in places.items():
        layer = target_layer if name == TARGET else register_layer
        picture.ring(layer, box.center(), MARK_SIZE + 1.0, MARK_WIDTH)

    # Inset: status_idle and the new cells near it, magnified right of the die.
    target = places[TARGET]
    zoom = target.dup()
    for box in new_boxes:
        if abs(box.center().x - target.center().x) <= ZOOM_REACH and abs(box.center().y - target.center().y) <= ZOOM_REACH:
            zoom += box
    zoom = zoom.enlarged(ZOOM_BORDER)
    scale = min(die.height() / zoom.height(), INSET_WIDTH / zoom.width())
    inset = Inset(zoom, db.DPoint(die.right + INSET_GAP, die.top - zoom.height() * scale), scale)
    picture.box(inset_back, inset.frame)
    zoom_outline = [(zoom.left, zoom.bottom), (zoom.right, zoom.bottom), (zoom.right, zoom.top),
                    (zoom.left, zoom.top), (zoom.left, zoom.bottom)]
    picture.line(zoom_layer, zoom_outline, 0.6)
    picture.line(zoom_layer, [(zoom.right, zoom.top), (inset.frame.left, inset.frame.top)], 0.4)
    picture.line(zoom_layer, [(zoom.right, zoom.bottom), (inset.frame.left, inset.frame.bottom)], 0.4)
    for name, (master, *_) in cells.items():
        kind = masters[master]["class"]
        if kind == "CORE WELLTAP" or name in new:
            continue
        box = cell_box(cells, name)
        if box.overlaps(zoom):
            picture.box(inset_macros if kind == "BLOCK" else inset_cells, inset.box(box))
    inset_wires = []
    for lines in segments.values():
        for start, end in lines:
            points = inset.segment((start[0] * um, start[1] * um), (end[0] * um, end[1] * um))
            if points:
                picture.line(net_casing, points, INSET_NET_WIDTH + 0.3)
                picture.line(net_layer, points, INSET_NET_WIDTH)
                inset_wires.append(db.DBox(*points[0], *points[1]).enlarged(INSET_NET_WIDTH / 2))
    # Slightly larger than they are, so that a narrow cell shows between wires.
    for box in new_boxes:
        if box.overlaps(zoom):
            picture.box(new_layer, inset.box(box).enlarged(0.4))
    for box in swept_boxes:
        if zoom.contains(box.center()):
            picture.cross(swept_layer, db.DPoint(*inset.point(box.center().x, box.center().y)), MARK_SIZE * 1.5, MARK_WIDTH * 1.5)
    for name, box in places.items():
        if zoom.contains(box.center()):
            shown = inset.box(box)
            layer = target_layer if name == TARGET else register_layer
            picture.ring(layer, shown.center(), max(shown.width(), shown.height()) + 2.0, MARK_WIDTH * 1.5)

    # Names, in their mark's colour: those inside the zoom box in the inset,
    # the others on the die. Each goes on the side where it covers the least
    # of the marks, the names placed before it and the wires, and never out
    # of its frame.
    marks = []
    for name, box in places.items():
        marks.append((name, box.center(), MARK_SIZE, target_text if name == TARGET else text_layers))
    for name, box in zip(gone, swept_boxes):
        marks.append((f"swept {name}", box.center(), MARK_SIZE, swept_text))
    taken = []
    placed = []
    wires = [db.DBox(start[0] * um, start[1] * um, end[0] * um, end[1] * um).enlarged(NET_WIDTH / 2)
             for lines in segments.values() for start, end in lines] + inset_wires
    for string, point, size, layers in marks:
        if zoom.contains(point):
            point = db.DPoint(*inset.point(point.x, point.y))
            size *= 1.5
            frame = inset.frame
        else:
            frame = die
        taken.append(db.DBox(point.x - size, point.y - size, point.x + size, point.y + size))
        placed.append((string, point, size, frame, layers))
    for string, point, size, frame, layers in placed:
        options = []
        for step in (0, 1, -1, 2, -2, 3, -3):
            y = point.y + step * 1.6 * LABEL_SIZE
            options += [(point.x + size, y, "left", abs(step)), (point.x - size, y, "right", abs(step))]
            if step:
                options.append((point.x, y + math.copysign(size, step), "center", abs(step)))

        def cost(option):
            x, y, align, step = option
            box = text_box(string, x, y, LABEL_SIZE, align)
            outside = box.area() - (box & frame.enlarged(-1.0)).area()
            return 100 * outside + 10 * overlap(box, taken) + 0.3 * overlap(box, wires) + step * LABEL_SIZE ** 2

        x, y, align, step = min(options, key=cost)
        box = text_box(string, x, y, LABEL_SIZE, align)
        picture.box(backdrop_layer, box.enlarged(0.3 * LABEL_SIZE, 0.05 * LABEL_SIZE))
        picture.text(layers, string, x, y, LABEL_SIZE, align)
        taken.append(box)
        if step:
            end = y if align != "center" else y - math.copysign(0.7 * LABEL_SIZE, y - point.y)
            picture.line(leader_layer, [(point.x, point.y), (x, end)], 0.4)

    # Legend below, in two columns.
    removed_nets = sum(1 for name in rerouted if name not in wiring)
    net_label = f"rerouted nets ({len(rerouted)}"
    net_label += f", {removed_nets} of them removed)" if removed_nets else ")"
    entries = [
        ("box", new_layer, f"new cells ({len(new)})"),
        ("line", net_layer, net_label),
        ("cross", swept_layer, f"swept gates at their 1.0 place ({len(gone)})"),
        ("frame", zoom_layer, f"inset: {zoom.width():.0f} x {zoom.height():.0f} um, {scale:.0f} times as large"),
        ("ring", target_layer, TARGET),
        ("ring", register_layer, f"far leaf registers ({len(named) - 1})"),
        ("box", cell_layer, "release 1.0's cells"),
        ("box", macro_layer, "memory macros"),
    ]
    row = 2.2 * TEXT_SIZE
    swatch = 1.4 * TEXT_SIZE
    column = (inset.frame.right - die.left) / 2
    rows = (len(entries) + 1) // 2
    top = die.bottom - 8.0 - TEXT_SIZE
    for index, (kind, layer, label) in enumerate(entries):
        x = die.left + (index // rows) * column
        y = top - (index % rows) * row
        centre = db.DPoint(x + swatch / 2, y)
        half = swatch / 2
        if kind == "box":
            picture.box(layer, db.DBox(x, y - half, x + swatch, y + half))
        elif kind == "line":
            picture.line(net_casing, [(x, y), (x + swatch, y)], 2.5)
            picture.line(layer, [(x, y), (x + swatch, y)], 2.0)
        elif kind == "cross":
            picture.cross(layer, centre, swatch * 0.8, MARK_WIDTH * 1.5)
        elif kind == "frame":
            picture.line(layer, [(x, y - half), (x + swatch, y - half), (x + swatch, y + half),
                                 (x, y + half), (x, y - half)], 0.6)
        else:
            picture.ring(layer, centre, swatch * 0.8, MARK_WIDTH * 1.5)
        picture.text(text_layers, label, x + swatch + 3.0, y, TEXT_SIZE)

    bottom = top - (rows - 1) * row - swatch
    area = db.DBox(die.left - MARGIN, bottom - MARGIN, inset.frame.right + MARGIN, die.top + MARGIN)
    picture.save(image_path, area)
    print(f"idle-picture: {len(new)} new cells, {len(rerouted)} rerouted nets, {len(gone)} swept, "
          f"{len(named)} registers named; inset {zoom.width():.0f} x {zoom.height():.0f} um at {scale:.1f} times")


if __name__ == "__main__":
    if len(sys.argv) < 7:
        sys.exit("usage: picture.py ECO_DEF START_DEF FIGURES LOG IMAGE LEF...")
    main(*sys.argv[1:6], sys.argv[6:])
