# Generator of a deliberately bad input for bank_table: bank M1's rd_out[5] net gets 100 times its extracted R and C
import os
import re
import sys
from pathlib import Path

BANK = "u_line_buffer.g_plane[1].g_slot[1].u_bank.u_sram"
PIN = "rd_out[5]"
FACTOR = 100

source = Path(os.environ.get("CHECK_SPEF") or "")
target = Path(os.environ["CHECK_BAD_OUT"])
if not source.is_file():
    sys.exit(f"bank_table_slow_read: missing SPEF '{source}'")
lines = source.read_text().splitlines(keepends=True)

names = {}
for line in lines:
    match = re.match(r"^(\*\d+) (\S+)$", line)
    if match:
        names[match[2].replace("\\", "")] = match[1]
    elif line.startswith("*D_NET"):
        break
if BANK not in names:
    sys.exit(f"bank_table_slow_read: {BANK} is not in {source}")
driver = f"*I {names[BANK]}:{PIN} O "
found = [index for index, line in enumerate(lines) if line.startswith(driver)]
if len(found) != 1:
    sys.exit(f"bank_table_slow_read: {BANK}/{PIN} drives {len(found)} nets in {source}")

# every value of the net scaled, from its *D_NET line to its *END
start = max(index for index in range(found[0]) if lines[index].startswith("*D_NET"))
section = None
index = start
while not lines[index].startswith("*END"):
    words = lines[index].split()
    if words[0] in ("*D_NET", "*CAP", "*RES", "*CONN"):
        section = words[0]
    if words[0] == "*D_NET" or (section in ("*CAP", "*RES") and words[0].isdigit()):
        words[-1] = f"{float(words[-1]) * FACTOR:g}"
        lines[index] = " ".join(words) + "\n"
    index += 1
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("".join(lines))
print(f"net {lines[start].split()[1]} of {BANK}/{PIN} scaled by {FACTOR} in {target}")
