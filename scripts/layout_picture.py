# ----------------------------------------------------------------------------
# layout_picture.py    Floorplan picture of a placed or routed DEF
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Bitmap font of the layout view: character advance and line height in
# pixels for each font size
FONT_ADVANCE = {0: 8, 1: 9, 2: 11}
FONT_HEIGHT  = {0: 13, 1: 14, 2: 17}

# Pixel sizes
TICK     = 7
ROW_GAP  = 5
FAN      = 70
MARGIN   = 12
OUTLINE  = 2

BACKGROUND  = 0xffffff
POWER       = 0xeeeeee
SIGNAL      = 0xd6d6d6
ROWS_FILL   = 0xeef4fa
ROWS_LINE   = 0x2f6db5
BLOCK_FILL  = 0xf6f6f3
BLOCK_LINE  = 0x333333
GROUP_LINE  = 0x2e7d4f
MACRO_FILL  = 0xfbe8c8
MACRO_LINE  = 0x9a5b13
HALO        = 0xe0a040
KEEPOUT     = 0xc62828
TEXT        = 0x202020
PIN_COLOURS = (0x1f5fbf, 0xd0502a, 0x2a9d5c, 0x8e44ad, 0xc78a00, 0x17a2b8, 0xb03060, 0x5d6d7e)

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class PictureError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Floorplan picture of a DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF file, in reading order")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--height", type=int, default=0, help="largest image height, 0 for no limit")
    parser.add_argument("--partition", action="append", default=[], help="instance drawn as a partition")
    parser.add_argument("--group", action="append", default=[], help="hierarchy whose cells are outlined")
    parser.add_argument("--macro", action="append", default=[], help="macro instance that must be present")
    parser.add_argument("--halo", type=float, default=0.0, help="macro halo in um where the DEF has none")
    parser.add_argument("--rows-label", default="")
    parser.add_argument("--keepout-label", default="keep-out")
    parser.add_argument("--font", type=int, default=1, choices=sorted(FONT_ADVANCE))
    return parser.parse_args()


# ----------------------------------------------------------------------------
# LEF sites and macros
# ----------------------------------------------------------------------------

def read_lefs(paths):
    sites = {}
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise PictureError(f"LEF {path} is missing")
        kind = None
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("SITE", "MACRO") and len(words) == 2 and kind is None:
                    kind, name = words[0], words[1]
                    if kind == "MACRO":
                        masters[name] = {"class": "", "size": None}
                elif kind and words[0] == "END" and len(words) > 1 and words[1] == name:
                    kind = None
                elif kind and words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if kind == "SITE":
                        sites[name] = size
                    elif masters[name]["size"] is None:
                        masters[name]["size"] = size
                elif kind == "MACRO" and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = words[1].rstrip(";")
    return sites, masters


# ----------------------------------------------------------------------------
# DEF statements
# ----------------------------------------------------------------------------

def points(words):
    values = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            values.append((words[index + 1], words[index + 2]))
            index += 4
        else:
            index += 1
    return values


def read_def(path, group_prefixes):
    if not os.path.isfile(path):
        raise PictureError(f"DEF {path} is missing")
    design = {"name": "", "dbu": 1000, "die": [], "rows": [], "components": {},
              "members": {prefix: [] for prefix in group_prefixes}, "pin_use": {}, "blockages": []}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [(int(x), int(y)) for x, y in points(words)]
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "NETS"):
                    section = "skip"
                continue
            if words[0] == "END":
                section = None
                statement = []
                continue
            if section == "skip":
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    read_component(design, statement, group_prefixes)
                elif section == "PINS":
                    use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
                    design["pin_use"][statement[1]] = use
                elif section == "BLOCKAGES":
                    read_blockage(design, statement)
            statement = []
    if not design["die"]:
        raise PictureError(f"DEF {path} has no DIEAREA")
    return design


