"""Draw a placed or routed DEF as a small PNG: standard cells coloured by the unit that their
instance name starts with, macros in grey, and, when a congestion report of the global router is
given, each overflowing gcell in red over the cells.

usage: layout_map.py DEF LEF [LEF ...] --out PNG [--congestion RPT] [--groute-log LOG] [--um-per-pixel N]

The router writes its congestion report when it begins the extra iterations that remove what is
left, so the red gcells show that state; --groute-log reads the total of the router's final
congestion report from the stage's log, and the script stops if the log has none.

It prints the cells of each unit and the overflow by region of 100 um, so that the picture and
the numbers come from one reading.
"""
import argparse
import re
import struct
import sys
import zlib

UNIT_COLOURS = {
    "u_ingest": (230, 159, 0),
    "u_reader": (86, 180, 233),
    "u_interp": (0, 158, 115),
    "u_xmul": (240, 228, 66),
    "u_window": (0, 114, 178),
    "u_cordic": (213, 94, 0),
    "u_coherence": (204, 121, 167),
    "u_unwrap": (120, 60, 160),
    "u_ray_index": (160, 200, 60),
    "u_ray_table": (60, 200, 200),
    "u_bilinear": (200, 60, 60),
    "u_emit": (250, 130, 180),
    "u_apb": (40, 40, 40),
    "u_cdc": (100, 100, 100),
    "u_seg": (180, 120, 60),
    "spare": (255, 255, 255),
}
OTHER = (150, 150, 200)
MACRO = (90, 90, 90)
BACKGROUND = (245, 245, 245)
CONGESTION = (255, 0, 0)


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    cells = []
    component = re.compile(r"^\s*- (\S+) (\S+)(?: \+ \w+)* \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
    in_components = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    if master not in sizes:
                        sys.exit(f"layout_map: no size for {master}")
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    cells.append((name, master, int(x) / units, int(y) / units, width, height))
    if die is None:
        sys.exit(f"layout_map: {path} gives no die area")
    return die, cells


def read_congestion(path):
    text = open(path).read()
    found = re.findall(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    return [(int(c), float(a), float(b), float(d), float(e)) for c, a, b, d, e in found]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--congestion")
    parser.add_argument("--groute-log")
    parser.add_argument("--um-per-pixel", type=float, default=2.0)
    args = parser.parse_args()

    sizes = read_sizes(args.lefs)
    die, cells = read_def(args.def_path, sizes)
    scale = args.um_per_pixel
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    pixels = [[c for _ in range(width) for c in BACKGROUND] for _ in range(height)]

    def fill(x0, y0, x1, y1, colour, outline=False):
        px0 = max(0, int((x0 - die[0]) / scale))
        px1 = min(width - 1, int((x1 - die[0]) / scale))
        py0 = max(0, int((y0 - die[1]) / scale))
        py1 = min(height - 1, int((y1 - die[1]) / scale))
        for py in range(py0, py1 + 1):
            row = pixels[height - 1 - py]
            for px in range(px0, px1 + 1):
                if outline and py0 < py < py1 and px0 < px < px1:
                    continue
                row[3 * px:3 * px + 3] = colour

    counts = {}
    for name, master, x, y, w, h in cells:
        if master.startswith("RM_"):
            fill(x, y, x + w, y + h, MACRO)
            continue
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        unit = next((u for u in UNIT_COLOURS if name.startswith(u)), None)
        counts[unit or "other"] = counts.get(unit or "other", 0) + 1
        fill(x, y, x + w, y + h, UNIT_COLOURS[unit] if unit else OTHER)

    for unit in sorted(counts, key=lambda u: -counts[u]):
        print(f"cells {unit:14s} {counts[unit]:7d}")

    if args.congestion:
        regions = {}
        items = read_congestion(args.congestion)
        for overflow, x0, y0, x1, y1 in items:
            fill(x0, y0, x1, y1, CONGESTION, outline=False)
            key = (int(x0 // 100) * 100, int(y0 // 100) * 100)
            regions[key] = regions.get(key, 0) + overflow
        print(f"overflowing gcells {len(items)}, overflow {sum(i[0] for i in items)} tracks")
        for (x, y), overflow in sorted(regions.items(), key=lambda kv: -kv[1])[:12]:
            print(f"overflow at x {x:5d} to {x + 100:5d}, y {y:5d} to {y + 100:5d} um: {overflow} tracks")

    if args.groute_log:
        text = open(args.groute_log).read()
        finals = re.findall(r"Final congestion report:.*?\nTotal\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)", text, re.S)
        if not finals:
            sys.exit(f"layout_map: {args.groute_log} holds no final congestion report")
        for resource, demand, usage, horizontal, vertical, total in finals:
            print(f"router's final congestion report: usage {usage} %, overflow {horizontal} horizontal, {vertical} vertical, {total} in all")

    write_png(args.out, width, height, pixels)
    print(f"wrote {args.out} ({width} x {height})")


if __name__ == "__main__":
    main()
