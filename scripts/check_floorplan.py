#!/usr/bin/env python3
import argparse
import bisect
import collections
import os
import re
import sys

try:
    import odb
except ImportError:
    # odb exists only inside OpenROAD's interpreter.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
NORTH_ROW = [("u_cstore", "MY"), ("u_bank0", "R0"), ("u_bank1", "R0"), ("u_bank2", "R0"), ("u_bank3", "R0")]
SOUTH_ROW = [("u_coef", "R180"), ("u_bank4", "MX"), ("u_bank5", "MX"), ("u_bank6", "MX"), ("u_bank7", "MX")]
WEST_PORTS = re.compile(r"^(fe_clk|core_rst_n|fe_rst_n|fe_data\[\d+\]|fe_valid|fe_ready|scan_en|test_mode|scan_in\[\d+\])$")
EAST_PORTS = re.compile(r"^(dm_data\[\d+\]|dm_valid|dm_ready|scan_out\[\d+\])$")
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
BUFFERS = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|inv|clkinv|clkinvlp)_\d+$")
CLOCK_GATES = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
TIES = re.compile(r"^sky130_fd_sc_hd__conb_\d+$")
CHAINS = 8
CHAIN_CLOCKS = ["core_clk"] * 7 + ["fe_clk"]
RESERVED_OFFSET_UM = 1.02
RESET_PORTS = ("core_rst_n", "fe_rst_n")
READ_REGISTER = re.compile(r"^(.*)[./](read_data|skid_q)\\?\[(\d+)\\?\]\$_")
READ_DISTANCE_UM = 100.0


class Report:
    def __init__(self):
        self.misses = 0

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        self.misses += not passed


def config_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def macro_roles(block, report):
    roles = {name for name, _ in NORTH_ROW + SOUTH_ROW}
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != MACRO:
            continue
        names = [part for part in re.split(r"[./]", inst.getName()) if part in roles]
        if len(names) != 1 or names[0] in found:
            report.item("macros", False, f"{inst.getName()} names no single free role")
            return None
        found[names[0]] = inst
    if set(found) != roles:
        report.item("macros", False, f"found {sorted(found)}, expected {sorted(roles)}")
        return None
    return found


