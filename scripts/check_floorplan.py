# ==============================================================================
# check_floorplan.py  Placed design held to the floorplan and scan targets
# ==============================================================================

# Run as: openroad -python -exit scripts/check_floorplan.py --placed P.odb
#             --netlist S.odb --config flow/config.mk --floorplan flow/floorplan.py

import argparse
import importlib.util
import os
import re
import sys

import odb

# ------------------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------------------

UTILIZATION     = 43.5       # % of the L core less macros, scan netlist, base revision
UTILIZATION_TOL = 0.5        # % points, rounding of the outline to sites
REGION_DENSITY  = 50.0       # % of a region's free area
CHAIN_BALANCE   = 0.05       # core_clk chains, longest over shortest
CORE_CHAINS     = 15
ROUTING_LAYERS  = ("M2", "M7")
PIN_LAYERS      = {"vertical": "M4", "horizontal": "M5"}
CLOCK_PIN_REACH = 5.0        # um from the notch corner
FIFO_SET_IN     = 5.0        # um from the west core edge, at least
MACRO_KEEP_OUT  = 1.0        # um around a macro free of cell centres
SLVT_SHARE      = 35.0       # % of standard cells at most

failures = []
listed = []
PENDING = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")


def pending_keys():
    """Own-check keys of the pending list: a miss listed there is open, not failed."""
    if not os.path.isfile(PENDING):
        return set()
    with open(PENDING) as rows:
        return {row.split()[0] for row in rows if row.strip() and not row.startswith("#") and ":" not in row.split()[0]}


def report(name, ok, text):
    if not ok and name in pending_keys():
        print(f"OPEN  {name:<18} {text} (listed in signoff/pending)")
        listed.append(name)
        return
    print(f"{'PASS' if ok else 'FAIL'}  {name:<18} {text}")
    if not ok:
        failures.append(name)


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise SystemExit(f"check_floorplan: can't read {path}")
    return database.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_um(block, rect):
    return (um(block, rect.xMin()), um(block, rect.yMin()), um(block, rect.xMax()), um(block, rect.yMax()))


def centre(block, inst):
    box = inst.getBBox()
    return um(block, (box.xMin() + box.xMax()) / 2), um(block, (box.yMin() + box.yMax()) / 2)


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_tap(inst):
    return inst.getMaster().getName().startswith("TAPCELL")


def std_cells(block):
    return [inst for inst in block.getInsts() if not is_macro(inst) and not is_tap(inst)
            and not inst.getMaster().getName().startswith(("FILLER", "DECAP"))]

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

