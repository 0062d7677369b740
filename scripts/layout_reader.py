import os
import re
import signal
import sys

# a reader that closes the pipe early (head) ends the check quietly
signal.signal(signal.SIGPIPE, signal.SIG_DFL)

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s;()]+|[;()]')

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# ASAP7 physical-only cells
FILL_PREFIXES = ("FILLER", "FILL")
TAP_PREFIXES = ("TAPCELL",)
DECAP_PREFIXES = ("DECAP",)

VT_PATTERN = re.compile(r"_ASAP7_75t_(SL|L|R)$")

KIT_LEF_FILES = (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_128x64.lef",
)


class LayoutError(Exception):
    pass


def figure(name, value):
    if isinstance(value, float):
        text = f"{value:.4f}".rstrip("0").rstrip(".") if value == value else "nan"
    else:
        text = str(value)
    print(f"FIGURE {name} {text}", flush=True)


def run_check(main):
    """Run a check's main(); a crash or a read error is a failure."""
    try:
        status = main()
    except LayoutError as error:
        print(f"ERROR {error}", flush=True)
        status = 1
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR {type(error).__name__}: {error}", flush=True)
        status = 1
    sys.exit(1 if status else 0)


def kit_lef_paths():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise LayoutError("FLOW_HOME is not set and no --lef was given")
    folder = os.path.join(flow_home, "platforms", "asap7", "lef")
    return [os.path.join(folder, name) for name in KIT_LEF_FILES]


def kit_track_file():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        return None
    return os.path.join(flow_home, "platforms", "asap7", "openRoad", "make_tracks.tcl")


def add_lef_arguments(parser):
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF file (repeat); default the kit's technology, cell and macro LEFs")


def read_lefs(arguments):
    paths = arguments.lef or kit_lef_paths()
    lef = Lef()
    for path in paths:
        lef.read(path)
    if lef.units is None:
        raise LayoutError("no LEF gives UNITS DATABASE MICRONS (technology LEF missing)")
    return lef


def cell_kind(master_name, lef_class=None):
    """Classify a master: 'fill', 'tap', 'decap', 'block' or 'cell'."""
    upper = master_name.upper()
    if lef_class and lef_class.startswith("BLOCK"):
        return "block"
    if upper.startswith(DECAP_PREFIXES):
        return "decap"
    if upper.startswith(TAP_PREFIXES) or (lef_class and "WELLTAP" in lef_class):
        return "tap"
    if upper.startswith(FILL_PREFIXES) or (lef_class and "SPACER" in lef_class):
        return "fill"
    return "cell"


def unescape(name):
    return name.replace("\\", "")


# GEOMETRY


def transform(orient, x, y, width, height):
    """Master-local point to instance-local point, bounding box at the origin."""
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return y, x
    if orient == "FE":
        return height - y, width - x
    raise LayoutError(f"unknown orientation {orient}")


def transform_rect(orient, rect, width, height):
    x0, y0 = transform(orient, rect[0], rect[1], width, height)
    x1, y1 = transform(orient, rect[2], rect[3], width, height)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def rotate(orient, x, y):
    """Rotation about the origin, as DEF applies it to pin shapes."""
    table = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }
    if orient not in table:
        raise LayoutError(f"unknown orientation {orient}")
    return table[orient]


