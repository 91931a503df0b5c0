# Feed points of the top

import re
import sys

# Take the feed points that the placed top wrote for its own drop estimate, the two ends of every
# TopMetal2 strap, and write them into the top's sign-off configuration
results = "build/pnr/ibe_top"
config = "signoff/ibe_top.toml"
lines = ["# Feed points: the west and east ends of every TopMetal2 strap, 2 um inside the die edge.",
         "# Written by flow/power_sources.py from the placed top.",
         "[power]"]
for net in ("VDD", "VSS"):
    points = []
    for line in open(f"{results}/4_place.{net}.sources"):
        x, y = (float(value) for value in line.split(",")[:2])
        points.append((y, x))
    if not points:
        sys.exit(f"power sources: no {net} feed point in {results}/4_place.{net}.sources")
    lines.append(f"sources.{net} = [")
    for y, x in sorted(points):
        lines.append(f'  ["TopMetal2", {x:.2f}, {y:.2f}],')
    lines.append("]")
    print(f"power sources: {len(points)} {net} feed points")

# Replace the block from its first comment line to the line before the next blank line after it
text = open(config).read()
pattern = re.compile(r"# Feed points:.*?\n\]\nsources\.VSS = \[\n.*?\n\]\n", re.S)
if not pattern.search(text):
    sys.exit(f"power sources: no feed point block in {config}")
text = pattern.sub("\n".join(lines) + "\n", text, count=1)
open(config, "w").write(text)
print(f"power sources: wrote {config}")
