import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CLAMP_CELL = "AND2x2_ASAP7_75t_L"
CLAMP_VALUE = "0"
INVERTER = re.compile(r"INVx\w*_ASAP7_75t_\w+$")
ISOLATION_OPTIONS = {"-domain", "-applies_to", "-clamp_value", "-isolation_signal", "-isolation_sense",
                     "-isolation_supply", "-location", "-instance"}
DOMAIN_OPTIONS = {"-elements"}
SHOWN_FAILURES = 20
WORD_ENDS = ("", " ", "\t", "\r", "\n", ";", "\\")
SPACE = re.compile(r"\s*")
BARE_WORD = re.compile(r"[^\s{}\"\\]+")


class CheckError(Exception):
    pass


# UPF
# The UPF is Tcl. Commands are split by braces and continuations, and only the
# isolation and domain commands are read word by word.

def tcl_commands(text):
    commands = []
    words = []
    word = None
    depth = 0
    line = 1
    start = 1
    i = 0
    while i < len(text):
        char = text[i]
        following = text[i + 1:i + 2]
        if depth:
            depth += {"{": 1, "}": -1}.get(char, 0)
            line += char == "\n"
            if depth:
                word += char
            elif following not in WORD_ENDS:
                raise CheckError(f"line {line}: text after a closing brace")
            i += 1
            continue

        if char == "#" and word is None and not words:
            end = text.find("\n", i)
            i = len(text) if end < 0 else end
            continue
        if char == "\\" and following == "\n":
            char = " "
            line += 1
            i += 1
        if char in "\n;":
            if word is not None:
                words.append(word)
            if words:
                commands.append((start, words))
            words = []
            word = None
            line += char == "\n"
        elif char in " \t\r":
            if word is not None:
                words.append(word)
            word = None
        elif char == "{" and word is None:
            word = ""
            depth = 1
            start = line if not words else start
        elif char in '{}"[$\\':
            raise CheckError(f"line {line}: {char} outside braces is not read by this check")
        else:
            if word is None:
                word = ""
                start = line if not words else start
            word += char
        i += 1
    if depth:
        raise CheckError(f"line {start}: unbalanced braces")
    if word is not None:
        words.append(word)
    if words:
        commands.append((start, words))
    return commands


def tcl_list(text, where):
    items = []
    position = 0
    while True:
        match = SPACE.match(text, position)
        position = match.end()
        if position == len(text):
            return items
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            if depth:
                raise CheckError(f"{where}: unbalanced braces")
            items.append(text[position + 1:end])
            position = end + 1
        else:
            match = BARE_WORD.match(text, position)
            if not match:
                raise CheckError(f"{where}: cannot read the list at '{text[position:position + 30]}'")
            items.append(match.group())
            position = match.end()
        if position < len(text) and not text[position].isspace():
            raise CheckError(f"{where}: cannot read the list at '{text[position:position + 30]}'")


def options(words, allowed, line):
    found = {}
    position = 2
    while position < len(words):
        name = words[position]
        if name not in allowed:
            raise CheckError(f"line {line}: {words[0]} option {name} is not read by this check")
        if name in found:
            raise CheckError(f"line {line}: {words[0]} gives {name} twice")
        if position + 1 == len(words):
            raise CheckError(f"line {line}: {words[0]} option {name} has no value")
        found[name] = words[position + 1]
        position += 2
    return found


