# Generator of a deliberately bad input for clock_insertion: the leaf clock net of reg_ack_reg gets 1000 times its extracted R
import os
import re
import sys
from pathlib import Path

REGISTER = "reg_ack_reg"
PIN = "CLK"
FACTOR = 1000

source = Path(os.environ.get("CHECK_SPEF") or "")
target = Path(os.environ["CHECK_BAD_OUT"])
if not source.is_file():
    sys.exit(f"clock_insertion_slow_leaf: missing SPEF '{source}'")
lines = source.read_text().splitlines(keepends=True)

names = {}
for line in lines:
    match = re.match(r"^(\*\d+) (\S+)$", line)
    if match:
        names[match[2].replace("\\", "")] = match[1]
    elif line.startswith("*D_NET"):
        break
if REGISTER not in names:
    sys.exit(f"clock_insertion_slow_leaf: {REGISTER} is not in {source}")
load = f"*I {names[REGISTER]}:{PIN} I "
found = [index for index, line in enumerate(lines) if line.startswith(load)]
if len(found) != 1:
    sys.exit(f"clock_insertion_slow_leaf: {REGISTER}/{PIN} is on {len(found)} nets in {source}")

# every resistor of the net, from its *D_NET line to its *END
start = max(index for index in range(found[0]) if lines[index].startswith("*D_NET"))
section = None
index = start
scaled = 0
while not lines[index].startswith("*END"):
    words = lines[index].split()
    if words and words[0].startswith("*"):
        section = words[0]
    elif section == "*RES" and words:
        words[-1] = f"{float(words[-1]) * FACTOR:g}"
        lines[index] = " ".join(words) + "\n"
        scaled += 1
    index += 1
if not scaled:
    sys.exit(f"clock_insertion_slow_leaf: net {lines[start].split()[1]} has no resistors in {source}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("".join(lines))
print(f"{scaled} resistors of net {lines[start].split()[1]}, the clock of {REGISTER}, scaled by {FACTOR} in {target}")
