#!/usr/bin/env python3

import argparse
import bisect
import hashlib
import json
import math
import multiprocessing
import os
import pathlib
import re
import subprocess
import sys
import time

import klayout.db as db
import numpy as np

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "scripts"))
from check_placed import read_settings  # noqa: E402

WINDOW_UM = 10.0
MARGIN_UM = 0.6
TAP_UM = 0.5  # largest stray cluster allowed outside a window file's margin
STRAY_SHAPES = 1000
TOLERANCE_UM = 0.001
EXAMPLES = 10
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
QUIET_OPTIONS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1, "FREQUENCY": 1,
                 "SHIELDNET": 1, "XTALK": 1, "FIXEDBUMP": 0, "PROPERTY": 2}
ORIENTS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
WINDOWS_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def fail(message):
    raise SystemExit(f"FAIL drc windows: {message}")


def some(items):
    items = list(items)
    return " ".join(items[:EXAMPLES]) + (f" and {len(items) - EXAMPLES} more" if len(items) > EXAMPLES else "")


def moved(box, orient, x, y):
    corners = [ORIENTS[orient](px, py) for px in (box[0], box[2]) for py in (box[1], box[3])]
    xs, ys = [corner[0] for corner in corners], [corner[1] for corner in corners]
    return (min(xs) + x, min(ys) + y, max(xs) + x, max(ys) + y)


def generated_via(values, scale):
    """Layer boxes of a via given by a via rule's cut size, spacing, enclosures and rows and columns."""
    try:
        bottom, cut, top = values["LAYERS"]
        width, height = (float(value) * scale for value in values["CUTSIZE"])
        across, up = (float(value) * scale for value in values["CUTSPACING"])
        enclosure = [float(value) * scale for value in values["ENCLOSURE"]]
        rows, columns = (int(value) for value in values.get("ROWCOL", (1, 1)))
        origin = [float(value) * scale for value in values.get("ORIGIN", (0, 0))]
        offset = [float(value) * scale for value in values.get("OFFSET", (0, 0, 0, 0))]
    except (KeyError, ValueError) as error:
        raise ValueError(f"generated via without {error}")
    half_x = (columns * width + (columns - 1) * across) / 2
    half_y = (rows * height + (rows - 1) * up) / 2
    cuts = (origin[0] - half_x, origin[1] - half_y, origin[0] + half_x, origin[1] + half_y)

    def enclosed(x_in, y_in, x_off, y_off):
        return (cuts[0] - x_in + x_off, cuts[1] - y_in + y_off, cuts[2] + x_in + x_off, cuts[3] + y_in + y_off)

    return {cut: [cuts], bottom: [enclosed(*enclosure[:2], *offset[:2])], top: [enclosed(*enclosure[2:], *offset[2:])]}


# TECHNOLOGY LEF
def lef_tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(error)
    # Quoted properties hold statements of their own, with semicolons.
    return re.sub(r'"[^"]*"|#[^\n]*', " ", text).replace(";", " ; ").split()


def block_end(tokens, start, name, path):
    for index in range(start, len(tokens) - 1):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
    fail(f"no END {name} in {path}")


def statements(tokens):
    found, current = [], []
    for token in tokens:
        if token == ";":
            if current:
                found.append(current)
            current = []
        else:
            current.append(token)
    return found


def via_shapes(body, path, name):
    """Layer boxes in microns of a LEF via, fixed or generated."""
    shapes, layer, values = {}, None, {}
    for words in statements(body):
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            numbers = words[3:] if words[1] == "MASK" else words[1:]
            try:
                xs, ys = [float(value) for value in numbers[0::2]], [float(value) for value in numbers[1::2]]
            except ValueError:
                fail(f"unread shape of via {name} in {path}: {' '.join(words)}")
            if layer is None or len(xs) != len(ys) or len(xs) < 2:
                fail(f"unread shape of via {name} in {path}: {' '.join(words)}")
            shapes.setdefault(layer, []).append((min(xs), min(ys), max(xs), max(ys)))
        elif words[0] in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            values[words[0]] = words[1:]
    if values:
        try:
            return generated_via(values, 1.0)
        except ValueError as error:
            fail(f"via {name} in {path}: {error}")
    return shapes


def read_lefs(paths):
    layers, vias, rules = {}, {}, {}
    for path in paths:
        tokens = lef_tokens(path)
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word == "END" and index + 1 < len(tokens) and tokens[index + 1] == "LIBRARY":
                break
            if word in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "MACRO", "SITE"):
                name = tokens[index + 1]
                end = block_end(tokens, index + 2, name, path)
                body = tokens[index + 2:end]
                index = end + 2
                if word == "LAYER":
                    words = statements(body)
                    kind = next((line[1] for line in words if line[0] == "TYPE"), None)
                    width = next((float(line[1]) for line in words if line[0] == "WIDTH" and len(line) == 2), None)
                    layers[name] = {"type": kind, "width": width}
                elif word == "VIA":
                    vias[name] = via_shapes(body[1:] if body[:1] and body[0].upper() == "DEFAULT" else body, path, name)
                elif word == "NONDEFAULTRULE":
                    rules[name] = lef_rule(body, path)
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE", "CORRECTIONTABLE"):
                index = block_end(tokens, index + 1, word, path) + 2
            else:
                while index < len(tokens) and tokens[index] != ";":
                    index += 1
                index += 1
    return layers, vias, rules


