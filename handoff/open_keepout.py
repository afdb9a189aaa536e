# -----------------------------------------------------------------------------
# open_keepout.py
# Keep-out cut out of a LEF abstract's obstructions
# -----------------------------------------------------------------------------

import argparse
import re


def cut(rectangle, hole):
    x1, y1, x2, y2 = rectangle
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [rectangle]
    pieces = [
        (x1, y1, hx1, y2),
        (hx2, y1, x2, y2),
        (max(x1, hx1), y1, min(x2, hx2), hy1),
        (max(x1, hx1), hy2, min(x2, hx2), y2),
    ]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


parser = argparse.ArgumentParser()
parser.add_argument("abstract")
parser.add_argument("keepout", help="rectangles in um, one 'x1 y1 x2 y2' a line")
parser.add_argument("output")
options = parser.parse_args()

with open(options.keepout) as listing:
    holes = [tuple(float(value) for value in line.split()) for line in listing if line.strip()]
if not holes:
    raise SystemExit(f"open_keepout: no keep-out rectangle in {options.keepout}")

rectangle = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")
inside_obstructions = False
cut_count = 0
lines = []
with open(options.abstract) as abstract:
    for line in abstract:
        stripped = line.strip()
        if stripped == "OBS":
            inside_obstructions = True
        elif stripped == "END":
            inside_obstructions = False
        match = rectangle.match(line)
        if not inside_obstructions or not match:
            lines.append(line)
            continue
        indent = match.group(1)
        pieces = [tuple(float(value) for value in match.groups()[1:])]
        for hole in holes:
            pieces = [piece for part in pieces for piece in cut(part, hole)]
        if pieces != [tuple(float(value) for value in match.groups()[1:])]:
            cut_count += 1
        lines.extend(f"{indent}RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;\n" for x1, y1, x2, y2 in pieces)

with open(options.output, "w") as output:
    output.writelines(lines)
print(f"open_keepout: {cut_count} obstructions cut by {len(holes)} keep-out rectangles")
