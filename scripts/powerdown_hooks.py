import argparse
import re
import sys
from pathlib import Path

IDENTIFIER = r"(\\\S+\s|[A-Za-z_][\w$]*)"
RANGE = r"(\[[^\]]+\])?"


def fail(message):
    print(f"powerdown_hooks: {message}")
    sys.exit(1)


def modules(text):
    for match in re.finditer(r"^\s*module\s+" + IDENTIFIER + r"(.*?)^\s*endmodule", text, re.S | re.M):
        yield match[1].strip().lstrip("\\"), match[2]


def width(range_text):
    if not range_text:
        return 1
    high, low = (int(value) for value in range_text.strip("[]").split(":"))
    return abs(high - low) + 1


PLAIN_NAMES = {}


def reference(name):
    """The bench's hierarchical reference to a name in the top module."""
    name = PLAIN_NAMES.get(name, name)
    return f"dut.\\{name} " if not re.fullmatch(r"[A-Za-z_]\w*", name) else f"dut.{name}"


class Model:
    def __init__(self, body):
        self.outputs = re.findall(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?" + RANGE + r"\s*" + IDENTIFIER, body)
        self.outputs = [name.strip().lstrip("\\") for _, name in self.outputs]
        self.state = []
        for range_text, name, array in re.findall(r"\breg\s+" + RANGE + r"\s*" + IDENTIFIER + r"\s*" + RANGE, body):
            self.state.append((name.strip().lstrip("\\"), width(range_text), array))
        self.sequential = "posedge" in body or "negedge" in body
        self.is_memory = any(array for _, _, array in self.state)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="Verilog that the bench simulates: netlist or flattened RTL")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--domain-cells", help="names of PD_W's instances, one a line")
    parser.add_argument("--top", default="pcl_slice")
    parser.add_argument("--plain-names", help="map of escaped names to the plain names of the simulated netlist")
    args = parser.parse_args()
    if args.plain_names:
        for line in Path(args.plain_names).read_text().splitlines():
            name, plain = line.split()
            PLAIN_NAMES[name] = plain

    cell_models = {}
    for path in args.models:
        for name, body in modules(Path(path).read_text()):
            cell_models[name] = Model(body)
    top = dict(modules(Path(args.design).read_text())).get(args.top)
    if top is None:
        fail(f"no module {args.top} in {args.design}")

    domain = set()
    if args.domain_cells:
        domain = set(Path(args.domain_cells).read_text().split())

    def in_w(name):
        return name.startswith("u_pipe_w.") or name in domain

    # INSTANCES AND REGISTERS OF THE TOP
    instances = []
    connections = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+" + IDENTIFIER + r"\s*\((.*?)\);", top, re.S | re.M):
        cell, name = match[1], match[2].strip().lstrip("\\")
        if cell in cell_models:
            instances.append((cell, name))
            connections[name] = {pin: re.sub(r"\s+", "", net).lstrip("\\")
                                 for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s*(?:\[\d+\])?|[^()]*?)\s*\)", match[3])}
    registers = {}
    for range_text, name, array in re.findall(r"^\s*reg\s+" + RANGE + r"\s*" + IDENTIFIER + r"\s*" + RANGE + r"\s*;", top, re.M):
        if not array:
            registers[name.strip().lstrip("\\")] = width(range_text)
    flops = set()
    for line in top.splitlines():
        match = re.match(r"\s*" + IDENTIFIER + r"\s*" + RANGE + r"\s*<=", line)
        if match and not line.lstrip().startswith("assign"):
            flops.add(match[1].strip().lstrip("\\"))
    flops &= set(registers)

    w_instances = [(cell, name) for cell, name in instances if in_w(name)]
    w_registers = sorted(name for name in registers if in_w(name))
    if not w_instances and not w_registers:
        fail("found nothing of pipe W")
    missing = domain - {name for _, name in instances}
    if missing:
        fail(f"{len(missing)} PD_W cells are not in the netlist, first {sorted(missing)[0]}")

    # ALWAYS-ON STATE
    aon = [(f"{reference(name)}.{cell_models[cell].outputs[0]}", 1) for cell, name in instances
           if not in_w(name) and cell_models[cell].sequential and not cell_models[cell].is_memory
           and cell_models[cell].outputs]
    aon += [(reference(name), registers[name]) for name in sorted(flops) if not in_w(name)]
    aon_bits = sum(bits for _, bits in aon)

    lines = [f"localparam int AON_BITS = {aon_bits};",
             f"localparam int W_FORCED = {sum(len(cell_models[c].outputs) for c, _ in w_instances) + len(w_registers)};", ""]

    # RAIL OFF
    lines.append("task automatic w_rail_off();")
    for cell, name in w_instances:
        for pin in cell_models[cell].outputs:
            lines.append(f"  force {reference(name)}.{pin} = 'x;")
    for name in w_registers:
        lines.append(f"  force {reference(name)} = 'x;")
    lines += ["endtask", ""]

    # RAIL ON
    # The cells keep no state through the rail's absence, so every store of
    # pipe W starts unknown when the rail returns.
    lines.append("task automatic w_rail_on();")
    for cell, name in w_instances:
        for pin in cell_models[cell].outputs:
            lines.append(f"  release {reference(name)}.{pin};")
    for name in w_registers:
        lines.append(f"  release {reference(name)};")
    for cell, name in w_instances:
        for state, bits, array in cell_models[cell].state:
            if array:
                size = width(array)
                lines.append(f"  for (int i = 0; i < {size}; i++) {reference(name)}.{state}[i] = 'x;")
            else:
                lines.append(f"  {reference(name)}.{state} = 'x;")
    for name in w_registers:
        lines.append(f"  {reference(name)} = 'x;")
    lines += ["endtask", ""]

    # SAMPLING
    lines.append("task automatic sample_aon(output logic [AON_BITS-1:0] state);")
    offset = 0
    for signal, bits in aon:
        lines.append(f"  state[{offset + bits - 1}:{offset}] = {signal};")
        offset += bits
    lines += ["endtask", ""]

    lines.append("task automatic report_aon(input logic [AON_BITS-1:0] state, input logic [AON_BITS-1:0] mask, input int limit);")
    lines.append("  int shown;")
    lines.append("  shown = 0;")
    offset = 0
    for signal, bits in aon:
        plain = signal.replace("dut.\\", "").replace("dut.", "").replace(" .", ".").strip()
        lines.append(f"  if (shown < limit && ^(state[{offset + bits - 1}:{offset}] & mask[{offset + bits - 1}:{offset}]) === 1'bx) begin")
        lines.append(f"    $display(\"  unknown: {plain}\");")
        lines.append("    shown++;")
        lines.append("  end")
        offset += bits
    lines += ["endtask", ""]

    # PIPE W RESET
    # Synthesis keeps the register's name on its flop, whose output may be
    # inverted.
    reset_name = "u_pwr_ctrl.status_w_reset"
    if reset_name in registers:
        reset_signal = reference(reset_name)
    else:
        flops_found = [(cell, name) for cell, name in instances if name.startswith(reset_name + "$")]
        if len(flops_found) != 1:
            fail(f"found {len(flops_found)} flops for {reset_name}")
        cell, name = flops_found[0]
        pin = cell_models[cell].outputs[0]
        reset_signal = ("!" if pin.startswith("QN") else "") + f"{reference(name)}.{pin}"
    lines += ["function automatic logic w_in_reset();", f"  return {reset_signal};", "endfunction", ""]

    # CLAMPS
    # Timing repair may swap the two inputs of an AND clamp, so each clamp's
    # input from pipe W is found by its driver and not by its pin name.
    drivers = {}
    for cell, name in instances:
        for pin in cell_models[cell].outputs:
            if pin in connections[name]:
                drivers[connections[name][pin]] = name

    def from_w(net):
        return (re.fullmatch(r"\d+'[bhd][0-9a-fA-F]+", net) is not None or in_w(re.sub(r"\[\d+\]$", "", net))
                or in_w(drivers.get(net, "")))

    clamps = {}
    for cell, name in instances:
        match = re.fullmatch(r"u_w_clamp\.g_clamp\[(\d+)\]\.u_and", name)
        if match:
            sides = [pin for pin in ("A", "B") if from_w(connections[name].get(pin, ""))]
            if len(sides) != 1:
                fail(f"{name} has {len(sides)} inputs from pipe W")
            clamps[int(match[1])] = (name, sides[0], "B" if sides[0] == "A" else "A")
    if sorted(clamps) != list(range(131)):
        fail(f"found {len(clamps)} of the 131 clamps")
    swapped = sum(1 for _, pin, _ in clamps.values() if pin == "B")

    # Only a clamp may take a signal of PD_W into the always-on domain.
    clamp_inputs = {(name, pin) for name, pin, _ in clamps.values()}
    unclamped = []
    for cell, name in instances:
        if in_w(name):
            continue
        for pin, net in connections[name].items():
            if pin not in cell_models[cell].outputs and in_w(drivers.get(net, "")) and (name, pin) not in clamp_inputs:
                unclamped.append(f"{name}/{pin} from {drivers[net]}")
    if unclamped:
        fail(f"{len(unclamped)} always-on inputs driven from PD_W without a clamp, first {', '.join(unclamped[:3])}")

    # A failing rail drives any value into the clamps until they close, on
    # the returns and on the tails of W's scan chains alike. Icarus takes the
    # value of a forced bit once, so the bench forces again each time it
    # changes failing_outputs.
    valid_clamp, _, valid_enable = clamps[0]
    valid_clamp = reference(valid_clamp)
    lines += ["function automatic logic w_return_valid();", f"  return {valid_clamp}.Y;", "endfunction", "",
              "function automatic logic clamps_closed();", f"  return {valid_clamp}.{valid_enable} === 1'b0;",
              "endfunction", "",
              "task automatic open_valid_clamp();", f"  force {valid_clamp}.{valid_enable} = 1'b1;", "endtask", ""]
    lines.append("logic [130:0] failing_outputs;")
    lines.append("task automatic force_failing_outputs();")
    for index in range(131):
        name, pin, _ = clamps[index]
        lines.append(f"  force {reference(name)}.{pin} = failing_outputs[{index}];")
    lines += ["endtask", ""]
    lines.append("task automatic release_failing_outputs();")
    for index in range(131):
        name, pin, _ = clamps[index]
        lines.append(f"  release {reference(name)}.{pin};")
    lines += ["endtask", ""]

    Path(args.output).write_text("\n".join(lines))
    print(f"powerdown_hooks: {len(w_instances)} cells and {len(w_registers)} registers of pipe W, "
          f"{len(aon)} always-on flops or registers ({aon_bits} bits), {swapped} of 131 clamps with pipe W on pin B")


main()