def lef_rule(body, path):
    """Width and wire extension in microns by layer of a LEF non-default rule."""
    widths, index = {}, 0
    while index < len(body):
        if body[index] in ("LAYER", "VIA", "SPACING") and index + 2 < len(body) and body[index + 2] != ";":
            name = body[index + 1]
            end = block_end(body, index + 2, name, path)
            if body[index] == "LAYER":
                words = {line[0]: line[1:] for line in statements(body[index + 2:end])}
                width = float(words["WIDTH"][0]) if "WIDTH" in words else None
                extension = float(words["WIREEXTENSION"][0]) if "WIREEXTENSION" in words else None
                widths[name] = (width, extension)
            index = end + 2
        else:
            index += 1
    return widths


# ROUTED DEF
def section(text, name, path, required=True):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    if not start:
        if required:
            fail(f"no {name} section in {path}")
        return []
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        fail(f"no END {name} in {path}")
    items = [item.strip() for item in text[start.end():end].split(";")]
    items = [item for item in items if item]
    if len(items) != int(start.group(1)):
        fail(f"{len(items)} {name} read in {path}, which declares {start.group(1)}")
    return items


def read_layout(path, wanted):
    try:
        text = open(path).read()
    except OSError as error:
        fail(error)
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"no units or rectangular die area in {path}")
    scale = 1 / int(units.group(1))
    die = tuple(int(value) * scale for value in die.groups())

    vias = {}
    for item in section(text, "VIAS", path, required=False):
        tokens = re.sub(r"\+ MASK \d+", " ", item).replace("(", " ( ").replace(")", " ) ").split()
        name, values, shapes = tokens[1], {}, {}
        for option in " ".join(tokens[2:]).split("+")[1:]:
            words = option.split()
            if words and words[0] in ("RECT", "POLYGON"):
                numbers = [value for value in words[2:] if value not in ("(", ")")]
                try:
                    xs, ys = [int(value) * scale for value in numbers[0::2]], [int(value) * scale for value in numbers[1::2]]
                except ValueError:
                    fail(f"unread shape of via {name} in {path}: {option.strip()}")
                if len(xs) != len(ys) or len(xs) < 2:
                    fail(f"unread shape of via {name} in {path}: {option.strip()}")
                shapes.setdefault(words[1], []).append((min(xs), min(ys), max(xs), max(ys)))
            elif words:
                values[words[0]] = words[1:]
        if "VIARULE" in values:
            try:
                shapes = generated_via(values, scale)
            except ValueError as error:
                fail(f"via {name} in {path}: {error}")
        vias[name] = shapes

    rules = {}
    for item in section(text, "NONDEFAULTRULES", path, required=False):
        words = item.split()
        layers = {}
        for option in " ".join(words[2:]).split("+")[1:]:
            option = option.split()
            if option and option[0] == "LAYER":
                values = dict(zip(option[2::2], option[3::2]))
                layers[option[1]] = (int(values["WIDTH"]) * scale if "WIDTH" in values else None,
                                     int(values["WIREEXT"]) * scale if "WIREEXT" in values else None)
        rules[words[1]] = layers

    # A listed name may leave out the DEF's escapes (gen_lane[1] for gen_lane\[1\]).
    nets = {}
    for item in section(text, "NETS", path) if wanted else []:
        words = item.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            fail(f"unread net in {path}: {item[:120]}")
        if words[1] in wanted or words[1].replace("\\", "") in wanted:
            nets[words[1]] = item
    return {"scale": scale, "die": die, "vias": vias, "rules": rules, "nets": nets}


