"""Floorplan and scan targets of a placed level, from its database and the flow's settings.

Run with OpenROAD's Python: openroad -python -no_init -exit scripts/checks/floorplan_check.py LEVEL DATABASE
"""

import re
import sys
import tomllib
from pathlib import Path

import odb

LANE_ASPECT = (1.8, 2.2)
TOP_ASPECT = (3.2, 3.8)
LANE_UTILIZATION = 0.53
UTILIZATION_GROWTH = 0.12
SRAM_CHANNEL = (10.0, 12.0)
LANE_CHANNEL_MAX = 12.0
SPINE_HEIGHT = (30.0, 48.5)
CHAIN_MAX = 250
RAIL_GAP_MAX = 20.0
LANE_PIN_END_MAX = 2.0
LANE_DROP_GAP_MAX = 12.0
FREE_TRACK_PERIOD = 3
M6_PITCH = 0.064
M6_OFFSET = 0.016


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        status = "ok  " if condition else "FAIL"
        print(f"{status} {message}")
        if not condition:
            self.failures.append(message)


def read_settings(level):
    settings = {}
    for line in Path(f"flow/{level}/pnr.tcl").read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def port_edge(block, term):
    die = block.getDieArea()
    sides = set()
    for pin in term.getBPins():
        for box in pin.getBoxes():
            if box.yMin() <= die.yMin():
                sides.add("south")
            elif box.yMax() >= die.yMax():
                sides.add("north")
            elif box.xMin() <= die.xMin():
                sides.add("west")
            elif box.xMax() >= die.xMax():
                sides.add("east")
            else:
                sides.add("inside")
    return sides


def port_center(block, term):
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    x = sum((b.xMin() + b.xMax()) / 2 for b in boxes) / len(boxes)
    y = sum((b.yMin() + b.yMax()) / 2 for b in boxes) / len(boxes)
    return microns(block, x), microns(block, y)


def signal_terms(block):
    return [t for t in block.getBTerms() if t.getSigType() not in ("POWER", "GROUND")]


def utilization(block):
    core = block.getCoreArea()
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight()
    return area / (core.dx() * core.dy())


def check_routing(check, block, level, settings):
    limits = tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text())
    top_layer = limits["routing"]["top_layer"]
    check.expect(settings.get("max_routing_layer") == top_layer,
                 f"flow routes signals up to {settings.get('max_routing_layer')}, the specification's top layer is {top_layer}")
    tech = block.getTech()
    top_level = tech.findLayer(top_layer).getRoutingLevel()
    high = [t.getName() for t in signal_terms(block)
            for p in t.getBPins() for b in p.getBoxes() if b.getTechLayer().getRoutingLevel() > top_level]
    check.expect(not high, f"no signal pin above {top_layer} ({len(high)} found)")


