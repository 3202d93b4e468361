import re
import sys
from pathlib import Path

GATE_AREA = 0.06

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
if "ANTENNA" in text:
    sys.exit(f"{source} already has antenna values")

# one gate area on each input pin, right after its direction
pattern = re.compile(r"^( *)PIN (\S+)\n\1( +)DIRECTION INPUT ;\n", re.MULTILINE)
pins = []


def add_area(match):
    pins.append(match.group(2))
    return f"{match.group(0)}{match.group(1)}{match.group(3)}ANTENNAGATEAREA {GATE_AREA} ;\n"


result = pattern.sub(add_area, text)
inputs = len(re.findall(r"DIRECTION INPUT ;", text))
if not pins or len(pins) != inputs:
    sys.exit(f"{source}: {inputs} input pins, {len(pins)} given a gate area")

target.write_text(result)
print(f"{target}: ANTENNAGATEAREA {GATE_AREA} on {len(pins)} input pins")
