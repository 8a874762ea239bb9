import argparse
import gzip
import os
import sys

WITHDRAWN = "fakeram_256x128"
IN_USE = "fakeram_256x64"
GDS_SUFFIXES = (".gds", ".gds.gz", ".gds2", ".oas")


class Report:
    def __init__(self):
        self.failures = 0
        self.items = 0

    def item(self, ok, name, detail):
        self.items += 1
        if not ok:
            self.failures += 1
        print(f"{'PASS' if ok else 'FAIL'}  {name:<10} {detail}")


def read_bytes(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as source:
        return source.read()


def check_netlist(report, path):
    text = read_bytes(path)
    if b"module" not in text or IN_USE.encode() not in text:
        report.item(False, "netlist", f"{path} is no netlist of the design (no module with {IN_USE})")
        return
    hits = text.count(WITHDRAWN.encode())
    report.item(hits == 0, "netlist", f"{path}: {hits} mentions of {WITHDRAWN}, "
                f"{text.count(IN_USE.encode())} of {IN_USE}")


def check_layout(report, path):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    names = [layout.cell(index).name for index in range(layout.cells())]
    withdrawn = [name for name in names if WITHDRAWN in name]
    if not any(IN_USE in name for name in names):
        report.item(False, "layout", f"{path} holds no {IN_USE} cell, so it is not the design's layout")
        return
    report.item(not withdrawn, "layout", f"{path}: {len(names)} cells, "
                + (f"withdrawn: {' '.join(withdrawn)}" if withdrawn else f"none named {WITHDRAWN}"))


def check_kit(report, path):
    files = 0
    macro_views = 0
    found = []
    for folder, _, names in os.walk(path, followlinks=True):
        for name in sorted(names):
            file_path = os.path.join(folder, name)
            files += 1
            if WITHDRAWN in name:
                found.append(f"{file_path} (name)")
                continue
            content = read_bytes(file_path)
            if IN_USE.encode() in content and name.endswith((".lef", ".lib", ".lib.gz")):
                macro_views += 1
            if WITHDRAWN.encode() in content:
                found.append(f"{file_path} (contents)")
    if macro_views == 0:
        report.item(False, "kit", f"{path}: {files} files, none a LEF or Liberty view of {IN_USE}")
        return
    report.item(not found, "kit", f"{path}: {files} files, {macro_views} views of {IN_USE}; "
                + (f"{WITHDRAWN} in {', '.join(found[:4])}" if found else f"no trace of {WITHDRAWN}"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("inputs", nargs="+", help="netlists (.v), layouts (.gds) and kit folders")
    args = parser.parse_args()
    report = Report()

    for path in args.inputs:
        if os.path.isdir(path):
            check_kit(report, path)
        elif not os.path.isfile(path):
            report.item(False, "input", f"{path} not found")
        elif path.endswith(GDS_SUFFIXES):
            check_layout(report, path)
        else:
            check_netlist(report, path)

    summary = f"withdrawn macro check: {report.items} items, {report.failures} failing"
    print(("FAIL  " if report.failures else "PASS  ") + summary)
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  withdrawn macro check could not run: {type(error).__name__}: {error}")
        sys.exit(2)
