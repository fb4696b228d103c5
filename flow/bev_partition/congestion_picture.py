# Congestion map: overflowing gcell edges of a global route over the macros
# (run by klayout -zz -r, with def, lefs, report and target given by -rd)
import re

import pya

scale = 4.0
sizes = {}
for lef in lefs.split():
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))
            name = None

# Die and macros
units = 1000.0
macros = []
for line in open(globals()["def"]):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
        die_width, die_height = numbers[2], numbers[3]
    else:
        found = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if found and found.group(2) in sizes:
            width, height = sizes[found.group(2)]
            if found.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((float(found.group(3)) / units, float(found.group(4)) / units, width, height))

image = pya.QImage(int(die_width * scale) + 1, int(die_height * scale) + 1, pya.QImage.Format_RGB32)
image.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(image)


def box(x0, y0, x1, y1, color):
    top = die_height - y1
    painter.fillRect(int(x0 * scale), int(top * scale), max(1, int((x1 - x0) * scale)),
                     max(1, int((y1 - y0) * scale)), color)


for x, y, width, height in macros:
    box(x, y, x + width, y + height, pya.QColor(170, 170, 170))

# Overflow
# Darker red for more tracks over capacity, up to four.
edges = 0
comment = None
for line in open(report):
    if "comment:" in line:
        found = re.search(r"capacity:(\d+) usage:(\d+)", line)
        comment = (int(found.group(1)), int(found.group(2))) if found else None
    elif line.strip().startswith("bbox") and comment:
        numbers = [float(n) for n in re.findall(r"-?\d+\.\d+", line)]
        over = min(4, max(1, comment[1] - comment[0]))
        shade = 200 - 50 * over
        box(numbers[0], numbers[1], numbers[2], numbers[3], pya.QColor(255, shade, shade))
        edges += 1

painter.end()
image.save(target)
print("congestion picture: %d overflowing gcells, %d macros" % (edges, len(macros)))