def settings(path):
    found = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def check_settings(config):
    layers = (config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER"))
    report("routing_layers", layers == ROUTING_LAYERS,
           f"MIN/MAX_ROUTING_LAYER {layers[0]}..{layers[1]}, target {ROUTING_LAYERS[0]}..{ROUTING_LAYERS[1]}")
    vts = config.get("ASAP7_USE_VT", "").split()
    report("vt_list", bool(vts) and set(vts) <= {"LVT", "RVT", "SLVT"},
           f"ASAP7_USE_VT {' '.join(vts) or 'unset'}")

# ------------------------------------------------------------------------------
# Outline and notch
# ------------------------------------------------------------------------------

def check_outline(block, plan):
    outline = plan.Outline()
    die = [(um(block, point.getX()), um(block, point.getY())) for point in block.getDieAreaPolygon().getPoints()]
    if len(die) > 1 and die[0] == die[-1]:
        die = die[:-1]
    wanted = outline.die_polygon()
    same = sorted((round(x, 3), round(y, 3)) for x, y in die) == sorted((round(x, 3), round(y, 3)) for x, y in wanted)
    report("outline", same, f"die {len(die)} vertices, bounding box {outline.die_x1:.3f} x {outline.die_y1:.3f} um"
           + ("" if same else f"; expected {wanted}, found {die}"))

    notch = outline.notch()
    rows = [row.getName() for row in block.getRows() if overlap(box_um(block, row.getBBox()), notch)]
    cells = [inst.getName() for inst in block.getInsts() if overlap(box_um(block, inst.getBBox()), notch)]
    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            shapes += sum(1 for wire in swire.getWires() if overlap(box_um(block, wire), notch))
        wire = net.getWire()
        if wire is not None and overlap(box_um(block, wire.getBBox()), notch):
            shapes += 1
    clear = not rows and not cells and not shapes
    report("notch", clear, f"{len(rows)} rows, {len(cells)} cells, {shapes} wires or grid shapes in "
           f"({notch[0]:.2f}, {notch[1]:.2f})-({notch[2]:.2f}, {notch[3]:.2f})"
           + (f"; first cell {cells[0]}" if cells else ""))
    return outline

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

def check_macros(block, plan, outline):
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    banks = [inst for inst in macros if inst.getMaster().getName() == plan.BANK_MASTER]
    fifo = [inst for inst in macros if inst.getMaster().getName() == plan.FIFO_MASTER]
    report("macro_count", len(banks) == 8 and len(fifo) == 4 and len(macros) == 12,
           f"{len(banks)} {plan.BANK_MASTER}, {len(fifo)} {plan.FIFO_MASTER}, {len(macros)} in all")

    loose = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    report("macro_fixed", not loose, "every macro fixed" if not loose else f"not fixed: {', '.join(loose)}")

    # Bank pins lie on the west edge of the master, so MY faces east. Each
    # upright bank must face another across a channel, pin edge to pin edge.
    bad = []
    boxes = {inst.getName(): box_um(block, inst.getBBox()) for inst in banks}
    for inst in banks:
        orient = inst.getOrient()
        box = boxes[inst.getName()]
        if orient not in ("R0", "MY"):
            bad.append(f"{inst.getName()} {orient}")
            continue
        facing = "MY" if orient == "R0" else "R0"
        partners = [other for other in banks if other.getOrient() == facing and other is not inst
                    and abs(boxes[other.getName()][1] - box[1]) < 0.5
                    and ((orient == "MY" and 0 < boxes[other.getName()][0] - box[2] < 30)
                         or (orient == "R0" and 0 < box[0] - boxes[other.getName()][2] < 30))]
        if len(partners) != 1:
            bad.append(f"{inst.getName()} {orient} faces no bank across a channel")
    for inst in fifo:
        box = box_um(block, inst.getBBox())
        if inst.getOrient() not in ("MY", "R180"):
            bad.append(f"{inst.getName()} {inst.getOrient()} (pins not east)")
        if box[0] - outline.core_x0 < FIFO_SET_IN:
            bad.append(f"{inst.getName()} only {box[0] - outline.core_x0:.2f} um from the west edge")
    report("macro_orientation", not bad, "banks face in pairs, FIFO pins east" if not bad else "; ".join(bad))

    # No cell centre in a macro or its keep-out ring
    keep_outs = [box_um(block, inst.getBBox()) for inst in macros]
    keep_outs = [(b[0] - MACRO_KEEP_OUT, b[1] - MACRO_KEEP_OUT, b[2] + MACRO_KEEP_OUT, b[3] + MACRO_KEEP_OUT)
                 for b in keep_outs]
    intruders = []
    for inst in std_cells(block):
        if not inst.isPlaced():
            continue
        x, y = centre(block, inst)
        if any(inside(x, y, box) for box in keep_outs):
            intruders.append(inst.getName())
    report("keep_out", not intruders, f"{len(intruders)} cells within {MACRO_KEEP_OUT} um of a macro"
           + (f", first {intruders[0]}" if intruders else ""))
    return macros

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def pin_side(block, bterm, outline):
    """Edge of the port's pin, its layer and its centre."""
    pins = bterm.getBPins()
    if len(pins) != 1 or not pins[0].getBoxes():
        return None
    shape = pins[0].getBoxes()[0]
    box = box_um(block, shape)
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    layer = shape.getTechLayer().getName()
    if box[0] <= 0.001:
        return "west", layer, x, y
    if box[1] <= 0.001:
        return "south", layer, x, y
    if abs(box[2] - outline.die_notch_x) < 0.001 and y >= outline.die_notch_y:
        return "notch", layer, x, y
    if abs(box[3] - outline.die_notch_y) < 0.001 and x >= outline.die_notch_x:
        return "notch", layer, x, y
    return "elsewhere", layer, x, y


def check_pins(block, plan, outline):
    channel, columns = plan.bank_layout(outline)
    bad = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        found = pin_side(block, bterm, outline)
        if found is None:
            bad.append(f"{name} has no single placed pin")
            continue
        side, layer, x, y = found
        vertical = side == "west" or (side == "notch" and abs(x - outline.die_notch_x) < 0.1)
        if layer != PIN_LAYERS["vertical" if vertical else "horizontal"]:
            bad.append(f"{name} on {layer}")
        if name.startswith("dma_"):
            if side != "west" or not outline.core_y0 <= y <= outline.notch_y:
                bad.append(f"{name} not on the corner's west edge")
        elif name.startswith("rd_data"):
            bit = int(re.search(r"\[(\d+)\]", name).group(1))
            lo, hi = columns[bit // 128]["span"]
            if side != "south" or not lo <= x <= hi:
                bad.append(f"{name} not on the south edge under column {bit // 128}")
        elif name.startswith(("rd_en", "rd_addr")):
            lo, hi = plan.arm_gap(columns)
            if side != "south" or not lo <= x <= hi:
                bad.append(f"{name} not on the south edge between the arms")
        elif name in ("core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n"):
            reach = abs(x - outline.die_notch_x) + abs(y - outline.die_notch_y)
            if side != "notch" or reach > CLOCK_PIN_REACH:
                bad.append(f"{name} {reach:.1f} um from the notch corner")
        elif name.startswith(("seq_", "ctrl_", "scan_", "test_mode")):
            if side != "notch":
                bad.append(f"{name} not on a notch edge")
        else:
            bad.append(f"{name} has no rule")
    # Read data of each column in bit order along the south edge
    for column in range(4):
        bits = range(128 * column, 128 * (column + 1))
        order = sorted((pin_side(block, block.findBTerm(f"rd_data[{bit}]"), outline)[2], bit) for bit in bits)
        if [bit for _, bit in order] != list(bits):
            bad.append(f"rd_data of column {column} is not in bit order from west to east")
    report("pin_sides", not bad, f"{len(block.getBTerms())} ports on their edges" if not bad
           else f"{len(bad)} faults: " + "; ".join(bad[:6]))

# ------------------------------------------------------------------------------
# Utilization and regions
# ------------------------------------------------------------------------------

def check_density(block, netlist, plan, outline, macros, target=UTILIZATION, tolerance=UTILIZATION_TOL):
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) \
        / block.getDbUnitsPerMicron() ** 2
    core = outline.core_area()
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in std_cells(netlist)) \
        / netlist.getDbUnitsPerMicron() ** 2
    scan_flops = sum(1 for inst in netlist.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    utilization = 100 * cell_area / (core - macro_area)
    report("utilization", abs(utilization - target) <= tolerance and scan_flops > 0,
           f"{utilization:.2f}% = {cell_area:.0f} um2 of scan netlist ({scan_flops} scan flops) over "
           f"{core:.0f} - {macro_area:.0f} um2; target {target}% +- {tolerance}")

    placed = [inst for inst in std_cells(block) if inst.isPlaced()]
    placed_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in placed) \
        / block.getDbUnitsPerMicron() ** 2
    print(f"      {'placed':<18} {100 * placed_area / (core - macro_area):.2f}% with the flow's buffers, "
          f"{len(placed)} cells")

    macro_boxes = [box_um(block, inst.getBBox()) for inst in macros]
    texts = []
    worst = 0.0
    for name, region in outline.regions().items():
        free = (region[2] - region[0]) * (region[3] - region[1])
        free -= intersect_area(region, outline.notch())
        free -= sum(intersect_area(region, box) for box in macro_boxes)
        used = 0.0
        for inst in placed:
            x, y = centre(block, inst)
            if inside(x, y, region):
                used += inst.getMaster().getWidth() * inst.getMaster().getHeight()
        density = 100 * used / block.getDbUnitsPerMicron() ** 2 / free
        worst = max(worst, density)
        texts.append(f"{name} {density:.1f}%")
    report("region_density", worst <= REGION_DENSITY, ", ".join(texts) + f"; limit {REGION_DENSITY}%")