def net_shapes(name, item, layout, layers, vias, rules):
    """Boxes in microns of a net's regular wiring: wires with their width and extensions, vias and patches."""
    scale = layout["scale"]

    def bad(message):
        fail(f"net {name}: {message}")

    tokens = item.replace("(", " ( ").replace(")", " ) ").split()[2:]
    index = 0
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        index = close + 1
    rule, wiring = None, []
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            bad(f"unread word {tokens[index]!r} in its options")
        option = tokens[index + 1]
        end = index + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        words = tokens[index + 2:end]
        if option in WIRING:
            wiring.append(words)
        elif option == "NONDEFAULTRULE" and len(words) == 1:
            rule = words[0]
        elif option in QUIET_OPTIONS and len(words) >= QUIET_OPTIONS[option]:
            pass
        else:
            bad(f"option + {option} {' '.join(words[:8])} is not read")
        index = end
    if not wiring:
        bad("no wiring")
    if rule is not None and rule not in layout["rules"] and rule not in rules:
        bad(f"non-default rule {rule} is defined in neither the DEF nor the LEF")

    def sizes(layer, taper):
        rule_layers = {} if taper or rule is None else layout["rules"].get(rule, rules.get(rule, {}))
        width, extension = rule_layers.get(layer, (None, None))
        if width is None:
            width = layers.get(layer, {}).get("width")
        if width is None:
            bad(f"layer {layer} has no width in the LEF")
        return width, width / 2 if extension is None else extension

    def via_geometry(via):
        if via in layout["vias"]:
            return layout["vias"][via]
        if via in vias:
            return vias[via]
        return None

    shapes = []
    for words in wiring:
        paths, current = [], []
        for word in words:
            if word == "NEW":
                paths.append(current)
                current = []
            else:
                current.append(word)
        paths.append(current)
        for path in paths:
            if not path or path[0] not in layers:
                bad(f"path on unknown layer: {' '.join(path[:6])}")
            layer, at, taper = path[0], 1, False
            if at < len(path) and path[at] == "TAPER":
                taper, at = True, at + 1
            elif at < len(path) and path[at] == "TAPERRULE":
                bad(f"TAPERRULE {path[at + 1]} is not read")
            if at < len(path) and path[at] == "STYLE":
                bad(f"STYLE {path[at + 1]} is not read")
            point = None
            while at < len(path):
                word = path[at]
                if word == "MASK":
                    at += 2
                    continue
                if word == "(":
                    close = path.index(")", at)
                    values = path[at + 1:close]
                    at = close + 1
                    if len(values) not in (2, 3) or (point is None and "*" in values[:2]):
                        bad(f"unread point ( {' '.join(values)} ) on {layer}")
                    try:
                        x = point[0] if values[0] == "*" else int(values[0]) * scale
                        y = point[1] if values[1] == "*" else int(values[1]) * scale
                        extension = int(values[2]) * scale if len(values) == 3 else None
                    except ValueError:
                        bad(f"unread point ( {' '.join(values)} ) on {layer}")
                    if point is not None:
                        width, default = sizes(layer, taper)
                        start = default if point[2] is None else point[2]
                        stop = default if extension is None else extension
                        (x1, y1), (x2, y2) = sorted([(point[0], point[1]), (x, y)])
                        if x1 != x2 and y1 != y2:
                            bad(f"diagonal wire on {layer} from ({point[0]:g}, {point[1]:g}) to ({x:g}, {y:g})")
                        first, last = (start, stop) if (point[0], point[1]) <= (x, y) else (stop, start)
                        if y1 == y2:
                            shapes.append((layer, x1 - first, y1 - width / 2, x2 + last, y2 + width / 2))
                        else:
                            shapes.append((layer, x1 - width / 2, y1 - first, x2 + width / 2, y2 + last))
                    point = (x, y, extension)
                elif word == "RECT":
                    if point is None or path[at + 1] != "(" or path[at + 6] != ")":
                        bad(f"unread patch on {layer}: {' '.join(path[at:at + 7])}")
                    try:
                        dx1, dy1, dx2, dy2 = (int(value) * scale for value in path[at + 2:at + 6])
                    except ValueError:
                        bad(f"unread patch on {layer}: {' '.join(path[at:at + 7])}")
                    shapes.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                    at += 7
                elif word == "VIRTUAL":
                    if path[at + 1] != "(" or path[at + 4] != ")" or point is None:
                        bad(f"unread virtual point on {layer}")
                    x = point[0] if path[at + 2] == "*" else int(path[at + 2]) * scale
                    y = point[1] if path[at + 3] == "*" else int(path[at + 3]) * scale
                    point = (x, y, None)
                    at += 5
                else:
                    geometry = via_geometry(word)
                    if geometry is None:
                        bad(f"unknown word or via {word!r} on {layer}")
                    if point is None:
                        bad(f"via {word} without a point")
                    at += 1
                    orient = "N"
                    if at < len(path) and path[at] in ORIENTS:
                        orient, at = path[at], at + 1
                    for via_layer, boxes in geometry.items():
                        shapes += [(via_layer, *moved(box, orient, point[0], point[1])) for box in boxes]
                    routing = [via_layer for via_layer in geometry if layers.get(via_layer, {}).get("type") == "ROUTING"]
                    if layer not in routing or len(routing) != 2:
                        bad(f"via {word} does not join {layer} to another routing layer")
                    layer = routing[1] if routing[0] == layer else routing[0]
                    point = (point[0], point[1], None)
    if not shapes:
        bad("wiring without any wire, via or patch")
    return shapes


# WINDOW GRID
# The die is split evenly into the fewest windows no wider than the size, so the windows of a
# 209.358 um die are 9.969 um wide and do not sit on a 10 um grid from the origin.
class Grid:
    def __init__(self, die, size):
        self.die = die
        width, height = die[2] - die[0], die[3] - die[1]
        self.columns, self.rows = (math.ceil(extent / size - 1e-9) for extent in (width, height))
        self.xs = [die[0] + width * index / self.columns for index in range(self.columns + 1)]
        self.ys = [die[1] + height * index / self.rows for index in range(self.rows + 1)]

    def box(self, window):
        column, row = window
        return (self.xs[column], self.ys[row], self.xs[column + 1], self.ys[row + 1])

    def touched(self, box):
        """Windows whose closed box meets a closed box, or None when it lies off the die."""
        x1, y1, x2, y2 = box
        if x2 < self.xs[0] or x1 > self.xs[-1] or y2 < self.ys[0] or y1 > self.ys[-1]:
            return None
        first_x = max(0, bisect.bisect_left(self.xs, x1) - 1)
        last_x = min(self.columns - 1, bisect.bisect_right(self.xs, x2) - 1)
        first_y = max(0, bisect.bisect_left(self.ys, y1) - 1)
        last_y = min(self.rows - 1, bisect.bisect_right(self.ys, y2) - 1)
        return [(column, row) for column in range(first_x, last_x + 1) for row in range(first_y, last_y + 1)]


