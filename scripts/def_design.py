import os
import re
from dataclasses import dataclass, field
from pathlib import Path

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# LEF
@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    directions: dict = field(default_factory=dict)
    uses: dict = field(default_factory=dict)

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_macro(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_standard_cell(self):
        if not self.kind.startswith("CORE") or PHYSICAL_ONLY.match(self.name):
            return False
        return self.kind not in ("CORE WELLTAP", "CORE SPACER")

    def inputs(self):
        return [pin for pin, direction in self.directions.items()
                if direction == "INPUT" and self.uses.get(pin, "SIGNAL") in ("SIGNAL", "CLOCK")]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "OUTPUT"]


class Library(dict):
    """Masters by name, and the sites as masters of their own."""

    def __init__(self):
        super().__init__()
        self.sites = {}


def read_lefs(paths=None):
    if paths is None:
        paths = os.environ.get("CELL_LEFS", "").split()
    if not paths:
        raise SystemExit("def_design: no cell LEF given (CELL_LEFS)")
    masters = Library()
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif words[0] == "SITE" and master is None:
                master = Master(words[1], "SITE")
                masters.sites[master.name] = master
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                master.directions[pin] = words[1]
            elif pin is not None and words[0] == "USE":
                master.uses[pin] = words[1]
    return masters


# DEF
@dataclass
class Component:
    name: str
    master: str
    x: int = 0
    y: int = 0
    status: str = ""
    orient: str = "N"


@dataclass
class Design:
    path: str
    dbu: int = 1000
    die: tuple = (0, 0, 0, 0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    pin_nets: dict = field(default_factory=dict)
    placement_blockages: list = field(default_factory=list)
    pin_of: dict = field(default_factory=dict)

    def um(self, value):
        return value / self.dbu

    def net_of(self, instance, pin):
        return self.pin_of.get((instance, pin))


def statements(lines):
    """Yields each statement of a section as a list of words."""
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                if words:
                    yield words
                words = []
            elif word.endswith(";") and not word.startswith("("):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


def read_def(path):
    design = Design(str(path))
    section = None
    body = []
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if section:
                if stripped.startswith(f"END {section}"):
                    parse_section(design, section, body)
                    section = None
                    body = []
                else:
                    body.append(line)
                continue
            words = stripped.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "UNITS":
                design.dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design.die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO count BY 1 STEP step 0
                design.rows.append({"name": words[1], "site": words[2], "x": int(words[3]), "y": int(words[4]),
                                    "count": int(words[7]) * int(words[9]), "step": int(words[11])})
    return design


def parse_section(design, section, lines):
    if section == "COMPONENTS":
        for words in statements(lines):
            if words[0] != "-":
                continue
            component = Component(words[1], words[2])
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    component.status = word
                    component.x = int(words[index + 2])
                    component.y = int(words[index + 3])
                    component.orient = words[index + 5]
            design.components[component.name] = component
    elif section == "NETS":
        for words in statements(lines):
            if words[0] != "-":
                continue
            name = words[1]
            connections = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                instance, pin = words[index + 1], words[index + 2]
                connections.append((instance, pin))
                if instance == "PIN":
                    design.pin_nets[pin] = name
                else:
                    design.pin_of[(instance, pin)] = name
                index += 4
            design.nets[name] = connections
    elif section == "BLOCKAGES":
        for words in statements(lines):
            if len(words) > 1 and words[0] == "-" and words[1] == "PLACEMENT":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                for start in range(0, len(numbers) - 3, 4):
                    design.placement_blockages.append(tuple(numbers[start:start + 4]))


def footprint(design, masters, component):
    """Lower-left and upper-right corners in database units."""
    master = masters[component.master]
    width = round(master.width * design.dbu)
    height = round(master.height * design.dbu)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height