def read_component(design, words, group_prefixes):
    name = words[1].replace("\\", "")
    master = words[2]
    component = {"master": master, "location": None, "orient": "N", "halo": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            component["location"] = (int(words[index + 2]), int(words[index + 3]))
            component["orient"] = words[index + 5]
        elif word == "HALO":
            offset = index + 1
            if words[offset] == "SOFT":
                offset += 1
            component["halo"] = tuple(int(value) for value in words[offset:offset + 4])
    if component["location"] is None:
        return
    for prefix in group_prefixes:
        if name.startswith(prefix + ".") or name.startswith(prefix + "/"):
            design["members"][prefix].append(component)
            return
    design["components"][name] = component


def read_blockage(design, words):
    kind = words[1]
    layer = words[2] if kind == "LAYER" else ""
    for index, word in enumerate(words):
        if word == "RECT":
            (x0, y0), (x1, y1) = points(words[index + 1:index + 9])
            box = db.Box(int(x0), int(y0), int(x1), int(y1))
            design["blockages"].append((kind, layer, box))


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def component_box(component, masters, dbu):
    master = masters.get(component["master"])
    if master is None or master["size"] is None:
        raise PictureError(f"no LEF view for master {component['master']}")
    width, height = (round(value * dbu) for value in master["size"])
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return db.Box(x, y, x + width, y + height)


def row_region(rows, sites, dbu):
    region = db.Region()
    for words in rows:
        site = sites.get(words[2])
        if site is None:
            raise PictureError(f"no LEF view for site {words[2]}")
        x, y = int(words[3]), int(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x, step_y = int(words[11]), int(words[12])
        width = (count_x - 1) * step_x + round(site[0] * dbu)
        height = (count_y - 1) * step_y + round(site[1] * dbu)
        region.insert(db.Box(x, y, x + width, y + height))
    return region.merged()


def group_box(prefix, members, masters, dbu):
    # Stray cells that repair moved away form islands of their own and are
    # left out of the outline.
    if not members:
        raise PictureError(f"group {prefix} has no cells in the DEF")
    grow = dbu // 2
    region = db.Region()
    for component in members:
        region.insert(component_box(component, masters, dbu))
    islands = sorted(region.sized(grow).merged().each(), key=lambda polygon: polygon.area(), reverse=True)
    return islands[0].bbox().enlarged(-grow, -grow)


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def bus_of(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def pin_runs(layout, cell, die, pin_use, boxes, gap):
    # Pins by edge, then runs of one bus whose bits follow each other. A run
    # ends at the side of a partition or group, unless its pins are closer
    # than the gap across it (the lane's controls straddle the channel
    # between two columns).
    pins = {}
    for layer_index in layout.layer_indexes():
        if not layout.get_info(layer_index).name.endswith(".PIN"):
            continue
        for shape in cell.shapes(layer_index).each():
            name = shape.property("pin")
            if name is None or pin_use.get(name, "SIGNAL") in ("POWER", "GROUND"):
                continue
            box = shape.bbox()
            if name in pins:
                box = box + pins[name]
            pins[name] = box
    edges = {"north": [], "south": [], "west": [], "east": []}
    for name, box in pins.items():
        distances = {"north": die.top - box.top, "south": box.bottom - die.bottom,
                     "west": box.left - die.left, "east": die.right - box.right}
        edge = min(distances, key=distances.get)
        if edge in ("north", "south"):
            low, high = box.left, box.right
        else:
            low, high = box.bottom, box.top
        bus, bit = bus_of(name)
        edges[edge].append({"name": name, "bus": bus, "bit": bit, "low": low, "high": high})

    runs = {}
    for edge, edge_pins in edges.items():
        if edge in ("north", "south"):
            cuts = sorted({side for box in boxes for side in (box.left, box.right)})
        else:
            cuts = sorted({side for box in boxes for side in (box.bottom, box.top)})
        edge_pins.sort(key=lambda pin: pin["low"])
        by_bus = {}
        for pin in edge_pins:
            by_bus.setdefault(pin["bus"], []).append(pin)
        edge_runs = []
        for bus, bus_pins in by_bus.items():
            current = [bus_pins[0]]
            for pin in bus_pins[1:]:
                previous = current[-1]
                step = None if pin["bit"] is None or previous["bit"] is None else pin["bit"] - previous["bit"]
                direction = None
                if len(current) > 1 and current[0]["bit"] is not None:
                    direction = current[1]["bit"] - current[0]["bit"]
                apart = pin["low"] - previous["high"] > gap and any(previous["high"] <= cut <= pin["low"] for cut in cuts)
                if step in (1, -1) and direction in (None, step) and not apart:
                    current.append(pin)
                else:
                    edge_runs.append(current)
                    current = [pin]
            edge_runs.append(current)
        runs[edge] = edge_runs
    return runs


def run_text(run):
    bits = [pin["bit"] for pin in run if pin["bit"] is not None]
    if not bits:
        return run[0]["name"]
    if len(bits) == 1:
        return f"{run[0]['bus']}[{bits[0]}]"
    return f"{run[0]['bus']}[{max(bits)}:{min(bits)}]"


# ----------------------------------------------------------------------------
# Label placement
# ----------------------------------------------------------------------------

def stack_rows(items, lower, upper, gap):
    # Brackets and their labels go into rows beside the edge, buses with the
    # most pins first. A label may shift sideways as long as it still covers
    # the middle of its bracket.
    pins = {}
    for item in items:
        pins[item["bus"]] = pins.get(item["bus"], 0) + len(item["run"])
    rows = []
    for item in sorted(items, key=lambda item: (-pins[item["bus"]], item["bus"], item["low"])):
        middle = (item["low"] + item["high"]) / 2.0
        half = item["size"] / 2.0
        item["row"] = None
        for row, taken in enumerate(rows + [[]]):
            candidates = [middle] + [end + gap + half for start, end in taken] + [start - gap - half for start, end in taken]
            candidates = [max(lower + half, min(upper - half, place)) for place in candidates]
            fitting = []
            for place in candidates:
                if abs(place - middle) > half - 1:
                    continue
                left, right = min(place - half, item["low"]), max(place + half, item["high"])
                if all(right + gap <= start or left >= end + gap for start, end in taken):
                    fitting.append(place)
            if fitting:
                place = min(fitting, key=lambda place: abs(place - middle))
                if row == len(rows):
                    rows.append([])
                rows[row].append((min(place - half, item["low"]), max(place + half, item["high"])))
                item["row"] = row
                item["position"] = place
                break
    return len(rows)


def spread(items, lower, upper, size):
    # Order-keeping spread of equal labels around their wanted places
    clusters = []
    for item in sorted(items, key=lambda item: item["want"]):
        clusters.append({"items": [item], "start": item["want"] - size / 2.0})
        while len(clusters) > 1:
            last, before = clusters[-1], clusters[-2]
            if before["start"] + len(before["items"]) * size <= last["start"]:
                break
            merged = before["items"] + last["items"]
            mean = sum(member["want"] for member in merged) / len(merged)
            clusters[-2:] = [{"items": merged, "start": mean - len(merged) * size / 2.0}]
    total = sum(len(cluster["items"]) for cluster in clusters) * size
    if total > upper - lower:
        raise PictureError(f"{len(items)} labels do not fit along an edge of {upper - lower:.0f} px")
    floor = lower
    for cluster in clusters:
        cluster["start"] = max(cluster["start"], floor)
        floor = cluster["start"] + len(cluster["items"]) * size
    ceiling = upper
    for cluster in reversed(clusters):
        cluster["start"] = min(cluster["start"], ceiling - len(cluster["items"]) * size)
        ceiling = cluster["start"]
        for index, item in enumerate(cluster["items"]):
            item["position"] = cluster["start"] + (index + 0.5) * size


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

class Picture:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.cell = self.layout.create_cell("picture")
        self.layers = []
        self.by_key = {}

    def layer(self, key, fill, frame, pattern=0, width=1, style=0, level=2):
        # Levels are drawn in order: 0 fills, 1 routing, 2 outlines and
        # hatching, 3 label backgrounds, 4 text
        if key not in self.by_key:
            index = self.layout.layer(len(self.layers) + 1, 0)
            self.by_key[key] = index
            self.layers.append((level, len(self.layers), index, fill, frame, pattern, width, style))
        return self.cell.shapes(self.by_key[key])

    def save(self, path, width, height, view_box, font):
        view = lay.LayoutView()
        view.set_config("background-color", f"#{BACKGROUND:06x}")
        view.set_config("grid-visible", "false")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("default-font-size", str(font))
        view.show_layout(self.layout, False)
        view.clear_layers()
        for level, order, index, fill, frame, pattern, line_width, style in sorted(self.layers):
            properties = lay.LayerPropertiesNode()
            properties.source_layer_index = index
            properties.source_cellview = 0
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = line_width
            properties.line_style = style
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.zoom_box(view_box)
        view.save_image_with_options(path, width, height, 0, 1, 0, view_box, False)


def draw(args):
    if os.path.exists(args.out):
        os.remove(args.out)
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef")
    lefs = [os.path.join(kit, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(kit, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs += args.lef
    sites, masters = read_lefs(lefs)
    design = read_def(args.def_file, args.group)
    dbu = design["dbu"]
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown:
        raise PictureError(f"no LEF view for the masters {' '.join(unknown[:5])}")
    advance, line = FONT_ADVANCE[args.font], FONT_HEIGHT[args.font]

    # Routing and pins as KLayout reads them
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = False
    config.produce_via_geometry = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_labels = False
    config.produce_pins = True
    config.pin_property_name = "pin"
    config.produce_routing = True
    config.produce_special_routing = True
    config.special_routing_suffix = ".POWER"
    options.lefdef_config = config
    source = db.Layout()
    try:
        source.read(args.def_file, options)
    except RuntimeError as error:
        raise PictureError(f"KLayout cannot read {args.def_file}: {error}")
    source_cell = source.top_cell()

    # Floorplan objects
    for name in args.partition + args.macro:
        if name not in design["components"]:
            raise PictureError(f"instance {name} is not in {args.def_file}")
    die_points = [db.Point(x, y) for x, y in design["die"]]
    die = db.Box(die_points[0], die_points[1]) if len(die_points) == 2 else db.Polygon(die_points).bbox()
    partitions = {name: component_box(design["components"][name], masters, dbu) for name in args.partition}
    groups = {prefix: group_box(prefix, design["members"][prefix], masters, dbu) for prefix in args.group}
    macros = {}
    for name, component in sorted(design["components"].items()):
        if name in partitions:
            continue
        if masters[component["master"]]["class"] == "BLOCK":
            macros[name] = component
    if any(masters[design["components"][name]["master"]]["class"] != "BLOCK" for name in args.macro):
        raise PictureError("a named macro is not a block in the LEF views")
    rows = row_region(design["rows"], sites, dbu)

    # Scale, from the width or the height limit
    runs = pin_runs(source, source_cell, die, design["pin_use"],
                    list(partitions.values()) + list(groups.values()), gap=dbu)
    labels = {edge: [{"run": run, "bus": run[0]["bus"], "text": run_text(run), "low": run[0]["low"], "high": run[-1]["high"]}
                     for run in edge_runs] for edge, edge_runs in runs.items()}
    side_width = {edge: (max((len(label["text"]) for label in labels[edge]), default=0) * advance + FAN + TICK + 8
                         if labels[edge] else 0) for edge in ("west", "east")}
    margin_x = {edge: MARGIN + side_width[edge] for edge in ("west", "east")}
    die_width, die_height = die.width() / dbu, die.height() / dbu
    row_height = line + ROW_GAP
    image_width = args.width

    # Keep-outs: one box for every blockage rectangle, with what it blocks
    keepouts = {}
    for kind, layer_name, box in design["blockages"]:
        keepouts.setdefault((box.left, box.bottom, box.right, box.top), set()).add(
            "placement" if kind == "PLACEMENT" else layer_name)

    # Key: title, counts and the macros by tag, wrapped to the width
    title = args.title or f"{design['name']}, {os.path.basename(args.def_file)}"
    pin_count = sum(len(item["run"]) for edge_labels in labels.values() for item in edge_labels)
    macro_boxes = {name: component_box(component, masters, dbu) for name, component in macros.items()}
    order = sorted(macro_boxes, key=lambda name: (macro_boxes[name].left, -macro_boxes[name].top))
    tags = {f"M{number}": name for number, name in enumerate(order, 1)}
    counts = [count(pin_count, "signal pin"), count(len(partitions), "partition"), count(len(groups), "group"),
              count(len(macros), "macro"), count(len(keepouts), "keep-out")]
    if any(component["halo"] for component in macros.values()):
        counts.append("macro halos as in the DEF")
    elif macros and args.halo:
        counts.append(f"macro halo {args.halo:g} um")
    key = [(TEXT, f"{title}, die {die_width:.2f} x {die_height:.2f} um"),
           (TEXT, ", ".join(counts) + ", routing in grey")]
    for tag, name in tags.items():
        component = macros[name]
        key.append((MACRO_LINE, f"{tag} {name} ({component['master']}, "
                                f"{ORIENTATIONS.get(component['orient'], component['orient'])})"))
    columns = (image_width - 2 * MARGIN) // advance
    wrapped = []
    for colour, string in key:
        while len(string) > columns:
            cut = string.rfind(" ", 0, columns)
            cut = columns if cut <= 0 else cut
            wrapped.append((colour, string[:cut]))
            string = "   " + string[cut:].lstrip()
        wrapped.append((colour, string))
    key = wrapped
    key_height = len(key) * line + 2 * MARGIN

    def stack_edges(scale, origin_x):
        depth = {}
        for edge in ("north", "south"):
            items = labels[edge]
            for item in items:
                item["low"] = (item["run"][0]["low"] - die.left) / dbu * scale + origin_x
                item["high"] = (item["run"][-1]["high"] - die.left) / dbu * scale + origin_x
                item["size"] = len(item["text"]) * advance + 4
            depth[edge] = stack_rows(items, 2, image_width - 2, 6)
            missing = [item["text"] for item in items if item["row"] is None]
            if missing:
                raise PictureError(f"no room for the {edge} labels {' '.join(missing[:5])}")
        return {edge: MARGIN + (TICK + 4 + depth[edge] * row_height if labels[edge] else 0)
                for edge in ("north", "south")}

    # Scale from the width, and then from the height limit if the picture
    # comes out taller
    scale = (image_width - margin_x["west"] - margin_x["east"]) / die_width
    for attempt in range(4):
        spare_x = image_width - die_width * scale - margin_x["west"] - margin_x["east"]
        origin_x = margin_x["west"] + spare_x / 2.0
        margin_y = stack_edges(scale, origin_x)
        image_height = round(die_height * scale + margin_y["north"] + margin_y["south"] + key_height)
        if not args.height or image_height <= args.height:
            break
        scale = (args.height - margin_y["north"] - margin_y["south"] - key_height) / die_height
    else:
        raise PictureError(f"no scale fits {image_width} x {args.height} px")

    # Pixels have y up and the origin at the south-west corner of the image
    origin_y = margin_y["south"] + key_height

    def to_dbu(pixels):
        return round(pixels / scale * dbu)

    def point(x_pixels, y_pixels):
        return db.Point(die.left + to_dbu(x_pixels - origin_x), die.bottom + to_dbu(y_pixels - origin_y))

    def pixels_x(x):
        return (x - die.left) / dbu * scale + origin_x

    def pixels_y(y):
        return (y - die.bottom) / dbu * scale + origin_y

    picture = Picture(dbu)
    view_box = db.DBox(point(0, 0).x / dbu, point(0, 0).y / dbu,
                       point(image_width, image_height).x / dbu, point(image_width, image_height).y / dbu)

    def text(shapes, string, x_pixels, y_pixels):
        # Centred text, so the anchor mark of the view falls inside it
        label = db.Text(string, db.Trans(point(x_pixels, y_pixels) - db.Point(0, 0)))
        label.halign = 1
        label.valign = 1
        shapes.insert(label)
        half_width = (len(string) * advance) / 2.0 + 2
        background = picture.layer("label back", BACKGROUND, BACKGROUND, level=3)
        background.insert(db.Box(point(x_pixels - half_width, y_pixels - line / 2.0),
                                 point(x_pixels + half_width, y_pixels + line / 2.0)))

    def segment(shapes, start, end, width_pixels=1):
        shapes.insert(db.Path([point(*start), point(*end)], to_dbu(width_pixels)))

    # Fills, then routing, then outlines and names
    picture.layer("rows fill", ROWS_FILL, ROWS_FILL, level=0).insert(rows)
    block_fill = picture.layer("block fill", BLOCK_FILL, BLOCK_FILL, level=0)
    for box in partitions.values():
        block_fill.insert(box)
    macro_fill = picture.layer("macro fill", MACRO_FILL, MACRO_FILL, level=0)
    for box in macro_boxes.values():
        macro_fill.insert(box)

    power = picture.layer("power", POWER, POWER, level=1)
    signal = picture.layer("signal", SIGNAL, SIGNAL, level=1)
    for layer_index in source.layer_indexes():
        name = source.get_info(layer_index).name
        if re.match(r"^M\d+\.POWER$", name):
            power.insert(db.Region(source_cell.begin_shapes_rec(layer_index)))
        elif re.match(r"^M\d+$", name):
            signal.insert(db.Region(source_cell.begin_shapes_rec(layer_index)))

    # Halos, from the DEF or else the given width
    halo_shapes = picture.layer("halo", HALO, HALO, pattern=5)
    halo_region = db.Region()
    for name, component in macros.items():
        box = macro_boxes[name]
        if component["halo"]:
            left, bottom, right, top = component["halo"]
        else:
            left = bottom = right = top = round(args.halo * dbu)
        if left or bottom or right or top:
            outer = db.Box(box.left - left, box.bottom - bottom, box.right + right, box.top + top)
            halo_region += db.Region(outer) - db.Region(box)
    halo_shapes.insert(halo_region)

    # Keep-outs: one box for every blockage rectangle, with what it blocks
    keepout_shapes = picture.layer("keep-out", KEEPOUT, KEEPOUT, pattern=13, width=OUTLINE)
    keepout_text = picture.layer("keep-out text", KEEPOUT, KEEPOUT, level=4)
    for corners, blocked in sorted(keepouts.items()):
        box = db.Box(*corners)
        keepout_shapes.insert(box)
        metals = sorted((name for name in blocked if name != "placement"), key=lambda name: int(re.sub(r"\D", "", name) or 0))
        lines = [args.keepout_label]
        if "placement" in blocked:
            lines.append("placement")
        if metals:
            lines.append(metals[0] if len(metals) == 1 else f"{metals[0]} to {metals[-1]}")
        x, y = pixels_x(box.center().x), pixels_y(box.center().y)
        for index, string in enumerate(lines):
            text(keepout_text, string, x, y + ((len(lines) - 1) / 2.0 - index) * (line + 1))

    # Rows (the standard-cell area), with the macros and halos it holds
    macro_region = db.Region([db.Polygon(box) for box in macro_boxes.values()])
    outline = rows + halo_region + macro_region
    closing = dbu // 2
    outline = outline.merged().sized(closing).sized(-closing)
    picture.layer("rows line", ROWS_LINE, ROWS_LINE, pattern=1, width=OUTLINE).insert(outline)
    if args.rows_label:
        free = outline - halo_region - macro_region
        for box in partitions.values():
            free -= db.Region(box)
        places = sorted(free.decompose_trapezoids_to_region().each(), key=lambda polygon: polygon.area(), reverse=True)
        if places:
            centre = places[0].bbox().center()
            text(picture.layer("rows text", ROWS_LINE, ROWS_LINE, level=4), args.rows_label, pixels_x(centre.x), pixels_y(centre.y))

    # Partitions and groups, named at their middle
    block_line = picture.layer("block line", BLOCK_LINE, BLOCK_LINE, pattern=1, width=OUTLINE)
    block_text = picture.layer("block text", BLOCK_LINE, BLOCK_LINE, level=4)
    for name, box in partitions.items():
        block_line.insert(box)
        x, y = pixels_x(box.center().x), pixels_y(box.center().y)
        orientation = ORIENTATIONS.get(design["components"][name]["orient"], design["components"][name]["orient"])
        text(block_text, name, x, y + line / 2.0 + 1)
        text(block_text, orientation, x, y - line / 2.0 - 1)
    group_line = picture.layer("group line", GROUP_LINE, GROUP_LINE, pattern=1, width=OUTLINE, style=2)
    group_text = picture.layer("group text", GROUP_LINE, GROUP_LINE, level=4)
    for index, (prefix, box) in enumerate(groups.items()):
        group_line.insert(box)
        # Neighbouring names are staggered, since a column can be narrower
        # than its name.
        x, y = pixels_x(box.center().x), pixels_y(box.center().y) + (index % 2) * 2 * line
        text(group_text, prefix, x, y)

    # Macros, tagged and listed in the key
    macro_line = picture.layer("macro line", MACRO_LINE, MACRO_LINE, pattern=1, width=OUTLINE)
    macro_text = picture.layer("macro text", MACRO_LINE, MACRO_LINE, level=4)
    for tag, name in tags.items():
        box = macro_boxes[name]
        macro_line.insert(box)
        text(macro_text, tag, pixels_x(box.center().x), pixels_y(box.center().y))

    # Die
    picture.layer("die", TEXT, TEXT, pattern=1, width=1).insert(die)

    # Pins: ticks, then a bracket over each run and its label
    colours = {}
    for edge in ("north", "south", "west", "east"):
        for item in sorted(labels[edge], key=lambda item: item["low"]):
            bus = item["run"][0]["bus"]
            if bus not in colours:
                colours[bus] = PIN_COLOURS[len(colours) % len(PIN_COLOURS)]

    for edge in ("north", "south"):
        sign = 1 if edge == "north" else -1
        base = pixels_y(die.top if edge == "north" else die.bottom)
        for item in labels[edge]:
            colour = colours[item["run"][0]["bus"]]
            ticks = picture.layer(("pin", colour), colour, colour)
            for pin in item["run"]:
                x0, x1 = pixels_x(pin["low"]), pixels_x(pin["high"])
                middle = (x0 + x1) / 2.0
                ticks.insert(db.Box(point(middle - 0.5, base), point(middle + 0.5, base + sign * TICK)))
            level = base + sign * (TICK + 4 + item["row"] * row_height)
            low, high = pixels_x(item["run"][0]["low"]), pixels_x(item["run"][-1]["high"])
            ticks.insert(db.Box(point(low - 0.5, level), point(max(high, low + 1) + 0.5, level + sign * 2)))
            text(picture.layer(("pin text", colour), colour, colour, level=4), item["text"],
                 item["position"], level + sign * (2 + line / 2.0 + 1))

    for edge in ("west", "east"):
        if not labels[edge]:
            continue
        sign = -1 if edge == "west" else 1
        base = pixels_x(die.left if edge == "west" else die.right)
        items = labels[edge]
        for item in items:
            item["want"] = (pixels_y(item["low"]) + pixels_y(item["high"])) / 2.0
        spread(items, origin_y - margin_y["south"] + 4, image_height - 4, line + 1)
        for item in items:
            colour = colours[item["run"][0]["bus"]]
            ticks = picture.layer(("pin", colour), colour, colour)
            for pin in item["run"]:
                middle = (pixels_y(pin["low"]) + pixels_y(pin["high"])) / 2.0
                ticks.insert(db.Box(point(base, middle - 0.5), point(base + sign * TICK, middle + 0.5)))
            bracket = base + sign * (TICK + 3)
            low, high = pixels_y(item["low"]), pixels_y(item["high"])
            ticks.insert(db.Box(point(bracket, low - 0.5), point(bracket + sign * 2, max(high, low + 1) + 0.5)))
            start = (bracket + sign * 2, item["want"])
            bend = (bracket + sign * 10, item["want"])
            turn = (bracket + sign * (FAN - 10), item["position"])
            end = (bracket + sign * FAN, item["position"])
            for first, second in ((start, bend), (bend, turn), (turn, end)):
                segment(ticks, first, second)
            width = len(item["text"]) * advance
            text(picture.layer(("pin text", colour), colour, colour, level=4), item["text"],
                 end[0] + sign * (width / 2.0 + 3), item["position"])

    # Key under the die
    key_text = {}
    for index, (colour, string) in enumerate(key):
        shapes = key_text.setdefault(colour, picture.layer(("key", colour), colour, colour, level=4))
        y = key_height - MARGIN - (index + 0.5) * line
        text(shapes, string, MARGIN + len(string) * advance / 2.0, y)

    picture.save(args.out, image_width, image_height, view_box, args.font)
    return image_width, image_height, scale


def main():
    args = parse_arguments()
    try:
        width, height, scale = draw(args)
    except PictureError as error:
        print(f"layout_picture: {error}", file=sys.stderr)
        return 1
    print(f"layout_picture: {args.out} {width} x {height} px, {scale:.2f} px/um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