def overlap(a, b):
    """Open overlap of two rectangles (touching edges do not overlap)."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


# LEF


class LefLayer:
    def __init__(self, name, index):
        self.name = name
        self.index = index
        self.type = None
        self.direction = None
        self.pitch = None
        self.width = None
        self.offset = None


class LefPin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.shapes = []                # (layer, rect) in microns

    @property
    def is_supply(self):
        return self.use in ("POWER", "GROUND")


class LefMacro:
    def __init__(self, name):
        self.name = name
        self.lef_class = ""
        self.width = None
        self.height = None
        self.pins = {}
        self.obstructions = []          # (layer, rect) in microns
        self.site = None

    def signal_pins(self):
        return [pin for pin in self.pins.values() if not pin.is_supply]

    @property
    def kind(self):
        return cell_kind(self.name, self.lef_class)


class Lef:
    def __init__(self):
        self.units = None
        self.layers = {}
        self.layer_order = []
        self.sites = {}
        self.vias = {}                  # name -> [(layer, rect)]
        self.macros = {}
        self.nondefault_rules = {}      # name -> {layer: width}
        self.files = []

    def read(self, path):
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        text = re.sub(r"#[^\n]*", "", text)
        self.files.append(path)
        tokens = TOKEN.findall(text)
        position = 0
        count = len(tokens)

        def statement(start):
            end = start
            while end < count and tokens[end] != ";":
                end += 1
            if end >= count:
                raise LayoutError(f"{path}: statement at token {start} ({tokens[start]}) has no ';'")
            return tokens[start:end], end + 1

        while position < count:
            word = tokens[position]
            if word == "UNITS":
                position += 1
                while tokens[position] != "END":
                    body, position = statement(position)
                    if body[:2] == ["DATABASE", "MICRONS"]:
                        self.units = int(float(body[2]))
                position += 2
            elif word == "LAYER":
                position = self._layer(tokens, position, statement, path)
            elif word == "SITE":
                position = self._site(tokens, position, statement)
            elif word == "VIA":
                position = self._via(tokens, position, statement)
            elif word == "VIARULE" or word == "SPACING" or word == "PROPERTYDEFINITIONS":
                name = tokens[position + 1] if word == "VIARULE" else word
                position = self._skip_block(tokens, position, name, path)
            elif word == "NONDEFAULTRULE":
                position = self._nondefault_rule(tokens, position, statement, path)
            elif word == "MACRO":
                position = self._macro(tokens, position, statement, path)
            elif word == "END" and position + 1 < count and tokens[position + 1] == "LIBRARY":
                break
            else:
                body, position = statement(position)
        return self

    def _skip_block(self, tokens, position, name, path):
        count = len(tokens)
        while position < count - 1:
            if tokens[position] == "END" and tokens[position + 1] == name:
                return position + 2
            position += 1
        raise LayoutError(f"{path}: block {name} has no END")

    def _layer(self, tokens, position, statement, path):
        name = tokens[position + 1]
        layer = self.layers.get(name) or LefLayer(name, len(self.layer_order))
        if name not in self.layers:
            self.layers[name] = layer
            self.layer_order.append(name)
        position += 2
        while not (tokens[position] == "END" and tokens[position + 1] == name):
            body, position = statement(position)
            key = body[0]
            if key == "TYPE":
                layer.type = body[1]
            elif key == "DIRECTION":
                layer.direction = body[1]
            elif key == "PITCH":
                layer.pitch = float(body[1])
            elif key == "WIDTH":
                layer.width = float(body[1])
            elif key == "OFFSET":
                layer.offset = float(body[1])
        return position + 2

    def _site(self, tokens, position, statement):
        name = tokens[position + 1]
        position += 2
        while not (tokens[position] == "END" and tokens[position + 1] == name):
            body, position = statement(position)
            if body[0] == "SIZE":
                self.sites[name] = (float(body[1]), float(body[3]))
        return position + 2

    def _via(self, tokens, position, statement):
        name = tokens[position + 1]
        position += 2
        while tokens[position] != ";" and not (tokens[position] == "END" and tokens[position + 1] == name):
            if tokens[position] in ("DEFAULT", "GENERATE"):
                position += 1
            else:
                break
        shapes = []
        layer = None
        while not (tokens[position] == "END" and tokens[position + 1] == name):
            body, position = statement(position)
            if body[0] == "LAYER":
                layer = body[1]
            elif body[0] == "RECT":
                values = [float(value) for value in body[1:] if value not in ("(", ")")]
                if values and layer is not None and len(values) >= 4:
                    x0, y0, x1, y1 = values[-4:]
                    shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        self.vias[name] = shapes
        return position + 2

    def _nondefault_rule(self, tokens, position, statement, path):
        name = tokens[position + 1]
        widths = {}
        position += 2
        while not (tokens[position] == "END" and tokens[position + 1] == name):
            if tokens[position] == "LAYER" and tokens[position + 2] != ";":
                layer_name = tokens[position + 1]
                position += 2
                while not (tokens[position] == "END" and tokens[position + 1] == layer_name):
                    body, position = statement(position)
                    if body[0] == "WIDTH":
                        widths[layer_name] = float(body[1])
                position += 2
            elif tokens[position] == "VIA":
                position = self._via(tokens, position, statement)
            else:
                body, position = statement(position)
        self.nondefault_rules[name] = widths
        return position + 2

    def _macro(self, tokens, position, statement, path):
        name = tokens[position + 1]
        macro = LefMacro(name)
        position += 2
        while not (tokens[position] == "END" and tokens[position + 1] == name):
            word = tokens[position]
            if word == "PIN":
                position = self._pin(tokens, position, statement, macro, path)
            elif word == "OBS":
                position += 1
                layer = None
                while tokens[position] != "END":
                    body, position = statement(position)
                    layer = self._shape(body, layer, macro.obstructions)
                position += 1
            else:
                body, position = statement(position)
                if body[0] == "CLASS":
                    macro.lef_class = " ".join(body[1:])
                elif body[0] == "SIZE":
                    macro.width = float(body[1])
                    macro.height = float(body[3])
                elif body[0] == "SITE":
                    macro.site = body[1]
        if macro.width is None:
            raise LayoutError(f"{path}: macro {name} has no SIZE")
        self.macros[name] = macro
        return position + 2

    def _shape(self, body, layer, shapes):
        if body[0] == "LAYER":
            return body[1]
        if body[0] == "RECT":
            values = [float(value) for value in body[1:] if value not in ("(", ")", "MASK")]
            if len(values) >= 4:
                x0, y0, x1, y1 = values[-4:]
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif body[0] == "POLYGON":
            values = [float(value) for value in body[1:] if value not in ("(", ")", "MASK")]
            xs = values[0::2]
            ys = values[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        return layer

    def _pin(self, tokens, position, statement, macro, path):
        name = tokens[position + 1]
        pin = LefPin(name)
        position += 2
        while not (tokens[position] == "END" and tokens[position + 1] == name):
            if tokens[position] == "PORT":
                position += 1
                layer = None
                while tokens[position] != "END":
                    body, position = statement(position)
                    layer = self._shape(body, layer, pin.shapes)
                position += 1
            else:
                body, position = statement(position)
                if body[0] == "DIRECTION":
                    pin.direction = body[1]
                elif body[0] == "USE":
                    pin.use = body[1]
        macro.pins[name] = pin
        return position + 2

    def routing_layers(self):
        return [name for name in self.layer_order if self.layers[name].type == "ROUTING"]

    def layer_index(self, name):
        if name not in self.layers:
            raise LayoutError(f"layer {name} is not in the LEF")
        return self.layers[name].index

    def macro(self, name):
        if name not in self.macros:
            raise LayoutError(f"master {name} is in no LEF that was read")
        return self.macros[name]


# DEF


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient", "halo")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = None
        self.y = None
        self.orient = "N"
        self.halo = None

    @property
    def placed(self):
        return self.status in ("PLACED", "FIXED", "COVER")


class DefPin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = None
        self.use = "SIGNAL"
        self.ports = []                 # dict(status, x, y, orient, shapes=[(layer, rect relative)], vias=[...])

    @property
    def is_supply(self):
        return self.use in ("POWER", "GROUND")

    def absolute_shapes(self):
        """(layer, rect) in DEF units for every placed port."""
        result = []
        for port in self.ports:
            if port["x"] is None:
                continue
            for layer, rect in port["shapes"]:
                x0, y0 = rotate(port["orient"], rect[0], rect[1])
                x1, y1 = rotate(port["orient"], rect[2], rect[3])
                result.append((layer, (min(x0, x1) + port["x"], min(y0, y1) + port["y"],
                                       max(x0, x1) + port["x"], max(y0, y1) + port["y"])))
        return result


class Net:
    __slots__ = ("name", "connections", "use", "wires", "vias", "rects", "rule", "special")

    def __init__(self, name, special):
        self.name = name
        self.special = special
        self.connections = []           # (instance or "PIN", pin)
        self.use = None
        self.wires = []                 # (layer, x0, y0, x1, y1, width, ext0, ext1) centre line
        self.vias = []                  # (via, x, y)
        self.rects = []                 # (layer, rect)
        self.rule = None


class Def:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.design = None
        self.die = None
        self.die_polygon = None
        self.rows = []
        self.tracks = []                # dict(axis, start, count, step, layers)
        self.components = {}
        self.pins = {}
        self.blockages = []             # dict(kind, layer, rect, soft, partial)
        self.vias = {}                  # name -> [(layer, rect)] in DEF units
        self.via_layers = {}
        self.nets = {}
        self.special_nets = {}
        self.nondefault_rules = {}      # name -> {layer: width}
        self.sections_read = set()

    def microns(self, value):
        return value / self.units

    def core_box(self):
        if not self.rows:
            raise LayoutError(f"{self.path}: no ROW statements, so the core area is unknown")
        boxes = [row["box"] for row in self.rows]
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def core_area(self):
        """Area covered by rows, in DEF units squared (rows do not overlap)."""
        total = 0
        for row in self.rows:
            box = row["box"]
            total += (box[2] - box[0]) * (box[3] - box[1])
        return total

    def component_box(self, component, lef):
        macro = lef.macro(component.master)
        width = round(macro.width * self.units)
        height = round(macro.height * self.units)
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)


SECTIONS_ALL = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS",
                "NONDEFAULTRULES", "ROWS", "TRACKS"}


def _lines_tokens(handle):
    for line in handle:
        if "#" in line:
            stripped = line.lstrip()
            if stripped.startswith("#"):
                continue
            if '"' not in line:
                line = line.split("#", 1)[0]
        yield from TOKEN.findall(line)


class _Stream:
    def __init__(self, handle, path):
        self.handle = handle
        self.path = path
        self.tokens = _lines_tokens(handle)

    def statement(self):
        """Tokens up to ';' (not included); ['END', name] for a section end; None at EOF."""
        body = []
        for token in self.tokens:
            if token == ";":
                return body
            if not body and token == "END":
                name = next(self.tokens, None)
                return ["END", name]
            body.append(token)
        if body:
            raise LayoutError(f"{self.path}: file ends inside a statement starting {' '.join(body[:6])}")
        return None

    def skip_section(self, name):
        """Skip to 'END name' without tokenizing (fast path for unneeded sections)."""
        self.tokens = None
        marker = "END " + name
        for line in self.handle:
            if line.strip() == marker:
                self.tokens = _lines_tokens(self.handle)
                return
        raise LayoutError(f"{self.path}: section {name} has no END")


def read_def(path, sections=None):
    """Read a DEF. sections: names of the optional sections to parse (default all)."""
    wanted = SECTIONS_ALL if sections is None else set(sections) | {"ROWS", "TRACKS", "VIAS", "NONDEFAULTRULES"}
    layout = Def(path)
    if not os.path.isfile(path):
        raise LayoutError(f"DEF {path} does not exist")
    finished = False
    with open(path, encoding="utf-8", errors="replace") as handle:
        stream = _Stream(handle, path)
        while True:
            body = stream.statement()
            if body is None:
                break
            if not body:
                continue
            key = body[0]
            if key == "END" and body[1] == "DESIGN":
                finished = True
                break
            if key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY",
                       "NAMESCASESENSITIVE"):
                continue
            if key == "DESIGN":
                layout.design = body[1]
            elif key == "UNITS":
                layout.units = int(float(body[3]))
            elif key == "DIEAREA":
                points = _points(body[1:], path)
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                layout.die = (min(xs), min(ys), max(xs), max(ys))
                layout.die_polygon = points
            elif key == "ROW":
                layout.rows.append(_row(body, path))
            elif key == "TRACKS":
                layout.tracks.append(_tracks(body, path))
            elif key == "GCELLGRID":
                continue
            elif key in ("PROPERTYDEFINITIONS",):
                _skip_plain(stream, key, path)
            elif key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS",
                         "NONDEFAULTRULES", "REGIONS", "GROUPS", "SCANCHAINS", "FILLS",
                         "COMPONENTMASKSHIFT", "PINPROPERTIES", "STYLES"):
                if key == "COMPONENTMASKSHIFT":
                    continue
                if key not in wanted:
                    stream.skip_section(key)
                    continue
                if key in ("REGIONS", "GROUPS", "SCANCHAINS", "FILLS", "PINPROPERTIES", "STYLES"):
                    _skip_statements(stream, key, path)
                    continue
                layout.sections_read.add(key)
                found = _section(stream, key, layout, path)
                if len(body) > 1 and body[1].isdigit() and int(body[1]) != found:
                    raise LayoutError(f"{path}: {key} declares {body[1]} items but holds {found}")
            else:
                raise LayoutError(f"{path}: statement not understood: {' '.join(body[:8])}")
    if not finished:
        raise LayoutError(f"{path}: no END DESIGN (file cut short?)")
    if layout.units is None:
        raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS")
    if layout.die is None:
        raise LayoutError(f"{path}: no DIEAREA")
    return layout


def _skip_plain(stream, name, path):
    while True:
        body = stream.statement()
        if body is None:
            raise LayoutError(f"{path}: section {name} has no END")
        if body[:2] == ["END", name]:
            return


def _skip_statements(stream, name, path):
    _skip_plain(stream, name, path)


def _points(tokens, path):
    points = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "(":
            raise LayoutError(f"{path}: expected '(' in {' '.join(tokens[:10])}")
        points.append((int(tokens[index + 1]), int(tokens[index + 2])))
        if tokens[index + 3] != ")":
            raise LayoutError(f"{path}: expected ')' in {' '.join(tokens[:10])}")
        index += 4
    return points


def _row(body, path):
    # ROW name site x y orient [DO nx BY ny [STEP sx sy]] [+ PROPERTY ...]
    row = {"name": body[1], "site": body[2], "x": int(body[3]), "y": int(body[4]), "orient": body[5],
           "count_x": 1, "count_y": 1, "step_x": 0, "step_y": 0}
    if len(body) > 6 and body[6] == "DO":
        row["count_x"] = int(body[7])
        row["count_y"] = int(body[9])
        if len(body) > 10 and body[10] == "STEP":
            row["step_x"] = int(body[11])
            row["step_y"] = int(body[12])
    row["box"] = None
    return row


def _tracks(body, path):
    # TRACKS X start DO num STEP step [MASK n [SAMEMASK]] LAYER l1 l2 ...
    axis = body[1]
    if axis not in ("X", "Y") or body[3] != "DO" or body[5] != "STEP":
        raise LayoutError(f"{path}: TRACKS statement not understood: {' '.join(body)}")
    layers = []
    index = 7
    while index < len(body):
        if body[index] == "MASK":
            index += 2
            if index < len(body) and body[index] == "SAMEMASK":
                index += 1
        elif body[index] == "LAYER":
            index += 1
        else:
            layers.append(body[index])
            index += 1
    return {"axis": axis, "start": int(body[2]), "count": int(body[4]), "step": int(body[6]), "layers": layers}


def _section(stream, key, layout, path):
    """Parse a section's statements; return how many there were."""
    found = 0
    while True:
        body = stream.statement()
        if body is None:
            raise LayoutError(f"{path}: section {key} has no END")
        if body[0] == "END":
            if body[1] != key:
                raise LayoutError(f"{path}: END {body[1]} inside {key}")
            return found
        found += 1
        if body[0] != "-":
            raise LayoutError(f"{path}: {key}: statement not understood: {' '.join(body[:8])}")
        if key == "COMPONENTS":
            _component(body, layout, path)
        elif key == "PINS":
            _pin(body, layout, path)
        elif key == "NETS":
            _net(body, layout, path, special=False)
        elif key == "SPECIALNETS":
            _net(body, layout, path, special=True)
        elif key == "BLOCKAGES":
            _blockage(body, layout, path)
        elif key == "VIAS":
            _via(body, layout, path)
        elif key == "NONDEFAULTRULES":
            _nondefault_rule(body, layout, path)


