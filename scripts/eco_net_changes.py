#!/usr/bin/env python3
"""Where an ECO's routing changed released nets.

Compares the NETS section of a start DEF and a final DEF. A net is
'touched' when it is new or its pins changed, and 'moved' when its pins are
the same but its wires differ. For the moved nets it prints where their
changed wires lie (20 um tiles), and for each touched net of the start the
number of moved nets whose changed wires come within one 2 um grid cell of
its new wires, so that the nets whose new routes made the router move the
others stand first. Coordinates are in microns.

With --layers NET ..., it also prints the wire length of each named net on
each layer in both DEFs: the length of every segment between two points of
a path, on the path's layer, which a via changes to its other layer.

Usage: eco_net_changes.py START.def FINAL.def [--top N] [--layers NET ...]
Exits 1 if a DEF has no UNITS or NETS section, or a named net or via is
missing.
"""
import argparse
import collections
import re
import sys

GRID_UM = 2.0
TILE_UM = 20.0


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units or "\nNETS" not in text or "END NETS" not in text:
        sys.exit(f"{path}: no UNITS, NETS or END NETS")
    dbu = int(units.group(1))
    start = text.index("\nNETS")
    body = text[start:text.index("END NETS", start)]
    nets = {}
    for block in body.split(";"):
        block = block.strip()
        if not block.startswith("-"):
            continue
        name = block.split()[1]
        head, _, routed = block.partition("+ ROUTED")
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        segments = frozenset(" ".join(part.split())
                             for part in re.split(r"\n\s*NEW\s+", routed) if part.strip())
        nets[name] = (pins, segments)
    return nets, dbu


def via_layers(path):
    """Bottom and top routing layer of each via of a DEF, by name."""
    with open(path) as handle:
        text = handle.read()
    layers = {}
    if "\nVIAS" in text:
        start = text.index("\nVIAS")
        body = text[start:text.index("END VIAS", start)]
        for block in body.split(";"):
            words = block.split()
            if len(words) < 2 or words[0] != "-":
                continue
            metals = sorted({int(m) for m in re.findall(r"\bM(\d+)\b", block)})
            if len(metals) == 2:
                layers[words[1]] = metals
    return layers


def layer_lengths(segments, dbu, vias):
    """Wire length in microns on each layer of a net's routed paths."""
    lengths = collections.Counter()
    for segment in segments:
        words = re.sub(r"RECT\s*\([^)]*\)", "", segment).replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = int(words[0][1:])
        x = y = None
        i = 1
        while i < len(words):
            word = words[i]
            if word == "(":
                px, py = words[i + 1], words[i + 2]
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    lengths[f"M{layer}"] += (abs(nx - x) + abs(ny - y)) / dbu
                x, y = nx, ny
                i = words.index(")", i) + 1
                continue
            if word in ("TAPER", ";"):
                i += 1
                continue
            match = re.fullmatch(r"VIA(\d)(\d)", word)
            pair = [int(match.group(1)), int(match.group(2))] if match else vias.get(word)
            if pair is None:
                sys.exit(f"via {word} has no layers")
            layer = pair[1] if layer == pair[0] else pair[0]
            i += 1
    return lengths


def points(segments, dbu):
    """Absolute points of wire segments; RECT patches are relative and left out."""
    result = []
    for segment in segments:
        segment = re.sub(r"RECT\s*\([^)]*\)", "", segment)
        x = y = None
        for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", segment):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            if x is not None and y is not None:
                result.append((x / dbu, y / dbu))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--layers", nargs="+", default=[])
    args = parser.parse_args()
    before, dbu = read_def(args.start)
    after, _ = read_def(args.final)

    touched = {name for name, (pins, _) in after.items()
               if name not in before or before[name][0] != pins}
    moved = [name for name, (pins, segments) in after.items()
             if name not in touched and before[name][1] != segments]
    print(f"nets {len(after)}, touched {len(touched)} "
          f"({len(touched - set(before))} new), moved {len(moved)}, "
          f"in all {len(touched) + len(moved)}")

    occupied = collections.defaultdict(set)
    for name in touched:
        for x, y in points(after[name][1], dbu):
            occupied[(int(x // GRID_UM), int(y // GRID_UM))].add(name)

    tiles = collections.Counter()
    blame = collections.Counter()
    near = 0
    for name in moved:
        changed = before[name][1] ^ after[name][1]
        changed_points = points(changed, dbu)
        if changed_points:
            x, y = changed_points[0]
            tiles[(int(x // TILE_UM * TILE_UM), int(y // TILE_UM * TILE_UM))] += 1
        cells = {(int(x // GRID_UM), int(y // GRID_UM)) for x, y in changed_points}
        neighbours = set()
        for cx, cy in cells:
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    neighbours |= occupied.get((cx + dx, cy + dy), set())
        near += bool(neighbours)
        for other in neighbours:
            blame[other if other in before else "(new nets)"] += 1

    print(f"moved nets with a change within {GRID_UM:g} um of a touched net's new wire: {near}")
    print(f"moved nets by the {TILE_UM:g} um tile (x, y of its lower left corner) of the first change:")
    for (x, y), count in tiles.most_common():
        print(f"  {x:5.0f} {y:5.0f}  {count}")
    print("touched nets of the start by moved nets near their new wires:")
    for name, count in blame.most_common(args.top):
        if name == "(new nets)":
            print(f"  {count:4d}  {name}")
            continue
        pins_before, _ = before[name]
        pins_after, _ = after[name]
        span = points(after[name][1], dbu) or [(0.0, 0.0)]
        xs = [x for x, _ in span]
        ys = [y for _, y in span]
        print(f"  {count:4d}  {name}  pins +{len(pins_after - pins_before)} -{len(pins_before - pins_after)}"
              f"  x {min(xs):.0f} to {max(xs):.0f}  y {min(ys):.0f} to {max(ys):.0f}")


    if args.layers:
        print("wire length by layer (um), start and final:")
        for label, nets, path in (("start", before, args.start), ("final", after, args.final)):
            vias = via_layers(path)
            for name in args.layers:
                if name not in nets:
                    sys.exit(f"{path}: no net {name}")
                lengths = layer_lengths(nets[name][1], dbu, vias)
                by_layer = ", ".join(f"{layer} {value:.1f}" for layer, value in sorted(lengths.items()))
                print(f"  {label} {name}: {sum(lengths.values()):.1f} ({by_layer})")


if __name__ == "__main__":
    main()
