"""Names the nets whose li1 or met1 wiring in a routed DEF runs over any of the given cell boxes."""

import argparse
import re
import sys

HALF_WIDTH = {"li1": 85, "met1": 70}
LOW_VIAS = re.compile(r"^(L1M1|M1M2)_")
VIA_HALF = 200
BIN = 20000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--margin", type=int, default=100)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    boxes = []
    for line in open(args.cells):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"eco_overlaps: cannot parse '{line.strip()}' in {args.cells}")
        x0, y0, x1, y1 = (int(v) for v in fields[1:])
        boxes.append((x0 - args.margin, y0 - args.margin, x1 + args.margin, y1 + args.margin))
    if not boxes:
        sys.exit(f"eco_overlaps: no cells in {args.cells}")
    bins = {}
    for index, (x0, y0, x1, y1) in enumerate(boxes):
        for bx in range(x0 // BIN, x1 // BIN + 1):
            for by in range(y0 // BIN, y1 // BIN + 1):
                bins.setdefault((bx, by), []).append(index)

    def hits(x0, y0, x1, y1):
        for bx in range(x0 // BIN, x1 // BIN + 1):
            for by in range(y0 // BIN, y1 // BIN + 1):
                for index in bins.get((bx, by), ()):
                    a0, b0, a1, b1 = boxes[index]
                    if x0 <= a1 and x1 >= a0 and y0 <= b1 and y1 >= b0:
                        return True
        return False

    found = set()
    in_nets = False
    net = None
    segments = 0
    for line in open(args.def_path):
        text = line.strip()
        if text.startswith("NETS "):
            in_nets = True
            continue
        if text.startswith("END NETS"):
            break
        if not in_nets:
            continue
        if text.startswith("- "):
            net = text.split()[1]
            continue
        match = re.match(r"^(?:\+ ROUTED|NEW) (\w+)\s+(.*?)\s*;?$", text)
        if not match or net is None or net in found:
            continue
        layer, rest = match.groups()
        points = []
        last = [None, None]
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest.split("RECT")[0]):
            px = last[0] if x == "*" else int(x)
            py = last[1] if y == "*" else int(y)
            last = [px, py]
            points.append((px, py))
        tail = rest.split(")")[-1].split()
        via = tail[0] if tail else ""
        if layer in HALF_WIDTH:
            half = HALF_WIDTH[layer]
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                segments += 1
                if hits(min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half):
                    found.add(net)
                    break
            if len(points) == 1 and not via and hits(points[0][0] - half, points[0][1] - half,
                                                       points[0][0] + half, points[0][1] + half):
                found.add(net)
        if via and LOW_VIAS.match(via) and points:
            x, y = points[-1]
            if hits(x - VIA_HALF, y - VIA_HALF, x + VIA_HALF, y + VIA_HALF):
                found.add(net)
    if not in_nets or segments == 0:
        sys.exit(f"eco_overlaps: no routed nets read from {args.def_path}")
    with open(args.out, "w") as file:
        file.write("".join(f"{name}\n" for name in sorted(found)))
    print(f"eco_overlaps: {segments} li1 and met1 segments read, {len(found)} nets over {len(boxes)} cells")


if __name__ == "__main__":
    main()