# WINDOW FILES
def file_window(path, grid, margin):
    """The grid window that a window file was cut for, and how close its shapes come to the cut's edges.

    A window file holds every shape that touches the window grown by the margin, whole, and the tap cell
    nearest the window, wherever that lies. So the window is the one grid window whose grown box every
    shape touches, apart from one cluster no larger than a tap.
    """
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    layout.flatten(tops[0].cell_index(), -1, True)
    boxes = [(box.left, box.bottom, box.right, box.top) for index in layout.layer_indexes()
             for box in (shape.bbox() for shape in tops[0].shapes(index).each())]
    if not boxes:
        fail(f"{path} holds no shapes")
    left, bottom, right, top = (np.array(boxes, dtype=float) * layout.dbu).T
    low_x = np.array(grid.xs[:-1]) - margin - TOLERANCE_UM
    high_x = np.array(grid.xs[1:]) + margin + TOLERANCE_UM
    low_y = np.array(grid.ys[:-1]) - margin - TOLERANCE_UM
    high_y = np.array(grid.ys[1:]) + margin + TOLERANCE_UM
    away_x = (right[None, :] < low_x[:, None]) | (left[None, :] > high_x[:, None])
    away_y = (top[None, :] < low_y[:, None]) | (bottom[None, :] > high_y[:, None])
    count_x, count_y = away_x.sum(axis=1), away_y.sum(axis=1)
    fits = []
    for column in range(grid.columns):
        for row in range(grid.rows):
            if count_x[column] > STRAY_SHAPES or count_y[row] > STRAY_SHAPES:
                continue
            away = away_x[column] | away_y[row]
            if away.any() and max(right[away].max() - left[away].min(), top[away].max() - bottom[away].min()) > TAP_UM:
                continue
            fits.append((column, row, away))
    if len(fits) != 1:
        found = " ".join(f"{column},{row}" for column, row, _ in fits) or "none"
        fail(f"{path} maps to {len(fits)} grid windows, not one (found: {found})")
    column, row, away = fits[0]
    inside = ~away
    x1, y1, x2, y2 = grid.box((column, row))
    zone = (max(x1 - margin, grid.die[0]), max(y1 - margin, grid.die[1]),
            min(x2 + margin, grid.die[2]), min(y2 + margin, grid.die[3]))
    gap = max(right[inside].min() - zone[0], top[inside].min() - zone[1],
              zone[2] - left[inside].max(), zone[3] - bottom[inside].max(), 0.0)
    return (column, row), gap, int(away.sum())


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def read_draw(label, folder, grid, margin):
    folder = pathlib.Path(folder)
    report_path = folder.parent / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        fail(f"draw {label}: {error}")
    check = report.get("checks", {}).get("drc")
    if not check or not any(item["name"] == "deck" for item in check.get("items", [])):
        fail(f"draw {label}: {report_path} has no drc check that ran the deck")
    # Only rules that the report fails as rule/NAME are judged. Markers of the other rules are those
    # that stock blocks break too, which the report counts apart.
    judged = {item["name"][len("rule/"):] for item in check["items"] if item["name"].startswith("rule/")}
    broken = [item["name"] for item in check["items"]
              if not item["name"].startswith("rule/") and item.get("status") != "pass"]
    figures = check.get("figures", {})
    if "drc_violations" not in figures or "drc_stock_markers" not in figures:
        fail(f"draw {label}: {report_path} has no drc marker figures")

    # WINDOW FILES
    numbers = sorted(int(match.group(1)) for match in (re.fullmatch(r"window(\d+)\.gds", item.name)
                                                        for item in folder.glob("window*.gds")) if match)
    if not numbers or numbers != list(range(len(numbers))):
        fail(f"draw {label}: window files in {folder} are not numbered 0 to N-1 ({len(numbers)} found)")
    noted = [WINDOWS_NOTE.search(note) for note in check.get("notes", [])]
    noted = next((match for match in noted if match), None)
    if noted and (int(noted.group(1)) != len(numbers) or int(noted.group(2)) != grid.columns * grid.rows):
        fail(f"draw {label}: the report says the deck ran on {noted.group(1)} of {noted.group(2)} windows, "
             f"against {len(numbers)} files and a grid of {grid.columns * grid.rows}")
    if not noted and len(numbers) != grid.columns * grid.rows:
        fail(f"draw {label}: {len(numbers)} window files and no note of a sample, for a grid of {grid.columns * grid.rows}")
    windows, gaps, strays = {}, [], []
    for number in numbers:
        log = folder / f"window{number}.log"
        if not (folder / f"window{number}.lyrdb").is_file() or not log.is_file() or "DECK FINISHED" not in log.read_text():
            fail(f"draw {label}: the deck did not finish on window{number}.gds")
        window, gap, stray = file_window(folder / f"window{number}.gds", grid, margin)
        if window in windows.values():
            fail(f"draw {label}: window{number}.gds maps to {window[0]},{window[1]} like another file")
        windows[number] = window
        gaps.append(gap)
        strays.append(stray)

    # MARKERS
    markers = []
    try:
        lines = (folder / "violations.txt").read_text().splitlines()
    except OSError as error:
        fail(f"draw {label}: {error}")
    for line in lines:
        words = line.split()
        try:
            if len(words) != 5:
                raise ValueError
            markers.append((words[0], *(float(value) for value in words[1:])))
        except ValueError:
            fail(f"draw {label}: unread line in violations.txt: {line[:120]}")
    flagged = np.array([rule in judged for rule, *_ in markers], dtype=bool)
    boxes = np.array([box for _, *box in markers], dtype=float).reshape(-1, 4)
    if flagged.sum() != figures["drc_violations"]["value"] or (~flagged).sum() != figures["drc_stock_markers"]["value"]:
        fail(f"draw {label}: violations.txt holds {flagged.sum()} judged and {(~flagged).sum()} stock markers, the report "
             f"{figures['drc_violations']['value']} and {figures['drc_stock_markers']['value']}")
    layouts = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith((".def", ".gds"))}
    return {
        "label": label, "folder": folder, "windows": windows, "checked": set(windows.values()), "boxes": boxes,
        "flagged": flagged, "layers": np.array([rule.split(".")[0] for rule, *_ in markers]), "inputs": layouts,
        "rules": np.array([rule for rule, *_ in markers]),
        "gap": max(gaps), "strays": max(strays), "name": report.get("name", "?"), "status": check.get("status", "?"),
        "broken": broken,
    }


