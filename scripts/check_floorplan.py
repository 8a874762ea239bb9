import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb_query as q

UTILIZATION_RULE = 53.0
ASPECT = 1.3
ASPECT_TOLERANCE = 0.01
KEEPOUT_UM = 22.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PIN_BAND_UM = 6.0
EAST_STRIP_UM = 28.0
ROTATED_CORE_HEIGHT_UM = 136.0
# Corrected plan at four lanes (specification, Size): about 110,000 placed
# instances before the clock tree and at most 121,000 after routing. The
# locked cells figure is the synthesis bar and is not used here.
PLANNED_PLACED = 110000
INSTANCE_CEILING = 121000
TOP_SIGNAL_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
GRID_SLACK_UM = 0.01

# Utilization band around the floorplan target, in points. Placement adds
# the scan flop swap, repair buffers and hold buffers, so only the floorplan
# stage is held close to the target.
UTILIZATION_BAND = {
    "floorplan": (-1.0, 1.0),
    "global": (-1.0, 12.0),
    "placed": (-1.0, 12.0),
    "routed": (-1.0, 15.0),
}

PIN_SIDES = [
    (re.compile(r"^(bs|pm)_"), "west"),
    (re.compile(r"^lat_"), "east"),
    (re.compile(r"^(rp_|scan_)"), "south"),
    (re.compile(r"^(clk|rst_n|test_mode)$"), "south"),
]


class Report:
    def __init__(self):
        self.failures = 0
        self.items = 0

    def item(self, ok, name, detail):
        self.items += 1
        if not ok:
            self.failures += 1
        print(f"{'PASS' if ok else 'FAIL'}  {name:<28} {detail}")


def target_utilization(path):
    if not os.path.isfile(path):
        return None, f"floorplan report {path} not found"
    with open(path) as report:
        for line in report:
            if re.search(r"target", line, re.I) and re.search(r"utili[sz]ation", line, re.I):
                numbers = re.findall(r"\d+(?:\.\d+)?", line)
                if numbers:
                    value = float(numbers[-1])
                    percent = re.search(r"%|pct|percent", line, re.I)
                    return (value if percent or value > 1.0 else value * 100.0), ""
    return None, f"floorplan report {path} gives no target utilization"


def side_of(box, die):
    distances = {
        "west": box[0] - die[0],
        "east": die[2] - box[2],
        "south": box[1] - die[1],
        "north": die[3] - box[3],
    }
    side = min(distances, key=distances.get)
    return side, distances[side]


def pin_faces(block, inst):
    macro = q.box_um(block, inst.getBBox())
    faces = {}
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        pin_box = q.box_um(block, iterm.getBBox())
        distances = {
            "west": pin_box[0] - macro[0],
            "east": macro[2] - pin_box[2],
            "south": pin_box[1] - macro[1],
            "north": macro[3] - pin_box[3],
        }
        faces.setdefault(min(distances, key=distances.get), []).append(pin_box)
    return macro, faces


