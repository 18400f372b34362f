#!/usr/bin/env python3
import argparse
import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")


def clip(line, width, height, counts):
    match = RECT.match(line)
    if not match:
        return line
    left, bottom, right, top = (float(value) for value in match.group(2, 3, 4, 5))
    clipped = (max(left, 0.0), max(bottom, 0.0), min(right, width), min(top, height))
    if clipped == (left, bottom, right, top):
        return line
    if clipped[0] >= clipped[2] or clipped[1] >= clipped[3]:
        counts["outside"] += 1
        return None
    counts["clipped"] += 1
    return match.group(1) + " ".join(f"{value:g}" for value in clipped) + match.group(6)


def main():
    parser = argparse.ArgumentParser(description="Supply pins of an abstract on the grid's pin layer")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layer", required=True, help="layer of the grid's pins")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = open(arguments.lef).read().split("\n")
    size = next((line for line in lines if line.strip().startswith("SIZE ")), None)
    if size is None:
        sys.exit(f"{arguments.lef}: no SIZE")
    width, height = (float(value) for value in re.findall(r"[0-9.]+", size)[:2])

    # The grid marks the ends of its lower straps at the die edge as supply pins too, and the top
    # layer's straps reach a few nanometres past the die. Only the supply shapes on the grid's pin
    # layer are kept, and every shape is clipped to the outline, so that the level above connects on
    # those straps and finds nothing outside the block.
    counts = {"clipped": 0, "outside": 0}
    kept = {}
    dropped = {}
    output = []
    supply = None
    use = None
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            supply = words[1]
            use = None
        elif words[:1] == ["USE"]:
            use = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == supply:
            supply = None
        if words[:1] == ["LAYER"]:
            layer = words[1]
        if supply and use in ("POWER", "GROUND") and words[:1] in (["LAYER"], ["RECT"]):
            if layer != arguments.layer:
                if words[0] == "RECT":
                    dropped[supply] = dropped.get(supply, 0) + 1
                continue
            if words[0] == "RECT":
                kept[supply] = kept.get(supply, 0) + 1
        line = clip(line, width, height, counts)
        if line is not None:
            output.append(line)

    # A port left without shapes goes too.
    output = [line for index, line in enumerate(output)
              if not (line.split() == ["PORT"] and index + 1 < len(output) and output[index + 1].split() == ["END"])
              and not (line.split() == ["END"] and index > 0 and output[index - 1].split() == ["PORT"])]

    if not kept:
        sys.exit(f"{arguments.lef}: no supply pin on {arguments.layer}")
    with open(arguments.out, "w") as target:
        target.write("\n".join(output))
    for name in sorted(kept):
        print(f"{name}: {kept[name]} shapes on {arguments.layer} kept, {dropped.get(name, 0)} on other layers dropped")
    print(f"{counts['clipped']} shapes clipped to the {width:g} x {height:g} um outline, "
          f"{counts['outside']} outside it dropped")


if __name__ == "__main__":
    main()
