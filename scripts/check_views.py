import argparse
import os
import re
import sys

WITHDRAWN = b"fakeram_256x128"
IN_USE = b"fakeram_256x64"
CELL = "edec"
MODELS = ["edec_func_ss.lib", "edec_func_tt.lib", "edec_func_ff.lib", "edec_shift_ff.lib"]
FUNC_CORNERS = ["edec_func_ff.lib", "edec_func_tt.lib", "edec_func_ss.lib"]
VIEWS = ["edec.lef", *MODELS, "edec.v", "edec_pg.v", "edec_func.sdc", "edec_shift.sdc",
         "edec.spef", "edec.gds", "setup_kit.py"]
GENERATOR = "flow/7_views.tcl"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"
ROUTING_LAYERS = SIGNAL_LAYERS + ["M8", "M9"]
KEEPOUT_UM = 22.0
DIE_MARGIN_UM = 2.16  # core inset from the die edges
GRID_UM = 0.005
CHUNK = 1 << 24

PIN_SIDES = [
    (re.compile(r"^(bs|pm)_"), "west"),
    (re.compile(r"^lat_"), "east"),
    (re.compile(r".*"), "south"),
]


class Report:
    def __init__(self):
        self.failures = 0
        self.items = 0

    def item(self, ok, name, detail):
        self.items += 1
        if not ok:
            self.failures += 1
        print(f"{'PASS' if ok else 'FAIL'}  {name:<24} {detail}")


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > GRID_UM and height > GRID_UM else 0.0


def sample(names, count=4):
    names = sorted(names)
    return " ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# LEF
def read_lef(path):
    lef = {"size": None, "pins": {}, "obstructions": {}, "header": ""}
    with open(path) as source:
        lines = source.read().splitlines()
    lef["header"] = lines[0] if lines else ""
    pin = None
    use = "SIGNAL"
    layer = None
    in_obstructions = False
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use, layer = words[1], "SIGNAL", None
            lef["pins"][pin] = {"use": use, "shapes": []}
        elif words[0] == "USE" and pin:
            lef["pins"][pin]["use"] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obstructions = True
        elif words[0] == "END" and in_obstructions and len(words) == 1:
            in_obstructions = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if in_obstructions:
                lef["obstructions"].setdefault(layer, []).append(box)
            elif pin:
                lef["pins"][pin]["shapes"].append((layer, box))
            else:
                raise ValueError(f"{path}: RECT outside a pin or OBS: {line.strip()}")
    if lef["size"] is None:
        raise ValueError(f"{path} has no SIZE")
    return lef