def read_draw_quietly(arguments):
    """read_draw for a pool worker, which must hand a failure back rather than exit."""
    try:
        return read_draw(*arguments)
    except SystemExit as error:
        return str(error)


def read_draws(draws, grid, margin, jobs):
    work = [(label, path, grid, margin) for label, path in draws]
    if jobs > 1 and len(work) > 1:
        with multiprocessing.Pool(min(jobs, len(work))) as pool:
            read = pool.map(read_draw_quietly, work, chunksize=1)
    else:
        read = [read_draw_quietly(item) for item in work]
    for item in read:
        if isinstance(item, str):
            raise SystemExit(item)
    return read


def markers_in(draw, box):
    boxes = draw["boxes"]
    hit = (boxes[:, 2] >= box[0]) & (boxes[:, 0] <= box[2]) & (boxes[:, 3] >= box[1]) & (boxes[:, 1] <= box[3])
    return hit


def stock_on_shapes(draw, chosen, shapes):
    """Markers that meet a shape on the layer that their rule is named after (M2.S.1, V5.M6.AUX.2)."""
    count = 0
    for layer in set(draw["layers"][chosen]):
        boxes = draw["boxes"][chosen & (draw["layers"] == layer)]
        on_layer = np.array([shape[1:] for shape in shapes if shape[0] == layer]).reshape(-1, 4)
        meets = ((boxes[:, None, 2] >= on_layer[None, :, 0]) & (boxes[:, None, 0] <= on_layer[None, :, 2])
                 & (boxes[:, None, 3] >= on_layer[None, :, 1]) & (boxes[:, None, 1] <= on_layer[None, :, 3]))
        count += int(meets.any(axis=1).sum())
    return count


def read_net_list(path):
    names = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(error)
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if len(words) > 1:
            fail(f"{path} line {number}: one net name a line, not {line.strip()!r}")
        if words and words[0] not in names:
            names.append(words[0])
    if not names:
        fail(f"no nets listed in {path}")
    return names


