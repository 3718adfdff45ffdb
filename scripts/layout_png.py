import math
import sys

import pya

ORIENTATIONS = {
    "N": pya.Trans.R0, "W": pya.Trans.R90, "S": pya.Trans.R180, "E": pya.Trans.R270,
    "FN": pya.Trans.M90, "FS": pya.Trans.M0, "FE": pya.Trans.M45, "FW": pya.Trans.M135,
}

DENSITY_COLORS = [0xfff7bc, 0xfee391, 0xfec44f, 0xfe9929, 0xec7014, 0xcc4c02, 0x993404, 0x662506]
PIN_COLORS = {"INPUT": 0x1a9850, "OUTPUT": 0xd7301f, "INOUT": 0x7b3294}
MACRO_FILL = 0xa6cee3
MACRO_FRAME = 0x1f4e8c
TEXT_COLOR = 0x101010


def fail(message):
    print("layout_png: " + message, file=sys.stderr)
    sys.exit(1)


def option(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail("missing -rd %s=... (needs def_file, lefs, png; optional width, title)" % name)
    return value


# LEF MACRO SIZES
def read_lef(path, macros):
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                macros[name] = {"class": "", "size": None}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE" and len(words) >= 4:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None


# DEF COMPONENTS, PINS AND DIE
def statements(lines):
    buffer = []
    for line in lines:
        if line.startswith("END "):
            return
        buffer.extend(line.split())
        if buffer and buffer[-1] == ";":
            yield buffer
            buffer = []


def points_after(words, start, count):
    found = []
    index = start
    while index < len(words) and len(found) < count:
        if words[index] == "(":
            found.append((float(words[index + 1]), float(words[index + 2])))
            index += 4
        else:
            index += 1
    return found, index


def parse_component(words, units):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            x, y = float(words[index + 2]) / units, float(words[index + 3]) / units
            return {"name": words[1], "master": words[2], "x": x, "y": y, "orient": words[index + 5]}
    return None


def parse_pin(words, units):
    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if words[index - 1] != "+":
            index += 1
            continue
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT" or (port is None and word in ("LAYER", "POLYGON", "PLACED", "FIXED", "COVER")):
            port = {"shapes": [], "at": None, "orient": "N"}
            pin["ports"].append(port)
        if word in ("LAYER", "POLYGON"):
            count = 2 if word == "LAYER" else 1000
            stop = index + 1
            while stop < len(words) and words[stop] != "+" and words[stop] != ";":
                stop += 1
            points, _ = points_after(words[:stop], index + 1, count)
            if points:
                xs = [p[0] / units for p in points]
                ys = [p[1] / units for p in points]
                port["shapes"].append(pya.DBox(min(xs), min(ys), max(xs), max(ys)))
        elif word in ("PLACED", "FIXED", "COVER"):
            points, after = points_after(words, index + 1, 1)
            port["at"] = (points[0][0] / units, points[0][1] / units)
            port["orient"] = words[after]
        index += 1
    return pin


def read_def(path):
    design = {"units": 1000.0, "die": None, "components": [], "pins": [], "unplaced": 0}
    with open(path) as lines:
        for line in lines:
            head = line.lstrip()
            if head.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(line.split()[3])
            elif head.startswith("DIEAREA"):
                words = line.split()
                points, _ = points_after(words, 1, 1000)
                points = [(x / design["units"], y / design["units"]) for x, y in points]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                design["die"] = pya.DPolygon([pya.DPoint(x, y) for x, y in points])
            elif head.startswith("COMPONENTS "):
                for words in statements(lines):
                    component = parse_component(words, design["units"])
                    if component:
                        design["components"].append(component)
                    else:
                        design["unplaced"] += 1
            elif head.startswith("PINS "):
                for words in statements(lines):
                    design["pins"].append(parse_pin(words, design["units"]))
    if design["die"] is None:
        fail("no DIEAREA in " + path)
    return design


def placed_box(component, macros):
    width, height = macros[component["master"]]["size"]
    trans = pya.DTrans(ORIENTATIONS.get(component["orient"], pya.Trans.R0), pya.DVector())
    box = trans * pya.DBox(0, 0, width, height)
    shift = pya.DTrans(pya.DVector(component["x"] - box.left, component["y"] - box.bottom))
    return shift * trans, shift * box


def main():
    def_path = option("def_file")
    png_path = option("png")
    lef_paths = [path for path in option("lefs").split(",") if path]
    target_width = int(option("width", "1400"))
    title = option("title", "")

    macros = {}
    for path in lef_paths:
        read_lef(path, macros)
    design = read_def(def_path)

    missing = sorted({c["master"] for c in design["components"]
                      if c["master"] not in macros or macros[c["master"]]["size"] is None})
    if missing:
        fail("no LEF size for " + ", ".join(missing[:5]))

    die = design["die"].bbox()

    # CANVAS
    # Everything is placed in microns, with pixel sizes converted through the scale.
    margin_px, tick_px, title_px = 24, 10, 64
    landscape = die.width() >= 1.2 * die.height()
    legend_w_px = 0 if landscape else 330
    legend_h_px = 56 if landscape else 0
    if landscape:
        scale = (target_width - 2 * (margin_px + tick_px)) / die.width()
    else:
        scale = min(1500.0 / die.height(),
                    (target_width - legend_w_px - 2 * (margin_px + tick_px)) / die.width())

    def um(pixels):
        return pixels / scale

    left = die.left - um(margin_px + tick_px)
    bottom = die.bottom - um(margin_px + tick_px + legend_h_px)
    right = die.right + um(tick_px + margin_px + legend_w_px)
    top = die.top + um(tick_px + title_px + margin_px)
    canvas = pya.DBox(left, bottom, right, top)
    width_px = int(round(canvas.width() * scale))
    height_px = int(round(canvas.height() * scale))

    layout = pya.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("picture")
    layers = []

    def layer(name, fill, frame=None, line_px=1):
        index = layout.layer(len(layers) + 1, 0, name)
        layers.append((index, name, fill, fill if frame is None else frame, line_px))
        return cell.shapes(index)

    font = pya.TextGenerator.default_generator()

    def text(shapes, string, x, y, height_px, anchor="left"):
        region = font.text(string, layout.dbu, um(height_px) / font.dheight())
        box = region.bbox()
        dx = -box.width() / 2 if anchor == "center" else 0
        region.move(int(round(x / layout.dbu + dx)), int(round(y / layout.dbu)))
        shapes.insert(region)

    def centered_text(shapes, string, at, height_px, upright):
        region = font.text(string, layout.dbu, um(height_px) / font.dheight())
        if upright:
            region.transform(pya.Trans.R90)
        center = region.bbox().center()
        region.move(int(round(at.x / layout.dbu)) - center.x, int(round(at.y / layout.dbu)) - center.y)
        shapes.insert(region)

    def text_width(string, height_px):
        return um(height_px) / font.dheight() * font.dwidth() * len(string)

    # Layers are listed top first: labels, pins, macros, density, die.
    label_shapes = layer("labels", TEXT_COLOR)
    pin_shapes = {direction: layer("pins " + direction.lower(), color)
                  for direction, color in PIN_COLORS.items()}
    marker_shapes = layer("macro origin", MACRO_FRAME)
    macro_shapes = layer("macros", MACRO_FILL, MACRO_FRAME, 2)
    density_shapes = [layer("density %d" % level, color) for level, color in enumerate(DENSITY_COLORS)]
    die_shapes = layer("die", 0xf2f2f2, 0x202020, 2)
    die_shapes.insert(design["die"])

    # MACROS AND CELLS
    blocks, cells = [], []
    cell_area = 0.0
    for component in design["components"]:
        kind = macros[component["master"]]["class"]
        if kind.startswith("BLOCK") or kind.startswith("RING") or kind.startswith("PAD"):
            blocks.append(component)
        elif kind in ("CORE", "CORE TIEHIGH", "CORE TIELOW", "CORE ANTENNACELL"):
            cells.append(component)

    # DENSITY
    # Cell area over the free area of each bin, where the free area leaves out the macros
    # so that the bins along a macro edge do not look empty. A bin spans at least eight
    # rows, because smaller bins show the gaps between single cells as noise.
    bin_size = max(um(6), 2.16)
    columns = max(1, int(math.ceil(die.width() / bin_size)))
    rows = max(1, int(math.ceil(die.height() / bin_size)))
    used = [[0.0] * columns for _ in range(rows)]
    free = [[bin_size * bin_size] * columns for _ in range(rows)]

    def spread(box, grid, sign):
        first_column = max(0, int((box.left - die.left) / bin_size))
        last_column = min(columns - 1, int((box.right - die.left) / bin_size))
        first_row = max(0, int((box.bottom - die.bottom) / bin_size))
        last_row = min(rows - 1, int((box.top - die.bottom) / bin_size))
        for row in range(first_row, last_row + 1):
            y0 = die.bottom + row * bin_size
            dy = min(box.top, y0 + bin_size) - max(box.bottom, y0)
            if dy <= 0:
                continue
            for column in range(first_column, last_column + 1):
                x0 = die.left + column * bin_size
                dx = min(box.right, x0 + bin_size) - max(box.left, x0)
                if dx > 0:
                    grid[row][column] += sign * dx * dy

    for component in cells:
        _, box = placed_box(component, macros)
        cell_area += box.area()
        spread(box, used, 1.0)
    for component in blocks:
        _, box = placed_box(component, macros)
        spread(box, free, -1.0)

    levels = [pya.Region() for _ in DENSITY_COLORS]
    for row in range(rows):
        for column in range(columns):
            if used[row][column] <= 0:
                continue
            density = used[row][column] / max(free[row][column], 0.2 * bin_size * bin_size)
            level = min(len(DENSITY_COLORS) - 1, int(density * len(DENSITY_COLORS)))
            x0 = die.left + column * bin_size
            y0 = die.bottom + row * bin_size
            box = pya.DBox(x0, y0, min(x0 + bin_size, die.right), min(y0 + bin_size, die.top))
            levels[level].insert(box.to_itype(layout.dbu))
    for region, shapes in zip(levels, density_shapes):
        shapes.insert(region.merged())

    # MACRO BOXES AND LABELS
    # A tall macro gets its label turned upwards when that allows a larger text.
    glyph_ratio = font.dwidth() / font.dheight()
    for component in blocks:
        trans, box = placed_box(component, macros)
        macro_shapes.insert(box)
        width, height = macros[component["master"]]["size"]
        corner = min(width, height) * 0.12
        marker_shapes.insert(trans * pya.DPolygon([pya.DPoint(0, 0), pya.DPoint(corner, 0), pya.DPoint(0, corner)]))

        name = component["name"].replace("\\", "")
        if name.endswith("/u_macro"):
            name = name[: -len("/u_macro")]
        choices = []
        for upright in (False, True):
            along = (box.height() if upright else box.width()) * scale * 0.85
            across = (box.width() if upright else box.height()) * scale
            name_px = min(22.0, along / (len(name) * glyph_ratio), across / 5)
            master_px = min(0.8 * name_px, along / (len(component["master"]) * glyph_ratio))
            choices.append((min(name_px, 1.25 * master_px), upright, name_px, master_px))
        if choices[1][0] < 1.2 * choices[0][0]:
            choices.pop()
        _, upright, name_px, master_px = choices[-1]
        if name_px < 7:
            continue
        lines = [(name, name_px)]
        if master_px >= 7:
            lines.append((component["master"], master_px))
        gap_px = 0.4 * name_px
        total_px = sum(size for _, size in lines) + gap_px * (len(lines) - 1)
        offset_px = total_px / 2
        for string, size in lines:
            offset_px -= size / 2
            if upright:
                at = pya.DPoint(box.center().x - um(offset_px), box.center().y)
            else:
                at = pya.DPoint(box.center().x, box.center().y + um(offset_px))
            centered_text(label_shapes, string, at, size, upright)
            offset_px -= size / 2 + gap_px

    # PINS
    pin_counts = {direction: 0 for direction in PIN_COLORS}
    tick = um(tick_px)
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        direction = pin["direction"] if pin["direction"] in PIN_COLORS else "INOUT"
        for port in pin["ports"]:
            if port["at"] is None or not port["shapes"]:
                continue
            trans = pya.DTrans(ORIENTATIONS.get(port["orient"], pya.Trans.R0), pya.DVector(*port["at"]))
            shape = pya.DBox()
            for box in port["shapes"]:
                shape += trans * box
            center = shape.center()
            distances = {"west": center.x - die.left, "east": die.right - center.x,
                         "south": center.y - die.bottom, "north": die.top - center.y}
            side = min(distances, key=distances.get)
            half_x = max(shape.width(), um(1.2)) / 2
            half_y = max(shape.height(), um(1.2)) / 2
            if side == "west":
                marker = pya.DBox(die.left - tick, center.y - half_y, die.left, center.y + half_y)
            elif side == "east":
                marker = pya.DBox(die.right, center.y - half_y, die.right + tick, center.y + half_y)
            elif side == "south":
                marker = pya.DBox(center.x - half_x, die.bottom - tick, center.x + half_x, die.bottom)
            else:
                marker = pya.DBox(center.x - half_x, die.top, center.x + half_x, die.top + tick)
            pin_shapes[direction].insert(marker)
            pin_counts[direction] += 1

    # TITLE
    title_top = die.top + um(tick_px + 10)
    text(label_shapes, title or design_name(def_path), die.left, title_top + um(28), 22)
    summary = "die {:.1f} x {:.1f} um   {:,} cells ({:,.0f} um2, no taps or fill)   {} macros   {:,} signal pins".format(
        die.width(), die.height(), len(cells), cell_area, len(blocks), sum(pin_counts.values()))
    if design["unplaced"]:
        summary += "   {} unplaced".format(design["unplaced"])
    text(label_shapes, summary, die.left, title_top + um(4), 15)

    # LEGEND
    swatch_w, swatch_h, label_px = um(30), um(14), 13
    if landscape:
        x = die.left
        y = die.bottom - um(tick_px + 34)
    else:
        x = die.right + um(tick_px + 40)
        y = die.top - um(48)
    text(label_shapes, "cell area over free area", x, y + swatch_h + um(6), label_px)
    for level, shapes in enumerate(density_shapes):
        shapes.insert(pya.DBox(x + level * swatch_w, y, x + (level + 1) * swatch_w, y + swatch_h))
    text(label_shapes, "0", x, y - um(18), label_px, "center")
    text(label_shapes, "50%", x + 4 * swatch_w, y - um(18), label_px, "center")
    text(label_shapes, "100%", x + 8 * swatch_w, y - um(18), label_px, "center")

    if landscape:
        x += 8 * swatch_w + um(60)
        y_item = y
    else:
        y_item = y - um(60)
    masters = {}
    for component in blocks:
        masters[component["master"]] = masters.get(component["master"], 0) + 1
    items = [(pin_shapes[d], "%s pins (%d)" % (d.lower(), pin_counts[d])) for d in PIN_COLORS if pin_counts[d]]
    items += [(macro_shapes, "%s (%d)" % (master, count)) for master, count in sorted(masters.items())]
    items.append((marker_shapes, "macro origin corner"))
    for shapes, label in items:
        if shapes is marker_shapes:
            shapes.insert(pya.DPolygon([pya.DPoint(x, y_item), pya.DPoint(x + um(14), y_item), pya.DPoint(x, y_item + swatch_h)]))
        else:
            shapes.insert(pya.DBox(x, y_item, x + um(14), y_item + swatch_h))
        text(label_shapes, label, x + um(22), y_item + um(1), label_px)
        if landscape:
            x += um(22) + text_width(label, label_px) + um(36)
        else:
            y_item -= um(26)

    # RENDER
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    # klayout paints the last layer of the list on top.
    for index, name, fill, frame, line_px in reversed(layers):
        properties = pya.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.name = name
        properties.fill_color = fill
        properties.frame_color = frame
        properties.width = line_px
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.save_image_with_options(png_path, width_px, height_px, 0, 2, 0, canvas, False)
    print("layout_png: %s %dx%d, %d cells, %d macros, %d pins" % (
        png_path, width_px, height_px, len(cells), len(blocks), sum(pin_counts.values())))


def design_name(path):
    with open(path) as lines:
        for line in lines:
            if line.startswith("DESIGN "):
                return line.split()[1]
    return path


main()