# DEF
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    layout = {"die": None, "pins": {}, "blockages": {}}
    units = 1000.0
    section = None
    pin = None
    shapes = []
    number = r"(-?\d+(?:\.\d+)?)"
    with open(path) as source:
        for line in source:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                values = [float(value) / units for value in re.findall(number, text)]
                layout["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif text.startswith(("PINS ", "BLOCKAGES ")):
                section = text.split()[0]
            elif text.startswith("END ") and text.split()[1] == section:
                section = None
            elif text.startswith(("NETS ", "SPECIALNETS ")):
                break
            elif section == "PINS":
                if text.startswith("- "):
                    pin = text.split()[1]
                    use = re.search(r"\+ USE (\S+)", text)
                    layout["pins"][pin] = {"use": use.group(1) if use else "SIGNAL", "shapes": []}
                    shapes = []
                match = re.search(r"\+ LAYER (\S+) \( " + number + " " + number + r" \) \( " + number + " " + number + r" \)", text)
                if match:
                    shapes.append((match.group(1), [float(value) for value in match.groups()[1:]]))
                match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( " + number + " " + number + r" \) (\S+)", text)
                if match:
                    x, y = float(match.group(1)), float(match.group(2))
                    turn = ORIENT[match.group(3)]
                    for layer, (x1, y1, x2, y2) in shapes:
                        corners = [turn(x1, y1), turn(x2, y2)]
                        xs = [x + point[0] for point in corners]
                        ys = [y + point[1] for point in corners]
                        layout["pins"][pin]["shapes"].append(
                            (layer, (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)))
                    shapes = []
            elif section == "BLOCKAGES":
                match = re.search(r"- LAYER (\S+).*RECT \( " + number + " " + number + r" \) \( " + number + " " + number + r" \)", text)
                if match:
                    values = [float(value) / units for value in match.groups()[1:]]
                    layout["blockages"].setdefault(match.group(1), []).append(tuple(values))
    if layout["die"] is None:
        raise ValueError(f"{path} has no DIEAREA")
    return layout


# NETLIST AND LIBERTY
def netlist_ports(path):
    with open(path) as source:
        text = source.read()
    start = re.search(rf"^module\s+{CELL}\b", text, re.M)
    if not start:
        raise ValueError(f"{path} has no module {CELL}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        direction, high, low, names = match.groups()
        for name in (name.strip() for name in names.split(",")):
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def liberty_text(path):
    with open(path) as source:
        return source.read()


def liberty_pins(text, kind="pin"):
    return set(re.findall(rf'\b{kind}\s*\(\s*"?([^")\s]+)"?\s*\)', text))


def group(text, head):
    start = text.find(head)
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index + 1]
    return None


def clock_to_output(text, pin, clock="clk"):
    block = group(text, f'pin("{pin}")')
    if block is None:
        return None
    worst = None
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", block):
        arc = group(block[timing.start():], "timing")
        if f'related_pin : "{clock}"' not in arc or "rising_edge" not in arc:
            continue
        for values in re.findall(r'values\s*\(\s*"([^"]+)"', arc):
            numbers = [float(value) for value in values.split(",")]
            worst = max(numbers + ([worst] if worst is not None else []))
    return worst


# WITHDRAWN SHAPE
def count(path, word):
    hits = 0
    tail = b""
    with open(path, "rb") as source:
        while True:
            block = source.read(CHUNK)
            if not block:
                break
            data = tail + block
            hits += data.count(word)
            tail = data[-(len(word) - 1):]
    return hits


# LAYOUT
def layer_map(lyt):
    with open(lyt) as source:
        text = source.read()
    found = {}
    for name, layer, datatype in re.findall(r"'(M\d)(?:\.PIN)? : (\d+)/(\d+)'", text):
        found.setdefault(name, []).append((int(layer), int(datatype)))
    return found


def uncovered_shapes(gds, lef, die, layers, lyt):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    if top is None or top.name != CELL:
        raise ValueError(f"{gds} has no top cell {CELL}")
    indexes = {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}
    gds_layers = layer_map(lyt)

    def region(boxes):
        found = kdb.Region()
        for box in boxes:
            found.insert(kdb.DBox(*box).to_itype(layout.dbu))
        return found.merged()

    result = {}
    for layer in layers:
        pins = [box for pin in lef["pins"].values() for name, box in pin["shapes"] if name == layer]
        open_area = region([die]) - region(lef["obstructions"].get(layer, [])) - region(pins)
        shapes = kdb.Region()
        for polygon in open_area.each():
            for key in gds_layers.get(layer, []):
                if key in indexes:
                    shapes.insert(top.begin_shapes_rec_touching(indexes[key], polygon.bbox()))
        inside = shapes & open_area
        result[layer] = (open_area.area() * layout.dbu ** 2, [str(polygon.bbox().to_dtype(layout.dbu)) for polygon in inside.each()])
    if not any(key in indexes for layer in layers for key in gds_layers.get(layer, [])):
        raise ValueError(f"{gds} holds none of the layers {' '.join(layers)} of {lyt}")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--kit", default="build/kit", help="kit view made by the set-up script")
    parser.add_argument("--setup", default="flow/setup_kit.py")
    parser.add_argument("--lyt", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyt"))
    args = parser.parse_args()
    report = Report()

    def path(name):
        return os.path.join(args.views, name)

    missing = [name for name in VIEWS if not os.path.isfile(path(name))]
    report.item(not missing, "view files", f"{len(VIEWS) - len(missing)} of {len(VIEWS)} in {args.views}"
                + (f"; missing {' '.join(missing)}" if missing else ""))
    if missing:
        print(f"FAIL  views check of {args.views}: {report.items} items, {report.failures} failing")
        return 1

    lef = read_lef(path("edec.lef"))
    layout = read_def(args.def_file)
    die = layout["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    # GENERATED FILES
    headers = {"edec.lef": lef["header"]}
    models = {name: liberty_text(path(name)) for name in MODELS}
    for name, text in models.items():
        comment = re.search(r'^\s*comment\s*:\s*"([^"]*)"', text, re.M)
        headers[name] = comment.group(1) if comment else ""
    unnamed = [name for name, header in headers.items() if "generated by" not in header or GENERATOR not in header]
    report.item(not unnamed, "generated header", f"LEF and {len(MODELS)} Liberty views name {GENERATOR}"
                + (f"; not in {' '.join(unnamed)}" if unnamed else ""))

    # SIZE
    size = lef["size"]
    ok = die[:2] == (0.0, 0.0) and abs(size[0] - die_width) <= GRID_UM and abs(size[1] - die_height) <= GRID_UM
    report.item(ok, "lef size", f"{size[0]:g} x {size[1]:g} um, die {die_width:g} x {die_height:g} um at ({die[0]:g} {die[1]:g})")

    # PINS
    signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    ports = netlist_ports(path("edec.v"))
    extra, lacking = signals - set(ports), set(ports) - signals
    report.item(bool(signals) and not extra and not lacking, "lef pins", f"{len(signals)} signal pins, {len(ports)} netlist ports"
                + (f"; only in LEF: {sample(extra)}" if extra else "") + (f"; only in netlist: {sample(lacking)}" if lacking else ""))
    supply_ports = netlist_ports(path("edec_pg.v"))
    pg_signals = {name for name in supply_ports if name not in supplies}
    pg_supplies = set(supply_ports) - pg_signals
    ok = bool(supplies) and pg_supplies == supplies and pg_signals == signals
    report.item(ok, "supply pins", f"LEF {' '.join(sorted(supplies)) or 'none'}, supply netlist {' '.join(sorted(pg_supplies)) or 'none'}"
                + ("" if pg_signals == signals else f"; supply netlist differs in signal ports: {sample(pg_signals ^ signals)}"))
    for name, text in models.items():
        pins = liberty_pins(text)
        pg_pins = liberty_pins(text, "pg_pin")
        extra, lacking = pins - signals, signals - pins
        report.item(not extra and not lacking and pg_pins == supplies, "liberty pins",
                    f"{name}: {len(pins)} pins, supplies {' '.join(sorted(pg_pins)) or 'none'}"
                    + (f"; only in Liberty: {sample(extra)}" if extra else "") + (f"; not in Liberty: {sample(lacking)}" if lacking else ""))

    # PIN SIDES AND LAYERS
    width, height = size
    wrong_sides = []
    wrong_layers = []
    for name, pin in sorted(lef["pins"].items()):
        if not pin["shapes"]:
            wrong_layers.append(f"{name} has no shape")
        for layer, box in pin["shapes"]:
            if name in supplies:
                if layer != SUPPLY_LAYER:
                    wrong_layers.append(f"{name} on {layer}")
                continue
            if layer not in SIGNAL_LAYERS:
                wrong_layers.append(f"{name} on {layer}")
            distances = {"west": box[0], "east": width - box[2], "south": box[1], "north": height - box[3]}
            side = min(distances, key=distances.get)
            wanted = next(side for pattern, side in PIN_SIDES if pattern.match(name))
            if side != wanted or distances[side] > GRID_UM:
                wrong_sides.append(f"{name} {side} at {distances[side]:g} um (rule {wanted} edge)")
    report.item(not wrong_sides, "pin sides", "bs_ pm_ west, lat_ east, the rest south, on the edge"
                + (f"; wrong: {', '.join(wrong_sides[:4])} ({len(wrong_sides)} in all)" if wrong_sides else ""))
    report.item(not wrong_layers, "pin layers", f"signals on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}, supplies on {SUPPLY_LAYER}"
                + (f"; wrong: {', '.join(wrong_layers[:4])} ({len(wrong_layers)} in all)" if wrong_layers else ""))

    def shapes_of(pin):
        return sorted((layer, tuple(round(value / GRID_UM) for value in box)) for layer, box in pin["shapes"])

    differ = [name for name in set(lef["pins"]) | set(layout["pins"])
              if name not in lef["pins"] or name not in layout["pins"]
              or shapes_of(lef["pins"][name]) != shapes_of(layout["pins"][name])]
    report.item(not differ, "pins against layout", f"{len(lef['pins'])} LEF pins, {len(layout['pins'])} DEF pins, same layers and shapes"
                if not differ else f"{len(differ)} pins differ in name, layer or shape: {sample(differ)}")

    # KEEP-OUT
    # The floorplan runs the routing blockage on over the die margin to the
    # die edges, so a box up to the margin larger is taken when it ends at
    # the die's corner.
    def is_keepout(box):
        sides = (box[2] - box[0], box[3] - box[1])
        exact = all(abs(side - KEEPOUT_UM) <= GRID_UM for side in sides)
        at_corner = abs(box[2] - die[2]) <= GRID_UM and abs(box[3] - die[3]) <= GRID_UM
        widened = at_corner and all(KEEPOUT_UM - GRID_UM <= side <= KEEPOUT_UM + DIE_MARGIN_UM + GRID_UM for side in sides)
        return exact or widened

    keepouts = {}
    for layer in SIGNAL_LAYERS:
        boxes = [box for box in layout["blockages"].get(layer, []) if is_keepout(box)]
        if boxes:
            keepouts[layer] = max(boxes, key=lambda box: box[2] + box[3])
    lost = [layer for layer in SIGNAL_LAYERS if layer not in keepouts]
    far = [layer for layer, box in keepouts.items() if box[0] < die[2] / 2 or box[1] < die[3] / 2]
    report.item(not lost and not far, "keep-out in layout",
                f"{KEEPOUT_UM:g} x {KEEPOUT_UM:g} um routing blockage at the northeast corner on {' '.join(SIGNAL_LAYERS)}"
                + (f"; missing on {' '.join(lost)}" if lost else "") + (f"; not in the northeast on {' '.join(far)}" if far else ""))
    covered = []
    for layer, box in sorted(keepouts.items()):
        hits = [obstruction for obstruction in lef["obstructions"].get(layer, []) if overlap(obstruction, box)]
        hits += [pin_box for pin in lef["pins"].values() for name, pin_box in pin["shapes"] if name == layer and overlap(pin_box, box)]
        if hits:
            covered.append(f"{layer} by ({' '.join(f'{value:g}' for value in hits[0])})")
    box = next(iter(keepouts.values()), None)
    if box is None:
        detail = "keep-out not found in the layout"
    else:
        detail = f"over ({box[0]:g} {box[1]:g}) ({box[2]:g} {box[3]:g}): " + (
            f"covered on {', '.join(covered)}" if covered else
            f"no obstruction or pin on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    report.item(bool(keepouts) and not covered, "keep-out opening", detail)

    # ABSTRACT AGAINST LAYOUT
    # What the abstract leaves open must be empty in the GDS, on every
    # routing layer. Only the open area is searched.
    for layer, (area, shapes) in uncovered_shapes(path("edec.gds"), lef, die, ROUTING_LAYERS, args.lyt).items():
        report.item(not shapes, "abstract against layout", f"{layer}: {area:.1f} um2 open in the LEF, "
                    + (f"{len(shapes)} GDS shapes there, e.g. {shapes[0]}" if shapes else "no GDS shape there"))

    # TIMING MODELS
    # A fast view that shows the slow clock to output was written with
    # several corners loaded.
    delays = {name: clock_to_output(models[name], "lat_valid") for name in FUNC_CORNERS}
    ordered = all(value is not None for value in delays.values()) and \
        delays[FUNC_CORNERS[0]] < delays[FUNC_CORNERS[1]] < delays[FUNC_CORNERS[2]]
    report.item(ordered, "model corners", "clk to lat_valid, worst entry: "
                + ", ".join(f"{name} {'none' if value is None else f'{value:.1f}'}" for name, value in delays.items())
                + " (FF < TT < SS)")

    # WITHDRAWN SHAPE
    for name in VIEWS:
        if name == "setup_kit.py":
            continue
        hits = count(path(name), WITHDRAWN)
        needs_macro = name in ("edec.v", "edec_pg.v", "edec.spef", "edec.gds")
        in_use = count(path(name), IN_USE) if needs_macro else None
        ok = hits == 0 and (in_use is None or in_use > 0)
        report.item(ok, "withdrawn", f"{name}: {hits} mentions of {WITHDRAWN.decode()}"
                    + (f", {in_use} of {IN_USE.decode()}" if in_use is not None else ""))
    with open(path("setup_kit.py"), "rb") as shipped, open(args.setup, "rb") as source:
        same = shipped.read() == source.read()
    found = []
    lefs = 0
    for folder, _, names in os.walk(args.kit):
        for name in names:
            file_path = os.path.join(folder, name)
            if name == IN_USE.decode() + ".lef":
                lefs += 1
            if WITHDRAWN.decode() in name or count(file_path, WITHDRAWN):
                found.append(file_path)
    report.item(same and lefs > 0 and not found, "withdrawn",
                f"setup_kit.py {'equals' if same else 'differs from'} {args.setup}; its kit view {args.kit} has "
                + (f"{WITHDRAWN.decode()} in {sample(found)}" if found else f"no {WITHDRAWN.decode()}")
                + ("" if lefs else f" and no LEF of {IN_USE.decode()}"))

    summary = f"views check of {args.views}: {report.items} items, {report.failures} failing"
    print(("FAIL  " if report.failures else "PASS  ") + summary)
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  views check could not run: {type(error).__name__}: {error}")
        sys.exit(2)
