# ----------------------------------------------------------------------------
# layout_files.py
# Readers of DEF, LEF, netlists and flow settings
# ----------------------------------------------------------------------------
"""Small readers for the project's layout checks.

They read the text formats that the flow writes and fail loudly on anything
they do not understand, so a check never passes on a file it could not read.
"""

import glob
import os
import re


class ReadError(Exception):
    """A file that the checks cannot read."""


# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

def tcl_list(text):
    """Split a Tcl list at its top level, braces removed from the items."""
    items, depth, current, started = [], 0, [], False
    for char in text.strip():
        if char == "{":
            if depth > 0:
                current.append(char)
            depth += 1
            started = True
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise ReadError(f"unbalanced braces in {text!r}")
            if depth > 0:
                current.append(char)
        elif char.isspace() and depth == 0:
            if current or started:
                items.append("".join(current))
            current, started = [], False
        else:
            current.append(char)
            started = True
    if depth:
        raise ReadError(f"unbalanced braces in {text!r}")
    if current or started:
        items.append("".join(current))
    return items


def read_settings(path):
    """Plain 'set name value' lines of a settings file, as strings."""
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            match = re.match(r"set\s+(\w+)\s+(.*)$", stripped)
            if not match:
                raise ReadError(f"{path}:{number}: not a plain setting: {stripped}")
            value = match.group(2).strip()
            if value.startswith("{") and value.endswith("}") and len(tcl_list(value)) == 1:
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

class Lef:
    """Macros (class, size, pin directions) and the order of routing layers."""

    def __init__(self):
        self.macros = {}
        self.sites = {}
        self.routing_layers = []

    def read(self, path):
        macro = None
        pin = None
        layer = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif site is not None and key == "SIZE":
                    self.sites[site] = (float(words[1]), float(words[3]))
                elif site is not None and key == "END" and len(words) == 2 and words[1] == site:
                    site = None
                elif key == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif key == "TYPE" and layer is not None and words[1] == "ROUTING":
                    self.routing_layers.append(layer)
                elif key == "END" and layer is not None and len(words) == 2 and words[1] == layer:
                    layer = None
                elif key == "MACRO":
                    macro = {"name": words[1], "class": None, "size": None, "pins": {}}
                    self.macros[words[1]] = macro
                elif macro is not None and key == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro is not None and key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif macro is not None and key == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "box": None}
                elif pin is not None and key == "RECT" and macro["pins"][pin]["box"] is None:
                    macro["pins"][pin]["box"] = tuple(float(value) for value in words[1:5])
                elif pin is not None and key == "DIRECTION":
                    macro["pins"][pin]["direction"] = words[1]
                elif pin is not None and key == "USE":
                    macro["pins"][pin]["use"] = words[1]
                elif key == "END" and pin is not None and len(words) == 2 and words[1] == pin:
                    pin = None
                elif key == "END" and macro is not None and len(words) == 2 and words[1] == macro["name"]:
                    macro = None
        return self

    def area(self, name):
        macro = self.macros.get(name)
        if macro is None or macro["size"] is None:
            raise ReadError(f"no LEF size for {name}")
        return macro["size"][0] * macro["size"][1]


