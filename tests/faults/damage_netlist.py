# Deliberate test bug: a map bank of the withdrawn shape (withdrawn) or every LVT cell turned SLVT (slvt).
import re
import sys

path, fault = sys.argv[1], sys.argv[2]
with open(path) as netlist:
    text = netlist.read()
if fault == "withdrawn":
    text, count = re.subn(r"^(\s*)fakeram_256x64(\s+[^\s(])", r"\1fakeram_256x128\2", text, count=1, flags=re.M)
elif fault == "slvt":
    text, count = re.subn(r"_ASAP7_75t_L\b", "_ASAP7_75t_SL", text)
else:
    raise SystemExit(f"unknown fault {fault}")
if count == 0:
    raise SystemExit(f"{path}: nothing to change for {fault}")
with open(path, "w") as netlist:
    netlist.write(text)
print(f"{path}: {fault} planted in {count} places")
