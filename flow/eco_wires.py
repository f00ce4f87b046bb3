"""ECO wires: free sites for new cells, held wires, splice and DEF compare.

In release 1.1 the detailed router moved released wires next to the edit,
clock trees included. Here the route runs in a scratch copy where every net
that keeps its wires is a special net, its shapes copied as special wires,
which the router treats as fixed metal. Only the routed nets' wires come back
from the scratch copy, into the edited database, where no other net was
touched.

  sites   ODB CHANGED_NETS X1 Y1 X2 Y2 OUT
  placed  EDITED_ODB ECO_REPORT BUSY_SITES
  hold    EDITED_ODB ECO_REPORT HELD_ODB NETS_FILE
  splice  EDITED_ODB ROUTED_ODB NETS_FILE OUT_ODB
  markers CHECK_REPORT NETS_FILE HELD_ODB
  compare RELEASED_DEF ECO_DEF NETS_FILE REPORT
  shapes  ODB ECO_REPORT X1 Y1 X2 Y2 OUT
"""
import bisect
import os
import re
import sys

import odb


def fail(message):
    print(f"eco wires: {message}")
    sys.exit(1)


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def signal_nets(block):
    return [net for net in block.getNets()
            if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")]


def open_nets(block):
    return sorted(net.getName() for net in signal_nets(block)
                  if net.getWire() is None and net.getITermCount() + net.getBTermCount() > 1)


def read_names(path):
    with open(path) as names:
        return [line.strip() for line in names if line.strip()]


def path_shapes(wire):
    """Each shape of the wire with the non-default rule of its path."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while paths.getNextShape(path_shape):
            yield path.rule, path_shape.shape


def wire_shapes(wire):
    result = []
    for _, shape in path_shapes(wire):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            result.append(("via", via.getName(), *shape.getViaXY()))
        else:
            result.append(("rect", shape.getTechLayer().getName(),
                           shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return result


# A site needs this many free tracks over it and its neighbours: M2 among the
# six signal tracks of its row, M3 among the four over it. Cells placed where
# five of six M2 tracks were taken had pins that no route could reach.
FREE_M2_TRACKS = 4
FREE_M3_TRACKS = 2
TRACK_PITCH = 36
TRACK_OFFSET = 9
SPACING_REACH = 27


def add_span(spans, low, high, span):
    """The span on every track whose wire would be too near [low, high]."""
    first = (low - SPACING_REACH - TRACK_OFFSET) // TRACK_PITCH
    for index in range(first, (high + SPACING_REACH - TRACK_OFFSET) // TRACK_PITCH + 2):
        track = TRACK_OFFSET + index * TRACK_PITCH
        if low < track + SPACING_REACH and high > track - SPACING_REACH:
            spans.setdefault(track, []).append(span)


def busy_intervals(block, keep_out):
    """Per M2 track (y) and M3 track (x), the merged spans that held wires take."""
    m2 = {}
    m3 = {}
    for net in signal_nets(block):
        wire = net.getWire()
        if wire is None or net.getName() in keep_out:
            continue
        for shape in wire_shapes(wire):
            if shape[0] == "via":
                layers = {"VIA12": ("M2",), "VIA23": ("M2", "M3"), "VIA34": ("M3",)}.get(shape[1], ())
                x1, y1, x2, y2 = shape[2] - 20, shape[3] - 20, shape[2] + 20, shape[3] + 20
            else:
                layers = (shape[1],)
                x1, y1, x2, y2 = shape[2:]
            if "M2" in layers:
                add_span(m2, y1, y2, (x1, x2))
            if "M3" in layers:
                add_span(m3, x1, x2, (y1, y2))
    for spans in (m2, m3):
        for track, intervals in spans.items():
            intervals.sort()
            merged = [list(intervals[0])]
            for low, high in intervals[1:]:
                if low <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], high)
                else:
                    merged.append([low, high])
            spans[track] = ([low for low, _ in merged], [high for _, high in merged])
    return m2, m3


def taken(spans, track, low, high):
    if track not in spans:
        return False
    lows, highs = spans[track]
    index = bisect.bisect_left(lows, high) - 1
    return index >= 0 and highs[index] > low


def sites(odb_path, changed_nets, x1, y1, x2, y2, out_path):
    db, block = read_block(odb_path)
    region = [int(value) for value in (x1, y1, x2, y2)]
    m2, m3 = busy_intervals(block, set(read_names(changed_nets)))
    rectangles = []
    checked = 0
    for row in block.getRows():
        box = row.getBBox()
        if box.yMax() <= region[1] or box.yMin() >= region[3]:
            continue
        width = row.getSite().getWidth()
        m2_tracks = [box.yMin() + offset for offset in range(45, 226, TRACK_PITCH)]
        run = None
        for x in range(box.xMin(), box.xMax(), width):
            if x + width <= region[0] or x >= region[2]:
                continue
            checked += 1
            low, high = x - TRACK_PITCH, x + width + TRACK_PITCH
            free_m2 = sum(not taken(m2, track, low, high) for track in m2_tracks)
            first = (low - TRACK_OFFSET) // TRACK_PITCH + 1
            m3_tracks = [TRACK_OFFSET + index * TRACK_PITCH for index in range(first, first + 4)]
            free_m3 = sum(not taken(m3, track, box.yMin(), box.yMax()) for track in m3_tracks)
            if free_m2 < FREE_M2_TRACKS or free_m3 < FREE_M3_TRACKS:
                if run is None:
                    run = [x, x + width]
                else:
                    run[1] = x + width
            elif run is not None:
                rectangles.append((run[0], box.yMin(), run[1], box.yMax()))
                run = None
        if run is not None:
            rectangles.append((run[0], box.yMin(), run[1], box.yMax()))
    blocked = sum(x2 - x1 for x1, _, x2, _ in rectangles) // width if rectangles else 0
    with open(out_path, "w") as out:
        for rectangle in rectangles:
            out.write(" ".join(str(value) for value in rectangle) + "\n")
    print(f"eco wires: {blocked} of {checked} sites in the region have too few free tracks")


def placed(edited_odb, eco_report, busy_sites):
    db, block = read_block(edited_odb)
    with open(eco_report) as report:
        added = [line.split()[1] for line in report if line.startswith("added ")]
    busy = {}
    with open(busy_sites) as sites_file:
        for line in sites_file:
            x1, y1, x2, y2 = (int(value) for value in line.split())
            busy.setdefault(y1, []).append((x1, x2))
    if not added or not busy:
        fail(f"no added cells in {eco_report} or no busy sites in {busy_sites}")
    on_busy = []
    for name in added:
        box = block.findInst(name).getBBox()
        if any(x1 < box.xMax() and x2 > box.xMin() for x1, x2 in busy.get(box.yMin(), [])):
            on_busy.append(name)
    if on_busy:
        fail(f"{len(on_busy)} new cells stand on busy sites: {on_busy}")
    print(f"eco wires: {len(added)} new cells, none on a busy site")


def held_shapes(wire):
    """The wire's shapes, those of non-default rule paths widened by the
    rule's extra spacing, so that new wires keep the clock trees' spacing
    from metal that the router no longer knows as non-default."""
    result = []
    for rule, shape in path_shapes(wire):
        if shape.isVia():
            result.append(("via", shape.getTechVia() or shape.getVia(), *shape.getViaXY()))
            continue
        layer = shape.getTechLayer()
        extra = 0
        if rule is not None:
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is not None:
                extra = max(0, layer_rule.getSpacing() - layer.getSpacing())
        result.append(("rect", layer, shape.xMin() - extra, shape.yMin() - extra,
                       shape.xMax() + extra, shape.yMax() + extra))
    return result


def side_file(path, name):
    """A file beside the given one, as a list of its lines, or empty."""
    side = os.path.join(os.path.dirname(path), name)
    return read_names(side) if os.path.exists(side) else []


def hold(edited_odb, eco_report, held_odb, nets_file):
    """The held copy. Nets in forced_nets.txt beside it lose their wires and
    are routed too, and obstructions.txt beside it adds obstructions."""
    db, block = read_block(edited_odb)
    forced = side_file(held_odb, "forced_nets.txt")

    # nets to route: the edit's list, which must be exactly the open nets
    with open(eco_report) as report:
        planned = sorted(line.split()[1] for line in report if line.startswith("rerouted "))
    unrouted = open_nets(block)
    if unrouted != planned:
        fail(f"{len(unrouted)} signal nets without wires, {len(planned)} planned by the edit, "
             f"differing: {sorted(set(unrouted) ^ set(planned))[:10]}")

    # every other wire as special wires
    held = 0
    shapes = 0
    for net in signal_nets(block):
        wire = net.getWire()
        if wire is None:
            continue
        if net.getName() in forced:
            odb.dbWire.destroy(wire)
            continue
        swire = odb.dbSWire.create(net, "ROUTED")
        for shape in held_shapes(wire):
            odb.dbSBox.create(swire, *shape[1:], "NONE")
            shapes += 1
        odb.dbWire.destroy(wire)
        net.clearGuides()
        net.setSpecial()
        held += 1
    # Access points of the released route stay in the database, and the router
    # crashes when it writes its own over them (dbITerm::setAccessPoint).
    for iterm in block.getITerms():
        iterm.clearPrefAccessPoints()
    for access_point in list(block.getAccessPoints()):
        odb.dbAccessPoint.destroy(access_point)
    obstructions = side_file(held_odb, "obstructions.txt")
    for line in obstructions:
        layer, *box = line.split()
        odb.dbObstruction.create(block, db.getTech().findLayer(layer), *(int(value) for value in box))
    odb.write_db(db, held_odb)
    with open(nets_file, "w") as out:
        out.write("\n".join(sorted(planned + forced)) + "\n")
    print(f"eco wires: {len(planned)} nets of the edit and {len(forced)} forced nets to route, "
          f"{held} nets held as {shapes} fixed shapes, {len(obstructions)} obstructions")


def copy_wire(source_wire, target_net):
    """The routed wire's opcodes, appended as they are.

    The scratch copy comes from the edited database, so instances, terminals
    and vias have the same ids in both: the caller compares the shapes after.
    """
    wire = odb.dbWire.create(target_net)
    wire.append(source_wire)
    return wire


def splice(edited_odb, routed_odb, nets_file, out_odb):
    db, block = read_block(edited_odb)
    routed_db, routed_block = read_block(routed_odb)
    names = read_names(nets_file)
    forced = side_file(nets_file, "forced_nets.txt")
    for name in forced:
        odb.dbWire.destroy(block.findNet(name).getWire())
    if open_nets(block) != sorted(names):
        fail("the edited database's open nets are not the routed list")

    # new block vias that the router made
    for via in routed_block.getVias():
        if block.findVia(via.getName()) is None:
            if not via.hasParams():
                fail(f"block via {via.getName()} has no via parameters to copy")
            odb.dbVia.create(block, via.getName()).setViaParams(via.getViaParams())

    for name in names:
        source = routed_block.findNet(name).getWire()
        if source is None:
            fail(f"{name} has no wires in the routed copy")
        target = copy_wire(source, block.findNet(name))
        if wire_shapes(target) != wire_shapes(source):
            fail(f"{name}: the copied wire differs from the routed one")
    if open_nets(block):
        fail(f"nets still without wires: {open_nets(block)[:10]}")
    odb.write_db(db, out_odb)
    print(f"eco wires: {len(names)} routed nets spliced into the edited database")


# An obstruction reaches this far past its marker. A marker that comes back
# within reach of an obstruction is at a pin that the router reaches only one
# way, and the held net there is routed again in the next attempt, without
# that obstruction.
MARKER_CLEARANCE = 18


def markers(check_report, nets_file, held_odb):
    """Markers of the router's rule check between a routed net and another
    become obstructions beside the held copy, or forced nets. Exit 3 when
    there were some."""
    routed = set(read_names(nets_file))
    with open(check_report) as report:
        text = report.read()
    pattern = r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)"
    found = []
    for kind, sources, x1, y1, x2, y2, layer in re.findall(pattern, text):
        nets = {word.split(":", 1)[1] for word in sources.split() if word.startswith("net:")}
        if nets & routed and nets - routed:
            box = [round(float(value) * 1000) for value in (x1, y1, x2, y2)]
            found.append((kind, layer, box, sorted(nets - routed)))
    if text.count("violation type") != len(re.findall(pattern, text)):
        fail(f"{check_report}: a marker could not be read")
    if not found:
        print("eco wires: no marker between a routed net and another")
        return

    directory = os.path.dirname(held_odb)
    obstructions = [line.split() for line in side_file(held_odb, "obstructions.txt")]
    forced = side_file(held_odb, "forced_nets.txt")
    for kind, layer, box, others in found:
        near = [old for old in obstructions if old[0] == layer
                and int(old[1]) <= box[2] and int(old[3]) >= box[0] and int(old[2]) <= box[3] and int(old[4]) >= box[1]]
        if near:
            # The held net is routed now, so the obstructions that kept the
            # router off it go.
            forced += [name for name in others if name not in forced]
            obstructions = [old for old in obstructions if old not in near]
            print(f"eco wires: marker {kind} on {layer} at {box} again, {' and '.join(others)} to be routed again")
        else:
            obstructions.append([layer, box[0] - MARKER_CLEARANCE, box[1] - MARKER_CLEARANCE,
                                 box[2] + MARKER_CLEARANCE, box[3] + MARKER_CLEARANCE])
            print(f"eco wires: marker {kind} on {layer} at {box} with {' and '.join(others)}, now an obstruction")
    with open(os.path.join(directory, "obstructions.txt"), "w") as out:
        out.writelines(" ".join(str(value) for value in line) + "\n" for line in obstructions)
    with open(os.path.join(directory, "forced_nets.txt"), "w") as out:
        out.writelines(f"{name}\n" for name in sorted(forced))
    print(f"eco wires: {len(found)} markers between a routed net and another")
    sys.exit(3)


def def_nets(path):
    """Each regular net's DEF text, and whether it is a clock net."""
    nets = {}
    clocks = set()
    inside = False
    name = None
    lines = []
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.lstrip().startswith("- "):
                name = line.split()[1]
                lines = [line]
            else:
                lines.append(line)
            if "+ USE CLOCK" in line:
                clocks.add(name)
            if line.rstrip().endswith(";") and name is not None:
                nets[name] = "".join(lines)
                name = None
    if not nets:
        fail(f"{path}: no NETS section")
    return nets, clocks


def compare(released_def, eco_def, nets_file, report_path):
    released, released_clocks = def_nets(released_def)
    eco, eco_clocks = def_nets(eco_def)
    planned = set(read_names(nets_file)) - set(side_file(nets_file, "forced_nets.txt"))
    forced = set(side_file(nets_file, "forced_nets.txt"))
    # nets of the removed cells are gone from the ECO DEF
    removed = sorted(set(released) - set(eco))
    changed = sorted(name for name in eco if released.get(name) != eco[name])
    unplanned = [name for name in changed if name not in planned and name not in forced]
    clocks = released_clocks | eco_clocks
    with open(report_path, "w") as report:
        report.write(f"nets in the released DEF {len(released)}, in the ECO DEF {len(eco)}\n")
        report.write(f"clock nets {len(clocks)}, changed {sum(name in clocks for name in changed)}\n")
        report.write(f"nets changed {len(changed)}, of them the edit's {sum(name in planned for name in changed)}\n")
        report.write(f"nets forced by a marker {sum(name in forced for name in changed)}\n")
        report.write(f"nets changed outside the edit and the forced ones {len(unplanned)}\n")
        report.write(f"nets removed with the edit's cells {len(removed)}\n")
        for name in changed:
            kind = "planned" if name in planned else ("forced" if name in forced else "unplanned")
            clock = " clock" if name in clocks else ""
            report.write(f"{kind}{clock} {name}\n")
        for name in removed:
            report.write(f"removed {name}\n")
    with open(report_path) as report:
        print("".join(report.readlines()[:5]), end="")
    if forced & clocks:
        fail(f"clock nets forced by a marker: {sorted(forced & clocks)}")
    if unplanned:
        fail(f"{len(unplanned)} nets outside the edit changed, "
             f"{sum(name in clocks for name in unplanned)} of them clock nets: {unplanned[:10]}")


def shapes(odb_path, eco_report, x1, y1, x2, y2, out_path):
    """Cells and wires in a window, for flow/eco_image.py: the edit's new
    cells and rerouted nets apart from the rest."""
    db, block = read_block(odb_path)
    window = [int(value) for value in (x1, y1, x2, y2)]

    def inside(box):
        return box[0] < window[2] and box[2] > window[0] and box[1] < window[3] and box[3] > window[1]

    with open(eco_report) as report:
        words = [line.split() for line in report]
    added = {line[1] for line in words if line[0] == "added"}
    rerouted = {line[1] for line in words if line[0] == "rerouted"}

    # nets that the compare beside the database found moved outside the edit
    moved = set()
    changes = os.path.join(os.path.dirname(odb_path), "wire_changes.rpt")
    if os.path.exists(changes):
        with open(changes) as report:
            moved = {line.split()[-1] for line in report if line.startswith("unplanned")}
    with open(out_path, "w") as out:
        out.write(f"window {x1} {y1} {x2} {y2}\n")
        for inst in block.getInsts():
            box = inst.getBBox()
            if inst.getMaster().isFiller() or not inside((box.xMin(), box.yMin(), box.xMax(), box.yMax())):
                continue
            kind = "new_cell" if inst.getName() in added else "cell"
            out.write(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
        for net in signal_nets(block):
            wire = net.getWire()
            if wire is None:
                continue
            if net.getName() in rerouted:
                kind = "new"
            elif net.getName() in moved:
                kind = "moved"
            else:
                kind = "clock" if net.getSigType() == "CLOCK" else "old"
            for shape in wire_shapes(wire):
                if shape[0] == "rect" and shape[1] in ("M2", "M3", "M4") and inside(shape[2:]):
                    out.write(f"{kind}_{shape[1]} {shape[2]} {shape[3]} {shape[4]} {shape[5]}\n")


if __name__ == "__main__":
    commands = {"sites": sites, "placed": placed, "hold": hold, "splice": splice, "compare": compare,
                "markers": markers, "shapes": shapes}
    arguments = {"sites": 7, "placed": 3, "hold": 4, "splice": 4, "compare": 4, "markers": 3, "shapes": 7}
    if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) != arguments[sys.argv[1]] + 2:
        fail(__doc__)
    commands[sys.argv[1]](*sys.argv[2:])