def kit_lef(extra=()):
    """The kit's technology and cell LEF files, then any extra ones."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ReadError("FLOW_HOME is not set, so the kit's LEF files cannot be found")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    for flavour in ("L", "R", "SL"):
        files += glob.glob(os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_*.lef"))
    lef = Lef()
    for path in list(files) + list(extra):
        if not os.path.exists(path):
            raise ReadError(f"missing LEF file {path}")
        lef.read(path)
    return lef


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


class Def:
    """Die, rows, components, pins, nets and special wiring of a DEF file."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.wire_layers = set()
        self._read()

    def _statements(self, text, section):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
        if not match:
            return []
        return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip()]

    def _read(self):
        with open(self.path) as handle:
            text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
        if not units or not die:
            raise ReadError(f"{self.path}: no units or no die area")
        self.units = int(units.group(1))
        points = [(int(x) / self.units, int(y) / self.units)
                  for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
        if len(points) == 2:
            (x1, y1), (x2, y2) = points
            points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
        if len(points) < 4 or any(a[0] != b[0] and a[1] != b[1] for a, b in zip(points, points[1:] + points[:1])):
            raise ReadError(f"{self.path}: the die area is no rectilinear outline")
        self.outline = points
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        self.die = (min(xs), min(ys), max(xs), max(ys))

        for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                               text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = row.groups()
            self.rows.append((site, int(x) / self.units, int(y) / self.units,
                              int(count_x), int(count_y), int(step_x) / self.units))

        for statement in self._statements(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
            if not match:
                raise ReadError(f"{self.path}: unreadable component {statement[:80]}")
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            self.components[unescape(name)] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
            }

        for statement in self._statements(text, "PINS"):
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$", statement, re.S)
            if not match:
                raise ReadError(f"{self.path}: unreadable pin {statement[:80]}")
            name, net, rest = match.groups()
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
            use = re.search(r"\+\s+USE\s+(\S+)", rest)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            places = re.findall(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            shapes = []
            for (layer, x1, y1, x2, y2), (_, x, y, orient) in zip(layers, places):
                shapes.append(self._pin_shape(layer, [int(v) for v in (x1, y1, x2, y2)], int(x), int(y), orient))
            self.pins[unescape(name)] = {
                "net": unescape(net),
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL",
                "shapes": shapes,
            }

        for statement in self._statements(text, "NETS"):
            match = re.match(r"-\s+(\S+)(.*)$", statement, re.S)
            if not match:
                raise ReadError(f"{self.path}: unreadable net {statement[:80]}")
            name, rest = match.groups()
            connection_text = rest.split("+", 1)[0]
            connections = [(unescape(owner), pin) for owner, pin in
                           re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connection_text)]
            self.nets[unescape(name)] = connections
            self.wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest))

        for statement in self._statements(text, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d+|V\d+)", statement))
            self.special_layers.update(re.findall(r"\+\s+RECT\s+(\S+)", statement))
            self.special_layers.update(re.findall(r"\+\s+POLYGON\s+(\S+)", statement))

    def _pin_shape(self, layer, box, x, y, orient):
        x1, y1, x2, y2 = box
        corners = {
            "N": [(x1, y1), (x2, y2)], "S": [(-x1, -y1), (-x2, -y2)],
            "E": [(y1, -x1), (y2, -x2)], "W": [(-y1, x1), (-y2, x2)],
            "FN": [(-x1, y1), (-x2, y2)], "FS": [(x1, -y1), (x2, -y2)],
            "FE": [(y1, x1), (y2, x2)], "FW": [(-y1, -x1), (-y2, -x2)],
        }.get(orient)
        if corners is None:
            raise ReadError(f"{self.path}: unknown pin orientation {orient}")
        xs = [x + corner[0] for corner in corners]
        ys = [y + corner[1] for corner in corners]
        return {"layer": layer, "box": (min(xs) / self.units, min(ys) / self.units,
                                        max(xs) / self.units, max(ys) / self.units)}

    def core(self, lef):
        """Box and area of the placement rows."""
        if not self.rows:
            raise ReadError(f"{self.path}: no rows")
        area, xs, ys = 0.0, [], []
        for site, x, y, count_x, count_y, step_x in self.rows:
            if site not in lef.sites:
                raise ReadError(f"no LEF size for site {site}")
            height = lef.sites[site][1]
            area += count_x * step_x * height
            xs += [x, x + count_x * step_x]
            ys += [y, y + height]
        return (min(xs), min(ys), max(xs), max(ys)), area

    def area(self):
        """Area of the die outline."""
        points = self.outline
        return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2

    def inside(self, x, y):
        """Whether a point lies inside the die outline or on its edge."""
        crossings = 0
        points = self.outline
        for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
            if x1 == x2 and min(y1, y2) <= y <= max(y1, y2) and x == x1:
                return True
            if y1 == y2 and min(x1, x2) <= x <= max(x1, x2) and y == y1:
                return True
            if x1 == x2 and min(y1, y2) <= y < max(y1, y2) and x < x1:
                crossings += 1
        return crossings % 2 == 1

    def pin_edge(self, name, tolerance=0.001, notch_setback=0.0):
        """The die edges that a pin's shapes touch: top, bottom, left and right
        of the die's box, or notch for an edge of the outline inside the box.
        A pin counts on a notch edge when it stands up to notch_setback um
        inside it."""
        left, bottom, right, top = self.die
        edges = set()
        points = self.outline
        inset = tolerance + notch_setback
        for shape in self.pins[name]["shapes"]:
            x1, y1, x2, y2 = shape["box"]
            for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
                if ay == by and min(ax, bx) - tolerance <= x1 and x2 <= max(ax, bx) + tolerance:
                    if abs(ay - top) <= tolerance or abs(ay - bottom) <= tolerance:
                        if abs(y2 - ay) <= tolerance or abs(y1 - ay) <= tolerance:
                            edges.add("top" if abs(ay - top) <= tolerance else "bottom")
                    elif -tolerance <= ay - y2 <= inset or -tolerance <= y1 - ay <= inset:
                        edges.add("notch")
                if ax == bx and min(ay, by) - tolerance <= y1 and y2 <= max(ay, by) + tolerance:
                    if abs(ax - left) <= tolerance or abs(ax - right) <= tolerance:
                        if abs(x1 - ax) <= tolerance or abs(x2 - ax) <= tolerance:
                            edges.add("left" if abs(ax - left) <= tolerance else "right")
                    elif -tolerance <= ax - x2 <= inset or -tolerance <= x1 - ax <= inset:
                        edges.add("notch")
        return edges


# ---------------------------------------------------------------------------
# Cell classes
# ---------------------------------------------------------------------------

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def is_physical_only(master):
    return master.startswith(PHYSICAL_ONLY)


def netlist_cells(path):
    """Library cell of every instance of a flat structural netlist."""
    cells = []
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for master, _ in instance.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        cells.append(master)
    return cells
