import re, sys, zlib, struct
import numpy as np

report, boxes_file, png = sys.argv[1], sys.argv[2], sys.argv[3]
gcell = 7.2
boxes = {"macro": [], "pad": []}
for line in open(boxes_file):
    f = line.split()
    b = [int(v) / 1000 for v in f[1:5]]
    if f[0] in ("die", "core") and f[0] not in boxes:
        boxes[f[0]] = b
    elif f[0] in boxes:
        boxes[f[0]].append(b + f[5:])
die = boxes["die"]
nx, ny = int(die[2] / gcell) + 1, int(die[3] / gcell) + 1
grid = {"H": np.zeros((ny, nx)), "V": np.zeros((ny, nx))}

pattern = re.compile(r"violation type: (\w+) congestion.*?overflow:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
text = open(report).read()
for kind, over, x0, y0, x1, y1 in pattern.findall(text):
    x, y = (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2
    grid[kind[0]][int(y / gcell), int(x / gcell)] += int(over)

# REGIONS
core = boxes["core"]
macros = sorted(boxes["macro"], key=lambda m: m[1])
mx0, mx1 = macros[0][0] - 10, macros[0][2] + 10
column = [(m[1] - 10, m[3] + 10) for m in macros]
channels = []
for index, (low, high) in enumerate(zip(column, column[1:])):
    if high[0] - low[1] > 5:
        channels.append((low[1], high[0], f"{index}/{index + 1}"))
mouth = 60.0

def region(x, y):
    if not (core[0] <= x <= core[2] and core[1] <= y <= core[3]):
        return "pad ring"
    for c0, c1, name in channels:
        if c0 <= y <= c1:
            if mx0 <= x <= mx1:
                return "channel " + name
            if mx0 - mouth <= x < mx0:
                return "west mouth " + name
            if mx1 < x <= mx1 + mouth:
                return "east mouth " + name
    if y < column[0][0]:
        return "south band"
    if y > column[-1][1]:
        return "north band"
    if mx0 <= x <= mx1:
        return "over macros"
    return "west strip" if x < mx0 else "east strip"

totals = {}
for kind in "HV":
    for (j, i), v in np.ndenumerate(grid[kind]):
        if v:
            r = region((i + 0.5) * gcell, (j + 0.5) * gcell)
            t = totals.setdefault(r, [0, 0])
            t["HV".index(kind)] += v
allh = sum(t[0] for t in totals.values()); allv = sum(t[1] for t in totals.values())
print(f"{'region':32s} {'H overflow':>11s} {'V overflow':>11s} {'share':>6s}")
for r, (h, v) in sorted(totals.items(), key=lambda kv: -sum(kv[1])):
    print(f"{r:32s} {int(h):11d} {int(v):11d} {100 * (h + v) / (allh + allv):5.1f}%")
print(f"{'total':32s} {int(allh):11d} {int(allv):11d}")

# PICTURE
# Left half horizontal overflow, right half vertical; white is none, red is the most.
scale = 2
def panel(g):
    vmax = max(np.percentile(g[g > 0], 99), 1) if g.any() else 1
    v = np.clip(g / vmax, 0, 1)
    img = np.full((ny, nx, 3), 255, np.uint8)
    hot = v > 0
    img[hot, 0] = 255
    img[hot, 1] = (220 * (1 - v[hot])).astype(np.uint8)
    img[hot, 2] = (120 * (1 - v[hot])).astype(np.uint8)
    img = img[::-1].repeat(scale, 0).repeat(scale, 1)
    def rect(b, colour):
        x0, y0, x1, y1 = [int(c / gcell * scale) for c in b[:4]]
        H = img.shape[0]
        y0, y1 = H - 1 - y1, H - 1 - y0
        x1 = min(x1, img.shape[1] - 1); y1 = min(y1, H - 1)
        img[y0, x0:x1] = colour; img[y1, x0:x1] = colour
        img[y0:y1, x0] = colour; img[y0:y1, x1] = colour
    rect(core, (0, 0, 0))
    for m in boxes["macro"]:
        rect(m, (40, 90, 200))
    for p in boxes["pad"]:
        rect(p, (150, 150, 150))
    return img
gap = np.full((ny * scale, 10, 3), 255, np.uint8)
img = np.concatenate([panel(grid["H"]), gap, panel(grid["V"])], axis=1)
h, w, _ = img.shape
raw = b"".join(b"\x00" + img[r].tobytes() for r in range(h))
def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xffffffff)
with open(png, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", w, h, 8, 2, 0, 0, 0))
              + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
