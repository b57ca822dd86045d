#!/usr/bin/env python3
"""Floorplan picture of a routed DEF: macros, units, M7 stripes and pins."""

import argparse
import collections
import glob
import math
import os
import re
import subprocess
import sys
import tempfile

UNIT_COLOURS = [
    "#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
    "#e377c2", "#17becf", "#bcbd22", "#393b79", "#637939", "#ad494a",
    "#7b4173", "#3182bd", "#e6550d", "#31a354",
]
PIN_COLOURS = [
    "#e41a1c", "#377eb8", "#4daf4a", "#984ea3", "#ff7f00", "#a65628",
    "#f781bf", "#000000", "#999999",
]
MACRO_GROUPS = [
    ("u_hit_store", "hit store bank", "hit", "#c6dbef"),
    ("u_lane_map", "lane map", "map", "#c7e9c0"),
    ("u_reconv", "reconvergence stack", "stack", "#fdd0a2"),
]
OTHER_MACRO = ("macro", "mac", "#dddddd")
CLOCK_COLOUR = "#555555"
UNASSIGNED_COLOUR = "#aaaaaa"
STRIPE_COLOUR = "#6a5acd"
FONT = "DejaVu-Sans"


def fail(message):
    sys.exit("layout_picture: " + message)


def plain(name):
    return name.replace("\\", "")


# LEF

def read_lefs(paths):
    sites = {}
    masters = {}
    for path in paths:
        with open(path) as lef:
            name = None
            kind = None
            pin = None
            pin_use = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "SITE" and name is None and len(words) == 2:
                    kind = "site"
                    name = words[1]
                elif key == "MACRO" and len(words) == 2:
                    kind = "macro"
                    name = words[1]
                    masters[name] = {"size": None, "class": "", "pins": []}
                elif name is None:
                    continue
                elif key == "END" and len(words) == 2 and words[1] == name:
                    name = None
                elif key == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if kind == "site":
                        sites[name] = size
                    else:
                        masters[name]["size"] = size
                elif kind != "macro":
                    continue
                elif key == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif key == "PIN" and len(words) == 2:
                    pin = words[1]
                    pin_use = "SIGNAL"
                elif pin and key == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif pin and key == "USE":
                    pin_use = words[1]
                elif pin and key == "RECT" and masters[name]["class"].startswith("BLOCK"):
                    if pin_use == "SIGNAL":
                        masters[name]["pins"].append(tuple(float(v) for v in words[1:5]))
    return sites, masters


# DEF

