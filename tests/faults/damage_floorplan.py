# Deliberate test bug: a 22 um east strip (east_strip), a map bank turned R90 (macro_r90)
# or a keep-out routing blockage that stops at the core (keepout_core).
import sys

import odb

EAST_STRIP_UM = 22.0


def main():
    path, fault = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
    if not macros:
        raise SystemExit(f"{path} has no macro to damage")

    if fault == "east_strip":
        east = max(inst.getBBox().xMax() for inst in macros)
        shift = block.getCoreArea().xMax() - east - round(EAST_STRIP_UM * block.getDbUnitsPerMicron())
        for inst in macros:
            status = inst.getPlacementStatus()
            inst.setPlacementStatus("PLACED")
            x, y = inst.getLocation()
            inst.setLocation(x + shift, y)
            inst.setPlacementStatus(status)
    elif fault == "macro_r90":
        bank = next(inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64")
        status = bank.getPlacementStatus()
        bank.setPlacementStatus("PLACED")
        bank.setOrient("R90")
        bank.setPlacementStatus(status)
    elif fault == "keepout_core":
        core = block.getCoreArea()
        for obstruction in list(block.getObstructions()):
            box = obstruction.getBBox()
            if box.xMax() > core.xMax() and box.yMax() > core.yMax():
                layer = box.getTechLayer()
                x_min, y_min = box.xMin(), box.yMin()
                odb.dbObstruction_destroy(obstruction)
                odb.dbObstruction_create(block, layer, x_min, y_min, core.xMax(), core.yMax())
    else:
        raise SystemExit(f"unknown fault {fault}")

    odb.write_db(db, path)
    print(f"{path}: {fault} planted")


main()
