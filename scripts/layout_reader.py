# LEF and DEF reading for the layout checks: masters, placed instances, pins and routed nets

import re

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def rect_words(words):
    values = [word for word in words[1:] if word not in ("MASK", ";")]
    if words[1] == "MASK":
        values = values[1:]
    return tuple(float(value) for value in values[:4])


# Masters with their pins and pin shapes, and the fixed vias with their shapes, in microns
def read_lef(paths):
    masters = {}
    vias = {}
    for path in paths:
        with open(path) as file:
            master = None
            pin = None
            via = None
            shape_layer = None
            for line in file:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], Master(words[1]))
                elif words[0] == "VIA" and len(words) >= 2 and master is None:
                    via = words[1]
                    vias[via] = []
                elif via and words[0] == "LAYER":
                    shape_layer = words[1]
                elif via and words[0] == "RECT":
                    vias[via].append((shape_layer, rect_words(words)))
                elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif master and words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif master and words[0] == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif master and words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = {"direction": "", "use": "SIGNAL", "shapes": []}
                elif master and pin and words[0] == "DIRECTION":
                    master.pins[pin]["direction"] = words[1]
                elif master and pin and words[0] == "USE":
                    master.pins[pin]["use"] = words[1]
                elif master and pin and words[0] == "LAYER":
                    shape_layer = words[1]
                elif master and pin and words[0] == "RECT":
                    master.pins[pin]["shapes"].append((shape_layer, rect_words(words)))
                elif master and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters, vias


# Routing layers of a technology LEF, each with its direction, least width and least area in
# microns. Rule tables inside a layer also start lines with WIDTH, so only a plain
# statement of one value counts.
def read_layers(path):
    layers = {}
    layer = None
    with open(path) as file:
        for line in file:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer = {"name": words[1], "type": "", "direction": "", "width": None, "area": None}
            elif layer and words[0] == "END" and len(words) == 2 and words[1] == layer["name"]:
                if layer["type"] == "ROUTING":
                    layers[layer["name"]] = layer
                layer = None
            elif layer and len(words) == 3 and words[2] == ";":
                key = words[0].lower()
                if key in ("type", "direction"):
                    layer[key] = layer[key] or words[1]
                elif key in ("width", "area") and layer[key] is None:
                    layer[key] = float(words[1])
    return layers


def unescape(name):
    return name.replace("\\", "")


# DEF statements of one section, each as its list of words up to the closing semicolon
def section_statements(path, section):
    with open(path) as file:
        inside = False
        words = []
        for line in file:
            if not inside:
                if line.startswith(section + " ") or line.strip() == section:
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            words.extend(line.split())
            if words and words[-1] == ";":
                yield words[:-1]
                words = []


def read_units(path):
    with open(path) as file:
        for line in file:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path} has no UNITS line")


def read_components(path):
    components = {}
    for words in section_statements(path, "COMPONENTS"):
        if words[0] != "-":
            continue
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        components[unescape(words[1])] = (words[2], place)
    if not components:
        raise ValueError(f"{path} has no components")
    return components


# Vias that the DEF defines, as the shapes of each layer in DEF units. A via made by a via rule
# gets its cut array and the two metal pads around it.
def read_vias(path):
    vias = {}
    for words in section_statements(path, "VIAS"):
        if words[0] != "-":
            continue
        shapes = []
        rule = {}
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "RECT":
                corners = [int(words[index + offset]) for offset in (4, 5, 8, 9)]
                shapes.append((words[index + 2], tuple(corners)))
                index += 11
            elif words[index] == "+" and words[index + 1] == "LAYERS":
                rule["layers"] = words[index + 2:index + 5]
                index += 5
            elif words[index] == "+" and words[index + 1] in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                rule[words[index + 1]] = [int(value) for value in words[index + 2:index + 4]]
                index += 4
            elif words[index] == "+" and words[index + 1] in ("ENCLOSURE", "OFFSET"):
                rule[words[index + 1]] = [int(value) for value in words[index + 2:index + 6]]
                index += 6
            else:
                index += 1
        if "layers" in rule:
            bottom, cut, top = rule["layers"]
            cut_width, cut_height = rule["CUTSIZE"]
            spacing_x, spacing_y = rule.get("CUTSPACING", [0, 0])
            rows, columns = rule.get("ROWCOL", [1, 1])
            origin_x, origin_y = rule.get("ORIGIN", [0, 0])
            offsets = rule.get("OFFSET", [0, 0, 0, 0])
            enclosure = rule.get("ENCLOSURE", [0, 0, 0, 0])
            array_width = columns * cut_width + (columns - 1) * spacing_x
            array_height = rows * cut_height + (rows - 1) * spacing_y
            left, bottom_edge = origin_x - array_width // 2, origin_y - array_height // 2
            for row in range(rows):
                for column in range(columns):
                    x = left + column * (cut_width + spacing_x)
                    y = bottom_edge + row * (cut_height + spacing_y)
                    shapes.append((cut, (x, y, x + cut_width, y + cut_height)))
            for layer, (grow_x, grow_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offsets[0:2]), (top, enclosure[2:4], offsets[2:4])):
                shapes.append((layer, (left - grow_x + shift_x, bottom_edge - grow_y + shift_y,
                                       left + array_width + grow_x + shift_x,
                                       bottom_edge + array_height + grow_y + shift_y)))
        vias[words[1]] = shapes
    return vias


