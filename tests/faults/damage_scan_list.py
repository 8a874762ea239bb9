# Deliberate test bug: one flop dropped from the scan chain list, so it is on no chain.
import re
import sys

path = sys.argv[1]
with open(path) as listing:
    lines = listing.readlines()
headers = [number for number, line in enumerate(lines) if line.startswith("chain ")]
if not headers:
    raise SystemExit(f"{path} lists no chain")
first = headers[0]
flop = next(number for number in range(first + 1, len(lines))
            if lines[number].strip() and not lines[number].startswith(("#", "lockup ")))
dropped = lines.pop(flop)
lines[first] = re.sub(r"length (\d+)", lambda m: f"length {int(m.group(1)) - 1}", lines[first])
with open(path, "w") as listing:
    listing.writelines(lines)
print(f"{path}: dropped {dropped.strip()}")
