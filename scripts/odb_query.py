import os
import re

import odb

SEQUENTIAL = re.compile(r"^(A?SYNC_)?(DFF|SDF|DHL|DLL|ICG)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
LATCH = re.compile(r"^(DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def load(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"database {path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"database {path} holds no block")
    return db, chip.getBlock()


def plain(name):
    return name.replace("\\", "")


def master_name(inst):
    return inst.getMaster().getName()


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_physical(inst):
    master = inst.getMaster()
    return master.isFiller() or master.isEndCap() or master.getType() == "CORE_WELLTAP" or bool(PHYSICAL.match(master.getName()))


def is_fill(inst):
    master = inst.getMaster()
    return master.isFiller() or master.getName().startswith(("FILLER", "DECAP"))


def is_flop(inst):
    name = master_name(inst)
    return bool(SEQUENTIAL.match(name)) and not CLOCK_GATE.match(name) and not LATCH.match(name)


def is_sequential(inst):
    return bool(SEQUENTIAL.match(master_name(inst)))


def is_scan_flop(inst):
    return bool(SCAN_FLOP.match(master_name(inst)))


def is_repeater(inst):
    name = master_name(inst)
    return bool(BUFFER.match(name) or INVERTER.match(name))


def is_inverter(inst):
    return bool(INVERTER.match(master_name(inst)))


def pin(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None:
        raise RuntimeError(f"{plain(inst.getName())} ({master_name(inst)}) has no pin {name}")
    return iterm


def only_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


_drivers = {}


def driver(net):
    """The output pin or input port that drives a net, or None."""
    if net is None:
        return None
    # Kept per net, because scan_en and the clocks have tens of thousands of loads.
    key = net.getId()
    if key not in _drivers:
        _drivers[key] = _find_driver(net)
    return _drivers[key]


def _find_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    return None


def source_through_repeaters(net, limit=64):
    """Follow a net back through buffers and inverters.

    Returns the driving output pin or port (None if undriven) and the number
    of inversions on the way.
    """
    inversions = 0
    source = driver(net)
    for _ in range(limit):
        if not isinstance(source, odb.dbITerm):
            return source, inversions
        inst = source.getInst()
        if not is_repeater(inst):
            return source, inversions
        if is_inverter(inst):
            inversions += 1
        upstream = only_input(inst)
        if upstream is None:
            return source, inversions
        source = driver(upstream.getNet())
    raise RuntimeError(f"repeater chain longer than {limit} cells behind net {plain(net.getName())}")


def same(term, other):
    return term is not None and other is not None and type(term) is type(other) and term.getId() == other.getId()


def describe(term):
    if term is None:
        return "nothing"
    if isinstance(term, odb.dbBTerm):
        return f"port {term.getName()}"
    return f"{plain(term.getInst().getName())}/{term.getMTerm().getName()} ({master_name(term.getInst())})"


class ClockTracer:
    """Finds the clock port behind a register's clock pin, through clock gates and repeaters."""

    def __init__(self):
        self.domains = {}

    def domain(self, clock_pin):
        net = clock_pin.getNet()
        if net is None:
            return None, "clock pin unconnected"
        key = net.getId()
        if key not in self.domains:
            self.domains[key] = self._trace(net)
        return self.domains[key]

    def _trace(self, net):
        for _ in range(256):
            source = driver(net)
            if source is None:
                return None, f"net {plain(net.getName())} undriven"
            if isinstance(source, odb.dbBTerm):
                return source.getName(), ""
            inst = source.getInst()
            if CLOCK_GATE.match(master_name(inst)):
                upstream = inst.findITerm("CLK")
            elif is_repeater(inst):
                upstream = only_input(inst)
            else:
                return None, f"clock from {describe(source)}"
            if upstream is None or upstream.getNet() is None:
                return None, f"clock from {describe(source)}"
            net = upstream.getNet()
        return None, "clock path deeper than 256 cells"


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, rect):
    scale = block.getDbUnitsPerMicron()
    return (rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale)


def overlap(a, b):
    """Area shared by two (x1, y1, x2, y2) boxes; touching edges share none."""
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def contains(outer, inner, slack=0.0):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)
