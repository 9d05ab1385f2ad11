# Generator of a deliberately bad input for xprop: the flop behind reg_ack takes its own QN as data, so reset never clears it
import os
import re
import sys
from pathlib import Path

PORT = "reg_ack"

source = Path(os.environ.get("CHECK_NETLIST") or "")
target = Path(os.environ["CHECK_BAD_OUT"])
if not source.is_file():
    sys.exit(f"xprop_ack_no_reset: missing netlist '{source}'")
text = source.read_text()

instances = {}
drivers = {}
for match in re.finditer(r"^ (\w+) (\S+) \((.*?)\);", text, re.S | re.M):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match[3]))
    instances[match[2]] = (match[1], pins, match)
    for pin in ("Y", "QN"):
        if pins.get(pin):
            drivers[pins[pin].strip()] = match[2]

# back from the port through buffers and inverters to its flop
net = PORT
for step in range(8):
    name = drivers.get(net)
    if name is None:
        sys.exit(f"xprop_ack_no_reset: no driver of {net} in {source}")
    cell, pins, match = instances[name]
    if re.match(r"^(SDF|DFF)", cell):
        break
    if not re.match(r"^(BUF|INV|HB)", cell) or "A" not in pins:
        sys.exit(f"xprop_ack_no_reset: {PORT} is driven through {cell} {name}")
    net = pins["A"].strip()
else:
    sys.exit(f"xprop_ack_no_reset: no flop found behind {PORT}")

statement = re.sub(r"\.D\([^()]*\)", f".D({pins['QN'].strip()})", match[0], count=1)
if statement == match[0]:
    sys.exit(f"xprop_ack_no_reset: {name} has no D input")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text[:match.start()] + statement + text[match.end():])
print(f"{cell} {name} takes D from its own QN {pins['QN'].strip()} in {target}")