# Track coordinates of each layer and axis: X tracks are vertical lines at the given x
def read_tracks(path):
    tracks = {}
    with open(path) as file:
        for line in file:
            if line.startswith("TRACKS "):
                words = line.split()
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                layers = words[words.index("LAYER") + 1:words.index(";")]
                for layer in layers:
                    tracks.setdefault((layer, words[1]), set()).update(start + step * index for index in range(count))
            elif line.startswith("COMPONENTS"):
                break
    return {key: sorted(values) for key, values in tracks.items()}


# Each pin's net and its first shape, placed; orientations other than N are not turned
def read_pins(path):
    pins = {}
    for words in section_statements(path, "PINS"):
        if words[0] != "-":
            continue
        net = words[words.index("NET") + 1] if "NET" in words else words[1]
        shape = None
        place = None
        for index, word in enumerate(words):
            if word == "LAYER" and shape is None:
                shape = [int(words[index + offset]) for offset in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (int(words[index + 2]), int(words[index + 3]))
        box = None
        if shape and place:
            box = (place[0] + shape[0], place[1] + shape[1], place[0] + shape[2], place[1] + shape[3])
        pins[unescape(words[1])] = (unescape(net), box)
    return pins


class Net:
    def __init__(self, name):
        self.name = name
        self.connections = []
        self.wires = []
        self.vias = []
        self.patches = []


# Connections, and for the wanted nets the routed wiring in DEF units: each wire as (layer, start,
# end), each via as (name, layer, point) and each patch as (layer, point, rectangle). Given the
# metals of each via, a path goes on after a via on the via's other metal.
def read_nets(path, wanted=(), via_metals=None):
    nets = {}
    for words in section_statements(path, "NETS"):
        if words[0] != "-":
            continue
        name = unescape(words[1])
        net = nets[name] = Net(name)
        index = 2
        while index < len(words) and words[index] == "(":
            net.connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        if name not in wanted:
            continue
        layer = None
        point = None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                layer = words[index + 1]
                point = None
                index += 2
                if index < len(words) and words[index] == "TAPER":
                    index += 1
                elif index + 1 < len(words) and words[index] in ("TAPERRULE", "STYLE"):
                    index += 2
                continue
            if layer and word == "(":
                close = words.index(")", index)
                x, y = words[index + 1], words[index + 2]
                new = (int(x) if x != "*" else point[0], int(y) if y != "*" else point[1])
                if point is not None:
                    net.wires.append((layer, point, new))
                point = new
                index = close + 1
                continue
            if layer and word == "RECT":
                net.patches.append((layer, point, tuple(int(value) for value in words[index + 2:index + 6])))
                index += 7
                continue
            if layer and word == "VIRTUAL":
                point = (int(words[index + 2]), int(words[index + 3]))
                index += 5
                continue
            if layer and word == "MASK":
                index += 2
                continue
            if word == "+":
                layer = None if words[index + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD") else layer
                index += 1
                continue
            if layer and point is not None and word in ORIENTATIONS and words[index - 1] not in ("(", ")"):
                index += 1
                continue
            if layer and point is not None and re.match(r"^[A-Za-z_][\w\-\[\]]*$", word):
                net.vias.append((word, layer, point))
                metals = (via_metals or {}).get(word)
                if metals and layer in metals:
                    layer = metals[1] if layer == metals[0] else metals[0]
                index += 1
                continue
            index += 1
    return nets


# Shapes of an instance's pin, placed and turned as the instance is, in DEF units
def pin_shapes(components, masters, name, pin, units):
    master_name, place = components[name]
    master = masters[master_name]
    if place is None or pin not in master.pins:
        return []
    x, y, orientation = place
    width, height = master.width * units, master.height * units
    placed = []
    for layer, rect in master.pins[pin]["shapes"]:
        corners = []
        for corner_x, corner_y in ((rect[0] * units, rect[1] * units), (rect[2] * units, rect[3] * units)):
            corners.append({
                "N": (corner_x, corner_y), "S": (width - corner_x, height - corner_y),
                "FN": (width - corner_x, corner_y), "FS": (corner_x, height - corner_y),
                "W": (height - corner_y, corner_x), "E": (corner_y, width - corner_x),
                "FW": (corner_y, corner_x), "FE": (height - corner_y, width - corner_x),
            }[orientation])
        (x1, y1), (x2, y2) = corners
        placed.append((layer, (round(x + min(x1, x2)), round(y + min(y1, y2)),
                               round(x + max(x1, x2)), round(y + max(y1, y2)))))
    return placed
