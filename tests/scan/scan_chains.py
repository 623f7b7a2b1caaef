import argparse
import re
import sys

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.DOTALL)
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1"}


class NetlistError(Exception):
    pass


# TOKENS
class Tokens:
    def __init__(self, text):
        self.text = text
        self.items = []
        for match in TOKEN.finditer(text):
            word = match.group(0)
            if word.startswith("//") or word.startswith("/*"):
                continue
            self.items.append((word, match.start()))
        self.position = 0

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position][0]
        return None

    def offset(self):
        if self.position < len(self.items):
            return self.items[self.position][1]
        return len(self.text)

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of the netlist")
        word, start = self.items[self.position]
        if expected is not None and word != expected:
            line = self.text.count("\n", 0, start) + 1
            raise NetlistError(f"line {line}: expected '{expected}', found '{word}'")
        self.position += 1
        return word

    def line(self):
        return self.text.count("\n", 0, self.offset()) + 1


def plain_name(word):
    return word[1:] if word.startswith("\\") else word


# NETLIST
class Instance:
    def __init__(self, cell, name, start, end):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = end
        self.pins = {}


class Netlist:
    def __init__(self, text):
        self.text = text
        self.ports = {}          # bit name to direction
        self.widths = {}         # name to (msb, lsb)
        self.instances = []
        tokens = Tokens(text)
        modules = 0
        while tokens.peek() is not None:
            tokens.take("module")
            modules += 1
            if modules > 1:
                raise NetlistError(f"line {tokens.line()}: a second module; only flat netlists are read")
            self.name = plain_name(tokens.take())
            self.parse_module(tokens)

    def parse_range(self, tokens):
        if tokens.peek() != "[":
            return None
        tokens.take("[")
        msb = int(tokens.take())
        tokens.take(":")
        lsb = int(tokens.take())
        tokens.take("]")
        return (msb, lsb)

    def bits(self, name, bounds):
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def parse_module(self, tokens):
        if tokens.peek() == "(":
            tokens.take("(")
            while tokens.peek() != ")":
                tokens.take()
            tokens.take(")")
        tokens.take(";")
        while True:
            word = tokens.peek()
            if word is None:
                raise NetlistError("no endmodule")
            if word == "endmodule":
                tokens.take()
                return
            if word in DECLARATIONS:
                self.parse_declaration(tokens)
            elif word == "assign":
                self.parse_assign(tokens)
            elif re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", word):
                self.parse_instance(tokens)
            else:
                raise NetlistError(f"line {tokens.line()}: cannot read '{word}'")

    def parse_declaration(self, tokens):
        kind = tokens.take()
        bounds = self.parse_range(tokens)
        while True:
            name = plain_name(tokens.take())
            self.widths[name] = bounds
            if kind in ("input", "output", "inout"):
                for bit in self.bits(name, bounds):
                    self.ports[bit] = kind
            separator = tokens.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"line {tokens.line()}: cannot read the declaration of {name}")

    def parse_expression(self, tokens):
        """Bit nets of a connection, most significant first; None for a constant bit."""
        word = tokens.peek()
        if word == "{":
            tokens.take("{")
            nets = []
            while True:
                nets += self.parse_expression(tokens)
                separator = tokens.take()
                if separator == "}":
                    return nets
                if separator != ",":
                    raise NetlistError(f"line {tokens.line()}: cannot read a concatenation")
        if "'" in word:
            tokens.take()
            width = int(word.split("'")[0] or 1)
            return [None] * width
        name = plain_name(tokens.take())
        if tokens.peek() == "[":
            tokens.take("[")
            msb = int(tokens.take())
            if tokens.peek() == ":":
                tokens.take(":")
                lsb = int(tokens.take())
                tokens.take("]")
                return self.bits(name, (msb, lsb))
            tokens.take("]")
            return [f"{name}[{msb}]"]
        return self.bits(name, self.widths.get(name))

    def parse_assign(self, tokens):
        start = tokens.offset()
        tokens.take("assign")
        target = self.parse_expression(tokens)
        tokens.take("=")
        source = self.parse_expression(tokens)
        tokens.take(";")
        if len(target) != len(source):
            raise NetlistError(f"line {tokens.line()}: assign of unequal widths")
        for target_bit, source_bit in zip(target, source):
            instance = Instance("assign", f"assign {target_bit}", start, tokens.offset())
            instance.pins["A"] = [source_bit]
            instance.pins["Y"] = [target_bit]
            self.instances.append(instance)

    def parse_instance(self, tokens):
        start = tokens.offset()
        cell = plain_name(tokens.take())
        name = plain_name(tokens.take())
        instance = Instance(cell, name, start, None)
        tokens.take("(")
        while tokens.peek() != ")":
            tokens.take(".")
            pin = plain_name(tokens.take())
            tokens.take("(")
            instance.pins[pin] = [] if tokens.peek() == ")" else self.parse_expression(tokens)
            tokens.take(")")
            if tokens.peek() == ",":
                tokens.take(",")
        tokens.take(")")
        tokens.take(";")
        instance.end = tokens.offset()
        self.instances.append(instance)


