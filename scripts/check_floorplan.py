import argparse
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
from floorplan_common import band_spans, bump_nets, dbu, domain_region, hierarchy_members, macros_of, settings  # noqa: E402
from place_pins import pin_order  # noqa: E402

NODE_MASTER = "fakeram_256x64"
RULE_MASTER = "fakeram_256x128"
PIPES = ("u_pipe_a", "u_pipe_w")
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, good, text):
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


DATABASES = []


def load(path):
    DATABASES.append(odb.dbDatabase.create())
    odb.read_db(DATABASES[-1], str(path))
    return DATABASES[-1].getChip().getBlock()


def um(value):
    return f"{value / 1e3:.3f}"


def box_of(thing):
    box = thing.getBBox() if hasattr(thing, "getBBox") else thing
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def is_logic(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getType() not in PHYSICAL and not master.isEndCap() and not master.getName().startswith(("FILLER", "DECAP", "TAPCELL"))


# UTILIZATION
def utilization(report, block, values):
    """Cells at the area they will have after the scan swap, and the macros, over the core."""
    db = block.getDb()
    cells = macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        match = re.match(r"^DFFH(Q|QN)x(\d)_ASAP7_75t_(\w+)$", master.getName())
        if match and db.findMaster(f"SDFHx{match[2]}_ASAP7_75t_{match[3]}"):
            master = db.findMaster(f"SDFHx{match[2]}_ASAP7_75t_{match[3]}")
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
        elif is_logic(inst):
            cells += area
    core = block.getCoreArea()
    share = 100 * (cells + macros) / (core.dx() * core.dy())
    target = 100 * values["utilization"]
    report.item("utilization", abs(share - target) <= 0.5,
                f"{share:.2f}% of {um(core.dx())} x {um(core.dy())} um, target {target:g}% +/- 0.5")
    ratio = core.dx() / core.dy()
    report.item("aspect", abs(ratio - values["aspect_ratio"]) <= 0.02, f"core {ratio:.3f}:1, target {values['aspect_ratio']:g}:1")


# MACROS
def macro_columns(report, block, values):
    """Each pipe: four columns along the north edge, node banks stacked in pairs a set gap apart, columns facing in pairs (MY, R0)."""
    core = block.getCoreArea()
    channel = dbu(block, values["macro_channel"])
    easts = {}
    for pipe in PIPES:
        macros = macros_of(block, pipe, NODE_MASTER) + macros_of(block, pipe, RULE_MASTER)
        report.item(f"macros/{pipe}/count", len(macros) == 6, f"{len(macros)} macros")
        if len(macros) != 6:
            continue
        columns = {}
        for inst in macros:
            columns.setdefault(inst.getBBox().xMin(), []).append(inst)
        xs = sorted(columns)
        report.item(f"macros/{pipe}/columns", len(xs) == 4, f"{len(xs)} columns at x {', '.join(um(x) for x in xs)}")
        if len(xs) != 4:
            continue
        for index, x in enumerate(xs):
            column = sorted(columns[x], key=lambda inst: inst.getBBox().yMin())
            top = column[-1].getBBox().yMax()
            gap = dbu(block, values["macro_stack_gap"])
            stacked = all(upper.getBBox().yMin() - lower.getBBox().yMax() == gap for lower, upper in zip(column, column[1:]))
            report.item(f"macros/{pipe}/column{index}/north", stacked and core.yMax() - top < dbu(block, 0.1) and top <= core.yMax(),
                        f"{len(column)} macro(s) from y {um(column[0].getBBox().yMin())} to {um(top)}, core top {um(core.yMax())}")
            wanted = "MY" if index % 2 == 0 else "R0"
            orients = {inst.getOrient() for inst in column}
            report.item(f"macros/{pipe}/column{index}/orient", orients == {wanted}, f"{'/'.join(sorted(orients))}, wanted {wanted}")
            facing = "east" if index % 2 == 0 else "west"
            sides = {pin_side(inst) for inst in column}
            report.item(f"macros/{pipe}/column{index}/pins", sides == {facing}, f"signal pins on the {'/'.join(sorted(sides))} edge, facing the channel")
        for left, right in ((0, 1), (2, 3)):
            gap = min(inst.getBBox().xMin() for inst in columns[xs[right]]) - max(inst.getBBox().xMax() for inst in columns[xs[left]])
            report.item(f"macros/{pipe}/channel{left}{right}", abs(gap - channel) <= dbu(block, 1.0), f"{um(gap)} um, target {values['macro_channel']:g}")
        easts[pipe] = (xs[0], max(inst.getBBox().xMax() for inst in macros))
    if len(easts) == 2:
        report.item("macros/placement", easts["u_pipe_a"][1] < easts["u_pipe_w"][0],
                    f"pipe A from x {um(easts['u_pipe_a'][0])}, pipe W from x {um(easts['u_pipe_w'][0])}")


def pin_side(inst):
    """The macro edge on which its signal pins lie."""
    box = inst.getBBox()
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, _ = iterm.getAvgXY()
        if found:
            xs.append(x)
    if not xs:
        return "none"
    middle = sum(xs) / len(xs)
    return "west" if middle < (box.xMin() + box.xMax()) / 2 else "east"


# KEEP-OUTS
def keep_outs(report, block, values):
    halo = dbu(block, values["macro_halo"])
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    rows = [box_of(row) for row in block.getRows()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    core = box_of(block.getCoreArea())
    for inst in macros:
        name = inst.getName()
        own = inst.getHalo()
        sizes = (own.xMin(), own.yMin(), own.xMax(), own.yMax()) if own else (0, 0, 0, 0)
        report.item(f"keepout/{name}/halo", min(sizes) >= halo - 1, f"halo {', '.join(um(size) for size in sizes)} um, wanted {values['macro_halo']:g}")
        box = box_of(inst)
        kept = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]), min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
        crossing = [row for row in rows if overlap(row, kept)]
        intruders = [cell.getName() for cell in cells if overlap(box_of(cell), kept)]
        others = [other.getName() for other in macros if other is not inst and overlap(box_of(other), box)]
        report.item(f"keepout/{name}/clear", not crossing and not intruders and not others,
                    f"{len(crossing)} rows, {len(intruders)} cells and {len(others)} macros within the halo")
    soft = [box_of(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    report.item("keepout/channel_mouths", len(soft) >= 4, f"{len(soft)} soft placement blockages, one at each of the 4 channel mouths")


# PINS
def pins(report, block, values):
    die = block.getDieArea()
    order = pin_order(block, ROOT / "flow" / "pin_order.txt")
    wrong, unplaced, along = [], [], {}
    for side, name in order:
        bterm = block.findBTerm(name)
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        box = boxes[0]
        where = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                 "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
        if not where[side]:
            wrong.append(f"{name} ({um(box.xMin())}, {um(box.yMin())}) is not on the {side} edge")
        along.setdefault(side, []).append((name, box.yMin() if side in ("west", "east") else box.xMin()))
    report.item("pins/placed", not unplaced, f"{len(order) - len(unplaced)} of {len(order)} ports placed" + (f", not {', '.join(unplaced[:4])}" if unplaced else ""))
    report.item("pins/sides", not wrong, f"{len(order)} ports on the sides of flow/pin_order.txt" if not wrong else "; ".join(wrong[:4]))
    for side, entries in along.items():
        steps = [later[1] - earlier[1] for earlier, later in zip(entries, entries[1:])]
        report.item(f"pins/order/{side}", all(step > 0 for step in steps), f"{len(entries)} ports in file order along the {side} side")
    layers = {box.getTechLayer().getName() for bterm in block.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()
              if bterm.getSigType() not in ("POWER", "GROUND")}
    report.item("pins/layers", layers <= {"M4", "M5"}, f"signal pins on {', '.join(sorted(layers)) or 'no layer'}")


# ROUTING LAYERS
def routing_layers(report, block, values):
    tech = block.getTech()
    m7 = tech.findLayer("M7")
    bands = band_spans(block, values)
    die = block.getDieArea()
    blocked = sorted((box.xMin(), box.xMax()) for box in (obstruction.getBBox() for obstruction in block.getObstructions())
                     if box.getTechLayer() == m7 and box.yMin() <= die.yMin() and box.yMax() >= die.yMax())
    report.item("layers/m7_bands", blocked == sorted(bands),
                f"{len(blocked)} M7 routing blockages over the die height for {len(bands)} bands of {values['band_width']:g} um every {values['band_period']:g} um")
    in_band = []
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer == m7 and any(box.xMin() < high and low < box.xMax() for low, high in bands):
                    in_band.append(f"{net.getName()} at x {um(box.xMin())}")
        if net.getWire() is not None and net.getSigType() not in ("POWER", "GROUND"):
            for shape in signal_shapes(net):
                name, low, high = shape
                if name in ("M8", "M9", "Pad"):
                    in_band.append(f"{net.getName()} on {name}")
                elif name == "M7" and any(low < band_high and band_low < high for band_low, band_high in bands):
                    in_band.append(f"{net.getName()} in an M7 band")
    report.item("layers/drawn", not in_band, "nothing of the block in the M7 bands, no signal above M7" if not in_band else "; ".join(in_band[:4]))
    stated = flow_layer_settings()
    report.item("layers/flow", bool(stated) and all(layer in ("M2", "M3", "M4", "M5", "M6", "M7") for layer in stated),
                f"top signal layer in the flow's settings: {', '.join(stated) or 'not stated'}")


def signal_shapes(net):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        piece = odb.dbWirePathShape()
        while paths.getNextShape(piece):
            shape = piece.shape
            if not shape.isVia():
                found.append((shape.getTechLayer().getName(), shape.xMin(), shape.xMax()))
    return found


def flow_layer_settings():
    """The top routing layer that the flow's own files state, by MAX_ROUTING_LAYER or set_routing_layers."""
    stated = []
    for path in sorted((ROOT / "flow").glob("*")):
        if path.suffix not in (".mk", ".tcl") or path.name.startswith("floorplan"):
            continue
        text = path.read_text()
        stated += re.findall(r"MAX_ROUTING_LAYER\s*\??=\s*(\w+)", text)
        stated += re.findall(r"set_routing_layers[^\n]*-signal\s+\S*-(M\d)", text)
    return stated


# POWER DOMAIN W
def power_domain(report, block, values):
    region, box = domain_region(block)
    report.item("domain/region", region is not None and len(list(region.getBoundaries())) == 1 and region.getRegionType() == "EXCLUSIVE",
                "PD_W is one exclusive rectangle" if region else "no region PD_W")
    if region is None:
        return
    core = block.getCoreArea()
    margins = {"west": box.xMin() - core.xMin(), "east": core.xMax() - box.xMax(), "south": box.yMin() - core.yMin()}
    report.item("domain/edges", all(margin >= dbu(block, 5.0) for margin in margins.values()),
                ", ".join(f"{side} {um(margin)} um" for side, margin in margins.items()) + " from the core edges")
    group = block.findGroup("PD_W")
    members = hierarchy_members(block, "u_pipe_w")
    outside = [inst.getName() for inst in members if inst.getGroup() != group]
    cells = [inst for inst in members if not inst.getMaster().isBlock()]
    report.item("domain/members", bool(cells) and not outside, f"{len(members)} instances under u_pipe_w ({len(cells)} cells), {len(outside)} not in PD_W")
    strays, intruders = [], []
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        bounds = inst.getBBox()
        inside = box.xMin() <= bounds.xMin() and bounds.xMax() <= box.xMax() and box.yMin() <= bounds.yMin() and bounds.yMax() <= box.yMax()
        touching = overlap(box_of(bounds), box_of(box))
        if inst.getGroup() == group and not inside:
            strays.append(inst.getName())
        elif inst.getGroup() != group and touching:
            intruders.append(inst.getName())
    report.item("domain/placement", not strays and not intruders,
                f"{len(strays)} cells of PD_W outside it, {len(intruders)} other cells inside" + (f": {', '.join((strays + intruders)[:4])}" if strays or intruders else ""))
    macros = [inst for inst in members if inst.getMaster().isBlock()]
    report.item("domain/macros", len(macros) == 6 and not [inst for inst in macros if inst.getName() in strays], f"{len(macros)} macros of pipe W inside PD_W")
    sites = [site for site in bump_nets(block, values) if site[4] == "VDD_W"]
    report.item("domain/bumps", len(sites) >= values["bump_w_sites"], f"{len(sites)} VDD_W bump sites over PD_W")
    supply = block.findNet("VDD_W")
    if supply is not None and list(supply.getITerms()):
        off = [inst.getName() for inst in group.getInsts()
               if any(iterm.getSigType() == "POWER" and iterm.getNet() != supply for iterm in inst.getITerms())]
        report.item("domain/supply", not off, f"{len(list(supply.getITerms()))} power pins on VDD_W, {len(off)} cells of PD_W elsewhere")


# SCAN CHAINS
def scan_successors(net, seen):
    """SI pins and scan_out ports reached from a net through buffers, inverters and the clamps."""
    found = []
    queue = [net]
    while queue:
        current = queue.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        found += [("port", bterm) for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI" and master.startswith("SDF"):
                found.append(("flop", inst))
            elif master.startswith(("BUF", "INV", "HB")) or inst.getName().startswith("u_w_clamp"):
                queue += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    return found


def scan_chains(report, block, values, required):
    """Each chain runs from scan_in[k] to scan_out[k] within one clock and one power domain."""
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    stitched = [bterm for k in range(8) if (bterm := block.findBTerm(f"scan_in[{k}]")) and bterm.getNet() is not None
                and any(iterm.isInputSignal() for iterm in bterm.getNet().getITerms())]
    if not stitched:
        report.item("scan/chains", not required, "no stitched chain yet" + ("" if required else "; judged from the scan stage on"))
        return
    chain_count = int(values["scan_chains"]) if "scan_chains" in values else 8
    w_chains = {0, 1}
    aclk_chain = chain_count - 1
    visited = set()
    for k in range(chain_count):
        bterm = block.findBTerm(f"scan_in[{k}]")
        if bterm is None or bterm.getNet() is None:
            report.item(f"scan/chain{k}", False, f"scan_in[{k}] is missing or unconnected")
            continue
        net = bterm.getNet()
        members = []
        end = None
        while True:
            successors = scan_successors(net, set())
            flops_next = [inst for kind, inst in successors if kind == "flop" and inst.getName() not in visited]
            ports = [b.getName() for kind, b in successors if kind == "port" and b.getName().startswith("scan_out")]
            if flops_next:
                flop = flops_next[0]
                visited.add(flop.getName())
                members.append(flop)
                output = flop.findITerm("QN") or flop.findITerm("Q")
                net = output.getNet() if output is not None else None
                if net is None:
                    break
            else:
                end = ports[0] if ports else None
                break
        in_domain = [inst.getGroup() is not None for inst in members]
        on_aclk = [inst.getName().startswith(("u_axi_slave", "u_axi_reset_sync")) for inst in members]
        problems = []
        if end != f"scan_out[{k}]":
            problems.append(f"ends at {end or 'no port'}")
        if not members:
            problems.append("holds no flop")
        elif k in w_chains and not all(in_domain):
            problems.append(f"{in_domain.count(False)} always-on flops in a PD_W chain")
        elif k not in w_chains and any(in_domain):
            problems.append(f"{in_domain.count(True)} PD_W flops in an always-on chain")
        if members and k == aclk_chain and not all(on_aclk):
            problems.append(f"{on_aclk.count(False)} clk flops in the aclk chain")
        elif members and k != aclk_chain and any(on_aclk):
            problems.append(f"{on_aclk.count(True)} aclk flops in a clk chain")
        if members and "first_stage" in members[-1].getName():
            problems.append("ends on a synchronizer's first stage")
        report.item(f"scan/chain{k}", not problems, f"{len(members)} flops to {end}" + ("; " + "; ".join(problems) if problems else ""))
    report.item("scan/all_flops", len(visited) == len(flops), f"{len(visited)} of {len(flops)} scan flops on a chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--floorplan", help="database that gives the starting utilization (default: the one checked)")
    parser.add_argument("--require-chains", action="store_true")
    arguments = parser.parse_args()
    values = settings()
    report = Report()
    block = load(arguments.database)
    utilization(report, load(arguments.floorplan) if arguments.floorplan else block, values)
    macro_columns(report, block, values)
    keep_outs(report, block, values)
    pins(report, block, values)
    routing_layers(report, block, values)
    power_domain(report, block, values)
    scan_chains(report, block, values, arguments.require_chains)
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