def read_upf(path, writing=False):
    commands = tcl_commands(path.read_text())
    for line, words in commands:
        if words[0].startswith("-"):
            raise CheckError(f"line {line}: option {words[0]} follows no command, a continuation is missing")
    strategies = [(line, words) for line, words in commands if words[0] == "set_isolation"]
    if len(strategies) != 1:
        raise CheckError(f"{len(strategies)} set_isolation commands, this check reads exactly one")
    line, words = strategies[0]
    if len(words) < 2 or words[1].startswith("-"):
        raise CheckError(f"line {line}: set_isolation has no strategy name")
    strategy = options(words, ISOLATION_OPTIONS, line)
    strategy["name"] = words[1]
    strategy["line"] = line
    for required in ("-domain", "-isolation_signal", "-instance"):
        if required not in strategy:
            raise CheckError(f"line {line}: set_isolation {words[1]} has no {required}")
    if strategy.get("-applies_to") != "outputs":
        raise CheckError(f"line {line}: set_isolation {words[1]} must apply to outputs")
    if strategy.get("-clamp_value", "0") != CLAMP_VALUE:
        raise CheckError(f"line {line}: an AND clamp holds 0, but -clamp_value is {strategy['-clamp_value']}")
    strategy.setdefault("-isolation_sense", "high")
    if strategy["-isolation_sense"] not in ("high", "low"):
        raise CheckError(f"line {line}: -isolation_sense {strategy['-isolation_sense']} is not high or low")

    for other_line, other in commands:
        if other[0] in ("set_isolation_control", "map_isolation_cell", "use_interface_cell") and words[1] in other:
            raise CheckError(f"line {other_line}: {other[0]} changes strategy {words[1]}, which names its own cells")

    pairs = []
    for item in tcl_list(strategy["-instance"], f"line {line}: -instance"):
        pair = tcl_list(item, f"line {line}: -instance")
        if len(pair) != 2:
            raise CheckError(f"line {line}: -instance entry {{{item}}} is not an instance and a port")
        pairs.append(tuple(pair))
    if not pairs and not writing:
        raise CheckError(f"line {line}: -instance of {words[1]} names no clamp")
    strategy["pairs"] = pairs

    domains = [(domain_line, domain) for domain_line, domain in commands
               if domain[0] == "create_power_domain" and domain[1:2] == [strategy["-domain"]]]
    if len(domains) != 1:
        raise CheckError(f"{len(domains)} create_power_domain commands for {strategy['-domain']}")
    domain_line, domain = domains[0]
    elements = tcl_list(options(domain, DOMAIN_OPTIONS, domain_line).get("-elements", ""), f"line {domain_line}")
    if not elements or any("/" in element for element in elements):
        raise CheckError(f"line {domain_line}: {strategy['-domain']} must list instances of the top, this check "
                         f"reads no deeper ones")
    strategy["elements"] = elements
    return strategy


# NETLIST
# Yosys writes the flat netlist as one module. The check reads its declarations,
# assignments and cell instances, and stops on any other statement.

TOKEN = re.compile(r"(?P<skip>\s+|/\*.*?\*/|//[^\n]*)|\\(?P<escaped>\S+)|(?P<name>[A-Za-z_][\w$]*)"
                   r"|(?P<number>\d+'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)|(?P<mark>[()\[\]{}.,;:=#])", re.S)


