import re
import sys
from pathlib import Path

# The abstract writer obstructs only the core's occupied area, so a top wire
# could run in the 1.08 um core margin inside the outline, where no buffer can
# stand. The partition owns its whole outline on M1 to M6.
path = Path(sys.argv[1])
text = path.read_text()
size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
obstruction = re.search(r"^(\s*OBS\n)(.*?)(^\s*END\n)", text, re.M | re.S)
if not size or not obstruction:
    sys.exit(f"{path}: no SIZE or OBS section")
width, height = size.groups()
layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", obstruction.group(2), re.M)
routing = [f"M{index}" for index in range(1, 7)]
missing = [layer for layer in routing if layer not in layers]
if missing:
    sys.exit(f"{path}: OBS has no {', '.join(missing)}")
body = "".join(f"    LAYER {layer} ;\n     RECT  0 0 {width} {height} ;\n" for layer in layers)
path.write_text(text[:obstruction.start(2)] + body + text[obstruction.end(2):])
print(f"{path}: OBS on {' '.join(layers)} set to the outline 0 0 {width} {height}")