def intersect_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0

def check_vt(block):
    cells = std_cells(block)
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = 100 * slvt / max(len(cells), 1)
    report("vt_mix", share <= SLVT_SHARE, f"{share:.1f}% SLVT of {len(cells)} cells; limit {SLVT_SHARE}%")

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def clock_port(iterm):
    for _ in range(16):
        net = iterm.getNet()
        if net is None:
            return ""
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return ""
        inst = source.getInst()
        iterm = inst.findITerm("CLK") or single_input(inst)
        if iterm is None:
            return ""
    return ""


def data_source(iterm):
    """Flop or port behind a data pin, through buffers and inverters."""
    for _ in range(8):
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.getMaster().getName().startswith("SDFH"):
            return inst.getName()
        iterm = single_input(inst)
        if iterm is None:
            return None
    return None


def source_port(net):
    """Port behind a net, through buffers and inverters."""
    for _ in range(16):
        if net is None:
            return ""
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return ""
        iterm = single_input(source.getInst())
        if iterm is None:
            return ""
        net = iterm.getNet()
    return ""


def passes(inst, iterm):
    """Whether a scan path goes on through the cell: a buffer, an inverter or the scan_en gate."""
    if inst.getMaster().getName().startswith("SDFH"):
        return False
    others = [pin for pin in inst.getITerms() if pin.isInputSignal() and pin.getMTerm().getName() != iterm.getMTerm().getName()]
    return all(source_port(pin.getNet()) == "scan_en" for pin in others)