def tokens(text):
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind != "skip":
            found.append((kind, match.group(kind)))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"netlist line {line}: cannot read '{' '.join(text[position:position + 30].split())}'")
    return found


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.cells = {}
        self.loads = defaultdict(list)
        self.top = None
        self.items = tokens(path.read_text())
        self.position = 0
        self.read()
        del self.items

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self, expected=None):
        kind, value = self.peek()
        if kind == "end" or (expected is not None and value != expected):
            raise CheckError(f"netlist: expected '{expected}' but found '{value}' near token {self.position}")
        self.position += 1
        return kind, value

    def name(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise CheckError(f"netlist: expected a name but found '{value}' near token {self.position}")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            raise CheckError(f"netlist: expected an index but found '{value}' near token {self.position}")
        return int(value)

    def read(self):
        self.take("module")
        self.top = self.name()
        self.take("(")
        while self.peek()[1] != ")":
            self.name()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif value == "assign":
                self.take()
                targets = self.expression()
                self.take("=")
                sources = self.expression()
                self.take(";")
                for bit in sources:
                    self.loads[bit].append((f"assign {' '.join(targets)}", ""))
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                raise CheckError(f"netlist: statement starting '{value}' is not read by this check")
        if self.peek()[0] != "end":
            raise CheckError("netlist: more than one module, this check reads a flat netlist")

    def declaration(self):
        self.take()
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            width = (msb, lsb)
        while True:
            self.widths[self.name()] = width
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def bits(self, name, msb=None, lsb=None):
        width = self.widths.get(name, "undeclared")
        if width == "undeclared":
            raise CheckError(f"netlist: net {name} is not declared")
        if msb is None:
            if width is None:
                return [name]
            msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return []
        name = self.name()
        if self.peek()[1] != "[":
            return self.bits(name)
        self.take("[")
        msb = self.number()
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.number()
        self.take("]")
        return self.bits(name, msb, lsb)

    def instance(self):
        cell = self.name()
        if self.peek()[1] == "#":
            raise CheckError(f"netlist: parameters on {cell} are not read by this check")
        instance = self.name()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            pins[pin] = bits
            for bit in bits:
                self.loads[bit].append((instance, pin))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if instance in self.cells:
            raise CheckError(f"netlist: instance {instance} appears twice")
        self.cells[instance] = (cell, pins)


# RTL
# The UPF names the ports of PD_W's instances. The flat netlist keeps no
# ports, so each is found as the top-level net that the RTL connects to it.

class Rtl:
    def __init__(self, folder, top):
        self.modules = {}
        for path in sorted(folder.glob("*.sv")):
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
            for match in re.finditer(r"\bmodule\s+(\w+)", text):
                self.modules[match[1]] = text
        if top not in self.modules:
            raise CheckError(f"no module {top} in {folder}")
        self.top = top

    def outputs(self, module):
        text = self.modules.get(module)
        if text is None:
            raise CheckError(f"no RTL for module {module}")
        header = re.search(rf"\bmodule\s+{re.escape(module)}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
        if not header:
            raise CheckError(f"cannot read the ports of {module}")
        ports = []
        for declaration in header[1].split(","):
            match = re.fullmatch(r"\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*",
                                 declaration)
            if not match:
                raise CheckError(f"{module}: cannot read port declaration '{' '.join(declaration.split())}'")
            if match[1] == "output":
                ports.append((match[4], None if match[2] is None else (int(match[2]), int(match[3]))))
        return ports

    def instance(self, name):
        match = re.search(rf"\b(\w+)\s+{re.escape(name)}\s*\((.*?)\);", self.modules[self.top], re.S)
        if not match:
            raise CheckError(f"no instance {name} in {self.top}")
        connections = {}
        for part in re.split(r",\s*(?=\.)", match[2].strip()):
            port = re.fullmatch(r"\.(\w+)\s*\(\s*(.*?)\s*\)", part.strip(), re.S)
            if not port:
                raise CheckError(f"{self.top}: cannot read connection '{' '.join(part.split())}' of {name}")
            connections[port[1]] = port[2]
        return match[1], connections

    def net(self, name):
        match = re.search(rf"\blogic\s*(?:\[(\d+):(\d+)\])?\s*{re.escape(name)}\s*;", self.modules[self.top])
        if not match:
            raise CheckError(f"{self.top}: cannot find the declaration of {name}")
        return None if match[1] is None else (int(match[1]), int(match[2]))

    def port_bits(self, instance):
        module, connections = self.instance(instance)
        bits = {}
        for port, width in self.outputs(module):
            net = connections.get(port)
            if net is None or not re.fullmatch(r"\w+", net):
                raise CheckError(f"{self.top}: output {port} of {instance} must connect to a plain net, not {net}")
            net_width = self.net(net)
            size = None if width is None else abs(width[0] - width[1])
            if size != (None if net_width is None else abs(net_width[0] - net_width[1])):
                raise CheckError(f"{self.top}: {instance}/{port} and net {net} differ in width")
            if width is None:
                bits[f"{instance}/{port}"] = net
                continue
            for offset in range(size + 1):
                bits[f"{instance}/{port}[{min(width) + offset}]"] = f"{net}[{min(net_width) + offset}]"
        return bits

    def signal(self, name, netlist):
        flat = name.replace("/", ".")
        if flat in netlist.widths:
            return flat
        if name.count("/") != 1:
            raise CheckError(f"isolation signal {name} is neither a netlist net nor a port of an instance of the top")
        instance, port = name.split("/")
        net = self.instance(instance)[1].get(port)
        if net is None or not re.fullmatch(r"\w+", net):
            raise CheckError(f"isolation signal {name}: {self.top} connects no plain net to it")
        return net


def upf_name(instance):
    return instance.replace(".", "/")


def flat_name(instance):
    return instance.replace("/", ".")


# CHECKS

def domain_outputs(strategy, netlist, rtl):
    ports = {}
    for element in strategy["elements"]:
        ports.update(rtl.port_bits(element))
    if not ports:
        raise CheckError(f"{strategy['-domain']} has no output port in the RTL")
    elements = tuple(element + "." for element in strategy["elements"])
    guards = {}
    for port, net in ports.items():
        if net not in netlist.widths:
            raise CheckError(f"netlist has no net {net} for {port}")
        loads = dict.fromkeys(instance for instance, _ in netlist.loads.get(net, []))
        guards[port] = [instance for instance in loads if not instance.startswith(elements)]
    return ports, guards


def open_nets(strategy, netlist, signal):
    if strategy["-isolation_sense"] == "low":
        return {signal}
    inverters = [instance for instance, pin in netlist.loads.get(signal, [])
                 if pin == "A" and INVERTER.match(netlist.cells[instance][0])]
    return {netlist.cells[instance][1]["Y"][0] for instance in inverters if netlist.cells[instance][1].get("Y")}


def check(strategy, netlist, rtl):
    failures = []
    signal = rtl.signal(strategy["-isolation_signal"], netlist)
    owner = strategy["-isolation_signal"].rpartition("/")[0]
    if signal not in netlist.widths:
        failures.append(f"isolation signal {strategy['-isolation_signal']} (net {signal}) is not in the netlist")
        opens = set()
    elif owner and not any(instance.startswith(flat_name(owner) + ".") for instance, _ in netlist.loads[signal]):
        failures.append(f"isolation signal net {signal} does not reach {owner}")
        opens = set()
    else:
        opens = open_nets(strategy, netlist, signal)
        if not opens:
            failures.append(f"no inverter of {signal} opens the clamps, as -isolation_sense high needs")

    ports, guards = domain_outputs(strategy, netlist, rtl)
    pairs = strategy["pairs"]
    named = {(flat_name(instance), port) for instance, port in pairs}
    instance_count = Counter(instance for instance, _ in pairs)
    port_count = Counter(port for _, port in pairs)

    for instance, count in sorted(instance_count.items()):
        if count > 1:
            failures.append(f"{instance} is named {count} times")
    for port in ports:
        if port_count[port] != 1:
            failures.append(f"{port} is named {port_count[port]} times")
    for port in sorted(set(port_count) - set(ports)):
        failures.append(f"{port} is named but is no output of {', '.join(strategy['elements'])}")

    for instance, port in pairs:
        flat = flat_name(instance)
        if flat not in netlist.cells:
            failures.append(f"{instance} is not in the netlist (looked for {flat})")
            continue
        cell, pins = netlist.cells[flat]
        if cell != CLAMP_CELL:
            failures.append(f"{instance} is {cell}, not {CLAMP_CELL}")
            continue
        if port not in ports:
            continue
        inputs = [(pins.get(pin) or [None])[0] for pin in ("A", "B")]
        others = [net for net in inputs if net != ports[port]]
        if len(others) != 1:
            failures.append(f"{instance} does not take {port} (net {ports[port]}) on exactly one input")
        elif others[0] not in opens:
            failures.append(f"{instance} is not opened by {strategy['-isolation_signal']} with sense "
                            f"{strategy['-isolation_sense']}")

    for port, loads in guards.items():
        if not loads:
            failures.append(f"{port} reaches no clamp outside {strategy['-domain']}")
        for instance in loads:
            cell = netlist.cells.get(instance, ("assign",))[0]
            if cell != CLAMP_CELL:
                failures.append(f"{port} reaches {upf_name(instance)} ({cell}) without a clamp")
            elif (instance, port) not in named:
                failures.append(f"{upf_name(instance)} guards {port}, but {strategy['name']} does not name it "
                                f"with that port")
    return failures, signal, ports


def write(path, strategy, netlist, rtl):
    ports, guards = domain_outputs(strategy, netlist, rtl)
    lines = []
    for port, loads in guards.items():
        clamps = [instance for instance in loads if netlist.cells.get(instance, ("assign",))[0] == CLAMP_CELL]
        if len(loads) != 1 or len(clamps) != 1:
            raise CheckError(f"{port} must reach exactly one {CLAMP_CELL} outside {strategy['-domain']}, "
                             f"found {', '.join(upf_name(instance) for instance in loads) or 'none'}")
        lines.append(f"    {{{upf_name(clamps[0])} {port}}}\n")
    text = path.read_text()
    match = re.search(r"^set_isolation\b.*?-instance\s*\{", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no -instance list to write")
    depth = 1
    end = match.end()
    while depth and end < len(text):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    path.write_text(text[:match.end()] + "\n" + "".join(lines) + "  }" + text[end:])
    print(f"wrote {len(lines)} clamps into -instance of {strategy['name']} in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("upf", type=Path, nargs="?", default=ROOT / "upf" / "pcl_slice.upf")
    parser.add_argument("--netlist", type=Path, default=ROOT / "build" / "pcl_slice" / "1_synth.v")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder, for the ports of PD_W")
    parser.add_argument("--write", action="store_true",
                        help="write the -instance list from the netlist's clamps, then check")
    args = parser.parse_args()

    try:
        for path in (args.upf, args.netlist):
            if not path.is_file():
                raise CheckError(f"no file {path}")
        if not args.rtl.is_dir():
            raise CheckError(f"no RTL folder {args.rtl}")
        strategy = read_upf(args.upf, args.write)
        netlist = Netlist(args.netlist)
        rtl = Rtl(args.rtl, netlist.top)
        if args.write:
            write(args.upf, strategy, netlist, rtl)
            strategy = read_upf(args.upf)
        failures, signal, ports = check(strategy, netlist, rtl)
    except CheckError as error:
        print(f"UPF FAIL: {args.upf}: {error}")
        sys.exit(1)

    for failure in failures[:SHOWN_FAILURES]:
        print(f"FAIL {failure}")
    if len(failures) > SHOWN_FAILURES:
        print(f"FAIL ... and {len(failures) - SHOWN_FAILURES} more")
    if failures:
        faults = f"{len(failures)} fault{'s' if len(failures) > 1 else ''}"
        print(f"UPF FAIL: {args.upf}: {faults} in {strategy['name']} against {args.netlist}")
        sys.exit(1)

    named = {flat_name(instance) for instance, _ in strategy["pairs"]}
    parents = {instance.split(".")[0] + "." for instance in named}
    unnamed = sorted((upf_name(instance) for instance, (cell, _) in netlist.cells.items()
                      if cell == CLAMP_CELL and instance.startswith(tuple(parents)) and instance not in named),
                     key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    print(f"{len(named)} clamps for {len(ports)} output bits of {', '.join(strategy['elements'])}, "
          f"isolation signal {strategy['-isolation_signal']} on net {signal}")
    if unnamed:
        print(f"not named, since no {strategy['-domain']} output reaches them here: {', '.join(unnamed)}")
    print(f"UPF PASS: {args.upf}: {strategy['name']} matches {args.netlist}")


main()
