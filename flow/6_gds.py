import argparse
import os
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", default="edec")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True, help="cell library GDS files")
parser.add_argument("--allow-empty", default="fake.*")
args = parser.parse_args()

# TECHNOLOGY
# The platform's layer map and DEF reader settings are used as shipped. The
# LEF list is replaced with absolute paths, because the technology file
# resolves relative ones against the DEF's folder and drops vias silently
# when they are not found.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = kdb.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

# SHORT END SEGMENTS
# KLayout's DEF reader joins a path's first or last segment into the rest of
# the path when that segment is shorter than half the wire width and its end
# has a smaller extension (the router's "( x y 0 )" end points). The joined
# path loses the default extension at the inner point, so the GDS misses
# metal that the database holds. Such a segment is written as a path of its
# own, which keeps the same shapes and is read as the database reads it.
half_widths = {}
layer_name = None
with open(args.lef[0]) as tech_lef:
    for line in tech_lef:
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer_name = words[1]
        elif words[:1] == ["WIDTH"] and layer_name and layer_name not in half_widths:
            half_widths[layer_name] = float(words[1]) / 2

def via_layers(name):
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    if match is None:
        sys.exit(f"GDS: via {name} in a net's route is not of the form VIAnm")
    return f"M{match.group(1)}", f"M{match.group(2)}"

token_pattern = re.compile(r"\(|\)|;|[^\s()]+")

def short_extension(point, limit):
    return bool(point[3]) and int(point[3][0]) < limit

def split_route(words, units):
    # patch routes (a point and a RECT) have no segment to split
    if "RECT" in words or "VIRTUAL" in words:
        return [words], 0

    layer = words[0]
    head = [layer]
    index = 1
    while index < len(words) and words[index] != "(":
        head.append(words[index])
        index += 1
    items = []
    x = y = None
    while index < len(words):
        if words[index] == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            items.append(("point", x, y, values[2:]))
            index = close + 1
        else:
            items.append(("via", words[index]))
            index += 1

    # runs of points on one layer, each starting at the via before it
    cuts = set()
    run = []
    def close_run(layer):
        # a point repeated after a via carries the start extension
        if len(run) >= 2 and items[run[0]][1:3] == items[run[1]][1:3]:
            del run[0]
        if len(run) >= 3:
            limit = half_widths[layer] * units
            first = abs(items[run[1]][1] - items[run[0]][1]) + abs(items[run[1]][2] - items[run[0]][2])
            last = abs(items[run[-1]][1] - items[run[-2]][1]) + abs(items[run[-1]][2] - items[run[-2]][2])
            if first < limit and short_extension(items[run[0]], limit):
                cuts.add(run[1])
            if last < limit and short_extension(items[run[-1]], limit):
                cuts.add(run[-2])
    for position, item in enumerate(items):
        if item[0] == "point":
            run.append(position)
            continue
        close_run(layer)
        run = run[-1:]
        lower, upper = via_layers(item[1])
        layer = upper if layer == lower else lower
    close_run(layer)
    if not cuts:
        return [words], 0

    routes = []
    current = list(head)
    layer = words[0]
    for position, item in enumerate(items):
        if item[0] == "point":
            point = ["(", str(item[1]), str(item[2]), *item[3], ")"]
            current += point
            if position in cuts:
                routes.append(current)
                current = [layer, *head[1:], *point]
        else:
            current.append(item[1])
            lower, upper = via_layers(item[1])
            layer = upper if layer == lower else lower
    routes.append(current)
    return routes, len(cuts)

def rewrite_net(text, units):
    words = token_pattern.findall(text)
    start = next((i for i, word in enumerate(words) if word == "ROUTED"), None)
    if start is None:
        return text, 0
    end = len(words) - 1
    plus = next((i for i in range(start + 1, end) if words[i] == "+"), end)
    routes = [[]]
    for word in words[start + 1:plus]:
        if word == "NEW":
            routes.append([])
        else:
            routes[-1].append(word)
    written = []
    count = 0
    for route in routes:
        pieces, cuts = split_route(route, units)
        written += pieces
        count += cuts
    if count == 0:
        return text, 0
    body = "\n      NEW ".join(" ".join(route) for route in written)
    prefix = " ".join(words[:start])
    suffix = " ".join(words[plus:end])
    return f"    {prefix} ROUTED {body}{' ' + suffix if suffix else ''} ;\n", count

explicit_extension = re.compile(r"\(\s*[-\d*]+\s+[-\d*]+\s+\d+\s*\)")
stream_def = os.path.join(os.path.dirname(os.path.abspath(args.gds_file)), "6_gds_stream.def")
units = None
split_segments = 0
with open(args.def_file) as source, open(stream_def, "w") as target:
    in_nets = False
    statement = []
    for line in source:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if not in_nets or line.startswith("NETS "):
            target.write(line)
            continue
        statement.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(statement)
            statement = []
            if explicit_extension.search(text):
                text, count = rewrite_net(text, units)
                split_segments += count
            target.write(text)
print(f"GDS: {split_segments} short end segments written as paths of their own")

# DEF
layout = kdb.Layout()
layout.read(stream_def, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"GDS: the DEF has no cell {args.top}")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
for path in args.cells:
    layout.read(path)

merged = kdb.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(layout.cell(args.top))

errors = 0
allowed = re.compile(args.allow_empty)
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"GDS: {cell.name} has no layout and stays an empty cell (abstract macro)")
        else:
            print(f"GDS: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"GDS: ERROR orphan cell {cell.name}")
        errors += 1

save = kdb.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(args.gds_file, save)
print(f"GDS: wrote {args.gds_file}, {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
