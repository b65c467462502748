import re
import sys

# the staging macro's M4 supply rails start 0.048 um from its pin edge, too close for the
# router to reach pins at a 0.144 um pitch; the run-time copy starts them further in
source, target, start = sys.argv[1], sys.argv[2], float(sys.argv[3])

lines = []
supply = False
for line in open(source):
    if re.match(r"\s*PIN (VDD|VSS)\s*$", line):
        supply = True
    elif re.match(r"\s*END (VDD|VSS)\s*$", line):
        supply = False
    rect = re.match(r"(\s*RECT\s+)([\d.]+)(\s+.*)$", line)
    if supply and rect and float(rect.group(2)) < start:
        line = f"{rect.group(1)}{start:.3f}{rect.group(3)}\n"
    lines.append(line)

# an unchanged copy keeps its time stamp, so make does not redo the layout
text = "".join(lines)
try:
    same = open(target).read() == text
except OSError:
    same = False
if not same:
    with open(target, "w") as out:
        out.write(text)