def read_def(path):
    design = {
        "units": 1000, "die": None, "rows": [], "components": [], "pins": [],
        "blockages": [], "nets": [], "name": "",
    }
    point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as source:
        section = None
        net_head = None
        for line in source:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DESIGN "):
                    design["name"] = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in point.findall(stripped)]
                    xs = [p[0] for p in points]
                    ys = [p[1] for p in points]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    row = [words[2], int(words[3]), int(words[4]), 1, 1, 0, 0]
                    repeat = re.search(r"DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?", stripped)
                    if repeat:
                        row[3:7] = [int(v or 0) for v in repeat.groups()]
                    design["rows"].append(tuple(row))
                elif stripped.split(" ")[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                    section = stripped.split(" ")[0]
                    pending = []
                continue

            if stripped == "END " + section:
                section = None
                continue

            # Nets: only the connection head before the routing is kept
            if section == "NETS":
                if stripped.startswith("- "):
                    net_head = [stripped]
                elif net_head is not None:
                    if stripped.startswith(("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "NEW ")):
                        net_head = finish_net(design, net_head, connection)
                        continue
                    net_head.append(stripped)
                if net_head is not None and stripped.endswith(";"):
                    net_head = finish_net(design, net_head, connection)
                continue

            pending.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(pending)
            pending = []
            words = text.split()
            if section == "COMPONENTS" and words[0] == "-":
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if place:
                    design["components"].append((words[1], words[2], int(place.group(2)),
                                                 int(place.group(3)), place.group(4)))
            elif section == "PINS" and words[0] == "-":
                design["pins"].append(parse_pin(text, point))
            elif section == "BLOCKAGES" and words[0] == "-":
                points = [(int(x), int(y)) for x, y in point.findall(text)]
                if not points:
                    continue
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                layer = words[2] if words[1] == "LAYER" else None
                kind = "routing" if layer else "placement"
                design["blockages"].append((kind, layer, (min(xs), min(ys), max(xs), max(ys))))
    if design["die"] is None:
        fail(path + " has no DIEAREA")
    if not design["components"]:
        fail(path + " has no placed components")
    if not design["nets"]:
        fail(path + " has no NETS section")
    return design


def finish_net(design, head, connection):
    text = " ".join(head)
    use = re.search(r"\+\s+USE\s+(\S+)", text)
    body = text.split("+", 1)[0]
    terminals = [(cell, pin) for cell, pin in connection.findall(body) if cell != "PIN"]
    design["nets"].append((use.group(1) if use else "SIGNAL", terminals))
    return None


def parse_pin(text, point):
    words = text.split()
    pin = {"name": words[1], "use": "SIGNAL", "ports": []}
    use = re.search(r"\+\s+USE\s+(\S+)", text)
    if use:
        pin["use"] = use.group(1)
    shapes = []
    tokens = re.findall(r"LAYER\s+\S+|\(\s*-?\d+\s+-?\d+\s*\)|PLACED|FIXED|COVER|\b[NSEW]\b|\bF[NSEW]\b", text)
    state = None
    for token in tokens:
        if token.startswith("LAYER"):
            shapes.append([token.split()[1]])
            state = "shape"
        elif token in ("PLACED", "FIXED", "COVER"):
            state = "place"
            location = []
        elif token.startswith("("):
            x, y = (int(v) for v in point.match(token).groups())
            if state == "shape":
                shapes[-1].append((x, y))
            elif state == "place":
                location.append((x, y))
        elif state == "place" and location:
            for shape in shapes:
                if len(shape) == 3:
                    (x1, y1), (x2, y2) = shape[1], shape[2]
                    (ax, ay), (bx, by) = rotate(x1, y1, token), rotate(x2, y2, token)
                    ox, oy = location[0]
                    pin["ports"].append((shape[0], (ox + min(ax, bx), oy + min(ay, by),
                                                    ox + max(ax, bx), oy + max(ay, by))))
            shapes = []
            state = None
    return pin


def rotate(x, y, orient):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x),
    }[orient]


def placed_rect(box, width, height, orient):
    corners = [rotate(x, y, orient) for x, y in ((0, 0), (width, height))]
    shift_x = -min(c[0] for c in corners)
    shift_y = -min(c[1] for c in corners)
    points = [rotate(x, y, orient) for x, y in ((box[0], box[1]), (box[2], box[3]))]
    xs = [p[0] + shift_x for p in points]
    ys = [p[1] + shift_y for p in points]
    return min(xs), min(ys), max(xs), max(ys)


# Units

def top_unit(name):
    parts = re.split(r"[./]", plain(name), maxsplit=1)
    return parts[0] if len(parts) == 2 else None


def assign_units(cells, nets, max_fanout, rounds):
    """Registers keep their unit by name. Other logic takes the unit met most
    often among its neighbours through the netlist, nearest ones first."""
    index = {cell["name"]: i for i, cell in enumerate(cells)}
    unit = [cell["unit"] for cell in cells]
    cell_nets = collections.defaultdict(list)
    net_cells = []
    for use, terminals in nets:
        members = [index[c] for c, _ in terminals if c in index]
        if use == "CLOCK":
            for i in members:
                if unit[i] is None:
                    unit[i] = "clock tree"
            continue
        if use in ("POWER", "GROUND") or len(members) > max_fanout:
            continue
        net = len(net_cells)
        net_cells.append(members)
        for i in members:
            cell_nets[i].append(net)

    frontier = {i for i, u in enumerate(unit) if u is not None}
    for _ in range(rounds):
        candidates = set()
        for i in frontier:
            for net in cell_nets[i]:
                candidates.update(j for j in net_cells[net] if unit[j] is None)
        if not candidates:
            break
        found = {}
        for i in candidates:
            votes = collections.Counter()
            for net in cell_nets[i]:
                for j in net_cells[net]:
                    if unit[j] is not None and unit[j] != "clock tree":
                        votes[unit[j]] += 1
            if votes:
                found[i] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        for i, u in found.items():
            unit[i] = u
        frontier = set(found)
    for cell, u in zip(cells, unit):
        cell["unit"] = u or "unassigned"


# Drawing

class Drawing:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.lines = [f"viewbox 0 0 {width} {height}",
                      "fill '#ffffff' rectangle 0,0 %d,%d" % (width, height),
                      f"font '{FONT}'"]

    def rect(self, x1, y1, x2, y2, fill=None, opacity=1.0, stroke=None, width=1.0, dash=None):
        style = []
        if fill:
            style.append(f"fill '{fill}' fill-opacity {opacity:.3f}")
        else:
            style.append("fill-opacity 0")
        if stroke:
            style.append(f"stroke '{stroke}' stroke-width {width:.2f}")
        else:
            style.append("stroke-opacity 0")
        if dash:
            style.append("stroke-dasharray " + " ".join(str(d) for d in dash))
        self.lines.append("push graphic-context " + " ".join(style) +
                          f" rectangle {x1:.2f},{y1:.2f} {x2:.2f},{y2:.2f} pop graphic-context")

    def line(self, x1, y1, x2, y2, stroke, width=1.0, opacity=1.0):
        self.lines.append(f"push graphic-context stroke '{stroke}' stroke-width {width:.2f} "
                          f"stroke-opacity {opacity:.2f} "
                          f"line {x1:.2f},{y1:.2f} {x2:.2f},{y2:.2f} pop graphic-context")

    def text(self, x, y, words, size=11, colour="#222222", angle=0, anchor="start"):
        words = words.replace("\\", "\\\\").replace("'", "\\'")
        align = {"start": "", "middle": "text-anchor middle ", "end": "text-anchor end "}[anchor]
        self.lines.append(f"push graphic-context translate {x:.2f},{y:.2f} rotate {angle} "
                          f"stroke-opacity 0 fill '{colour}' fill-opacity 1 font-size {size} "
                          f"{align}text 0,0 '{words}' pop graphic-context")

    def save(self, path, comment):
        # ImageMagick's own SVG reader drops rectangle strokes and dashes, so
        # the picture goes to convert as MVG, its native drawing format.
        with tempfile.TemporaryDirectory() as scratch:
            mvg = os.path.join(scratch, "layout.mvg")
            with open(mvg, "w") as out:
                out.write("\n".join(self.lines) + "\n")
            command = ["convert", "mvg:" + mvg, "-depth", "8", "-set", "comment", comment,
                       "-define", "png:exclude-chunk=date,time", path]
            result = subprocess.run(command, capture_output=True, text=True)
            if result.returncode != 0 or not os.path.exists(path):
                fail("convert failed: " + result.stderr.strip())


def blend(colours):
    total = sum(weight for _, weight in colours)
    rgb = [0.0, 0.0, 0.0]
    for colour, weight in colours:
        for k in range(3):
            rgb[k] += int(colour[1 + 2 * k:3 + 2 * k], 16) * weight / total
    return "#%02x%02x%02x" % tuple(int(round(v)) for v in rgb)


def pin_group(name):
    base = plain(name).split("[")[0]
    parts = base.split("_")
    if len(parts) == 1:
        return base
    if len(parts[0]) == 1 and len(parts) > 2:
        return parts[0] + "_" + parts[1] + "_"
    return parts[0] + "_"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--lef-dir", default=None,
                        help="folder of LEFs to read (default $FLOW_HOME/platforms/asap7/lef)")
    parser.add_argument("--lef", action="append", default=[],
                        help="further LEF, read after the folder (repeatable)")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--tile", type=float, default=2.16, help="density tile in um")
    parser.add_argument("--max-fanout", type=int, default=24,
                        help="nets with more cells carry no unit to their logic")
    parser.add_argument("--rounds", type=int, default=12,
                        help="netlist steps a unit spreads from its registers")
    args = parser.parse_args()

    lef_dir = args.lef_dir
    if lef_dir is None:
        if "FLOW_HOME" not in os.environ:
            fail("set FLOW_HOME or give --lef-dir")
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lef_paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef"))) + args.lef
    if not lef_paths:
        fail("no LEF in " + lef_dir)
    sites, masters = read_lefs(lef_paths)
    design = read_def(args.def_path)
    dbu = float(design["units"])

    # Outline
    die = [v / dbu for v in design["die"]]
    if not design["rows"]:
        fail("no ROW in the DEF, so the core is unknown")
    core = [math.inf, math.inf, -math.inf, -math.inf]
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            fail(f"site {site} is in no LEF")
        site_w, site_h = sites[site]
        core[0] = min(core[0], x / dbu)
        core[1] = min(core[1], y / dbu)
        core[2] = max(core[2], (x + (count_x - 1) * step_x) / dbu + site_w)
        core[3] = max(core[3], (y + (count_y - 1) * step_y) / dbu + site_h)

    # Cells and macros
    missing = sorted({c[1] for c in design["components"] if c[1] not in masters or
                      masters[c[1]]["size"] is None})
    if missing:
        fail("no LEF size for " + ", ".join(missing[:5]))
    cells = []
    macros = []
    skipped = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP")
    for name, master_name, x, y, orient in design["components"]:
        master = masters[master_name]
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append({"name": plain(name), "master": master_name, "orient": orient,
                           "box": (x / dbu, y / dbu, x / dbu + width, y / dbu + height),
                           "lef": master})
            continue
        if master["class"].startswith(skipped) or master_name.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        cells.append({"name": name, "x": x / dbu + width / 2, "y": y / dbu + height / 2,
                      "area": width * height, "unit": top_unit(name)})
    if not macros:
        fail("no macro in the DEF")
    assign_units(cells, design["nets"], args.max_fanout, args.rounds)

    units = collections.Counter(cell["unit"] for cell in cells)
    unit_names = sorted(u for u in units if u.startswith("u_"))
    colours = {u: UNIT_COLOURS[i % len(UNIT_COLOURS)] for i, u in enumerate(unit_names)}
    colours["clock tree"] = CLOCK_COLOUR
    for u in units:
        colours.setdefault(u, UNASSIGNED_COLOUR)

    # Scale and margins
    margin_left, margin_right, margin_top = 100, 120, 56
    scale = (args.width - margin_left - margin_right) / (die[2] - die[0])
    die_px_h = (die[3] - die[1]) * scale
    legend_top = margin_top + die_px_h + 66
    legend_rows = max(len(unit_names) + 2, len(MACRO_GROUPS) + 5)
    height = int(legend_top + 20 + legend_rows * 17 + 24)
    picture = Drawing(args.width, height)

    def px(x):
        return margin_left + (x - die[0]) * scale

    def py(y):
        return margin_top + (die[3] - y) * scale

    # Standard cells by tile
    tile = args.tile
    columns = int(math.ceil((die[2] - die[0]) / tile))
    rows = int(math.ceil((die[3] - die[1]) / tile))
    tiles = collections.defaultdict(collections.Counter)
    for cell in cells:
        column = min(columns - 1, int((cell["x"] - die[0]) / tile))
        row = min(rows - 1, int((cell["y"] - die[1]) / tile))
        tiles[(column, row)][cell["unit"]] += cell["area"]
    for (column, row), areas in sorted(tiles.items()):
        density = min(1.0, sum(areas.values()) / (tile * tile))
        fill = blend([(colours[u], a) for u, a in areas.items()])
        x = die[0] + column * tile
        y = die[1] + row * tile
        picture.rect(px(x), py(min(y + tile, die[3])), px(min(x + tile, die[2])), py(y),
                     fill=fill, opacity=0.12 + 0.88 * density)

    # Reserved M7 stripes and keep-outs
    stripes = [b for b in design["blockages"] if b[0] == "routing" and b[1] == "M7"]
    for _, _, box in stripes:
        x1, y1, x2, y2 = (v / dbu for v in box)
        picture.rect(px(x1), py(y2), px(x2), py(y1), fill=STRIPE_COLOUR, opacity=0.10)
        picture.line(px(x1), py(y2), px(x1), py(y1), STRIPE_COLOUR, 0.6, opacity=0.5)
        picture.line(px(x2), py(y2), px(x2), py(y1), STRIPE_COLOUR, 0.6, opacity=0.5)
    keepouts = [b for b in design["blockages"] if b[0] == "placement"]
    for _, _, box in keepouts:
        x1, y1, x2, y2 = (v / dbu for v in box)
        picture.rect(px(x1), py(y2), px(x2), py(y1), stroke="#666666", width=0.8, dash=(2, 2))

    # Macros
    macro_counts = collections.Counter()
    for macro in macros:
        prefix = top_unit(macro["name"]) or macro["name"]
        group = next((g for g in MACRO_GROUPS if g[0] == prefix), (prefix,) + OTHER_MACRO)
        macro_counts[group] += 1
        x1, y1, x2, y2 = macro["box"]
        picture.rect(px(x1), py(y2), px(x2), py(y1), fill=group[3], opacity=0.95,
                     stroke="#222222", width=1.2)
        pins = macro["lef"]["pins"]
        if pins:
            lef_w, lef_h = macro["lef"]["size"]
            bounds = (min(p[0] for p in pins), min(p[1] for p in pins),
                      max(p[2] for p in pins), max(p[3] for p in pins))
            bx1, by1, bx2, by2 = placed_rect(bounds, lef_w, lef_h, macro["orient"])
            gaps = {"west": bx1, "east": (x2 - x1) - bx2, "south": by1, "north": (y2 - y1) - by2}
            side = min(gaps, key=gaps.get)
            if side in ("west", "east"):
                edge = x1 if side == "west" else x2
                picture.line(px(edge), py(y1 + by2), px(edge), py(y1 + by1), "#b22222", 3.0)
            else:
                edge = y1 if side == "south" else y2
                picture.line(px(x1 + bx1), py(edge), px(x1 + bx2), py(edge), "#b22222", 3.0)
        index = re.findall(r"\[(\d+)\]", macro["name"])
        label = group[2] + (" " + index[0] if index else "")
        middle_x = px((x1 + x2) / 2)
        middle_y = py((y1 + y2) / 2)
        if (y2 - y1) > 2.5 * (x2 - x1):
            picture.text(middle_x + 4, middle_y, label, size=11, angle=-90, anchor="middle")
        else:
            picture.text(middle_x, middle_y + 4, label, size=11, anchor="middle")

    # Die and core
    picture.rect(px(die[0]), py(die[3]), px(die[2]), py(die[1]), stroke="#000000", width=1.5)
    picture.rect(px(core[0]), py(core[3]), px(core[2]), py(core[1]), stroke="#444444",
                 width=0.8, dash=(5, 3))

    # Pins by edge
    sides = collections.defaultdict(lambda: collections.defaultdict(list))
    layers = collections.defaultdict(set)
    bases = collections.defaultdict(set)
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND") or not pin["ports"]:
            continue
        layer, box = pin["ports"][0]
        x = (box[0] + box[2]) / 2 / dbu
        y = (box[1] + box[3]) / 2 / dbu
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(gaps, key=gaps.get)
        sides[side][pin_group(pin["name"])].append((x, y))
        bases[pin_group(pin["name"])].add(plain(pin["name"]).split("[")[0])
        layers[side].add(layer)
    groups = sorted({g for side in sides.values() for g in side})
    pin_colours = {g: PIN_COLOURS[i % len(PIN_COLOURS)] for i, g in enumerate(groups)}
    tick = 7
    for side, found in sides.items():
        for group, points in found.items():
            for x, y in points:
                if side == "west":
                    picture.line(px(die[0]) - tick, py(y), px(die[0]), py(y), pin_colours[group], 1)
                elif side == "east":
                    picture.line(px(die[2]), py(y), px(die[2]) + tick, py(y), pin_colours[group], 1)
                elif side == "south":
                    picture.line(px(x), py(die[1]), px(x), py(die[1]) + tick, pin_colours[group], 1)
                else:
                    picture.line(px(x), py(die[3]) - tick, px(x), py(die[3]), pin_colours[group], 1)

    def side_label(side):
        found = sides[side]
        total = sum(len(p) for p in found.values())
        title = [side.capitalize(), f"{total} pins", f"on {' and '.join(sorted(layers[side]))}"]
        entries = sorted(found.items(), key=lambda item: (-len(item[1]), item[0]))
        labels = []
        for group, points in entries:
            if len(points) <= 2:
                labels.append((group, ", ".join(sorted(bases[group]))))
            else:
                labels.append((group, f"{group} {len(points)}"))
        return title, labels

    for side in ("west", "east"):
        if side not in sides:
            continue
        title, entries = side_label(side)
        if side == "west":
            x = 8
        else:
            x = px(die[2]) + tick + 10
        y = py((die[1] + die[3]) / 2) - 8 * len(entries)
        for k, words in enumerate(title):
            picture.text(x, y + 14 * k, words, size=11, colour="#000000")
        for k, (group, words) in enumerate(entries):
            top = y + 48 + 16 * k
            picture.rect(x, top - 9, x + 10, top + 1, fill=pin_colours[group])
            picture.text(x + 15, top, words, size=11)
    for side in ("south", "north"):
        if side not in sides:
            continue
        title, entries = side_label(side)
        y = py(die[1]) + tick + 20 if side == "south" else margin_top - 10
        x = px(die[0])
        title = f"{title[0]}, {title[1]} {title[2]}:"
        picture.text(x, y, title, size=11, colour="#000000")
        x += 8 + 6.3 * len(title)
        for group, words in entries:
            picture.rect(x, y - 9, x + 10, y + 1, fill=pin_colours[group])
            picture.text(x + 14, y, words, size=11)
            x += 26 + 6.3 * len(words)

    # Title
    picture.text(margin_left, 22, f"{design['name']}, floorplan view of the routed layout", size=15,
                 colour="#000000")
    picture.text(margin_left, 40, f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
                 f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um (dashed), "
                 f"{len(macros)} macros, {len(stripes)} reserved M7 stripes, supply wires hidden",
                 size=11)

    # Legend
    y = legend_top
    x = margin_left
    picture.text(x, y, f"Cells by unit, density per {tile:g} um tile", size=12, colour="#000000")
    shown = [u for u in unit_names] + [u for u in ("clock tree", "unassigned") if u in units]
    for k, unit in enumerate(shown):
        top = y + 20 + 17 * k
        picture.rect(x, top - 10, x + 14, top + 2, fill=colours[unit])
        picture.text(x + 20, top, f"{unit}  {units[unit]:,} cells", size=11)

    x = margin_left + 340
    picture.text(x, y, "Macros and reservations", size=12, colour="#000000")
    entries = []
    for group in MACRO_GROUPS + [g for g in macro_counts if g not in MACRO_GROUPS]:
        if macro_counts[group]:
            entries.append(("macro", group[3], f"{group[1]} ({group[2]}), {macro_counts[group]}"))
    entries.append(("pins", "#b22222", "macro pin edge"))
    entries.append(("stripe", STRIPE_COLOUR, f"reserved M7 stripe, {len(stripes)} in all"))
    entries.append(("keepout", "#666666", "hold-buffer keep-out (soft placement blockage)"))
    for k, (kind, colour, words) in enumerate(entries):
        top = y + 20 + 17 * k
        if kind == "macro":
            picture.rect(x, top - 10, x + 14, top + 2, fill=colour, stroke="#222222", width=1.0)
        elif kind == "pins":
            picture.line(x + 12, top - 10, x + 12, top + 2, colour, 3.0)
        elif kind == "stripe":
            picture.rect(x, top - 10, x + 14, top + 2, fill=colour, opacity=0.3)
        else:
            picture.rect(x, top - 10, x + 14, top + 2, stroke=colour, width=0.8, dash=(2, 2))
        picture.text(x + 20, top, words, size=11)

    x = margin_left + 720
    notes = [
        "Registers take their unit from their",
        "instance names. Other logic takes the",
        "unit most of its neighbours have",
        "through nets of up to "
        f"{args.max_fanout} cells.",
    ]
    picture.text(x, y, "Reading the shades", size=12, colour="#000000")
    for k, words in enumerate(notes):
        picture.text(x, y + 20 + 15 * k, words, size=11)

    comment = f"Generated by scripts/layout_picture.py from {args.def_path}"
    picture.text(margin_left, height - 14, comment, size=10, colour="#555555")
    picture.save(args.out, comment)
    print(f"layout_picture: {args.out}, {len(cells)} cells, {len(macros)} macros, "
          f"{len(stripes)} M7 stripes, {sum(len(p) for s in sides.values() for p in s.values())} pins")


if __name__ == "__main__":
    main()
