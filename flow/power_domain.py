import sys
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan_common import bump_origin, bump_sites, dbu, hierarchy_members, settings

DOMAIN = "PD_W"
DOMAIN_INSTANCE = "u_pipe_w"


def cell_area(insts):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)


def covered_sites(block, values, box):
    pad = dbu(block, values["bump_pad"])
    return sum(1 for _, _, x, y in bump_sites(block, values)
               if box[0] <= x - pad // 2 and x + pad // 2 <= box[2] and box[1] <= y - pad // 2 and y + pad // 2 <= box[3])


def store(block, name, value):
    stored = odb.dbIntProperty_find(block, name)
    if stored is None:
        odb.dbIntProperty_create(block, name, value)
    else:
        stored.setValue(value)


def domain_box(block, members, values):
    """Side margins around W's macros, the top at the core's north edge, and the south edge low enough for W's macros
    with their halos, W's standard cells at the domain's utilization, and bump_w_sites bump sites. The lowest row of PD_W sits on a VSS rail, so the rail
    between the domains is common and no VDD rail meets VDD_W. The box reaches half a row below that rail, because
    pdngen drops the vias of a rail that lies exactly on a region's edge (PDN-0195)."""
    core = block.getCoreArea()
    site = block.getRows()[0].getSite()
    macros = [inst for inst in members if inst.getMaster().isBlock()]
    margin = dbu(block, values["domain_side_margin"])
    left = min(inst.getBBox().xMin() for inst in macros) - margin
    right = max(inst.getBBox().xMax() for inst in macros) + margin
    left = core.xMin() + (left - core.xMin()) // site.getWidth() * site.getWidth()
    right = core.xMin() + -(-(right - core.xMin()) // site.getWidth()) * site.getWidth()
    top = core.yMax()
    halo = dbu(block, values["macro_halo"])
    cells = [inst for inst in members if not inst.getMaster().isBlock()]
    blocked = sum((inst.getBBox().getDX() + 2 * halo) * (inst.getBBox().getDY() + 2 * halo) for inst in macros)
    needed = blocked + cell_area(cells) / values["domain_utilization"]
    bottom = top - int(needed / (right - left))
    bottom = min(bottom, min(inst.getBBox().yMin() for inst in macros) - 4 * dbu(block, values["macro_halo"]))
    rail_pitch = 2 * site.getHeight()
    bottom = core.yMin() + (bottom - core.yMin()) // rail_pitch * rail_pitch - site.getHeight() // 2
    while covered_sites(block, values, (left, bottom, right, top)) < values["bump_w_sites"]:
        bottom -= rail_pitch
        if bottom <= core.yMin() + rail_pitch:
            raise SystemExit(f"power_domain: no {DOMAIN} box of this width covers {values['bump_w_sites']:.0f} bump sites")
    return left, bottom, right, top


def cut_rows(block, box, gap):
    """Rows that cross the domain's west or east edge are split there, with a gap that keeps VDD and VDD_W rails apart.
    The row that the box's lower edge cuts keeps only its pieces outside the box."""
    left, bottom, right, top = box
    for row in list(block.getRows()):
        row_box = row.getBBox()
        if row_box.yMax() <= bottom or row_box.yMin() >= top or row_box.xMax() <= left or row_box.xMin() >= right:
            continue
        site = row.getSite()
        name, orient, origin_y = row.getName(), row.getOrient(), row.getOrigin()[1]
        pieces = [(row_box.xMin(), left - gap), (right + gap, row_box.xMax())]
        if row_box.yMin() >= bottom and row_box.yMax() <= top:
            pieces.append((max(left, row_box.xMin()), min(right, row_box.xMax())))
        odb.dbRow_destroy(row)
        for index, (low, high) in enumerate(pieces):
            sites = (high - low) // site.getWidth()
            if sites > 0:
                odb.dbRow_create(block, f"{name}_{index}", site, low, origin_y, orient, "HORIZONTAL", sites, site.getWidth())


def main(source, target):
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    values = settings()

    # BUMP GRID
    # The top's 50 um grid is centred over the die, and the offset is kept in the database for the grid and IR scripts.
    for axis, value in zip("xy", bump_origin(block, values)):
        store(block, f"bump_origin_{axis}", value)

    # REGION AND GROUP
    members = hierarchy_members(block, DOMAIN_INSTANCE)
    if not any(inst.getMaster().isBlock() for inst in members):
        raise SystemExit(f"power_domain: no macro under {DOMAIN_INSTANCE}")
    if all(inst.getMaster().isBlock() for inst in members):
        raise SystemExit(f"power_domain: no standard cell under {DOMAIN_INSTANCE}; the netlist must keep pcl_pipe's hierarchy in its cell names")
    box = domain_box(block, members, values)
    region = odb.dbRegion_create(block, DOMAIN)
    region.setRegionType("EXCLUSIVE")
    odb.dbBox_create(region, *box)
    group = odb.dbGroup_create(region, DOMAIN)
    for inst in members:
        group.addInst(inst)
    print(f"power_domain: {DOMAIN} ({box[0] / 1e3:.3f}, {box[1] / 1e3:.3f}) to ({box[2] / 1e3:.3f}, {box[3] / 1e3:.3f}), "
          f"{len(members)} instances, {covered_sites(block, values, box)} bump sites")

    # ROWS AND TAPS
    cut_rows(block, box, dbu(block, values["domain_row_gap"]))
    halo = values["macro_halo"]
    design.evalTclString(f"tapcell -distance {values['tap_distance']:g} -tapcell_master {values['tap_master']} "
                         f"-endcap_master {values['tap_master']} -halo_width_x {halo:g} -halo_width_y {halo:g}")
    taps = 0
    for inst in block.getInsts():
        bounds = inst.getBBox()
        if inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP") or inst.getMaster().isEndCap():
            if box[0] <= bounds.xMin() and bounds.xMax() <= box[2] and box[1] <= bounds.yMin() and bounds.yMax() <= box[3]:
                group.addInst(inst)
                taps += 1
    print(f"power_domain: {taps} taps and end caps joined {DOMAIN}")
    design.writeDb(target)


if __name__ == "__main__":
    main(*sys.argv[1:3])