def check_supplies(check, block):
    loose = [inst.getName() for inst in block.getInsts() for iterm in inst.getITerms()
             if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
    check.expect(not loose, f"every supply pin on a net ({len(loose)} open)")


def check_keepouts(check, block, halo):
    margin = int(round(halo * block.getDbUnitsPerMicron())) - 1
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    crowding = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros:
            if (box.xMax() > macro.xMin() - margin and box.xMin() < macro.xMax() + margin
                    and box.yMax() > macro.yMin() - margin and box.yMin() < macro.yMax() + margin):
                crowding.append(inst.getName())
                break
    check.expect(not crowding, f"no cell within the {halo} um keep-out of a macro ({len(crowding)} found)")


def check_rails(check, block):
    """Every row's supply rails reach the grid above at least every RAIL_GAP_MAX um.

    A rail joins the straps only where a via from M2 up stands on it. pdngen
    keeps straps a spacing away from a macro's halo, so the first row beside
    a halo can keep a rail that only the channels join, hundreds of um away.
    """
    dbu = block.getDbUnitsPerMicron()
    vias = {}
    rails = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    if via.getBottomLayer().getName() == "M2":
                        y = (box.yMin() + box.yMax()) // 2
                        vias.setdefault((net.getName(), y), []).append((box.xMin() + box.xMax()) // 2)
                elif box.getTechLayer().getName() == "M1":
                    rails.setdefault((box.yMin() + box.yMax()) // 2, set()).add(net.getName())
    for positions in vias.values():
        positions.sort()
    worst = (0, None)
    bad = 0
    rows = 0
    for row in block.getRows():
        box = row.getBBox()
        rows += 1
        for y in (box.yMin(), box.yMax()):
            nets = rails.get(y, set())
            if not nets:
                bad += 1
                worst = max(worst, (box.dx(), f"no rail at y = {y / dbu:.3f} um"))
                continue
            for name in nets:
                points = [box.xMin()] + [x for x in vias.get((name, y), []) if box.xMin() <= x <= box.xMax()] + [box.xMax()]
                gap = max(b - a for a, b in zip(points, points[1:]))
                if gap > RAIL_GAP_MAX * dbu:
                    bad += 1
                    worst = max(worst, (gap, f"{name} at y = {y / dbu:.3f} um, x {box.xMin() / dbu:.1f} to {box.xMax() / dbu:.1f} um"))
    check.expect(rows > 0, f"rows found ({rows})")
    if worst[1]:
        print(f"     worst: {worst[0] / dbu:.1f} um without a via, {worst[1]}")
    check.expect(bad == 0, f"every row's rails joined to the straps at least every {RAIL_GAP_MAX} um ({bad} rails not)")


def check_scan(check, block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("DFF", "SDF"))]
    if not flops:
        print("note no flops in this database")
        return
    # The top's scan port registers are plain flops on purpose: they pass a
    # lane chain between its pin and the lane in both modes.
    port_stage = re.compile(r"^scan_(in|out)_stage\\?\[")
    plain = [inst.getName() for inst in flops
             if not inst.getMaster().getName().startswith("SDF") and not port_stage.match(inst.getName())]
    if len(plain) == len([inst for inst in flops if not port_stage.match(inst.getName())]):
        print(f"note scan not inserted yet ({len(flops)} flops)")
        return
    check.expect(not plain, f"every flop is a scan flop ({len(plain)} of {len(flops)} are not)")
    lengths = []
    for term in block.getBTerms():
        if term.getName().startswith("scan_in") and term.getNet():
            lengths.append(trace_chain(term.getNet()))
    if not any(lengths):
        print(f"note chains not stitched yet ({len(flops)} scan flops, no scan input reaches one)")
        return
    check.expect(max(lengths) <= CHAIN_MAX,
                 f"{len(lengths)} chains, longest {max(lengths)} flops, limit {CHAIN_MAX}")
    check.expect(sum(lengths) == len(flops), f"chains hold {sum(lengths)} of {len(flops)} scan flops")


def trace_chain(net):
    length = 0
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        following = None
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            if name.startswith("SDF") and iterm.getMTerm().getName() == "SI":
                length += 1
                following = inst.findITerm("QN").getNet()
                break
            if name.startswith(("BUF", "INV", "HB")):
                outputs = [i for i in inst.getITerms() if i.isOutputSignal()]
                following = outputs[0].getNet() if outputs else None
        net = following
    return length


def free_tracks(block):
    tech = block.getTech()
    m6 = tech.findLayer("M6")
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pitch = int(round(M6_PITCH * dbu))
    first = int(round(M6_OFFSET * dbu))
    tracks = set(range(first, die.yMax(), FREE_TRACK_PERIOD * pitch))
    blocked = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() == m6 and box.xMin() <= die.xMin() and box.xMax() >= die.xMax():
            blocked.add((box.yMin() + box.yMax()) // 2)
    supplies = []
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer() == m6:
                    supplies.append(box)
    return tracks, blocked, supplies, m6.getWidth() // 2


def check_lane(check, block, settings):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = microns(block, die.dx()), microns(block, die.dy())
    aspect = width / height
    print(f"info die {width:.3f} x {height:.3f} um, core {microns(block, core.dx()):.3f} x {microns(block, core.dy()):.3f} um")
    check.expect(LANE_ASPECT[0] <= aspect <= LANE_ASPECT[1], f"lane aspect ratio {aspect:.2f} within {LANE_ASPECT}")

    check.expect(abs(float(settings["utilization"]) - LANE_UTILIZATION) < 1e-6,
                 f"flow's starting utilization {settings['utilization']} is {LANE_UTILIZATION}")
    used = utilization(block)
    check.expect(LANE_UTILIZATION - 0.02 <= used <= LANE_UTILIZATION + UTILIZATION_GROWTH,
                 f"utilization {100 * used:.1f} % within {100 * (LANE_UTILIZATION - 0.02):.0f} to {100 * (LANE_UTILIZATION + UTILIZATION_GROWTH):.0f} %")

    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                   key=lambda inst: int(re.search(r"\[(\d+)\\?\]", inst.getName()).group(1)))
    check.expect(len(srams) == 8, f"8 staging SRAMs ({len(srams)} found)")
    check.expect(all(inst.getBBox().yMax() == core.yMax() for inst in srams), "every SRAM flush with the core's north edge")
    for pair in range(len(srams) // 2):
        first, second = srams[pair], srams[pair + 4]
        check.expect(first.getOrient() == "MY" and second.getOrient() == "R0",
                     f"pair {pair} (banks {pair} and {pair + 4}): orientations {first.getOrient()} and {second.getOrient()}, pins facing the channel")
        channel = microns(block, second.getBBox().xMin() - first.getBBox().xMax())
        check.expect(SRAM_CHANNEL[0] <= channel <= SRAM_CHANNEL[1] + 1e-6,
                     f"pair {pair}: channel {channel:.3f} um within {SRAM_CHANNEL}")
    lefts = [srams[i].getBBox().xMin() for i in (0, 4, 1, 5, 2, 6, 3, 7)]
    check.expect(lefts == sorted(lefts), "pairs west to east in bank order")
    bottom = min(inst.getBBox().yMin() for inst in srams)
    gaps = [(srams[pair + 4].getBBox().xMax(), srams[pair + 1].getBBox().xMin()) for pair in range(3)]
    caught = [inst.getName() for inst in block.getInsts()
              if not inst.getMaster().isBlock() and inst.isPlaced()
              and inst.getBBox().yMax() > bottom
              and any(inst.getBBox().xMax() > left and inst.getBBox().xMin() < right for left, right in gaps)]
    check.expect(not caught, f"no cell between the backs of two pairs ({len(caught)} found)")
    check_keepouts(check, block, float(settings["macro_halo"]))

    middle = (die.xMin() + die.xMax()) / 2
    wrong = []
    for term in signal_terms(block):
        name = term.getName()
        x, _ = port_center(block, term)
        x = x * dbu
        if port_edge(block, term) != {"south"}:
            wrong.append(f"{name} not on the south edge")
        elif name.startswith(("ing_", "crd_")) and x >= middle:
            wrong.append(f"{name} not on the west half")
        elif name.startswith(("drn_", "res_")) and x <= middle:
            wrong.append(f"{name} not on the east half")
        elif name in ("clk", "rst_n") and abs(x - middle) > 0.05 * die.dx():
            wrong.append(f"{name} not in the middle")
    for line in wrong[:10]:
        print(f"     {line}")
    check.expect(not wrong, f"pin sides ({len(wrong)} misplaced)")

    tracks, blocked, supplies, half_width = free_tracks(block)
    check.expect(tracks <= blocked, f"every third M6 track blocked over the whole lane ({len(tracks - blocked)} open)")
    covering = [b for b in supplies for t in tracks if b.yMin() < t + half_width and b.yMax() > t - half_width]
    check.expect(not covering, f"no supply strap on a free M6 track ({len(covering)} found)")
    supply_pins = {b.getTechLayer().getName() for t in block.getBTerms() if t.getSigType() in ("POWER", "GROUND")
                   for p in t.getBPins() for b in p.getBoxes()}
    check.expect(supply_pins == {"M6"}, f"supply pins on M6 ({sorted(supply_pins)})")

    check_supplies(check, block)
    check_rails(check, block)
    check_routing(check, block, "tlsrx_lane", settings)
    check_scan(check, block)


def check_top(check, block, settings):
    die = block.getDieArea()
    width, height = microns(block, die.dx()), microns(block, die.dy())
    aspect = width / height
    print(f"info die {width:.3f} x {height:.3f} um")
    check.expect(TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1], f"top aspect ratio {aspect:.2f} within {TOP_ASPECT}")

    lanes = {}
    for inst in block.getInsts():
        match = re.search(r"gen_lane\\?\[(\d+)\\?\]", inst.getName())
        if inst.getMaster().isBlock() and match:
            lanes[int(match.group(1))] = inst
    check.expect(sorted(lanes) == list(range(8)), f"lanes 0 to 7 placed ({sorted(lanes)})")
    if sorted(lanes) != list(range(8)):
        return
    north = [lanes[i] for i in range(4)]
    south = [lanes[i] for i in range(4, 8)]
    check.expect(all(inst.getOrient() == "R0" for inst in north), "north row unmirrored")
    check.expect(all(inst.getOrient() == "MX" for inst in south), "south row mirrored about the x axis")
    for row in (north, south):
        lefts = [inst.getBBox().xMin() for inst in row]
        check.expect(lefts == sorted(lefts), "lanes west to east in each row")
        gaps = [microns(block, row[i + 1].getBBox().xMin() - row[i].getBBox().xMax()) for i in range(3)]
        check.expect(max(gaps) <= LANE_CHANNEL_MAX and min(gaps) >= 0,
                     f"channels {', '.join(f'{g:.2f}' for g in gaps)} um, at most {LANE_CHANNEL_MAX}")
    spine_bottom = max(inst.getBBox().yMax() for inst in south)
    spine_top = min(inst.getBBox().yMin() for inst in north)
    spine = microns(block, spine_top - spine_bottom)
    check.expect(SPINE_HEIGHT[0] <= spine <= SPINE_HEIGHT[1], f"spine {spine:.2f} um high within {SPINE_HEIGHT}")
    check_keepouts(check, block, float(settings["macro_halo"]))

    channel_west = microns(block, lanes[1].getBBox().xMax())
    channel_east = microns(block, lanes[2].getBBox().xMin())
    spine_low, spine_high = microns(block, spine_bottom), microns(block, spine_top)
    wrong = []
    groups = {}
    lane_chains = sum(1 for mterm in lanes[0].getMaster().getMTerms() if mterm.getName().startswith("scan_in"))
    for term in signal_terms(block):
        name = term.getName()
        sides = port_edge(block, term)
        x, y = port_center(block, term)
        bit = re.match(r"scan_(in|out)\[(\d+)\]$", name)
        if bit and int(bit.group(2)) < 8 * lane_chains:
            number = int(bit.group(2)) // lane_chains
            box = lanes[number].getBBox()
            expected = {"north"} if number < 4 else {"south"}
            if not microns(block, box.xMin()) <= x <= microns(block, box.xMax()):
                wrong.append(f"{name} at x = {x:.1f} um, not beside lane {number}")
        elif name.startswith(("rx_", "axil_", "ctrl_rst_n", "scan_in")):
            expected = {"west"}
        elif name.startswith(("wr_", "cpl_", "scan_out")):
            expected = {"east"}
        elif name in ("clk", "ctrl_clk", "rst_n"):
            expected = {"north"}
            if not channel_west <= x <= channel_east:
                wrong.append(f"{name} not at the channel between lanes 1 and 2")
        else:
            expected = sides
        if sides != expected:
            wrong.append(f"{name} on {sorted(sides)}, not {sorted(expected)}")
        prefix = name.split("_")[0]
        if prefix in ("rx", "axil", "wr", "cpl"):
            groups.setdefault(prefix, []).append(y)
    for prefix, heights in groups.items():
        centre = sum(heights) / len(heights)
        if not spine_low <= centre <= spine_high:
            wrong.append(f"{prefix}_* centred at y = {centre:.1f} um, outside the spine")
    for line in wrong[:10]:
        print(f"     {line}")
    check.expect(not wrong, f"pin sides ({len(wrong)} misplaced)")

    check_lane_tracks(check, block, list(lanes.values()))
    check_lane_drops(check, block, list(lanes.values()))
    check_supplies(check, block)
    check_rails(check, block)
    check_routing(check, block, "tlsrx_top", settings)
    check_scan(check, block)


def check_lane_tracks(check, block, lanes):
    dbu = block.getDbUnitsPerMicron()
    m6 = block.getTech().findLayer("M6")
    grid = block.findTrackGrid(m6)
    offset, _, pitch = grid.getGridPatternY(0)
    master = lanes[0].getMaster()
    height = master.getHeight()
    half_width = m6.getWidth() // 2
    local = range(int(round(M6_OFFSET * dbu)), height, FREE_TRACK_PERIOD * int(round(M6_PITCH * dbu)))
    covered = [t for t in local for box in master.getObstructions()
               if box.getTechLayer() == m6 and box.yMin() < t + half_width and box.yMax() > t - half_width]
    check.expect(not covered, f"lane abstract leaves its {len(local)} free M6 tracks open ({len(covered)} covered)")
    off_grid = 0
    for inst in lanes:
        bottom = inst.getBBox().yMin()
        for track in local:
            y = bottom + (height - track if inst.getOrient() == "MX" else track)
            if (y - offset) % pitch:
                off_grid += 1
    check.expect(not off_grid, f"every lane's free tracks on the top's M6 tracks ({off_grid} off)")


def check_lane_drops(check, block, lanes):
    """Every lane supply pin reaches a top M7 drop near each end and at least every LANE_DROP_GAP_MAX um.

    The lane's current enters its one-track M6 straps all along them, so an
    end that no drop covers hangs off the last drop through micrometres of
    32 nm M6.
    """
    dbu = block.getDbUnitsPerMicron()
    drops = {}
    for name in ("VDD", "VSS"):
        for swire in block.findNet(name).getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    if via.getBottomLayer().getName() == "M6":
                        drops.setdefault(name, []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    bad = 0
    pins = 0
    worst = (0, None)
    for inst in lanes:
        frame = inst.getBBox()
        height = inst.getMaster().getHeight()
        for mterm in inst.getMaster().getMTerms():
            name = mterm.getName()
            if mterm.getSigType() not in ("POWER", "GROUND") or name not in ("VDD", "VSS"):
                continue
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is None or box.getTechLayer().getName() != "M6":
                        continue
                    left, right = frame.xMin() + box.xMin(), frame.xMin() + box.xMax()
                    if inst.getOrient() == "MX":
                        low, high = frame.yMin() + height - box.yMax(), frame.yMin() + height - box.yMin()
                    else:
                        low, high = frame.yMin() + box.yMin(), frame.yMin() + box.yMax()
                    pins += 1
                    centres = sorted((x1 + x2) // 2 for x1, y1, x2, y2 in drops.get(name, [])
                                     if y1 < high and y2 > low and left <= (x1 + x2) // 2 <= right)
                    if not centres:
                        bad += 1
                        worst = max(worst, (right - left, f"{inst.getName()} {name} pin at y = {low / dbu:.3f} um has no drop"))
                        continue
                    ends = max(centres[0] - left, right - centres[-1])
                    gap = max([b - a for a, b in zip(centres, centres[1:])] or [0])
                    if ends > LANE_PIN_END_MAX * dbu or gap > LANE_DROP_GAP_MAX * dbu:
                        bad += 1
                        worst = max(worst, (max(ends, gap), f"{inst.getName()} {name} pin at y = {low / dbu:.3f} um, "
                                            f"{ends / dbu:.3f} um from an end, {gap / dbu:.3f} um between drops"))
    check.expect(pins > 0, f"lane supply pins found ({pins})")
    if worst[1]:
        print(f"     worst: {worst[1]}")
    check.expect(bad == 0, f"every lane supply pin has a drop within {LANE_PIN_END_MAX} um of each end and "
                           f"every {LANE_DROP_GAP_MAX} um ({bad} pins not)")


def main():
    if len(sys.argv) != 3:
        print("usage: floorplan_check.py LEVEL DATABASE")
        sys.exit(2)
    level, path = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    if not Path(path).exists() or odb.read_db(db, path) is None:
        print(f"FAIL cannot read {path}")
        sys.exit(1)
    block = db.getChip().getBlock()
    settings = read_settings(level)
    check = Check()
    if level == "tlsrx_lane":
        check_lane(check, block, settings)
    elif level == "tlsrx_top":
        check_top(check, block, settings)
    else:
        print(f"FAIL unknown level {level}")
        sys.exit(1)
    print(f"{len(check.failures)} failed")
    sys.exit(1 if check.failures else 0)


main()
