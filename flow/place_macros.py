import sys
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan_common import band_spans, dbu, macros_of, settings

NODE_MASTER = "fakeram_256x64"
RULE_MASTER = "fakeram_256x128"


def snap_down(value, grid):
    return value // grid * grid


def snap(value, grid):
    return (value + grid // 2) // grid * grid


def place(inst, x, y, orient):
    """Puts the lower left corner of the macro's box at (x, y). setLocation moves the origin, which a mirror shifts."""
    inst.setOrient(orient)
    inst.setLocation(x, y)
    box = inst.getBBox()
    inst.setLocation(2 * x - box.xMin(), 2 * y - box.yMin())
    inst.setPlacementStatus("FIRM")


def pipe_columns(block, pipe):
    """The pipe's macros as columns from west to east: two stacks of node banks, then the two rule banks."""
    nodes = macros_of(block, pipe, NODE_MASTER)
    rules = macros_of(block, pipe, RULE_MASTER)
    if len(nodes) != 4 or len(rules) != 2:
        raise SystemExit(f"place_macros: {pipe} has {len(nodes)} {NODE_MASTER} and {len(rules)} {RULE_MASTER}, expected 4 and 2")
    return [nodes[0:2], nodes[2:4], [rules[0]], [rules[1]]]


def place_pipe(block, pipe, west, values):
    """Columns face each other in pairs (MY, R0) across the channel, so that the pins on the macros' west edge face it.
    Returns the channel boxes."""
    core = block.getCoreArea()
    column_width = max(inst.getMaster().getWidth() for column in pipe_columns(block, pipe) for inst in column)
    channel = dbu(block, values["macro_channel"])
    stack_gap = dbu(block, values["macro_stack_gap"])
    back_gap = 2 * dbu(block, values["macro_halo"])
    # Macro origins on the M4 pitch keep their pins on the M4 tracks, and in x on whole sites and M5 tracks.
    y_grid = dbu(block, 0.048)
    x_grid = dbu(block, 0.432)
    top = snap_down(core.yMax(), y_grid)
    channels = []
    x = west
    for index, column in enumerate(pipe_columns(block, pipe)):
        orient = "MY" if index % 2 == 0 else "R0"
        column_x = snap(x, x_grid)
        y = top + stack_gap
        for inst in column:
            y -= inst.getMaster().getHeight() + stack_gap
            place(inst, column_x, y, orient)
        if index % 2 == 0:
            channels.append((column_x + column_width, y, column_x + column_width + channel, top))
            x = column_x + column_width + channel
        else:
            x = column_x + column_width + back_gap
    return channels


def main(source, target):
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    values = settings()
    core = block.getCoreArea()

    # PIPE A AT THE WEST EDGE, PIPE W BEFORE THE EAST STRIP
    channels = place_pipe(block, "u_pipe_a", core.xMin(), values)
    w_macros = [inst for column in pipe_columns(block, "u_pipe_w") for inst in column]
    column_width = max(inst.getMaster().getWidth() for inst in w_macros)
    row_width = 4 * column_width + 2 * dbu(block, values["macro_channel"]) + 2 * dbu(block, values["macro_halo"])
    east = core.xMax() - dbu(block, values["domain_east_strip"]) - dbu(block, values["domain_side_margin"])
    channels += place_pipe(block, "u_pipe_w", east - row_width, values)

    # HALOS
    halo = dbu(block, values["macro_halo"])
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            odb.dbBox_create(inst, halo, halo, halo, halo)

    # SOFT BLOCKAGES AT CHANNEL MOUTHS
    mouth = dbu(block, values["channel_mouth"])
    for left, bottom, right, top in channels:
        blockage = odb.dbBlockage_create(block, left, bottom - halo, right, bottom + mouth)
        blockage.setSoft()

    # M7 RESERVED BANDS
    die = block.getDieArea()
    m7 = block.getTech().findLayer("M7")
    for low, high in band_spans(block, values):
        odb.dbObstruction_create(block, m7, low, die.yMin(), high, die.yMax())

    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            print(f"place_macros: {inst.getName()} {inst.getOrient()} ({box.xMin() / 1e3:.3f}, {box.yMin() / 1e3:.3f}) to ({box.xMax() / 1e3:.3f}, {box.yMax() / 1e3:.3f})")
    design.writeDb(target)


if __name__ == "__main__":
    main(*sys.argv[1:3])
