# Layout reading and drawing for the pictures

import os
import re

import klayout.db as db
import klayout.lay as lay

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
PLATFORM_LEFS = [os.path.join(PLATFORM_LEF, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
    "fakeram_256x64.lef",
    "fakeram_256x128.lef",
)]

# Cells that only fill rows
FILL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def require(path):
    if not os.path.isfile(path):
        raise SystemExit(f"missing input {path}")
    return path


# Size, class and pin directions of each LEF macro
def read_lef_macros(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(require(path)) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "class": "", "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


# DEF statements, joined up to their semicolon
def statements(lines):
    parts = []
    for line in lines:
        if not parts and (line.startswith("END ") or line.startswith("#")):
            yield line
            continue
        parts.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(parts)
            parts = []
    if parts:
        raise SystemExit("DEF ends inside a statement")


# Die, components, pins and nets of a DEF file
class Design:

    def __init__(self, path, keep_routing=None):
        self.units = None
        self.die = None
        self.components = {}
        self.pins = []
        self.nets = {}
        self.routing = {}
        section = None
        with open(require(path)) as layout:
            for text in statements(layout):
                words = text.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "END" and len(words) > 1 and words[1] == section:
                    section = None
                elif keyword in ("COMPONENTS", "PINS", "NETS") and section is None:
                    section = keyword
                elif section == "COMPONENTS" and keyword == "-":
                    self._component(words)
                elif section == "PINS" and keyword == "-":
                    self._pin(words)
                elif section == "NETS" and keyword == "-":
                    self._net(words, keep_routing)
                elif keyword == "UNITS":
                    self.units = float(words[3])
                elif keyword == "DIEAREA":
                    values = [float(word) for word in words[1:] if word not in "();"]
                    self.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
        if self.units is None or self.die is None or not self.components:
            raise SystemExit(f"{path}: no units, die area or components")
        self.die = tuple(value / self.units for value in self.die)

    def _component(self, words):
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = float(words[index + 2]), float(words[index + 3]), words[index + 5]
                self.components[words[1]] = (words[2], x / self.units, y / self.units, orient)
                return

    def _pin(self, words):
        pin = {"name": words[1], "net": words[1], "use": "SIGNAL", "layer": None, "at": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER") and pin["at"] is None:
                pin["at"] = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
        if pin["at"] is not None:
            self.pins.append(pin)

    def _net(self, words, keep_routing):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        self.nets[name] = connections
        if keep_routing is not None and keep_routing(name, words):
            self.routing[name] = words[index:]

    # Placed outline of a component in microns
    def box(self, name, macros):
        master, x, y, orient = self.components[name]
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(x, y, x + width, y + height)


# Routed paths of a net as (layer, points), and its vias
def wires(words, units):
    paths = []
    vias = []
    points = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            points = []
            paths.append((words[index + 1], points))
            index += 2
            continue
        if points is None:
            index += 1
            continue
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            last = points[-1] if points else (None, None)
            x = last[0] if values[0] == "*" else float(values[0]) / units
            y = last[1] if values[1] == "*" else float(values[1]) / units
            points.append((x, y))
            index = end + 1
        elif word == "RECT":
            end = words.index(")", index)
            index = end + 1
        elif word == "VIRTUAL":
            # A virtual point joins two wires with no metal between them
            end = words.index(")", index)
            layer = paths[-1][0]
            points = []
            paths.append((layer, points))
            index = end + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "+":
            points = None
            index += 1
        elif word in ("TAPER", ";"):
            index += 1
        else:
            if points:
                vias.append((word, points[-1]))
            index += 1
    return [(layer, points) for layer, points in paths if len(points) > 1], vias


# Routed level with its power routing on datatype 10
def read_routed_layout(def_path, lef_paths):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [require(path) for path in lef_paths]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.special_routing_datatype = 10
    layout = db.Layout()
    layout.read(require(def_path), options)
    return layout


# Layout with layer styles, drawn by KLayout's view
class Picture:

    # Width in pixels of a character of each bitmap font size
    CHARACTER = {0: 8, 1: 9, 2: 11, 3: 13}

    def __init__(self, layout=None, font=2):
        self.font = font
        self.layout = layout if layout is not None else db.Layout()
        if layout is None:
            self.layout.dbu = 0.001
            self.layout.create_cell("picture")
        self.top = self.layout.top_cell()
        self.styles = []
        self.next_layer = 1000

    # New layer, drawn over the earlier ones
    def layer(self, fill, frame=None, pattern=0, width=1):
        index = self.layout.layer(self.next_layer, 0)
        self.styles.append(dict(index=index, fill=fill, frame=frame or fill, pattern=pattern, width=width))
        self.next_layer += 1
        return index

    # Existing layer, drawn under the new ones
    def show(self, index, fill, frame=None, pattern=0, width=1):
        self.styles.insert(0, dict(index=index, fill=fill, frame=frame or fill, pattern=pattern, width=width))

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def path(self, layer, points, width):
        self.top.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in points], width))

    def text(self, layer, string, x, y, align="center"):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.halign = {"left": 0, "center": 1, "right": 2}[align]
        text.valign = 1
        self.top.shapes(layer).insert(text)

    def save(self, path, view_box, width, background="#ffffff"):
        view = lay.LayoutView()
        view.set_config("background-color", background)
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "0")
        view.set_config("default-font-size", str(self.font))
        view.set_config("cell-box-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for style in self.styles:
            info = self.layout.get_info(style["index"])
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = int(style["fill"].lstrip("#"), 16)
            node.frame_color = int(style["frame"].lstrip("#"), 16)
            node.dither_pattern = style["pattern"]
            node.width = style["width"]
            view.insert_layer(view.end_layers(), node)
        height = int(round(width * view_box.height() / view_box.width()))
        if os.path.exists(path):
            os.unlink(path)
        view.save_image_with_options(path, width, height, 0, 1, 0, view_box, False)
        if not os.path.isfile(path):
            raise SystemExit(f"no picture written to {path}")
        return width, height
