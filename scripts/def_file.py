"""Streaming reader for the parts of a DEF file that the revision comparisons read."""

import hashlib
import os
import re
from pathlib import Path

TOKEN = re.compile(r"\(([^)]*)\)|([^\s()]+)")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")

# Keywords after a "+" that end a net's routing until the next ROUTED
NET_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP",
                  "NONDEFAULTRULE", "FIXEDBUMP", "FREQUENCY", "VOLTAGE", "SHIELDNET", "SUBNET"}
ROUTING = {"ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefFile:
    """Header, rows and the statements of the sections asked for, read in one pass."""

    def __init__(self, path, sections):
        self.path = Path(path)
        self.dbu = None
        self.die = None
        self.rows = []
        self.sections = {name: [] for name in sections}
        self.counts = {}
        digest = hashlib.sha1()
        current, statement = None, []
        with open(self.path, "rb") as handle:
            for raw in handle:
                digest.update(raw)
                line = raw.decode("ascii", "replace").strip()
                if current is None:
                    self._header(line)
                    words = line.split()
                    if len(words) == 3 and words[2] == ";" and words[1].isdigit() and words[0].isupper():
                        current = words[0]
                        self.counts[current] = int(words[1])
                    continue
                if line == f"END {current}":
                    current = None
                    continue
                if current not in self.sections:
                    continue
                statement.append(line)
                if line.endswith(";"):
                    self.sections[current].append(" ".join(statement)[:-1].strip())
                    statement = []
        self.sha1 = digest.hexdigest()
        if self.dbu is None or self.die is None:
            raise ValueError(f"{path} has no UNITS or DIEAREA")
        missing = [name for name in sections if name not in self.counts]
        if missing:
            raise ValueError(f"{path} has no {', '.join(missing)} section")
        for name in sections:
            if len(self.sections[name]) != self.counts[name]:
                raise ValueError(f"{path}: {name} holds {len(self.sections[name])} statements, "
                                 f"its header says {self.counts[name]}")

    def _header(self, line):
        if line.startswith("UNITS"):
            self.dbu = int(re.search(r"MICRONS\s+(\d+)", line).group(1))
        elif line.startswith("DIEAREA"):
            values = [int(v) for v in re.findall(r"-?\d+", line)]
            self.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
        elif line.startswith("ROW"):
            match = ROW.match(line)
            if not match:
                raise ValueError(f"{self.path}: unread row: {line}")
            site, x, y, orient, across, up, step_x, step_y = match.groups()
            self.rows.append((site, int(x), int(y), int(across), int(up), int(step_x), int(step_y)))

    def name(self, base=None):
        """The path relative to the working folder where it lies below it."""
        try:
            return str(Path(os.path.abspath(self.path)).relative_to(os.path.abspath(base or ".")))
        except ValueError:
            return str(self.path)

    def core(self, sites):
        """Bounding box of the rows, in database units."""
        if not self.rows:
            raise ValueError(f"{self.path} has no rows")
        boxes = []
        for site, x, y, across, up, step_x, step_y in self.rows:
            if site not in sites:
                raise ValueError(f"no LEF for site {site}")
            width, height = (round(v * self.dbu) for v in sites[site])
            boxes.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))

    def um(self, value):
        return value / self.dbu


def statement_name(statement):
    words = statement.split()
    if len(words) < 2 or words[0] != "-":
        raise ValueError(f"unread statement: {statement[:80]}")
    return words[1]


def routing(statement, special):
    """Shapes of a net's routing: ("wire", layer, width, shape, x0, y0, x1, y1, extension),
    ("via", layer, via, shape, x, y) and ("rect", layer, shape, x0, y0, x1, y1), in database units."""
    shapes = []
    tokens = [(point, word) for point, word in TOKEN.findall(statement)]
    index, routed = 0, False
    layer = width = shape = last = None
    virtual = False

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    while index < len(tokens):
        point, word = take()
        if word == "+":
            _, keyword = take()
            if keyword in ROUTING:
                if keyword == "SHIELD":
                    take()
                routed = True
                layer, width, shape, last = None, 0, "", None
                _, layer = take()
            elif keyword in NET_ATTRIBUTES:
                routed = False
            elif not routed:
                continue
            elif keyword == "SHAPE":
                shape = take()[1]
            elif keyword in ("STYLE", "MASK"):
                take()
            elif keyword == "TAPERRULE":
                take()
            elif keyword not in ("TAPER",):
                raise ValueError(f"unread keyword + {keyword} in {statement[:80]}")
            continue
        if not routed:
            continue
        if word == "NEW":
            layer, width, shape, last = take()[1], 0, "", None
            continue
        if word.isdigit() and last is None and special and width == 0:
            width = int(word)
            continue
        if word in ("TAPER",):
            continue
        if word in ("MASK", "STYLE", "TAPERRULE"):
            take()
            continue
        if word == "VIRTUAL":
            virtual = True
            continue
        if word == "RECT":
            values = [int(v) for v in take()[0].split()]
            if last is None or len(values) != 4:
                raise ValueError(f"unread RECT in {statement[:80]}")
            shapes.append(("rect", layer, shape, last[0] + values[0], last[1] + values[1],
                           last[0] + values[2], last[1] + values[3]))
            continue
        if point:
            values = point.split()
            if len(values) not in (2, 3):
                raise ValueError(f"unread point ({point}) in {statement[:80]}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else None
            if last is not None and not virtual:
                start, end = sorted([last, (x, y)])
                shapes.append(("wire", layer, width, shape, *start, *end, extension))
            last, virtual = (x, y), False
            continue
        if word in ORIENTATIONS and shapes and shapes[-1][0] == "via" and len(shapes[-1]) == 6:
            shapes[-1] = (*shapes[-1], word)
            continue
        if last is None or word == "DO":
            raise ValueError(f"unread word {word} in {statement[:80]}")
        shapes.append(("via", layer, word, shape, *last))
    return shapes


def read_sites(lef_paths):
    """SIZE of every SITE in the LEFs, in um. A macro's own SITE line ends in a semicolon."""
    sites = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) == 2 and words[0] == "SITE" and ";" not in line:
                name = words[1]
            elif name and words and words[0] == "SIZE":
                sites[name] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    return sites


def read_layer_widths(lef_paths):
    """Default WIDTH of every routing layer in the LEFs, in um."""
    widths = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) == 2 and words[0] == "LAYER":
                name = words[1]
            elif name and len(words) == 2 and words[0] == "WIDTH" and name not in widths:
                widths[name] = float(words[1])
            elif name and words == ["END", name]:
                name = None
    return widths


def read_via_layers(lef_paths):
    """Layers of every fixed via in the LEFs. The kit's LEF spells the keyword Via."""
    vias = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0].upper() == "VIA" and name is None:
                name = words[1]
                vias[name] = set()
            elif name and len(words) >= 2 and words[0] == "LAYER":
                vias[name].add(words[1])
            elif name and words == ["END", name]:
                name = None
    return vias