# CELL MODELS
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.body = ""
        self.known_kind = None

    def kind(self):
        if self.known_kind is None:
            self.known_kind = self.classify()
        return self.known_kind

    def classify(self):
        body = re.sub(r"\s+", "", self.body)
        pins = set(self.inputs)
        if {"CLK", "SE", "SI"} <= pins and len(self.outputs) == 1:
            return "scan_flop"
        if "CLK" in pins and self.outputs == ["GCLK"]:
            return "clock_gate"
        if pins == {"CLK", "D"} and len(self.outputs) == 1 and re.search(r"if\(!CLK\)\w+=D;", body):
            return "lockup_latch"
        if len(self.inputs) == 1 and len(self.outputs) == 1:
            source, target = self.inputs[0], self.outputs[0]
            if f"assign{target}={source};" in body:
                return "buffer"
            if f"assign{target}=~{source};" in body:
                return "inverter"
        if len(self.inputs) == 2 and len(self.outputs) == 1:
            first, second = self.inputs
            target = self.outputs[0]
            if f"assign{target}={first}&{second};" in body or f"assign{target}={second}&{first};" in body:
                return "and"
        return "logic"


def read_models(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            cell = Cell(match.group(1))
            cell.body = match.group(2)
            for direction, name in re.findall(r"\b(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)",
                                              cell.body):
                (cell.inputs if direction == "input" else cell.outputs).append(name)
            cells[cell.name] = cell
    assign = Cell("assign")
    assign.inputs = ["A"]
    assign.outputs = ["Y"]
    assign.body = "assign Y = A;"
    cells["assign"] = assign
    return cells


# CONNECTIVITY
class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        missing = sorted({instance.cell for instance in netlist.instances if instance.cell not in cells})
        if missing:
            raise NetlistError(f"no model for cells {', '.join(missing)}")
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.drive(bit, ("port", bit))
        for instance in netlist.instances:
            outputs = cells[instance.cell].outputs
            for pin, nets in instance.pins.items():
                if pin in outputs:
                    for net in nets:
                        if net is not None:
                            self.drive(net, (instance, pin))

    def drive(self, net, driver):
        if net in self.drivers:
            raise NetlistError(f"net {net} has two drivers")
        self.drivers[net] = driver

    def kind(self, instance):
        return self.cells[instance.cell].kind()

    def single(self, instance, pin):
        nets = instance.pins.get(pin)
        if not nets or len(nets) != 1 or nets[0] is None:
            raise NetlistError(f"{instance.cell} {instance.name}: pin {pin} is not connected to one net")
        return nets[0]

    def through_buffers(self, net, inverters=False):
        """Driver of a net behind buffers (and inverters, if allowed), and the inversions passed."""
        inversions = 0
        while True:
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port":
                return driver, inversions
            instance, pin = driver
            kind = self.kind(instance)
            if kind == "buffer" or (inverters and kind == "inverter"):
                inversions += kind == "inverter"
                net = self.single(instance, self.cells[instance.cell].inputs[0])
            else:
                return driver, inversions

    def clock_source(self, net, memo):
        if net in memo:
            return memo[net]
        seen = []
        source = None
        while True:
            if net in memo:
                source = memo[net]
                break
            seen.append(net)
            driver = self.drivers.get(net)
            if driver is None:
                break
            if driver[0] == "port":
                source = driver[1]
                break
            instance, _ = driver
            kind = self.kind(instance)
            if kind in ("buffer", "inverter"):
                net = self.single(instance, self.cells[instance.cell].inputs[0])
            elif kind == "clock_gate":
                net = self.single(instance, "CLK")
            else:
                break
        for each in seen:
            memo[each] = source
        return source


def describe(driver):
    if driver is None:
        return "nothing"
    if driver[0] == "port":
        return f"port {driver[1]}"
    instance, pin = driver
    return f"{instance.cell} {instance.name} (pin {pin})"


# TRACE
def trace_chain(design, chain, claimed, problems):
    """Flops of one chain from scan_in to scan_out, its inversions and the port it starts from."""
    port = f"scan_out[{chain}]"
    if design.netlist.ports.get(port) != "output":
        problems.append(f"chain {chain}: no output port {port}")
        return None
    driver, inversions = design.through_buffers(port, inverters=True)
    if driver is None or driver[0] == "port" or design.kind(driver[0]) != "and":
        problems.append(f"chain {chain}: {port} is driven by {describe(driver)}, not by a gate with scan_en")
        return None
    gate = driver[0]
    chain_net = None
    for pin in design.cells[gate.cell].inputs:
        source, inverted = design.through_buffers(design.single(gate, pin), inverters=True)
        if source is not None and source[0] == "port" and source[1] == "scan_en" and inverted % 2 == 0:
            other = [each for each in design.cells[gate.cell].inputs if each != pin][0]
            chain_net = design.single(gate, other)
            break
    if chain_net is None:
        problems.append(f"chain {chain}: the gate {gate.name} before {port} does not take scan_en")
        return None

    flops = []
    seen = set()
    net = chain_net
    while True:
        driver, passed = design.through_buffers(net, inverters=True)
        inversions += passed
        if driver is None:
            problems.append(f"chain {chain}: net {net} has no driver")
            return None
        if driver[0] == "port":
            start = driver[1]
            break
        instance, pin = driver
        if design.kind(instance) == "lockup_latch":
            net = design.single(instance, "D")
            continue
        if design.kind(instance) != "scan_flop":
            problems.append(f"chain {chain}: after {len(flops)} flops from {port}, net {net} is driven by "
                            f"{describe(driver)}")
            return None
        if instance.name in seen:
            problems.append(f"chain {chain}: a loop at {instance.name}")
            return None
        if instance.name in claimed:
            problems.append(f"chain {chain}: {instance.name} is also on chain {claimed[instance.name]}")
        seen.add(instance.name)
        claimed[instance.name] = chain
        flops.append(instance)
        inversions += pin == "QN"
        net = design.single(instance, "SI")
    flops.reverse()
    if start != f"scan_in[{chain}]":
        problems.append(f"chain {chain}: starts at {start}, not at scan_in[{chain}]")
    return flops, inversions % 2, start


def load(netlist_path, model_paths):
    with open(netlist_path) as handle:
        netlist = Netlist(handle.read())
    return Design(netlist, read_models(model_paths))


def check(args):
    try:
        design = load(args.netlist, args.models)
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL: {args.netlist}: {error}")
        return 1

    clocks = {}
    for item in args.chain_clock:
        chain, clock = item.split("=")
        clocks[int(chain)] = clock

    problems = []
    claimed = {}
    chains = []
    memo = {}
    for chain in range(args.chains):
        try:
            traced = trace_chain(design, chain, claimed, problems)
        except NetlistError as error:
            problems.append(f"chain {chain}: {error}")
            traced = None
        chains.append(traced)
        if traced is None:
            continue
        flops, parity, start = traced
        clock = clocks.get(chain, args.clock)
        wrong = [flop.name for flop in flops if design.clock_source(design.single(flop, "CLK"), memo) != clock]
        if wrong:
            problems.append(f"chain {chain}: {len(wrong)} flops not clocked from {clock}, first {wrong[0]}")
        print(f"chain {chain:2d}: {len(flops):5d} flops on {clock}, from {start}, "
              f"{'inverting' if parity else 'not inverting'}")

    # COVERAGE
    scan_flops = [instance for instance in design.netlist.instances if design.kind(instance) == "scan_flop"]
    orphans = [flop.name for flop in scan_flops if flop.name not in claimed]
    if orphans:
        problems.append(f"{len(orphans)} scan flops are on no chain, first {orphans[0]}")
    print(f"{len(claimed)} of {len(scan_flops)} scan flops on {args.chains} chains")

    # LENGTHS FOR THE BENCH
    if all(traced is not None for traced in chains):
        with open(args.output, "w") as handle:
            handle.write("// parity in bit 16 and length below, written by tests/scan/scan_chains.py\n")
            for flops, parity, _ in chains:
                handle.write(f"{(parity << 16) | len(flops):05x}\n")

    for problem in problems:
        print(f"FAIL: {problem}")
    return 1 if problems else 0


# BAD NETLISTS
def connect_scan_input(text, instance, net):
    span = text[instance.start:instance.end]
    changed, count = re.subn(r"\.SI\s*\(\s*[^()]*?\s*\)", f".SI({net})", span)
    if count != 1:
        raise NetlistError(f"{instance.name}: no single SI connection to change")
    return changed


def escaped(net):
    return net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) else f"\\{net} "


