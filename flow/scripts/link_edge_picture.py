import argparse
import re
from pathlib import Path

# Drawing in um of the layout, scaled to pixels
SCALE = 9.0
MARGIN = 40
COLUMN_GAP = 60.0  # um drawn between our edge and the neighbour's
PANEL_GAP = 30.0
TX_COLOUR = (214, 96, 24)
RX_COLOUR = (31, 110, 180)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_lef(path, macro):
    text = Path(path).read_text()
    body = re.search(rf"MACRO {re.escape(macro)}\n(.*?)\nEND {re.escape(macro)}", text, re.S)
    if not body:
        raise SystemExit(f"{path}: no MACRO {macro}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body.group(1))
    pins = {}
    for pin in re.finditer(r"PIN (\S+)\n(.*?)END \1\n", body.group(1), re.S):
        rect = re.search(r"LAYER \S+ ;\s*RECT\s+([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+)", pin.group(2))
        if rect and re.match(r"(rx|tx)_", pin.group(1)):
            pins[pin.group(1)] = (float(rect.group(2)) + float(rect.group(4))) / 2
    if not size or not pins:
        raise SystemExit(f"{path}: no size or no link pins in {macro}")
    return float(size.group(2)), pins


def crossings(pairs):
    return sum(1 for i in range(len(pairs)) for j in range(i + 1, len(pairs))
               if (pairs[i][0] - pairs[j][0]) * (pairs[i][1] - pairs[j][1]) < 0)


def shade(colour, fraction):
    return "rgb({},{},{})".format(*(round(c + (255 - c) * 0.75 * fraction) for c in colour))


# One panel: our east edge (the R0 view turned R180) and the neighbour's west edge (R0), with a
# line from each pin to its partner. Heights are of the assembled router.
def panel(x0, title, height, channel, tx, rx, low, high):
    top = 2 * height + channel
    ours = {name: top - y for name, y in {**tx, **rx}.items()}
    theirs = {name: y for name, y in {**tx, **rx}.items()}
    out = []

    def px(y):
        return MARGIN + 20 + (high - y) * SCALE

    left, right = x0, x0 + COLUMN_GAP * SCALE
    out.append(f'<text x="{left}" y="{MARGIN}" font-size="15">{title}</text>')
    for x, label in ((left, "our east edge"), (right, "neighbour's west edge")):
        out.append(f'<line x1="{x}" y1="{px(high)}" x2="{x}" y2="{px(low)}" stroke="black" stroke-width="2"/>')
        out.append(f'<text x="{x - 40}" y="{px(low) + 20}" font-size="12">{label}</text>')
    for bundle, source, colour in (("tx", tx, TX_COLOUR), ("rx", rx, RX_COLOUR)):
        names = sorted(source, key=natural)
        pairs = []
        for index, name in enumerate(names):
            partner = ("rx_" if bundle == "tx" else "tx_") + name[3:]
            start, end = (ours[name], theirs[partner]) if bundle == "tx" else (theirs[partner], ours[name])
            pairs.append((start, end))
            y_ours, y_theirs = (start, end) if bundle == "tx" else (end, start)
            out.append(f'<line x1="{left}" y1="{px(y_ours):.1f}" x2="{right}" y2="{px(y_theirs):.1f}" '
                       f'stroke="{shade(colour, index / len(names))}" stroke-width="1"/>')
        crossed = crossings(pairs)
        word = "our tx to their rx" if bundle == "tx" else "their tx to our rx"
        line = 1 if bundle == "tx" else 2
        out.append(f'<text x="{left}" y="{px(low) + 20 + 16 * line}" font-size="12" '
                   f'fill="rgb{colour}">{word}: {len(pairs)} pins, {crossed} crossing pairs</text>')
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="rtr_port")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    height, pins = read_lef(args.lef, args.macro)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", Path(args.top_def).read_text())
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", Path(args.top_def).read_text())
    if not units or not die:
        raise SystemExit(f"{args.top_def}: no units or die area")
    # The top stacks two partitions and the channel with no margin.
    channel = (int(die.group(4)) - int(die.group(2))) / int(units.group(1)) - 2 * height
    tx = {name: y for name, y in pins.items() if name.startswith("tx_")}
    rx = {name: y for name, y in pins.items() if name.startswith("rx_")}
    if sorted(name[3:] for name in tx) != sorted(name[3:] for name in rx):
        raise SystemExit("tx_* and rx_* pins do not pair by name")

    # The order of release 1.0 had the transmit pins on the same slots in name order.
    slots = sorted(tx.values(), reverse=True)
    name_order = dict(zip(sorted(tx, key=natural), slots))

    top = 2 * height + channel
    heights = [top - y for y in pins.values()] + list(pins.values())
    low, high = min(heights) - 1, max(heights) + 1
    width = round(2 * MARGIN + 2 * COLUMN_GAP * SCALE + PANEL_GAP * SCALE)
    tall = round((high - low) * SCALE + MARGIN + 90)
    body = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{tall}" font-family="sans-serif">',
            f'<!-- Generated by flow/scripts/link_edge_picture.py from {Path(args.lef).name} -->',
            f'<rect width="{width}" height="{tall}" fill="white"/>']
    body += panel(MARGIN, "transmit pins in name order (release 1.0)", height, channel, name_order, rx,
                  low, high)
    body += panel(MARGIN + (COLUMN_GAP + PANEL_GAP) * SCALE, "transmit pins in reverse name order (as built)",
                  height, channel, tx, rx, low, high)
    body.append("</svg>")
    Path(args.out).write_text("\n".join(body) + "\n")


if __name__ == "__main__":
    main()
