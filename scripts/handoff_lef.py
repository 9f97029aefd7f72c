import re
import sys


def read_outline(path):
    units, die, tile, tile_layers, shapes = 1000, None, None, [], {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "units":
                units = int(words[1])
            elif words[0] == "die":
                die = tuple(int(w) for w in words[1:5])
            elif words[0] == "tile":
                if tile is not None:
                    sys.exit(f"{path}: more than one tile")
                tile = tuple(int(w) for w in words[1:5])
                tile_layers = words[5:]
            elif words[0] == "shape":
                shapes.setdefault(words[1], []).append(tuple(int(w) for w in words[2:6]))
            else:
                sys.exit(f"{path}: unparsed line: {line.rstrip()}")
    if die is None:
        sys.exit(f"{path}: no die area")
    return units, die, tile, tile_layers, shapes


def die_less_tile(die, tile):
    x0, y0, x1, y1 = die
    tx0, ty0, tx1, ty1 = tile
    pieces = [(x0, y0, x1, ty0), (x0, ty1, x1, y1), (x0, ty0, tx0, ty1), (tx1, ty0, x1, ty1)]
    return [p for p in pieces if p[2] > p[0] and p[3] > p[1]]


def rect_line(box, units):
    return "     RECT  " + " ".join(f"{v / units:g}" for v in box) + " ;"


def pin_rects(lines, units):
    found = set()
    pin = layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif pin and words == ["END", pin]:
            pin = None
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["RECT"]:
            found.add((layer, tuple(round(float(v) * units) for v in words[1:5])))
    return found


# TILE QUARTER
# The router blocks every layer it finds over the whole die. The layers that
# the tile uses, and the outline on OVERLAP, become the die less the tile's
# quarter. The layers listed by shape (the supply grid on M8 and M9, which
# crosses the tile) keep their real shapes, less those that are pins.
def main(bloated_path, outline_path, output_path):
    units, die, tile, tile_layers, shapes = read_outline(outline_path)
    with open(bloated_path) as source:
        lines = source.read().splitlines()

    start = next((i for i, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        sys.exit(f"{bloated_path}: no OBS section")
    end = next(i for i in range(start + 1, len(lines)) if lines[i].strip() == "END")
    layers = []
    for line in lines[start + 1:end]:
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layers.append(match.group(1))
        elif not line.strip().startswith("RECT"):
            sys.exit(f"{bloated_path}: unparsed line in OBS: {line}")

    if tile is None:
        obstruction = lines[start:end + 1]
    else:
        pins = pin_rects(lines[:start], units)
        body = die_less_tile(die, tile)
        obstruction = ["  OBS"]
        for layer in layers:
            if layer in shapes:
                kept = [s for s in shapes[layer] if (layer, s) not in pins]
                if kept:
                    obstruction.append(f"    LAYER {layer} ;")
                    obstruction += [rect_line(s, units) for s in kept]
            elif layer in tile_layers or not re.match(r"M\d+$", layer):
                obstruction.append(f"    LAYER {layer} ;")
                obstruction += [rect_line(b, units) for b in body]
            else:
                sys.exit(f"{bloated_path}: {layer} is neither closed over the tile nor listed by shape")
        # The kit's technology LEF leaves OVERLAP undefined, and a reader
        # that lacks it drops the rest of the OBS section, so it goes last.
        obstruction += ["    LAYER OVERLAP ;"] + [rect_line(b, units) for b in body]
        obstruction.append("  END")

    with open(output_path, "w") as output:
        output.write("\n".join(lines[:start] + obstruction + lines[end + 1:]) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: handoff_lef.py BLOATED_LEF OUTLINE LEF")
    main(*sys.argv[1:])