def scan_loads(net):
    """SI pins and scan_out ports reached from a net through buffers, inverters and the scan_en gate."""
    found, front = [], [net]
    for _ in range(8):
        following = []
        for current in front:
            found += [bterm.getName() for bterm in current.getBTerms() if bterm.getName().startswith("scan_out")]
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SI":
                    found.append(inst)
                elif passes(inst, iterm):
                    output = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
                    if output and output[0].getNet() is not None:
                        following.append(output[0].getNet())
        front = following
    return found


def check_scan(block):
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    domain = {name: clock_port(inst.findITerm("CLK")) for name, inst in flops.items()}
    first_stages = set()
    for name, inst in flops.items():
        source = data_source(inst.findITerm("D"))
        if source in ("core_rst_n", "cfg_rst_n") or (source in domain and domain[source] != domain[name]):
            first_stages.add(name)

    faults, lengths, seen = [], [], set()
    for chain in range(CORE_CHAINS + 1):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            faults.append(f"scan_in[{chain}] unconnected")
            lengths.append(0)
            continue
        members, loads = [], scan_loads(port.getNet())
        while True:
            flops_next = [load for load in loads if not isinstance(load, str)]
            outputs = [load for load in loads if isinstance(load, str)]
            if len(flops_next) == 1 and not outputs:
                inst = flops_next[0]
                if inst.getName() in seen:
                    faults.append(f"chain {chain} loops at {inst.getName()}")
                    break
                seen.add(inst.getName())
                members.append(inst.getName())
                loads = scan_loads(inst.findITerm("QN").getNet())
                continue
            if outputs == [f"scan_out[{chain}]"] and not flops_next:
                break
            faults.append(f"chain {chain} forks or breaks after {len(members)} flops")
            break
        lengths.append(len(members))
        clocks = {domain[name] for name in members}
        wanted = {"cfg_clk"} if chain == CORE_CHAINS else {"core_clk"}
        if members and clocks != wanted:
            faults.append(f"chain {chain} on {sorted(clocks)}")
        if members and members[-1] in first_stages:
            faults.append(f"chain {chain} ends on synchronizer first stage {members[-1]}")
    missing = len(flops) - len(seen)
    if missing:
        faults.append(f"{missing} scan flops in no chain")
    core = [length for length in lengths[:CORE_CHAINS] if length]
    if core and max(core) > (1 + CHAIN_BALANCE) * min(core):
        faults.append(f"core chains from {min(core)} to {max(core)} flops")
    report("scan_chains", not faults, f"lengths {lengths}, {len(first_stages)} synchronizer first stages"
           + ("" if not faults else "; " + "; ".join(faults[:6])))

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="database after global or detailed placement")
    parser.add_argument("--netlist", required=True, help="scan netlist database before the floorplan")
    parser.add_argument("--config", required=True, help="ORFS settings of the block")
    parser.add_argument("--floorplan", required=True, help="floorplan generator, for the regions")
    parser.add_argument("--utilization", type=float, default=UTILIZATION,
                        help="target in %% (the final revision's is 47 in the base's outline)")
    parser.add_argument("--tolerance", type=float, default=UTILIZATION_TOL, help="band around the target in %% points")
    args = parser.parse_args()

    spec = importlib.util.spec_from_file_location("floorplan", args.floorplan)
    plan = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(plan)

    check_settings(settings(args.config))
    netlist = load(args.netlist)
    block = load(args.placed)
    outline = check_outline(block, plan)
    macros = check_macros(block, plan, outline)
    check_pins(block, plan, outline)
    check_density(block, netlist, plan, outline, macros, args.utilization, args.tolerance)
    check_vt(block)
    check_scan(block)

    verdict = "FAIL " + ", ".join(failures) if failures else ("OPEN " + ", ".join(listed) if listed else "PASS")
    print(f"check_floorplan: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