SKIPPED_ATTRIBUTES = {"SOURCE", "WEIGHT", "PROPERTY", "EEQMASTER", "REGION", "MASKSHIFT", "ORIGINAL",
                      "PATTERN", "ESTCAP", "FIXEDBUMP", "VOLTAGE", "SPECIAL", "NETEXPR",
                      "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA",
                      "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
                      "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA",
                      "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR",
                      "SHIELDNET", "SUBNET", "XTALK", "FREQUENCY", "FOREIGN", "SYNTHESIZED"}


def _skip_attribute(body, index):
    """Skip to the next '+' at this level."""
    index += 1
    while index < len(body) and body[index] != "+":
        index += 1
    return index


def _component(body, layout, path):
    if len(body) < 3:
        raise LayoutError(f"{path}: component statement too short: {' '.join(body)}")
    component = Component(body[1], body[2])
    index = 3
    while index < len(body):
        if body[index] != "+":
            raise LayoutError(f"{path}: component {component.name}: unexpected '{body[index]}'")
        word = body[index + 1]
        if word in ("PLACED", "FIXED", "COVER"):
            component.status = word
            component.x = int(body[index + 3])
            component.y = int(body[index + 4])
            component.orient = body[index + 6]
            if body[index + 2] != "(" or body[index + 5] != ")" or component.orient not in ORIENTS:
                raise LayoutError(f"{path}: component {component.name}: bad placement")
            index += 7
        elif word == "UNPLACED":
            component.status = "UNPLACED"
            index += 2
            if index < len(body) and body[index] == "(":
                index += 4
                if index < len(body) and body[index] in ORIENTS:
                    index += 1
        elif word == "HALO":
            values = []
            index += 2
            if body[index] == "SOFT":
                index += 1
            while index < len(body) and body[index] != "+":
                values.append(int(body[index]))
                index += 1
            if len(values) != 4:
                raise LayoutError(f"{path}: component {component.name}: bad HALO")
            component.halo = tuple(values)
        elif word == "ROUTEHALO":
            index = _skip_attribute(body, index + 1)
        elif word in SKIPPED_ATTRIBUTES:
            index = _skip_attribute(body, index + 1)
        else:
            raise LayoutError(f"{path}: component {component.name}: attribute {word} not understood")
    layout.components[component.name] = component


