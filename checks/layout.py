import glob
import os
import re

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
KIT_LEFS = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef"))) + [
    os.path.join(PLATFORM, "lef", "fakeram_256x128.lef"),
    os.path.join(PLATFORM, "lef", "fakeram7_64x28.lef"),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")


class Unreadable(Exception):
    pass


class Verdicts:
    def __init__(self):
        self.failed = 0

    def figure(self, ok, name, where, value, limit):
        print(f"{'PASS' if ok else 'FAIL'} {name} {where} {value} limit {limit}")
        if not ok:
            self.failed += 1

    def fail(self, text):
        print(f"FAIL {text}")
        self.failed += 1


def lef_masters(paths):
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise Unreadable(f"no LEF {path}")
        name = None
        size = None
        kind = None
        depth = 0
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name, size, kind, depth = words[1], None, None, 0
                elif name is None:
                    continue
                elif words[0] in ("PIN", "OBS"):
                    depth += 1
                elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                    if size is None:
                        raise Unreadable(f"macro {name} without a size in {path}")
                    masters[name] = (size[0], size[1], kind)
                    name = None
                elif words[0] == "END" and depth and len(words) >= 2:
                    depth -= 1
                elif depth == 0 and words[0] == "CLASS":
                    kind = " ".join(w for w in words[1:] if w != ";")
                elif depth == 0 and words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
    return masters


def read_def(path):
    if not os.path.exists(path):
        raise Unreadable(f"no DEF {path}")
    design = {"units": None, "die": None, "rows": [], "components": [], "unplaced": []}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    row = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
    section = None
    with open(path) as text:
        for line in text:
            if section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                found = component.match(line)
                if found:
                    name, master, _, x, y, orient = found.groups()
                    design["components"].append((name, master, int(x), int(y), orient))
                elif line.lstrip().startswith("-"):
                    design["unplaced"].append(line.split()[1])
            elif line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                design["die"] = [int(n) for n in re.findall(r"-?\d+", line)][:4]
            elif line.startswith("ROW "):
                found = row.match(line)
                if not found:
                    raise Unreadable(f"unparsed row in {path}: {line.strip()}")
                design["rows"].append(tuple(int(v) for v in found.groups()[1:]))
            elif line.startswith("COMPONENTS"):
                section = "components"
    if design["units"] is None or design["die"] is None or not design["components"]:
        raise Unreadable(f"{path} lacks units, die area or components")
    return design


def box(component, masters, units):
    _, master, x, y, orient = component
    width, height, _ = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def row_boxes(design, site_height):
    units = design["units"]
    boxes = []
    for x, y, across, up, step_x, step_y in design["rows"]:
        width = across * step_x / units if across > 1 else step_x / units
        height = up * step_y / units if up > 1 else site_height
        boxes.append((x / units, y / units, x / units + width, y / units + height))
    return boxes


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def union_area(boxes):
    xs = sorted({v for b in boxes for v in (b[0], b[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area
