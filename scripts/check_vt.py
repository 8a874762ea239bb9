import argparse
import collections
import gzip
import re
import sys

MAX_SLVT_SHARE = 0.28
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)")
INSTANCE = re.compile(r"^\s*(\\\S+|\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1", "tri"}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as netlist:
        return netlist.read()


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for statement in text.split(";"):
        yield " ".join(statement.split())


def parse(text):
    modules = collections.OrderedDict()
    current = None
    for statement in statements(text):
        for part in statement.split("endmodule"):
            part = part.strip()
            if not part:
                continue
            header = MODULE.match(part)
            if header:
                current = modules.setdefault(header.group(1), collections.Counter())
                continue
            match = INSTANCE.match(part)
            if match and current is not None and match.group(1) not in KEYWORDS:
                current[match.group(1)] += 1
    return modules


def flatten(modules):
    instantiated = {name for counts in modules.values() for name in counts if name in modules}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise RuntimeError(f"expected one top module, found {len(tops)}: {' '.join(tops[:5])}")
    totals = collections.Counter()

    def expand(name, factor, depth):
        if depth > 64:
            raise RuntimeError(f"hierarchy deeper than 64 levels at {name}")
        for child, count in modules[name].items():
            if child in modules:
                expand(child, factor * count, depth + 1)
            else:
                totals[child] += factor * count

    expand(tops[0], 1, 0)
    return tops[0], totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    top, cells = flatten(parse(read_text(args.netlist)))
    by_vt = collections.Counter()
    physical = 0
    other = collections.Counter()
    for master, count in cells.items():
        kit = KIT_CELL.match(master)
        if not kit:
            other[master] += count
        elif PHYSICAL.match(kit.group(1)):
            physical += count
        else:
            by_vt[kit.group(2)] += count
    counted = sum(by_vt.values())
    print(f"INFO  {args.netlist}: top {top}; counted are kit standard cells (names ending _ASAP7_75t_R, _L, _SL "
          f"or _SRAM); left out are {physical} taps, fillers and decaps and {sum(other.values())} other instances "
          f"({' '.join(sorted(other)[:4])})")
    if counted == 0:
        print(f"FAIL  slvt share               no standard cell found in {args.netlist}")
        return 1
    for vt in ("L", "R", "SL", "SRAM"):
        print(f"INFO  {vt:<4} {by_vt[vt]:>7} cells  {100.0 * by_vt[vt] / counted:6.2f}%")
    share = by_vt["SL"] / counted
    ok = share <= MAX_SLVT_SHARE
    print(f"{'PASS' if ok else 'FAIL'}  slvt share               {100.0 * share:.2f}% of {counted} cells "
          f"({by_vt['SL']} _SL), at most {100.0 * MAX_SLVT_SHARE:.0f}%")
    return 0 if ok else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  vt check could not run: {type(error).__name__}: {error}")
        sys.exit(2)