def box_text(box):
    return " ".join(f"{value:.3f}" for value in box)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("draws", nargs="+", metavar="LABEL=PATH", help="a sign-off drc folder and its label")
    parser.add_argument("--def", dest="layout", help="routed DEF")
    parser.add_argument("--nets", help="file of changed nets, one a line")
    parser.add_argument("--window", type=float, default=WINDOW_UM, help="largest window side in um; the die is split evenly")
    parser.add_argument("--margin", type=float, default=MARGIN_UM, help="margin around a window that its file holds, in um")
    parser.add_argument("--die", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"), help="die in um, with --draws-only")
    parser.add_argument("--lef", action="append", help="LEF with layers and vias (default: the flow's technology LEF)")
    parser.add_argument("--settings", default=os.environ.get("FLOW_SETTINGS", str(REPOSITORY / "flow/settings.tcl")),
                        help="flow settings that name the technology LEF")
    parser.add_argument("--table", help="TSV to write; the summary goes beside it as .txt")
    parser.add_argument("--draws-only", action="store_true", help="only list the windows each folder checked")
    parser.add_argument("--whole-die", action="store_true", help="every window of the die must be checked")
    parser.add_argument("--run-name", help="name that every draw's report must carry")
    parser.add_argument("--compare", help="committed table that the written one must equal, with --whole-die")
    parser.add_argument("--jobs", type=int, default=1, help="draws read at once")
    arguments = parser.parse_args()
    started = time.monotonic()

    draws = []
    for word in arguments.draws:
        label, _, path = word.partition("=")
        if not label or not path:
            parser.error(f"a drc folder is given as LABEL=PATH, not {word}")
        if not pathlib.Path(path).is_dir():
            fail(f"draw {label}: no folder {path}")
        if label in (draw[0] for draw in draws):
            parser.error(f"label {label} is given twice")
        draws.append((label, path))
    if arguments.whole_die and (not arguments.layout or arguments.nets or arguments.draws_only):
        parser.error("--whole-die needs --def, and takes neither --nets nor --draws-only")
    if arguments.compare and not (arguments.whole_die and arguments.table):
        parser.error("--compare goes with --whole-die and --table")
    if not arguments.draws_only and not arguments.whole_die and (not arguments.layout or not arguments.nets):
        parser.error("--def and --nets are needed unless --draws-only or --whole-die")
    if arguments.draws_only and not arguments.layout and not arguments.die:
        parser.error("--draws-only needs --def or --die for the grid")
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    # LAYOUT AND NETS
    if arguments.layout:
        names = read_net_list(arguments.nets) if arguments.nets and not arguments.draws_only else []
        layout = read_layout(arguments.layout, set(names))
        die = layout["die"]
    else:
        names, die = [], tuple(arguments.die)
    grid = Grid(die, arguments.window)
    say(f"die {box_text(die)} um, {grid.columns} x {grid.rows} = {grid.columns * grid.rows} windows of "
        f"{grid.xs[1] - grid.xs[0]:.4f} x {grid.ys[1] - grid.ys[0]:.4f} um (window size {arguments.window:g} um)")

    touched = {}
    shapes_of = {}
    if names:
        lefs = arguments.lef
        if not lefs:
            if not pathlib.Path(arguments.settings).is_file():
                fail(f"no flow settings {arguments.settings} to name the technology LEF (or give --lef)")
            try:
                lefs = [read_settings(arguments.settings, ["tech_lef"])["tech_lef"]]
            except (subprocess.CalledProcessError, SystemExit) as error:
                fail(f"no technology LEF from {arguments.settings}: {error}")
        layers, vias, rules = read_lefs(lefs)
        for name in names:
            spelled = [found for found in layout["nets"] if found == name or found.replace("\\", "") == name]
            if name in spelled:
                spelled = [name]
            if len(spelled) != 1:
                fail(f"net {name} is {'not in' if not spelled else 'ambiguous in'} {arguments.layout}")
            found = spelled[0]
            try:
                shapes = net_shapes(found, layout["nets"][found], layout, layers, vias, rules)
            except (ValueError, IndexError):
                fail(f"net {found}: unread wiring")
            shapes_of[found] = shapes
            for shape in shapes:
                windows = grid.touched(shape[1:])
                if windows is None:
                    fail(f"net {found}: {shape[0]} shape {box_text(shape[1:])} lies off the die")
                for window in windows:
                    touched.setdefault(window, set()).add(found)
        digest = sha256(arguments.layout)
        say(f"{len(names)} nets of {arguments.nets} in {arguments.layout} (sha256 {digest[:12]}): "
            f"{sum(map(len, shapes_of.values()))} wire, via and patch shapes touch {len(touched)} windows")

    # DRAWS
    read = read_draws(draws, grid, arguments.margin, arguments.jobs)
    say("draws:")
    for draw in read:
        layouts = ", ".join(f"{name} {digest[:12]}" for name, digest in sorted(draw["inputs"].items()))
        say(f"    {draw['label']:<10} {len(draw['checked'])} windows, {int(draw['flagged'].sum())} judged and "
            f"{int((~draw['flagged']).sum())} stock markers, drc {draw['status']}, shapes within {draw['gap']:.3f} um "
            f"of every cut edge, at most {draw['strays']} stray tap shapes; {draw['folder']}")
        say(f"    {'':<10} run {draw['name']} on {layouts}")
    if arguments.whole_die:
        digest = sha256(arguments.layout)
        return whole_die(arguments, grid, read, digest, say, lines, started)

    # A draw counts only if its report lists this DEF's SHA-256 among its inputs.
    unrelated = []
    if arguments.layout and not arguments.draws_only:
        unrelated = [draw["label"] for draw in read if digest not in draw["inputs"].values()]

    # DRAWS ONLY
    if arguments.draws_only:
        rows = []
        for draw in read:
            say(f"{draw['label']}: windows checked (file, column,row, box in um, judged and stock markers)")
            for number, window in sorted(draw["windows"].items(), key=lambda item: (item[1][1], item[1][0])):
                box = grid.box(window)
                hit = markers_in(draw, box)
                judged, stock = int((hit & draw["flagged"]).sum()), int((hit & ~draw["flagged"]).sum())
                say(f"    window{number:<4} {window[0]:>2},{window[1]:<2}  {box_text(box)}  {judged} {stock}")
                rows.append([draw["label"], f"window{number}", window[0], window[1], *[f"{value:.3f}" for value in box],
                             judged, stock])
        if arguments.table:
            write_table(arguments.table, ["draw", "file", "column", "row", "x1_um", "y1_um", "x2_um", "y2_um",
                                          "judged_markers", "stock_markers"], rows)
        say(f"PASS drc windows: {len(read)} folders read, {time.monotonic() - started:.1f} s")
        if arguments.table:
            pathlib.Path(arguments.table).with_suffix(".txt").write_text("\n".join(lines) + "\n")
        return 0

    # TOUCHED WINDOWS
    rows, unchecked, marked = [], [], []
    say("touched windows (column,row, box in um, per draw: checked and judged/stock/stock on the nets' shapes):")
    for window in sorted(touched, key=lambda item: (item[1], item[0])):
        box = grid.box(window)
        nets = sorted(touched[window])
        near = [shape for name in nets for shape in shapes_of[name]
                if shape[1] <= box[2] and shape[3] >= box[0] and shape[2] <= box[3] and shape[4] >= box[1]]
        row = [window[0], window[1], *[f"{value:.3f}" for value in box], " ".join(nets)]
        verdicts = []
        for draw in read:
            if window not in draw["checked"]:
                row += ["no", "-", "-", "-"]
                verdicts.append(f"{draw['label']} -")
                continue
            hit = markers_in(draw, box)
            judged, stock = int((hit & draw["flagged"]).sum()), int((hit & ~draw["flagged"]).sum())
            on_nets = stock_on_shapes(draw, hit & ~draw["flagged"], near)
            row += ["yes", judged, stock, on_nets]
            verdicts.append(f"{draw['label']} {judged}/{stock}/{on_nets}")
            if judged:
                marked.append((window, draw["label"], judged))
        if not any(window in draw["checked"] for draw in read):
            unchecked.append(window)
        rows.append(row)
        shown = " ".join(nets[:3]) + (f" and {len(nets) - 3} more" if len(nets) > 3 else "")
        say(f"    {window[0]:>2},{window[1]:<2}  {box_text(box)}  {'  '.join(verdicts)}  {shown}")
    columns = ["column", "row", "x1_um", "y1_um", "x2_um", "y2_um", "nets"]
    for draw in read:
        columns += [f"{draw['label']}_{name}" for name in ("checked", "judged_markers", "stock_markers", "stock_on_nets")]
    if arguments.table:
        write_table(arguments.table, columns, rows)

    if unchecked:
        say("touched windows checked by no draw (column,row, box in um, nets):")
        for window in unchecked:
            say(f"    {window[0]:>2},{window[1]:<2}  {box_text(grid.box(window))}  {' '.join(sorted(touched[window]))}")

    # VERDICT
    failures = []
    if unchecked:
        failures.append(f"{len(unchecked)} of {len(touched)} touched windows were checked by no draw: "
                        + some(f"{column},{row}" for column, row in unchecked))
    if marked:
        failures.append(f"{len(marked)} touched windows have judged markers: "
                        + some(f"{column},{row} ({label} {count})" for (column, row), label, count in marked))
    for draw in read:
        if draw["broken"]:
            failures.append(f"draw {draw['label']} failed the drc items {' '.join(draw['broken'])}")
    if unrelated:
        failures.append(f"draws {' '.join(unrelated)} were not run on {arguments.layout} (no input of that SHA-256)")
    for draw in read:
        near = np.zeros(len(draw["flagged"]), dtype=bool)
        for window in touched:
            near |= markers_in(draw, grid.box(window))
        elsewhere = int((draw["flagged"] & ~near).sum())
        if elsewhere:
            say(f"note: {elsewhere} judged markers of {draw['label']} lie outside the touched windows, and fail its report")
    covered = len(touched) - len(unchecked)
    summary = (f"{covered} of {len(touched)} touched windows checked by {len(read)} draws "
               f"({' '.join(draw['label'] for draw in read)}), {len(marked)} with judged markers, "
               f"{time.monotonic() - started:.1f} s")
    for failure in failures:
        say(f"    {failure}")
    say(f"{'FAIL' if failures else 'PASS'} drc windows: {summary}")
    if arguments.table:
        pathlib.Path(arguments.table).with_suffix(".txt").write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


# WHOLE DIE
def window_of_centres(draw, grid):
    """Grid window of each marker's centre, so that a marker counts in one window only."""
    boxes = draw["boxes"]
    centre_x, centre_y = (boxes[:, 0] + boxes[:, 2]) / 2, (boxes[:, 1] + boxes[:, 3]) / 2
    column = np.clip(np.searchsorted(grid.xs, centre_x, side="right") - 1, 0, grid.columns - 1)
    row = np.clip(np.searchsorted(grid.ys, centre_y, side="right") - 1, 0, grid.rows - 1)
    return column, row


def whole_die(arguments, grid, read, digest, say, lines, started):
    failures = []
    everything = [(column, row) for row in range(grid.rows) for column in range(grid.columns)]

    # DRAWS OF THIS LAYOUT
    unrelated = [draw["label"] for draw in read if digest not in draw["inputs"].values()]
    if unrelated:
        failures.append(f"draws {' '.join(unrelated)} were not run on {arguments.layout} (no input of that SHA-256)")
    streams = [draw["label"] for draw in read if not any(name.endswith(".gds") for name in draw["inputs"])]
    if streams:
        failures.append(f"draws {' '.join(streams)} name no GDS among their inputs")
    for draw in read:
        if draw["broken"]:
            failures.append(f"draw {draw['label']} failed the drc items {' '.join(draw['broken'])}")
    if arguments.run_name:
        named = [draw["label"] for draw in read if draw["name"] != arguments.run_name]
        if named:
            failures.append(f"draws {' '.join(named)} are not runs of {arguments.run_name}")
    labels = [draw["label"] for draw in read]
    if len(set(labels)) != len(labels):
        failures.append("a draw is given twice")

    # MARKERS BY WINDOW
    # Stock markers count in the window that holds their centre, from the first draw given that
    # checked it. Judged markers count from every draw anywhere in the window.
    rules = sorted({rule for draw in read for rule in draw["rules"][~draw["flagged"]]})
    placed = {}
    for draw in read:
        column, row = window_of_centres(draw, grid)
        placed[draw["label"]] = (column, row)
    rows, unchecked, marked, disagree = [], [], [], []
    totals = {rule: 0 for rule in rules}
    by_window = {}
    for window in everything:
        box = grid.box(window)
        checking = [draw for draw in read if window in draw["checked"]]
        if not checking:
            unchecked.append(window)
            rows.append([window[0], window[1], *[f"{value:.3f}" for value in box], "-", "-", "-"] + ["-"] * len(rules))
            continue
        judged = max(int((markers_in(draw, box) & draw["flagged"]).sum()) for draw in checking)
        if judged:
            marked.append((window, judged))
        counts = []
        for draw in checking:
            column, row = placed[draw["label"]]
            mine = (column == window[0]) & (row == window[1]) & ~draw["flagged"]
            found = dict(zip(*np.unique(draw["rules"][mine], return_counts=True)))
            counts.append({rule: int(found.get(rule, 0)) for rule in rules})
        if any(count != counts[0] for count in counts[1:]):
            disagree.append(window)
        by_window[window] = counts[0]
        for rule in rules:
            totals[rule] += counts[0][rule]
        rows.append([window[0], window[1], *[f"{value:.3f}" for value in box],
                     " ".join(draw["label"] for draw in checking), judged, sum(counts[0].values())]
                    + [counts[0][rule] for rule in rules])

    # SUMMARY
    checked = len(everything) - len(unchecked)
    say(f"whole die: {checked} of {len(everything)} windows checked by {len(read)} draws of "
        f"{arguments.layout} (sha256 {digest}), {len(marked)} with judged markers")
    for draw in read:
        alone = [window for window in draw["checked"]
                 if not any(window in other["checked"] for other in read if other is not draw)]
        say(f"    {draw['label']:<10} checked {len(draw['checked'])}, alone {len(alone)}"
            + (f": {' '.join(f'{column},{row}' for column, row in sorted(alone, key=lambda item: (item[1], item[0])))}"
               if alone else ""))
    say(f"stock markers over the die, each window once (rule, markers, windows holding any, most in a window):")
    for rule in sorted(rules, key=lambda name: -totals[name]):
        holding = sorted(((counts[rule], window) for window, counts in by_window.items() if counts[rule]),
                         key=lambda item: (-item[0], item[1][1], item[1][0]))
        most = ", ".join(f"{column},{row} {count}" for count, (column, row) in holding[:3])
        say(f"    {rule:<16} {totals[rule]:>7} {len(holding):>4}  {most}")
    say(f"    {'all':<16} {sum(totals.values()):>7}")
    busiest = sorted(by_window.items(), key=lambda item: (-sum(item[1].values()), item[0][1], item[0][0]))[:5]
    say("windows holding most stock markers: " + ", ".join(
        f"{column},{row} ({box_text(grid.box((column, row)))}) {sum(counts.values())}"
        for (column, row), counts in busiest))
    if disagree:
        say(f"note: {len(disagree)} windows checked by several draws count their stock markers differently there; "
            f"the table takes the first draw's: " + some(f"{column},{row}" for column, row in disagree))

    # TABLE
    columns = ["column", "row", "x1_um", "y1_um", "x2_um", "y2_um", "draws", "judged_markers", "stock_markers"] + rules
    first = (f"# written by scripts/drc_windows.py --whole-die from {len(read)} sign-off DRC draws of the routed DEF "
             f"with SHA-256 {digest}; do not edit")
    text = first + "\n" + "\t".join(columns) + "\n" + "".join("\t".join(map(str, row)) + "\n" for row in rows)
    if arguments.table:
        path = pathlib.Path(arguments.table)
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        print(f"{len(rows)} rows written to {path}, the summary to {path.with_suffix('.txt')}")
    if arguments.compare:
        try:
            committed = pathlib.Path(arguments.compare).read_text()
        except OSError as error:
            committed = None
            failures.append(f"no committed table to compare: {error}")
        if committed is not None and committed != text:
            old, new = committed.splitlines(), text.splitlines()
            where = next((index for index, pair in enumerate(zip(old, new)) if pair[0] != pair[1]), min(len(old), len(new)))
            failures.append(f"the table differs from {arguments.compare} from line {where + 1} "
                            f"({len(old)} lines there, {len(new)} written)")
        elif committed is not None:
            say(f"the table equals {arguments.compare}")

    # VERDICT
    if unchecked:
        failures.append(f"{len(unchecked)} of {len(everything)} windows were checked by no draw: "
                        + some(f"{column},{row}" for column, row in unchecked))
    if marked:
        failures.append(f"{len(marked)} windows hold judged markers: "
                        + some(f"{column},{row} ({count})" for (column, row), count in marked))
    for failure in failures:
        say(f"    {failure}")
    say(f"{'FAIL' if failures else 'PASS'} drc whole die: {checked} of {len(everything)} windows checked by "
        f"{len(read)} draws, {len(marked)} with judged markers")
    if arguments.table:
        pathlib.Path(arguments.table).with_suffix(".txt").write_text("\n".join(lines) + "\n")
    print(f"{time.monotonic() - started:.1f} s")
    return 1 if failures else 0


def write_table(path, columns, rows):
    path = pathlib.Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as out:
        out.write("\t".join(columns) + "\n")
        for row in rows:
            out.write("\t".join(map(str, row)) + "\n")
    print(f"{len(rows)} rows written to {path}, the summary to {path.with_suffix('.txt')}")


if __name__ == "__main__":
    sys.exit(main())