def band(box, face):
    x1, y1, x2, y2 = box
    return {
        "west": (x1 - PIN_BAND_UM, y1, x1, y2),
        "east": (x2, y1, x2 + PIN_BAND_UM, y2),
        "south": (x1, y1 - PIN_BAND_UM, x2, y1),
        "north": (x1, y2, x2, y2 + PIN_BAND_UM),
    }[face]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--stage", choices=sorted(UTILIZATION_BAND), default="floorplan")
    parser.add_argument("--report", default="build/edec/reports/floorplan.txt")
    args = parser.parse_args()
    report = Report()

    db, block = q.load(args.database)
    tech = db.getTech()
    core = q.box_um(block, block.getCoreArea())
    die = q.box_um(block, block.getDieArea())
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    instances = list(block.getInsts())
    macros = sorted((inst for inst in instances if q.is_macro(inst)), key=lambda inst: inst.getName())
    print(f"INFO  {args.database} stage {args.stage}: core {core_width:.2f} x {core_height:.2f} um, "
          f"{len(instances)} instances, {len(macros)} macros")
    report.item(bool(macros), "macros", f"{len(macros)} found")

    # ASPECT
    aspect = core_width / core_height
    report.item(abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE, "core aspect",
                f"{aspect:.4f} (rule {ASPECT}:1 within {ASPECT_TOLERANCE:.0%})")

    # UTILIZATION
    cell_area = sum(q.um(block, q.um(block, inst.getMaster().getArea()))
                    for inst in instances if not q.is_macro(inst) and not q.is_physical(inst))
    macro_area = sum(q.overlap(core, q.box_um(block, inst.getBBox())) for inst in macros)
    free_area = core_width * core_height - macro_area - KEEPOUT_UM * KEEPOUT_UM
    utilization = 100.0 * cell_area / free_area
    measured = f"{utilization:.2f}% = {cell_area:.0f} um2 cells / {free_area:.0f} um2 core less macros and keep-out"
    # Each stage's band is an item of its own, so that a miss after routing
    # can be listed without hiding the floorplan's.
    item = "utilization" if args.stage == "floorplan" else f"{args.stage} utilization"
    target, problem = target_utilization(args.report)
    if target is None:
        report.item(False, item, f"{measured}; {problem}")
    else:
        low, high = UTILIZATION_BAND[args.stage]
        report.item(abs(target - UTILIZATION_RULE) < 0.01 and low <= utilization - target <= high, item,
                    f"{measured}; target {target:.2f}% (rule {UTILIZATION_RULE:g}%), "
                    f"allowed {target + low:.2f} to {target + high:.2f}%")

    # KEEP-OUT
    keepout = (core[2] - KEEPOUT_UM, core[3] - KEEPOUT_UM, core[2], core[3])
    placement_blockages = [q.box_um(block, blockage.getBBox()) for blockage in block.getBlockages()
                           if not blockage.isSoft() and blockage.getMaxDensity() == 0]
    covered = any(q.contains(box, keepout, GRID_SLACK_UM) for box in placement_blockages)
    report.item(covered, "keep-out placement", f"hard blockage over ({keepout[0]:.2f} {keepout[1]:.2f}) "
                f"({keepout[2]:.2f} {keepout[3]:.2f}) {'found' if covered else 'missing'}")
    obstructions = {}
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        obstructions.setdefault(shape.getTechLayer().getName(), []).append(q.box_um(block, shape))
    missing = [layer for layer in KEEPOUT_LAYERS
               if not any(q.contains(box, keepout, GRID_SLACK_UM) for box in obstructions.get(layer, []))]
    report.item(not missing, "keep-out routing",
                f"routing blockage missing on {' '.join(missing)}" if missing else f"{KEEPOUT_LAYERS[0]} to {KEEPOUT_LAYERS[-1]} blocked")
    # The abstract leaves the corner open up to the die edges, so the
    # routing blockage must cover the margin beyond the core as well.
    corner = (keepout[0], keepout[1], die[2], die[3])
    open_margin = [layer for layer in KEEPOUT_LAYERS
                   if not any(q.contains(box, corner, GRID_SLACK_UM) for box in obstructions.get(layer, []))]
    report.item(not open_margin, "keep-out margin",
                f"routing blockage stops at the core on {' '.join(open_margin)}" if open_margin
                else f"blocked up to the die corner ({corner[2]:.2f} {corner[3]:.2f})")
    # Global placement is not legal yet, so there only the fixed instances count.
    inside = [inst for inst in instances if inst.isPlaced() and q.overlap(keepout, q.box_um(block, inst.getBBox())) > 0]
    movable = {inst.getId() for inst in inside if not inst.isFixed()} if args.stage == "global" else set()
    inside = [q.plain(inst.getName()) for inst in inside if inst.getId() not in movable]
    report.item(not inside, "keep-out empty",
                (f"{len(inside)} instances inside, e.g. {' '.join(inside[:3])}" if inside else "no instance inside")
                + (f"; {len(movable)} movable cells over it before legalization" if movable else ""))

    # MACRO ORIENTATION
    for inst in macros:
        orient = inst.getOrient()
        allowed = ["R0", "MY"]
        if inst.getMaster().getName() == "fakeregfile_64x64" and core_height < ROTATED_CORE_HEIGHT_UM:
            allowed.append("R90")
        report.item(orient in allowed, "macro orientation", f"{q.plain(inst.getName())} {orient} (allowed {' '.join(allowed)})")

    # PIN BANDS
    routing_level = {layer: tech.findLayer(layer).getRoutingLevel() for layer in obstructions}
    top_level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    obstacles = [("macro " + q.plain(inst.getName()), q.box_um(block, inst.getBBox()), inst) for inst in macros]
    obstacles += [("placement blockage", q.box_um(block, blockage.getBBox()), None) for blockage in block.getBlockages()]
    obstacles += [(f"routing blockage {layer}", box, None) for layer, boxes in obstructions.items()
                  if 0 < routing_level[layer] <= top_level for box in boxes]
    obstacles.append(("keep-out", keepout, None))
    for inst in macros:
        macro, faces = pin_faces(block, inst)
        if not faces:
            report.item(False, "pin band", f"{q.plain(inst.getName())} has no signal pins")
            continue
        for face, pins in sorted(faces.items()):
            area = band(macro, face)
            near = [(name, box) for name, box, owner in obstacles if owner != inst and q.overlap(area, box) > 0]
            if not q.contains(core, area, GRID_SLACK_UM):
                near.append(("core edge", None))
            blocked = sorted({name for name, _ in near if not name.startswith("routing blockage")})
            layers = sorted({name.split()[-1] for name, _ in near if name.startswith("routing blockage")})
            if layers:
                blocked.append(f"routing blockage on {' '.join(layers)}")
            behind = sum(1 for pin_box in pins
                         if any(box is None or q.overlap(band(pin_box, face), box) > 0 for _, box in near))
            report.item(not blocked, "pin band", f"{q.plain(inst.getName())} {face} {PIN_BAND_UM:g} um: "
                        + (f"{', '.join(blocked)}; {behind} of {len(pins)} pins behind them" if blocked else "clear"))

    # EAST STRIP
    if macros:
        strip = core[2] - max(q.box_um(block, inst.getBBox())[2] for inst in macros)
        report.item(strip >= EAST_STRIP_UM - GRID_SLACK_UM, "east strip", f"{strip:.2f} um (at least {EAST_STRIP_UM:g})")

    # PORTS
    bad_sides = []
    bad_layers = []
    unplaced = []
    signal_ports = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = sorted({box.getTechLayer().getName() for box in boxes})
            report.item(layers == [SUPPLY_PIN_LAYER], "supply pins", f"{name} on {' '.join(layers) or 'no layer'} "
                        f"({len(boxes)} shapes, rule {SUPPLY_PIN_LAYER})")
            continue
        signal_ports += 1
        if not boxes:
            unplaced.append(name)
            continue
        wanted = next((side for pattern, side in PIN_SIDES if pattern.match(name)), None)
        for box in boxes:
            layer = box.getTechLayer()
            if not layer.getRoutingLevel() or layer.getRoutingLevel() > top_level:
                bad_layers.append(f"{name} on {layer.getName()}")
            area = q.box_um(block, box)
            side, _ = side_of(area, die)
            if side != wanted:
                bad_sides.append(f"{name} {side} (rule {wanted or 'none'})")
            elif wanted == "east" and area[3] > keepout[1] + GRID_SLACK_UM:
                bad_sides.append(f"{name} beside the keep-out at y {area[1]:.2f}")
    report.item(not unplaced, "ports placed", f"{signal_ports - len(unplaced)} of {signal_ports} signal ports"
                + (f"; unplaced {' '.join(unplaced[:5])}" if unplaced else ""))
    report.item(not bad_sides, "port sides", "bs_ pm_ west, lat_ east below the keep-out, the rest south"
                + (f"; wrong: {', '.join(bad_sides[:5])} ({len(bad_sides)} in all)" if bad_sides else ""))
    report.item(not bad_layers, "port layers", f"signal ports on {TOP_SIGNAL_LAYER} or below"
                + (f"; wrong: {', '.join(bad_layers[:5])}" if bad_layers else ""))

    # ROUTING LAYERS
    if args.stage == "routed":
        print(f"INFO  signal wires above {TOP_SIGNAL_LAYER} are judged by the sign-off routing check")
    level = block.getMaxRoutingLayer()
    layer = tech.findRoutingLayer(level) if level else None
    if layer is None and args.stage == "floorplan":
        report.item(True, "max routing layer", "unset before placement, judged on the placed database")
    else:
        name = layer.getName() if layer else "unset"
        report.item(name == TOP_SIGNAL_LAYER, "max routing layer", f"{name} (rule {TOP_SIGNAL_LAYER})")

    # INSTANCE COUNT
    counted = [inst for inst in instances if not q.is_fill(inst)]
    placed = sum(1 for inst in counted if inst.isPlaced())
    report.item(len(counted) <= INSTANCE_CEILING, "instances",
                f"{len(counted)} ({placed} placed), planned {PLANNED_PLACED} before the clock tree, "
                f"ceiling {INSTANCE_CEILING}")

    summary = f"floorplan check of {args.database}: {report.items} items, {report.failures} failing"
    print(("FAIL  " if report.failures else "PASS  ") + summary)
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  floorplan check could not run: {type(error).__name__}: {error}")
        sys.exit(2)
