# Deliberate test bug: the abstract's obstructions cover the keep-out on M1 to M7 (keepout), or a Liberty view names the withdrawn shape (withdrawn).
import re
import sys

fault, path = sys.argv[1], sys.argv[2]
with open(path) as view:
    text = view.read()
if fault == "keepout":
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    whole = f"RECT  0 0 {size.group(1)} {size.group(2)} ;"
    obstructions = text[text.index("\n  OBS"):]
    damaged, count = re.subn(r"(    LAYER (M[1-7]) ;\n)(?:\s+RECT [^\n]*\n)+", lambda match: f"{match.group(1)}     {whole}\n", obstructions)
    text = text[:text.index("\n  OBS")] + damaged
elif fault == "withdrawn":
    text, count = re.subn(r'(cell\s*\(\s*"?edec"?\s*\)\s*\{\n)', r'\1    comment : "fakeram_256x128";\n', text, count=1)
else:
    raise SystemExit(f"unknown fault {fault}")
if count == 0:
    raise SystemExit(f"{path}: nothing to change for {fault}")
with open(path, "w") as view:
    view.write(text)
print(f"{path}: {fault} planted in {count} places")
