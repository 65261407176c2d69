import argparse
import re
import sys
from bisect import bisect_right
from pathlib import Path

IDENTIFIER = r"(\\\S+\s|[A-Za-z_][\w$]*)"


def plain(name):
    return name.strip().lstrip("\\")


def cell_outputs(paths):
    outputs = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+" + IDENTIFIER + r"(.*?)^\s*endmodule", text, re.S | re.M):
            found = re.findall(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]+\]\s*)?" + IDENTIFIER, match[2])
            outputs[plain(match[1])] = {plain(name) for name in found}
    return outputs


def netlist(path, outputs, top):
    text = Path(path).read_text()
    body = re.search(r"^\s*module\s+" + top + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if body is None:
        sys.exit(f"powerdown_trace: no module {top} in {path}")
    drivers = {}
    cells = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+" + IDENTIFIER + r"\s*\((.*?)\);", body[1], re.S | re.M):
        cell, name = match[1], plain(match[2])
        if cell not in outputs:
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match[3])}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in outputs[cell]:
                drivers[net] = (name, pin)
    return cells, drivers


def read_vcd(path):
    """Changes of every net bit of the dumped scope: name -> ([times], [values])."""
    names = {}
    changes = {}
    time = 0

    def record(code, bits):
        for index, (times, values) in enumerate(changes[code]):
            level = bits[index] if index < len(bits) else bits[0]
            if not values or values[-1] != level:
                times.append(time)
                values.append(level)

    with open(path) as file:
        for line in file:
            if line.startswith("$var"):
                parts = line.split()
                size, code, name = int(parts[2]), parts[3], plain(parts[4])
                if size == 1:
                    bits = [name]
                else:
                    high, low = (int(bound) for bound in parts[5].strip("[]").split(":"))
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                names.setdefault(code, []).append(bits)
                changes.setdefault(code, [([], []) for _ in bits])
            elif line.startswith("$enddefinitions"):
                break
        # $dumpoff marks every net unknown, which no net was.
        dumping = True
        for line in file:
            if line.startswith("#"):
                time = int(line[1:])
            elif line.startswith("$dumpoff"):
                dumping = False
            elif line.startswith("$dumpon"):
                dumping = True
            elif not dumping:
                continue
            elif line[0] in "bB":
                bits, code = line[1:].split()
                if code in changes:
                    size = len(changes[code])
                    bits = bits.lower()
                    pad = "x" if bits[0] == "x" else "z" if bits[0] == "z" else "0"
                    record(code, bits.rjust(size, pad))
            elif line[0] in "01xzXZ" and len(line) > 1:
                code = line[1:].strip()
                if code in changes:
                    record(code, line[0].lower())
    result = {}
    for code, aliases in names.items():
        for bits in aliases:
            for index, name in enumerate(bits):
                result[name] = changes[code][index]
    return result


def value(waves, net, time):
    if net in ("1'b0", "1'b1"):
        return net[-1]
    if net not in waves:
        return "?"
    times, values = waves[net]
    index = bisect_right(times, time) - 1
    return values[index] if index >= 0 else "x"


def last_change(waves, net, time):
    times, _ = waves[net]
    index = bisect_right(times, time) - 1
    return times[index] if index >= 0 else 0


def first_unknown(waves, net, after):
    times, values = waves[net]
    for time, level in zip(times, values):
        if time >= after and level == "x":
            return time
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("vcd")
    parser.add_argument("net", nargs="?", help="net or cell to trace back from, as the netlist names it; without it "
                        "the always-on nets that turn unknown are listed in order")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--domain-cells", help="names of PD_W's instances, one a line")
    parser.add_argument("--top", default="pcl_slice")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--depth", type=int, default=40)
    args = parser.parse_args()

    outputs = cell_outputs(args.models)
    cells, drivers = netlist(args.netlist, outputs, args.top)
    waves = read_vcd(args.vcd)
    domain = set(Path(args.domain_cells).read_text().split()) if args.domain_cells else set()
    clock_times, clock_values = waves[args.clock]
    rising = [time for time, level in zip(clock_times, clock_values) if level == "1"]

    def describe(name):
        cell, _ = cells[name]
        return f"{name} ({cell}, {'PD_W' if name in domain else 'always-on'})"

    # FIRST UNKNOWNS
    # Nets driven by always-on cells that are known when the dump starts and
    # turn unknown later, with the earliest first.
    if args.net is None:
        start = min(times[0] for times, _ in waves.values() if times)
        found = []
        for net, (name, pin) in drivers.items():
            if name in domain or net not in waves or value(waves, net, start) == "x":
                continue
            time = first_unknown(waves, net, start)
            if time is not None:
                found.append((time, net, name))
        for time, net, name in sorted(found)[:args.depth]:
            print(f"{time}: {net} from {describe(name)}")
        print(f"powerdown_trace: {len(found)} always-on nets turn unknown")
        return

    # Walk back one unknown input at a time. Through a flop the walk moves to
    # the rising edge of clk that loaded it.
    net = args.net
    if net in cells:
        cell, pins = cells[net]
        net = next(pins[pin] for pin in sorted(pins) if pin in outputs[cell])
    if net not in waves:
        sys.exit(f"powerdown_trace: no net {net} in {args.vcd}")
    time = first_unknown(waves, net, 0)
    if time is None:
        sys.exit(f"powerdown_trace: {net} is never unknown in {args.vcd}")
    seen = set()
    for _ in range(args.depth):
        if net not in drivers:
            print(f"{time}: {net} = x, driven by no cell (a port or an undriven net)")
            return
        name, pin = drivers[net]
        cell, pins = cells[name]
        inputs = {other: pins[other] for other in pins if other not in outputs[cell]}
        sample = time
        if any(other in ("CLK", "CLKN") for other in inputs):
            edges = [edge for edge in rising if edge <= time]
            if not edges:
                print(f"{time}: {net} = x from {describe(name)}.{pin}, unknown before the dump")
                return
            time = edges[-1]
            sample = time - 1
        levels = {other: value(waves, inputs[other], sample) for other in inputs}
        print(f"{time}: {net} = {value(waves, net, time + 1)} from {describe(name)}.{pin}, inputs "
              + " ".join(f"{other}={levels[other]}({inputs[other]})" for other in sorted(inputs)))
        if name in domain:
            print(f"{time}: {name} is a cell of PD_W, whose outputs the bench forces unknown with the rail off")
            return
        unknown = [other for other in sorted(inputs) if levels[other] == "x"]
        if not unknown:
            print(f"{time}: {name} has no unknown input, so its output was forced or its state is unknown")
            return
        net = inputs[unknown[0]]
        time = last_change(waves, net, sample)
        if (net, time) in seen:
            print(f"{time}: loop at {net}")
            return
        seen.add((net, time))
    print("powerdown_trace: depth reached")


main()
