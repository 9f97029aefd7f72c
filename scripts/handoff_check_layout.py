import re
import sys

import klayout.db as db

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

failures = []


def verdict(view, ok, message):
    print(f"{'ok  ' if ok else 'FAIL'} {view}: {message}")
    if not ok:
        failures.append(view)


def read_netlist(path):
    ports, cells = set(), {}
    with open(path) as lines:
        for line in lines:
            match = DECLARATION.match(line)
            if match:
                _, high, low, name = match.groups()
                if high is None:
                    ports.add(name)
                else:
                    step = 1 if int(low) <= int(high) else -1
                    ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(2)] = match.group(1)
    return ports, cells


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def region(layout, cell, name):
    found = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            found += db.Region(cell.begin_shapes_rec(index))
    return found.merged()


# NETLISTS
def check_netlists(level, folder):
    ports, cells = read_netlist(f"{folder}/{level}.v")
    verdict(f"{level}.v", len(cells) > 0 and len(ports) > 0, f"{len(cells)} instances, {len(ports)} ports")
    supplied_ports, supplied = read_netlist(f"{folder}/{level}_pg.v")
    logical = {name: cell for name, cell in supplied.items() if not PHYSICAL.match(cell)}
    physical = len(supplied) - len(logical)
    same_cells = logical == cells
    same_ports = supplied_ports == ports | {"VDD", "VSS"}
    verdict(f"{level}_pg.v", same_cells and same_ports and physical > 0,
            f"{len(logical)} instances, {'as' if same_cells else 'unlike'} the netlist, "
            f"{physical} physical cells, ports {'as' if same_ports else 'unlike'} the netlist's with VDD and VSS")
    return ports


# ABSTRACT
# The pins must be the netlist's ports and the two supplies. Where the block
# has a notch (the die less OVERLAP), nothing below M8 may block it and the
# supply grid must cross it.
def check_lef(level, folder, ports):
    view = f"{level}.lef"
    try:
        layout = load(f"{folder}/{view}")
    except RuntimeError as error:
        verdict(view, False, str(error).splitlines()[0])
        return None
    cell = layout.cell(level)
    if cell is None:
        verdict(view, False, f"no macro {level}")
        return None
    outline = region(layout, cell, "OUTLINE").bbox().to_dtype(layout.dbu)
    labels = set()
    for index in layout.layer_indexes():
        if layout.get_info(index).name.endswith(".LABEL"):
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    labels.add(shape.text_string)
    expected = ports | {"VDD", "VSS"}
    missing, extra = expected - labels, labels - expected
    verdict(view, not missing and not extra and not outline.empty(),
            f"{len(labels)} pins, {len(missing)} ports missing, {len(extra)} unknown, "
            f"size {outline.width():g} x {outline.height():g} um")

    overlap = region(layout, cell, "OVERLAP.OBS")
    if not overlap.is_empty():
        notch = db.Region(outline.to_itype(layout.dbu)) - overlap
        blocked = [name for name in (f"M{n}" for n in range(1, 8))
                   if not (region(layout, cell, f"{name}.OBS") & notch).is_empty()]
        grid = (region(layout, cell, "M8.OBS") & notch).area() * layout.dbu ** 2
        box = notch.bbox().to_dtype(layout.dbu)
        verdict(view, not notch.is_empty() and not blocked and grid > 0,
                f"notch {box.width():g} x {box.height():g} um at ({box.left:g}, {box.bottom:g}), "
                f"blocked below M8 on {', '.join(blocked) or 'no layer'}, {grid:.1f} um2 of M8 grid over it")
    return outline


# LAYOUT
# Every cell but the register files, for which the kit has no layout, must
# hold shapes, and the top cell must fill the abstract's outline.
def check_gds(level, folder, outline):
    view = f"{level}.gds"
    try:
        layout = load(f"{folder}/{view}")
    except RuntimeError as error:
        verdict(view, False, str(error).splitlines()[0])
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        verdict(view, False, f"top cells {tops}")
        return
    top = layout.cell(level)
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.bbox().empty() and not cell.name.startswith("fakeregfile"))
    box = top.dbbox()
    fits = outline is not None and box.to_itype(0.001) == outline.to_itype(0.001)
    verdict(view, not empty and fits,
            f"{layout.cells()} cells, {len(empty)} empty ({', '.join(empty[:5]) or 'none'}), "
            f"extent {box.width():g} x {box.height():g} um "
            f"{'as' if fits else 'unlike'} the abstract")
    if level != "link_partition":
        partition = layout.cell("link_partition")
        placed = sum(1 for inst in top.each_inst() if inst.cell.name == "link_partition")
        extent = db.DBox() if partition is None else partition.dbbox()
        verdict(view, not extent.empty() and placed == 4,
                f"link_partition merged, {extent.width():g} x {extent.height():g} um, {placed} placed")


def main(level, folder):
    ports = check_netlists(level, folder)
    outline = check_lef(level, folder, ports)
    check_gds(level, folder, outline)
    if failures:
        print(f"HANDOFF LAYOUT VIEWS FAIL ({level}): {', '.join(failures)}")
        sys.exit(1)
    print(f"HANDOFF LAYOUT VIEWS PASS ({level})")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_check_layout.py LEVEL FOLDER")
    main(*sys.argv[1:])
