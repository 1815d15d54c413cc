#!/usr/bin/env python3
# Abstract with one pin moved or dropped

import re
import sys

edit_file, source, out = sys.argv[1:4]
with open(edit_file) as file:
    action, pin = file.read().split()[:2]
with open(source) as file:
    text = file.read()

# Find the pin
block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.S | re.M)
if not block:
    sys.exit(f"views_lef_edit: no pin {pin} in {source}")
width, height = (float(value) for value in re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", text).groups())

# Drop it, or mirror its shapes onto the opposite edge
if action == "drop":
    edited = ""
elif action == "mirror":
    def mirror(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        if y0 <= 0 or y1 >= height:
            y0, y1 = height - y1, height - y0
        else:
            x0, x1 = width - x1, width - x0
        return f"RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"
    edited = re.sub(r"RECT +(\S+) (\S+) (\S+) (\S+) ;", mirror, block.group(0))
else:
    sys.exit(f"views_lef_edit: unknown action {action}")

with open(out, "w") as file:
    file.write(text[: block.start()] + edited + text[block.end():])
print(f"views_lef_edit: {action} {pin}, wrote {out}")