def check_outline(block, report, dbu, macro_width, channel):
    die, core = block.getDieArea(), block.getCoreArea()
    aspect = die.dx() / die.dy()
    rings = [core.xMin() - die.xMin(), core.yMin() - die.yMin(), die.xMax() - core.xMax(), die.yMax() - core.yMax()]
    row_width = 5 * macro_width + 4 * channel
    misses = []
    if abs(aspect - 1.5) > 0.005:
        misses.append(f"aspect {aspect:.4f}")
    if min(rings) < 10 * dbu:
        misses.append(f"ring {min(rings) / dbu:.2f} um")
    if core.yMin() % round(0.68 * dbu) or core.xMin() % round(0.46 * dbu):
        misses.append(f"core origin ({core.xMin() / dbu}, {core.yMin() / dbu}) off the site and 0.68 um grids")
    if core.dx() < row_width:
        misses.append(f"core {core.dx() / dbu:.2f} um narrower than a macro row")
    report.item("outline", not misses, "; ".join(misses) or
                f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um (aspect {aspect:.4f}), core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, ring {min(rings) / dbu:.2f} um")


def is_fill(master):
    return master.getType() == "CORE_SPACER" or re.search(r"__(fill|decap)_", master.getName()) is not None


def check_utilization(block, report, dbu):
    core = block.getCoreArea()
    areas = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            kind = "macros"
        elif master.getType() == "CORE_WELLTAP":
            kind = "taps"
        elif is_fill(master):
            kind = "fill"
        else:
            kind = "cells"
        areas[kind] += master.getWidth() * master.getHeight()
    core_area = core.dx() * core.dy()
    # Filler and decap cells that close the rows after routing are not counted.
    share = (areas["cells"] + areas["taps"] + areas["macros"]) / core_area
    text = ", ".join(f"{kind} {areas[kind] / dbu ** 2 / 1e6:.4f} mm2" for kind in ("cells", "taps", "macros"))
    if areas["fill"]:
        text += f"; fill and decap {areas['fill'] / dbu ** 2 / 1e6:.4f} mm2 not counted"
    report.item("utilization", core_area > 0, f"{share:.1%} ({text}, core {core_area / dbu ** 2 / 1e6:.4f} mm2)")


def check_macros(block, report, roles, dbu, channel):
    core = block.getCoreArea()
    misses = []
    for row, edge in ((NORTH_ROW, "north"), (SOUTH_ROW, "south")):
        x = core.xMin()
        for name, orient in row:
            inst = roles[name]
            box = inst.getBBox()
            if inst.getOrient() != orient:
                misses.append(f"{name} is {inst.getOrient()}, not {orient}")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                misses.append(f"{name} is {inst.getPlacementStatus()}")
            if (edge == "north" and box.yMax() != core.yMax()) or (edge == "south" and box.yMin() != core.yMin()):
                misses.append(f"{name} is not flush with the core's {edge} edge")
            if box.xMin() != x:
                misses.append(f"{name} starts at {box.xMin() / dbu:.3f} um, not {x / dbu:.3f}")
            x = box.xMax() + channel
    report.item("macros", not misses, "; ".join(misses) or
                "north u_cstore MY, u_bank0-3 R0; south u_coef R180, u_bank4-7 MX; flush, west ends at the core edge, 20 um channels")


def channels(roles):
    boxes = []
    for row in (NORTH_ROW, SOUTH_ROW):
        for (west, _), (east, _) in zip(row, row[1:]):
            a, b = roles[west].getBBox(), roles[east].getBBox()
            boxes.append((f"{west}-{east}", odb.Rect(a.xMax(), a.yMin(), b.xMin(), a.yMax())))
    return boxes


def check_keepouts(block, report, roles):
    misses = []
    hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    intruders = collections.Counter()
    gaps = channels(roles)
    for name, gap in gaps:
        if not any(box.xMin() <= gap.xMin() and box.yMin() <= gap.yMin() and box.xMax() >= gap.xMax() and box.yMax() >= gap.yMax() for box in hard):
            misses.append(f"channel {name} has no hard placement blockage")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or TIES.match(master.getName()) or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, gap in gaps:
            if overlaps(box, gap):
                intruders[name] += 1
    misses += [f"{count} cells in channel {name}" for name, count in sorted(intruders.items())]
    report.item("keepouts", not misses, "; ".join(misses) or f"{len(gaps)} channels blocked and free of cells but ties")


def reserved_tracks(block, tech, roles, dbu):
    """The y of every reserved met3 track between the macro rows."""
    south_top = max(roles[name].getBBox().yMax() for name, _ in SOUTH_ROW)
    north_bottom = min(roles[name].getBBox().yMin() for name, _ in NORTH_ROW)
    offset = round(RESERVED_OFFSET_UM * dbu)
    rows = block.getRows()
    height = rows[0].getSite().getHeight()
    phase = min(row.getOrigin()[1] for row in rows) + offset
    grid = block.findTrackGrid(tech.findLayer("met3")).getGridY()
    return sorted(y for y in grid if south_top < y < north_bottom and (y - phase) % height == 0)


def met3_shapes(block, tech, report):
    """Every met3 shape of the block, as (kind, rect); None where wires can't be read."""
    shapes = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() == "met3":
            shapes.append(("obstruction", odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() == "met3":
                    shapes.append((f"pin {bterm.getName()}", odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    for part in via.getBoxes():
                        if part.getTechLayer() and part.getTechLayer().getName() == "met3":
                            shapes.append((f"via of {net.getName()}", odb.Rect(x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())))
                elif box.getTechLayer().getName() == "met3":
                    shapes.append((f"wire of {net.getName()}", odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        wire = net.getWire()
        if wire is not None:
            shapes += routed_met3_shapes(net, wire, tech)
    for fill in block.getFills():
        if fill.getTechLayer().getName() == "met3":
            box = odb.Rect()
            fill.getRect(box)
            shapes.append(("fill", box))
    return shapes


def wire_shapes(wire):
    """Every wire segment and via of a routed net, as (layer names, is_via, rect)."""
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                for part in (via.getBoxes() if via is not None else []):
                    layer = part.getTechLayer()
                    if layer is None:
                        continue
                    x, y = shape.point.x(), shape.point.y()
                    found.append((layer.getName(), True, odb.Rect(x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())))
            else:
                found.append((box.getTechLayer().getName(), False, odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return found


def routed_met3_shapes(net, wire, tech):
    """The met3 wires and via enclosures of one routed net."""
    return [(f"{'via' if is_via else 'wire'} of {net.getName()}", rect)
            for layer, is_via, rect in wire_shapes(wire) if layer == "met3"]


def check_reserved(block, tech, report, roles, dbu):
    die = block.getDieArea()
    met3 = tech.findLayer("met3")
    half = met3.getWidth() // 2
    tracks = reserved_tracks(block, tech, roles, dbu)
    grid = set(block.findTrackGrid(met3).getGridY())
    shapes = met3_shapes(block, tech, report)
    if not tracks:
        report.item("reserved_tracks", False, "no band rows found")
        return tracks
    misses = [f"track {y / dbu:.3f} um is off the met3 grid" for y in tracks if y not in grid]
    covered, intruders = set(), collections.Counter()
    for kind, box in shapes:
        low = bisect.bisect_left(tracks, box.yMin() - half + 1)
        high = bisect.bisect_right(tracks, box.yMax() + half - 1)
        for y in tracks[low:high]:
            exact = kind == "obstruction" and box.yMin() == y - half and box.yMax() == y + half
            if exact and box.xMin() <= die.xMin() and box.xMax() >= die.xMax():
                covered.add(y)
            else:
                intruders[kind.split(" of ")[0] if "via" in kind or "wire" in kind else kind] += 1
    missing = [y for y in tracks if y not in covered]
    if missing:
        misses.append(f"{len(missing)} reserved tracks without a full-width obstruction, first at {missing[0] / dbu:.3f} um")
    misses += [f"{count} x {kind} on reserved tracks" for kind, count in sorted(intruders.items())]
    report.item("reserved_tracks", not misses, "; ".join(misses) or
                f"{len(tracks)} tracks from {tracks[0] / dbu:.2f} to {tracks[-1] / dbu:.2f} um blocked across the die, no other met3 shape on them")
    return tracks


def check_pins(block, tech, report, roles, tracks, dbu):
    die = block.getDieArea()
    half = tech.findLayer("met3").getWidth() // 2
    clock_low, clock_high = roles["u_bank1"].getBBox().xMax(), roles["u_bank2"].getBBox().xMin()
    misses, sides = [], collections.Counter()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            misses.append(f"{name} unplaced")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        side = ("west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax() else
                "north" if box.yMax() == die.yMax() else "south" if box.yMin() == die.yMin() else "inside")
        sides[side] += 1
        if name == "core_clk":
            if side != "north" or layer not in ("met2", "met4") or not clock_low <= box.xMin() < box.xMax() <= clock_high:
                misses.append(f"core_clk on {side} {layer}, not north met2/met4 between u_bank1 and u_bank2")
            continue
        wanted = "west" if WEST_PORTS.match(name) else "east" if EAST_PORTS.match(name) else None
        if wanted is None:
            misses.append(f"{name} has no side in the port table")
        elif side != wanted or layer != "met3":
            misses.append(f"{name} on {side} {layer}, not {wanted} met3")
        elif any(box.yMin() < y + half and box.yMax() > y - half for y in tracks):
            misses.append(f"{name} lies on a reserved track")
    report.item("pins", not misses, "; ".join(misses[:6]) + (f"; {len(misses) - 6} more" if len(misses) > 6 else "") or
                f"{sides['west']} west and {sides['east']} east on met3 off the reserved tracks, core_clk north between u_bank1 and u_bank2")


def signal_pins(master):
    return sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))


def check_read_registers(block, report, roles, dbu):
    """Each read-data and skid register lies within READ_DISTANCE_UM of its dout0 pin."""
    registers = {}
    for inst in block.getInsts():
        match = READ_REGISTER.match(inst.getName())
        if match:
            registers[(match.group(1), int(match.group(3)))] = registers.get((match.group(1), int(match.group(3))), []) + [inst]
    worst, worst_name, counted, misses, unused = 0.0, "", 0, 0, 0
    for role, macro in sorted(roles.items()):
        prefix = macro.getName().rsplit("u_macro", 1)[0].rstrip("./")
        for bit in range(32):
            pin = macro.findITerm(f"dout0[{bit}]")
            found, pin_x, pin_y = pin.getAvgXY() if pin is not None else (False, 0, 0)
            loads = registers.get((prefix, bit), [])
            net = pin.getNet() if pin is not None else None
            if not loads and (net is None or all(iterm.getInst().getName() == macro.getName() for iterm in net.getITerms())):
                unused += 1
                continue
            if not found or len(loads) != 2:
                misses += 1
                continue
            for inst in loads:
                box = inst.getBBox()
                center_x, center_y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
                distance = (abs(center_x - pin_x) + abs(center_y - pin_y)) / dbu
                counted += 1
                if distance > worst:
                    worst, worst_name = distance, inst.getName()
    passed = misses == 0 and counted == 2 * (10 * 32 - unused) and counted > 0 and worst <= READ_DISTANCE_UM
    report.item("read_registers", passed,
                f"{counted} read-data and skid registers, farthest {worst:.1f} um from its dout0 pin at {worst_name}"
                f" (limit {READ_DISTANCE_UM:.0f} um), {unused} dout0 pins unloaded" + (f"; {misses} pins without both registers" if misses else ""))


def check_padding(block, report, db, dbu):
    padded = {master.getName() for lib in db.getLibs() for master in lib.getMasters() if master.isCore() and signal_pins(master) >= 6}
    rows = collections.defaultdict(list)
    site = None
    for row in block.getRows():
        site = row.getSite().getWidth()
    for inst in block.getInsts():
        master = inst.getMaster()
        # Filler and decap cells have no pins and stand in free sites.
        if master.isBlock() or not inst.isPlaced() or is_fill(master):
            continue
        box = inst.getBBox()
        rows[box.yMin()].append((box.xMin(), box.xMax(), master.getName(), inst.getName()))
    misses, checked = [], 0
    for cells in rows.values():
        cells.sort()
        starts = [cell[0] for cell in cells]
        for index, (low, high, master, name) in enumerate(cells):
            if master not in padded:
                continue
            checked += 1
            left = cells[index - 1] if index > 0 else None
            right = cells[index + 1] if index + 1 < len(cells) else None
            if (left and left[1] > low - site) or (right and right[0] < high + site):
                misses.append(name)
    report.item("padding", checked > 0 and not misses,
                f"{len(misses)} of {checked} cells of {len(padded)} masters with six or more signal pins lack a free site beside them" +
                (f", first {misses[0]}" if misses else ""))


def chain_next(net, pin_name, depth=0):
    """The scan inputs and ports reached from a net, through buffers."""
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if iterm.getMTerm().getName() == pin_name:
            found.append(("flop", iterm.getInst()))
        elif BUFFERS.match(master) and not master.startswith("sky130_fd_sc_hd__inv") and depth < 20:
            out = [term for term in iterm.getInst().getITerms() if term.isOutputSignal()]
            if out and out[0].getNet():
                found += chain_next(out[0].getNet(), pin_name, depth + 1)
    found += [("port", bterm) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out[")]
    return found


def clock_port(inst, depth=0):
    iterm = inst.findITerm("CLK") if depth == 0 else inst
    net = iterm.getNet() if iterm else None
    while net is not None and depth < 40:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        source = drivers[0].getInst()
        master = source.getMaster().getName()
        if CLOCK_GATES.match(master):
            net = source.findITerm("CLK").getNet()
        elif BUFFERS.match(master):
            net = source.findITerm("A").getNet()
        else:
            return None
        depth += 1
    return None


def is_first_stage(inst, domains):
    net = inst.findITerm("D").getNet()
    for _ in range(20):
        if net is None:
            return False
        if any(bterm.getName() in RESET_PORTS for bterm in net.getBTerms()):
            return True
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return False
        source = drivers[0].getInst()
        master = source.getMaster().getName()
        if TIES.match(master):
            return True
        if source.getName() in domains:
            return domains[source.getName()] != domains[inst.getName()]
        if not BUFFERS.match(master) or master.startswith("sky130_fd_sc_hd__inv"):
            return False
        net = source.findITerm("A").getNet()
    return False


def check_scan(block, report):
    flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    domains = {inst.getName(): clock_port(inst) for inst in flops}
    misses, chained, lengths = [], set(), []
    for chain in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        members = []
        while net is not None:
            reached = chain_next(net, "SCD")
            flops_next = [inst for kind, inst in reached if kind == "flop"]
            ports = [port.getName() for kind, port in reached if kind == "port"]
            if len(flops_next) == 1 and not ports:
                inst = flops_next[0]
                if inst.getName() in chained:
                    misses.append(f"chain {chain} loops at {inst.getName()}")
                    break
                chained.add(inst.getName())
                members.append(inst)
                net = inst.findITerm("Q").getNet()
                continue
            if not flops_next and ports == [f"scan_out[{chain}]"]:
                break
            misses.append(f"chain {chain} breaks after {len(members)} flops ({len(flops_next)} scan inputs, ports {ports})")
            members = None
            break
        if not members:
            if members is not None:
                misses.append(f"chain {chain} is empty")
            continue
        lengths.append(len(members))
        wrong = [inst.getName() for inst in members if domains[inst.getName()] != CHAIN_CLOCKS[chain]]
        if wrong:
            misses.append(f"chain {chain} has {len(wrong)} flops off {CHAIN_CLOCKS[chain]}, first {wrong[0]}")
        if is_first_stage(members[-1], domains):
            misses.append(f"chain {chain} ends on the synchronizer first stage {members[-1].getName()}")
    loose = len(flops) - len(chained)
    if loose:
        misses.append(f"{loose} of {len(flops)} scan flops on no chain")
    report.item("scan_chains", not misses, "; ".join(misses) or
                f"{CHAINS} chains, lengths {lengths}, 0-6 on core_clk and 7 on fe_clk, none ending on a first stage")


def check_layers(block, report, settings, dbu):
    die = block.getDieArea()
    misses = []
    for key, wanted in (("MIN_ROUTING_LAYER", "met1"), ("MAX_ROUTING_LAYER", "met4"), ("MIN_CLK_ROUTING_LAYER", "met3")):
        if settings.get(key) != wanted:
            misses.append(f"{key} is {settings.get(key)}, not {wanted}")
    supply_layers = set()
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        if net.getSWires() and not supply:
            misses.append(f"special wires on signal net {net.getName()}")
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    supply_layers.add(box.getTechLayer().getName())
        if not supply and net.getWire() is not None:
            decoder_layers = {layer for layer, is_via, rect in wire_shapes(net.getWire()) if not is_via}
            if decoder_layers - set(SIGNAL_LAYERS):
                misses.append(f"{net.getName()} routed on {sorted(decoder_layers - set(SIGNAL_LAYERS))}")
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if supply and (layer != "met5" or die.xMin() < box.xMin() and box.xMax() < die.xMax()):
                    misses.append(f"supply pin {bterm.getName()} on {layer} away from the west and east edges")
                    break
                if not supply and layer not in SIGNAL_LAYERS:
                    misses.append(f"pin {bterm.getName()} on {layer}")
    if "met5" not in supply_layers:
        misses.append("no met5 grid")
    report.item("routing_layers", not misses, "; ".join(misses[:6]) or
                "signals met1-met4 (settings and pins), met5 carries only the grid, supply pins on met5 west and east")


def pin_shapes(net):
    """Every pin shape of a net as placed: each cell pin's rectangles and each port's boxes."""
    shapes = [rect for iterm in net.getITerms() for layer, rect in iterm.getGeometries()]
    shapes += [odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
               for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    return shapes


def check_clock_layers(block, report, settings, dbu):
    """No wire of a clock net that drives a clock buffer or gate lies below met3 beyond its pins' access."""
    try:
        access_um = float(settings["CLOCK_PIN_ACCESS_UM"])
    except (KeyError, ValueError):
        report.item("clock_layers", False, f"CLOCK_PIN_ACCESS_UM is {settings.get('CLOCK_PIN_ACCESS_UM')}, not a length")
        return
    reach = round(access_um * dbu)
    nonleaf, low, low_length, access, access_length, example = 0, 0, 0, 0, 0, ""
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        loads = [iterm.getInst().getMaster().getName() for iterm in net.getITerms() if iterm.isInputSignal()]
        if not any(BUFFERS.match(name) or CLOCK_GATES.match(name) for name in loads):
            continue
        nonleaf += 1
        wire = net.getWire()
        if wire is None:
            low += 1
            example = example or f"{net.getName()} has no wires"
            continue
        windows = [(box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach) for box in pin_shapes(net)]
        for layer, is_via, rect in wire_shapes(wire):
            if is_via or layer not in ("li1", "met1", "met2"):
                continue
            length = max(rect.dx(), rect.dy())
            if any(x0 <= rect.xMin() and y0 <= rect.yMin() and rect.xMax() <= x1 and rect.yMax() <= y1
                   for x0, y0, x1, y1 in windows):
                access += 1
                access_length += length
                continue
            low += 1
            low_length += length
            example = example or f"{net.getName()} on {layer} at ({rect.xMin() / dbu:.1f}, {rect.yMin() / dbu:.1f}), {length / dbu:.2f} um"
    report.item("clock_layers", nonleaf > 0 and low == 0,
                f"{low} segments ({low_length / dbu:.1f} um) below met3 on {nonleaf} non-leaf clock nets, "
                f"beside {access} ({access_length / dbu:.1f} um) within {access_um} um of their pin shapes" +
                (f", first: {example}" if example else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--config", required=True, help="flow/config.mk, for the flow's settings")
    parser.add_argument("--routed", action="store_true", help="also check the clock layers of a routed database")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    settings = config_settings(args.config)
    channel = round(float(settings.get("MACRO_CHANNEL_UM", "nan")) * dbu)
    master = db.findMaster(MACRO)

    report = Report()
    check_outline(block, report, dbu, master.getWidth(), channel)
    check_utilization(block, report, dbu)
    roles = macro_roles(block, report)
    if roles:
        check_macros(block, report, roles, dbu, channel)
        check_keepouts(block, report, roles)
        tracks = check_reserved(block, tech, report, roles, dbu)
        check_pins(block, tech, report, roles, tracks, dbu)
        check_read_registers(block, report, roles, dbu)
    else:
        for item in ("keepouts", "reserved_tracks", "pins", "read_registers"):
            report.item(item, False, "not checked without the ten macros")
    check_padding(block, report, db, dbu)
    check_scan(block, report)
    check_layers(block, report, settings, dbu)
    if args.routed:
        check_clock_layers(block, report, settings, dbu)
    print(f"check_floorplan: {report.misses} items failed")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