def break_chains(args):
    design = load(args.netlist, args.models)
    problems = []
    traced = [trace_chain(design, chain, {}, problems) for chain in range(args.chains)]
    if problems:
        raise NetlistError("; ".join(problems))

    edits = {}
    with open(args.case) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "swap" and len(words) == 4:
                flops = traced[int(words[1])][0]
                first, second = flops[int(words[2])], flops[int(words[3])]
                edits[first] = design.single(second, "SI")
                edits[second] = design.single(first, "SI")
            elif words[0] == "reconnect" and len(words) == 3:
                target = traced[int(words[1])][0][0]
                source = traced[int(words[2])][0][0]
                edits[target] = design.single(source, "SI")
            else:
                raise NetlistError(f"{args.case}: cannot read '{line.strip()}'")

    text = design.netlist.text
    pieces = []
    position = 0
    for instance in sorted(edits, key=lambda each: each.start):
        pieces.append(text[position:instance.start])
        pieces.append(connect_scan_input(text, instance, escaped(edits[instance])))
        position = instance.end
        print(f"{instance.name}: SI now on {edits[instance]}")
    pieces.append(text[position:])
    with open(args.output, "w") as handle:
        handle.write("".join(pieces))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace", help="trace every chain and write their lengths for the bench")
    trace.add_argument("--chain-clock", action="append", default=[], metavar="CHAIN=PORT")
    trace.add_argument("--clock", default="clk", help="clock port of the other chains")

    damage = commands.add_parser("break", help="write a copy of the netlist with the case's faults")
    damage.add_argument("--case", required=True)

    for command in (trace, damage):
        command.add_argument("--netlist", required=True)
        command.add_argument("--models", nargs="+", required=True)
        command.add_argument("--chains", type=int, default=16)
        command.add_argument("-o", "--output", required=True)

    args = parser.parse_args()
    if args.command == "trace":
        return check(args)
    try:
        return break_chains(args)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