def _pin(body, layout, path):
    pin = DefPin(body[1])
    port = None
    index = 2
    while index < len(body):
        if body[index] != "+":
            raise LayoutError(f"{path}: pin {pin.name}: unexpected '{body[index]}'")
        word = body[index + 1]
        if word == "NET":
            pin.net = body[index + 2]
            index += 3
        elif word == "DIRECTION":
            pin.direction = body[index + 2]
            index += 3
        elif word == "USE":
            pin.use = body[index + 2]
            index += 3
        elif word == "PORT":
            port = {"status": None, "x": None, "y": None, "orient": "N", "shapes": []}
            pin.ports.append(port)
            index += 2
        elif word in ("LAYER", "POLYGON", "VIA"):
            if port is None:
                port = {"status": None, "x": None, "y": None, "orient": "N", "shapes": []}
                pin.ports.append(port)
            index += 2
            layer = body[index]
            index += 1
            while index < len(body) and body[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            values = []
            while index < len(body) and body[index] != "+":
                if body[index] not in ("(", ")"):
                    values.append(int(body[index]))
                index += 1
            if word == "VIA":
                via = layout.vias.get(layer)
                if via is None:
                    raise LayoutError(f"{path}: pin {pin.name}: via {layer} not defined in the DEF")
                for via_layer, rect in via:
                    port["shapes"].append((via_layer, (rect[0] + values[0], rect[1] + values[1],
                                                       rect[2] + values[0], rect[3] + values[1])))
            else:
                xs = values[0::2]
                ys = values[1::2]
                if len(values) < 4:
                    raise LayoutError(f"{path}: pin {pin.name}: bad shape")
                port["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif word in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"status": None, "x": None, "y": None, "orient": "N", "shapes": []}
                pin.ports.append(port)
            port["status"] = word
            port["x"] = int(body[index + 3])
            port["y"] = int(body[index + 4])
            port["orient"] = body[index + 6]
            index += 7
        elif word in SKIPPED_ATTRIBUTES:
            index = _skip_attribute(body, index + 1)
        else:
            raise LayoutError(f"{path}: pin {pin.name}: attribute {word} not understood")
    layout.pins[pin.name] = pin


def _blockage(body, layout, path):
    # - LAYER l [+ ...] RECT ( ) ( ) ... | - PLACEMENT [+ SOFT | + PARTIAL d] RECT ...
    kind = body[1]
    if kind not in ("LAYER", "PLACEMENT"):
        raise LayoutError(f"{path}: blockage not understood: {' '.join(body[:8])}")
    layer = body[2] if kind == "LAYER" else None
    index = 3 if kind == "LAYER" else 2
    soft = False
    partial = None
    while index < len(body):
        word = body[index]
        if word == "+":
            attribute = body[index + 1]
            if attribute == "SOFT":
                soft = True
                index += 2
            elif attribute == "PARTIAL":
                partial = float(body[index + 2])
                index += 3
            elif attribute in ("SPACING", "DESIGNRULEWIDTH", "MASK", "COMPONENT"):
                index += 3
            elif attribute in ("SLOTS", "FILLS", "PUSHDOWN", "EXCEPTPGNET"):
                index += 2
            else:
                raise LayoutError(f"{path}: blockage attribute {attribute} not understood")
        elif word == "RECT":
            rect = _points(body[index + 1:index + 9], path)
            layout.blockages.append({"kind": kind, "layer": layer, "soft": soft, "partial": partial,
                                     "rect": (min(rect[0][0], rect[1][0]), min(rect[0][1], rect[1][1]),
                                              max(rect[0][0], rect[1][0]), max(rect[0][1], rect[1][1]))})
            index += 9
        elif word == "POLYGON":
            index += 1
            points = []
            while index < len(body) and body[index] == "(":
                points.append((int(body[index + 1]), int(body[index + 2])))
                index += 4
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            layout.blockages.append({"kind": kind, "layer": layer, "soft": soft, "partial": partial,
                                     "rect": (min(xs), min(ys), max(xs), max(ys))})
        else:
            raise LayoutError(f"{path}: blockage: unexpected '{word}'")


def _via(body, layout, path):
    # - name + RECT layer ( ) ( ) ... | + VIARULE ... + CUTSIZE ... + LAYERS ...
    name = body[1]
    shapes = []
    rule = {}
    index = 2
    while index < len(body):
        if body[index] != "+":
            raise LayoutError(f"{path}: via {name}: unexpected '{body[index]}'")
        word = body[index + 1]
        if word == "RECT" or word == "POLYGON":
            layer = body[index + 2]
            index += 3
            if body[index] == "+" and body[index + 1] == "MASK":
                index += 3
            values = []
            while index < len(body) and body[index] != "+":
                if body[index] not in ("(", ")"):
                    values.append(int(body[index]))
                index += 1
            xs = values[0::2]
            ys = values[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif word == "VIARULE":
            rule["rule"] = body[index + 2]
            index += 3
        elif word == "CUTSIZE":
            rule["cut"] = (int(body[index + 2]), int(body[index + 3]))
            index += 4
        elif word == "LAYERS":
            rule["layers"] = body[index + 2:index + 5]
            index += 5
        elif word == "CUTSPACING":
            rule["spacing"] = (int(body[index + 2]), int(body[index + 3]))
            index += 4
        elif word == "ENCLOSURE":
            rule["enclosure"] = [int(value) for value in body[index + 2:index + 6]]
            index += 6
        elif word == "ROWCOL":
            rule["rowcol"] = (int(body[index + 2]), int(body[index + 3]))
            index += 4
        elif word == "ORIGIN":
            rule["origin"] = (int(body[index + 2]), int(body[index + 3]))
            index += 4
        elif word == "OFFSET":
            rule["offset"] = [int(value) for value in body[index + 2:index + 6]]
            index += 6
        elif word == "PATTERN":
            index += 3
        else:
            raise LayoutError(f"{path}: via {name}: attribute {word} not understood")
    if rule:
        shapes.extend(_generated_via(name, rule, path))
    layout.vias[name] = shapes
    layout.via_layers[name] = sorted({layer for layer, _ in shapes})


def _generated_via(name, rule, path):
    if "cut" not in rule or "layers" not in rule:
        raise LayoutError(f"{path}: via {name}: generated via without CUTSIZE or LAYERS")
    cut_x, cut_y = rule["cut"]
    rows, columns = rule.get("rowcol", (1, 1))
    space_x, space_y = rule.get("spacing", (0, 0))
    enclosure = rule.get("enclosure", [0, 0, 0, 0])
    origin_x, origin_y = rule.get("origin", (0, 0))
    offset = rule.get("offset", [0, 0, 0, 0])
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    bottom, cut, top = rule["layers"]
    cut_box = (-width // 2 + origin_x, -height // 2 + origin_y, width - width // 2 + origin_x,
               height - height // 2 + origin_y)
    bottom_box = (cut_box[0] - enclosure[0] + offset[0], cut_box[1] - enclosure[1] + offset[1],
                  cut_box[2] + enclosure[0] + offset[0], cut_box[3] + enclosure[1] + offset[1])
    top_box = (cut_box[0] - enclosure[2] + offset[2], cut_box[1] - enclosure[3] + offset[3],
               cut_box[2] + enclosure[2] + offset[2], cut_box[3] + enclosure[3] + offset[3])
    return [(bottom, bottom_box), (cut, cut_box), (top, top_box)]


def _nondefault_rule(body, layout, path):
    name = body[1]
    widths = {}
    index = 2
    while index < len(body):
        if body[index] == "+" and body[index + 1] == "LAYER":
            layer = body[index + 2]
            index += 3
            while index < len(body) and body[index] != "+":
                if body[index] == "WIDTH":
                    widths[layer] = int(body[index + 1])
                    index += 2
                else:
                    index += 1
            continue
        index += 1
    layout.nondefault_rules[name] = widths


ROUTE_STATUS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")


def _net(body, layout, path, special):
    net = Net(body[1], special)
    index = 2
    count = len(body)
    while index < count and body[index] == "(":
        if index + 3 >= count:
            raise LayoutError(f"{path}: net {net.name}: bad connection")
        net.connections.append((body[index + 1], body[index + 2]))
        index += 3
        while body[index] != ")":
            index += 1
        index += 1
    while index < count:
        if body[index] != "+":
            raise LayoutError(f"{path}: net {net.name}: unexpected '{body[index]}'")
        word = body[index + 1]
        if word in ROUTE_STATUS:
            index += 2
            if word == "SHIELD":
                index += 1
            index = _route(body, index, net, layout, path)
        elif word == "USE":
            net.use = body[index + 2]
            index += 3
        elif word == "NONDEFAULTRULE":
            net.rule = body[index + 2]
            index += 3
        elif word == "RECT" and special:
            layer = body[index + 2]
            index += 3
            if body[index] == "+" and body[index + 1] == "MASK":
                index += 3
            points = _points(body[index:index + 8], path)
            net.rects.append((layer, (min(points[0][0], points[1][0]), min(points[0][1], points[1][1]),
                                      max(points[0][0], points[1][0]), max(points[0][1], points[1][1]))))
            index += 8
        elif word == "POLYGON" and special:
            layer = body[index + 2]
            index += 3
            points = []
            while index < count and body[index] == "(":
                points.append((int(body[index + 1]), int(body[index + 2])))
                index += 4
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            net.rects.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif word == "VIA" and special:
            # + VIA name [orient] ( x y ) ...
            via = body[index + 2]
            index += 3
            if body[index] in ORIENTS:
                index += 1
            while index < count and body[index] == "(":
                net.vias.append((via, int(body[index + 1]), int(body[index + 2])))
                index += 4
        elif word in SKIPPED_ATTRIBUTES or word == "WIDTH":
            index = _skip_attribute(body, index + 1)
        else:
            raise LayoutError(f"{path}: net {net.name}: attribute {word} not understood")
    table = layout.special_nets if special else layout.nets
    table[net.name] = net


def _resolve(value, previous):
    return previous if value == "*" else int(value)


def _route(body, index, net, layout, path):
    """Parse one routing statement (with its NEW parts); return the index after it."""
    count = len(body)
    while True:
        layer = body[index]
        index += 1
        width = None
        if net.special:
            width = int(body[index])
            index += 1
        while index < count:
            word = body[index]
            if word == "TAPER":
                index += 1
            elif word == "TAPERRULE":
                index += 2
            elif word == "STYLE":
                index += 2
            elif word == "+" and index + 1 < count and body[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            else:
                break
        if width is None:
            width = _default_width(layout, net, layer)
        previous = None
        while index < count and body[index] not in ("NEW", "+"):
            word = body[index]
            if word == "(":
                if previous is None:
                    x = int(body[index + 1])
                    y = int(body[index + 2])
                else:
                    x = _resolve(body[index + 1], previous[0])
                    y = _resolve(body[index + 2], previous[1])
                ext = None
                index += 3
                if body[index] != ")":
                    ext = int(body[index])
                    index += 1
                if body[index] != ")":
                    raise LayoutError(f"{path}: net {net.name}: bad point")
                index += 1
                if previous is not None:
                    if previous[0] != x and previous[1] != y:
                        raise LayoutError(f"{path}: net {net.name}: diagonal wire")
                    net.wires.append((layer, previous[0], previous[1], x, y, width, previous[2], ext))
                previous = (x, y, ext)
            elif word == "MASK":
                index += 2
            elif word == "VIRTUAL":
                point = _points(body[index + 1:index + 5], path)[0]
                previous = (point[0], point[1], None)
                index += 5
            elif word == "RECT":
                values = [int(value) for value in body[index + 2:index + 6]]
                if previous is None:
                    raise LayoutError(f"{path}: net {net.name}: RECT before a point")
                net.rects.append((layer, (previous[0] + min(values[0], values[2]),
                                          previous[1] + min(values[1], values[3]),
                                          previous[0] + max(values[0], values[2]),
                                          previous[1] + max(values[1], values[3]))))
                index += 7
            else:
                via = word
                if via not in layout.vias and via not in LEF_VIAS:
                    raise LayoutError(f"{path}: net {net.name}: via {via} is neither in the DEF nor in the LEF")
                index += 1
                if index < count and body[index] in ORIENTS:
                    index += 1
                if previous is None:
                    raise LayoutError(f"{path}: net {net.name}: via before a point")
                if index < count and body[index] == "DO":
                    columns = int(body[index + 1])
                    rows = int(body[index + 3])
                    step_x = int(body[index + 5])
                    step_y = int(body[index + 6])
                    index += 7
                    for column in range(columns):
                        for row in range(rows):
                            net.vias.append((via, previous[0] + column * step_x, previous[1] + row * step_y))
                else:
                    net.vias.append((via, previous[0], previous[1]))
                layer = _other_layer(layout, via, layer)
        if index < count and body[index] == "NEW":
            index += 1
            continue
        return index


LEF_VIAS = {}          # filled by attach_lef: name -> [(layer, rect in DEF units)]
LEF_LAYERS = {}        # name -> LefLayer


def attach_lef(lef, units):
    """Give the DEF reader the LEF's vias and layer widths (call before read_def)."""
    LEF_VIAS.clear()
    for name, shapes in lef.vias.items():
        LEF_VIAS[name] = [(layer, tuple(round(value * units) for value in rect)) for layer, rect in shapes]
    LEF_LAYERS.clear()
    LEF_LAYERS.update(lef.layers)
    LEF_LAYERS["_units"] = units


def via_shapes(layout, name):
    if name in layout.vias:
        return layout.vias[name]
    if name in LEF_VIAS:
        return LEF_VIAS[name]
    raise LayoutError(f"via {name} is neither in the DEF nor in the LEF")


def _other_layer(layout, via, layer):
    layers = [name for name, _ in via_shapes(layout, via)]
    routing = [name for name in layers if name in LEF_LAYERS and LEF_LAYERS[name].type == "ROUTING"]
    if not LEF_LAYERS:
        routing = [name for name in layers if not name.upper().startswith("V")]
    others = [name for name in dict.fromkeys(routing) if name != layer]
    if len(others) != 1:
        return layer if not others else others[-1]
    return others[0]


def _default_width(layout, net, layer):
    if net.rule and net.rule in layout.nondefault_rules and layer in layout.nondefault_rules[net.rule]:
        return layout.nondefault_rules[net.rule][layer]
    info = LEF_LAYERS.get(layer)
    if info is None or info.width is None:
        raise LayoutError(f"net {net.name}: no width known for layer {layer} (LEF not attached)")
    return round(info.width * LEF_LAYERS["_units"])


def wire_rect(wire):
    """Rectangle of a centre-line wire in DEF units, with its end extensions."""
    layer, x0, y0, x1, y1, width, ext0, ext1 = wire
    half = width // 2
    if ext0 is None:
        ext0 = 0
    if ext1 is None:
        ext1 = 0
    if y0 == y1:
        if x0 <= x1:
            return (x0 - ext0, y0 - half, x1 + ext1, y0 + half)
        return (x1 - ext1, y0 - half, x0 + ext0, y0 + half)
    if y0 <= y1:
        return (x0 - half, y0 - ext0, x0 + half, y1 + ext1)
    return (x0 - half, y1 - ext1, x0 + half, y0 + ext0)


def net_shapes(layout, net):
    """Every (layer, rect, kind) of a net's routing in DEF units."""
    shapes = []
    for wire in net.wires:
        layer, x0, y0, x1, y1, width, ext0, ext1 = wire
        if not net.special:
            half = width // 2
            ext0 = half if ext0 is None else ext0
            ext1 = half if ext1 is None else ext1
        shapes.append((layer, wire_rect((layer, x0, y0, x1, y1, width, ext0, ext1)), "wire"))
    for via, x, y in net.vias:
        for layer, rect in via_shapes(layout, via):
            shapes.append((layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), "via"))
    for layer, rect in net.rects:
        shapes.append((layer, rect, "rect"))
    return shapes


def finish_rows(layout, lef):
    """Give every row its box from its site size."""
    for row in layout.rows:
        if row["site"] not in lef.sites:
            raise LayoutError(f"row {row['name']}: site {row['site']} is not in the LEF")
        width, height = lef.sites[row["site"]]
        site_width = round(width * layout.units)
        site_height = round(height * layout.units)
        if row["orient"] in ("E", "W", "FE", "FW"):
            site_width, site_height = site_height, site_width
        span_x = site_width if row["count_x"] == 1 else row["step_x"] * (row["count_x"] - 1) + site_width
        span_y = site_height if row["count_y"] == 1 else row["step_y"] * (row["count_y"] - 1) + site_height
        row["site_width"] = site_width
        row["box"] = (row["x"], row["y"], row["x"] + span_x, row["y"] + span_y)


def def_units(path):
    """DISTANCE MICRONS of a DEF, read from its header."""
    if not os.path.isfile(path):
        raise LayoutError(f"DEF {path} does not exist")
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(float(words[3]))
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                break
    raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS in the header")


def load(def_path, arguments, sections=None):
    """Read the LEFs named by the arguments, then the DEF; rows get their boxes."""
    lef = read_lefs(arguments)
    attach_lef(lef, def_units(def_path))
    layout = read_def(def_path, sections)
    finish_rows(layout, lef)
    return lef, layout


# CONNECTIVITY


class Connectivity:
    """Pins and nets of the DEF's NETS section, with LEF pin directions."""

    def __init__(self, lef, layout):
        if "NETS" not in layout.sections_read or not layout.nets:
            raise LayoutError(f"{layout.path}: no NETS section, so connectivity is unknown")
        self.lef = lef
        self.layout = layout
        self.pin_net = {}
        self.net_pins = {}
        for net in layout.nets.values():
            self.net_pins[net.name] = net.connections
            for connection in net.connections:
                self.pin_net[connection] = net.name

    def master(self, instance):
        component = self.layout.components.get(instance)
        if component is None:
            raise LayoutError(f"net connection to unknown instance {instance}")
        return self.lef.macro(component.master)

    def direction(self, instance, pin):
        if instance == "PIN":
            port = self.layout.pins.get(pin)
            if port is None or port.direction is None:
                raise LayoutError(f"port {pin} has no DIRECTION in PINS")
            # a block input drives its net
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port.direction, port.direction)
        master = self.master(instance)
        if pin not in master.pins:
            raise LayoutError(f"{instance} ({master.name}) has no pin {pin}")
        return master.pins[pin].direction

    def driver(self, net):
        drivers = [(instance, pin) for instance, pin in self.net_pins.get(net, ())
                   if self.direction(instance, pin) == "OUTPUT"]
        if len(drivers) != 1:
            return None
        return drivers[0]

    def sinks(self, net):
        return [(instance, pin) for instance, pin in self.net_pins.get(net, ())
                if self.direction(instance, pin) != "OUTPUT"]

    def repeater_pins(self, instance):
        """(input, output) if the instance is a buffer or inverter, else None."""
        master = self.master(instance)
        inputs = [pin.name for pin in master.signal_pins() if pin.direction == "INPUT"]
        outputs = [pin.name for pin in master.signal_pins() if pin.direction == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1 and not is_sequential(master.name) \
                and not is_clock_gate(master.name):
            return inputs[0], outputs[0]
        return None


def is_clock_gate(master_name):
    return master_name.upper().startswith("ICG")


def is_sequential(master_name):
    return bool(re.match(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)", master_name))


def is_scan_flop(master_name):
    return master_name.startswith("SDF")


def read_tcl_settings(path):
    """Plain 'set name value' lines of a Tcl settings file, continued lines joined."""
    values = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle.read().replace("\\\n", " ").splitlines():
            match = re.match(r"^\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            elif value.startswith('"') and value.endswith('"'):
                value = value[1:-1]
            values[match.group(1)] = value
    return values


# SPARE CELLS
# Named by island and kind, as flow/4_spares.tcl makes them: spare_x3_y2_nand2_0
SPARE_NAME = re.compile(r"^spare_x(\d+)_y(\d+)_([a-z0-9]+)_(\d+)$")


def spare_kind(master_name):
    """Kind of a spare from its master, as the flow names it (NAND2x1_ASAP7_75t_R: nand2), or None."""
    match = re.match(r"^([A-Z0-9]+?)x\d", master_name)
    return match.group(1).lower() if match else None


def spare_plan(settings):
    """(columns, rows, {kind: (master, count)}) of the spare islands in the flow settings, tie cell included."""
    try:
        columns = int(settings["spare_columns"])
        rows = int(settings["spare_rows"])
        words = settings["spare_island"].split()
        tie = settings["tie_low"].split()[0]
    except (KeyError, IndexError, ValueError) as error:
        raise LayoutError(f"the flow settings give no spare plan ({type(error).__name__}: {error})") from error
    if len(words) % 2:
        raise LayoutError(f"spare_island is not a list of masters and counts: {words}")
    island = {spare_kind(tie): (tie, 1)}
    for master, count in zip(words[::2], words[1::2]):
        if spare_kind(master) is None or spare_kind(master) in island:
            raise LayoutError(f"spare_island: {master} gives no kind of its own")
        island[spare_kind(master)] = (master, int(count))
    return columns, rows, island


def repository_root():
    return os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def flow_settings_path():
    return os.path.join(repository_root(), "flow", "settings.tcl")
