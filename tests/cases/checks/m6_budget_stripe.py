# Generator of a deliberately bad input for m6_budget: a VDD stripe on M6 across the read band of bank M1
import os
import re
import sys
from pathlib import Path

BANK = "u_line_buffer.g_plane[1].g_slot[1].u_bank.u_sram"
BANK_WIDTH = 16.72
READ_BAND = 18.2
STRIPE_WIDTH = 288

source = Path(os.environ["CHECK_DEF"])
target = Path(os.environ["CHECK_BAD_OUT"])
text = source.read_text()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])

placed = [match for match in re.finditer(r"^\s*- (\S+) fakeram_256x64 \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M)
          if match[1].replace("\\", "") == BANK]
if len(placed) != 1:
    sys.exit(f"m6_budget_stripe: {BANK} is placed {len(placed)} times in {source}")
x, y = int(placed[0][2]), int(placed[0][3])

# The stripe stays 1 um inside the bank's sides, so only this bank's read band is hit.
left = x + scale
right = x + round((BANK_WIDTH - 1) * scale)
middle = y + round(READ_BAND / 2 * scale)
stripe = f"      NEW M6 {STRIPE_WIDTH} + SHAPE STRIPE ( {left} {middle} ) ( {right} {middle} )\n"

power = re.search(r"^SPECIALNETS \d+ ;\n.*?^\s*- VDD .*?\n(\s*\+ ROUTED [^\n]*\n)", text, re.S | re.M)
if not power:
    sys.exit(f"m6_budget_stripe: no routed VDD special net in {source}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text[:power.end(1)] + stripe + text[power.end(1):])
print(f"M6 VDD stripe at y {middle / scale:.3f} um from x {left / scale:.3f} to {right / scale:.3f} um in {target}")
