#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import math
import re
import sys
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1

# Nets that are 1 in fewer than one pattern in a hundred (or 0 in fewer) are
# wide compares or decodes, which random values rarely tell apart: they are
# copied, never paired.
MIN_DENSITY = 0.01

# Inputs held in functional use
HELD_LOW = ("scan_en", "test_mode")


# LIBERTY

def liberty_cells(paths):
    """Cell name to (sequential, {input pin}, {output pin: function or None})."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            end = text.find("\n  cell", start)
            end = len(text) if end < 0 else end
            body = text[start:end]
            sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body or "memory" in body
            inputs = set()
            outputs = {}
            for pin in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                kind, pin_name = pin.groups()
                chunk = body[pin.end():pin.end() + 4000]
                nested = re.search(r"\n\s*(pin|bus)\s*\(", chunk)
                if nested:
                    chunk = chunk[:nested.start()]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                if not direction:
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                if direction.group(1) == "input":
                    inputs.add(pin_name)
                elif direction.group(1) == "output":
                    outputs[pin_name] = function.group(1) if function else None
            cells[name] = (sequential, inputs, outputs)
    return cells


TOKEN = re.compile(r"\s*(!|'|\*|&|\+|\||\^|\(|\)|[A-Za-z_][\w\[\]]*|0|1)")


def compile_function(text):
    """A Liberty function as Python code over the pin values in v[...]."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"function {text!r}: cannot read at {position}")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()} & M)"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(f"function {text!r}: unbalanced")
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(~{result} & M)"
        return result

    def term():
        result = primary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                result = f"({result} & {primary()})"
            elif token is not None and token not in ("+", "|", "^", ")"):
                result = f"({result} & {primary()})"
            else:
                return result

    def xor_term():
        result = term()
        while peek() == "^":
            take()
            result = f"({result} ^ {term()})"
        return result

    def expression():
        result = xor_term()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {xor_term()})"
        return result

    code = expression()
    if index != len(tokens):
        raise ValueError(f"function {text!r}: trailing tokens")
    return code


# VERILOG

def plain_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_top(text, separator=","):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


class Netlist:
    """A flat structural netlist: ports, and cells with one net per pin bit."""

    def __init__(self, path, library):
        self.ports = {}
        self.cells = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            statement = statement.strip()
            if not statement:
                continue
            head = re.match(r"(input|output|inout|wire)\b\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if head:
                kind, _, high, low, names = head.groups()
                for name in split_top(names):
                    name = plain_name(name)
                    if kind in ("input", "output"):
                        if high is None:
                            self.ports[name] = kind
                        else:
                            for bit in range(int(low), int(high) + 1):
                                self.ports[f"{name}[{bit}]"] = kind
                continue
            if statement.startswith("assign"):
                raise ValueError(f"{path}: assign statements are not handled: {statement[:80]}")
            cell = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not cell:
                raise ValueError(f"{path}: cannot read {statement[:80]!r}")
            master, instance, connections = cell.groups()
            instance = plain_name(instance)
            pins = {}
            for connection in split_top(connections):
                pin = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
                if not pin:
                    raise ValueError(f"{path}: cannot read pin {connection[:60]!r} of {instance}")
                pin_name, net = pin.groups()
                net = net.strip()
                if not net:
                    continue
                if net.startswith("{"):
                    bits = [plain_name(bit) for bit in split_top(net.strip()[1:-1])]
                    for offset, bit in enumerate(reversed(bits)):
                        pins[f"{pin_name}[{offset}]"] = bit
                else:
                    pins[pin_name] = plain_name(net)
            if master not in library:
                if pins:
                    raise ValueError(f"{path}: no Liberty view of {master} ({instance})")
                continue
            self.cells[instance] = (master, pins)
        self.library = library
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.drivers[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for instance, (master, pins) in self.cells.items():
            _, inputs, outputs = library[master]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if pin in outputs or base in outputs:
                    if net in self.drivers:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    @staticmethod
    def statements(body):
        current, escaped = [], False
        for char in body:
            if escaped:
                current.append(char)
                if char.isspace():
                    escaped = False
                continue
            if char == "\\":
                escaped = True
                current.append(char)
                continue
            if char == ";":
                yield "".join(current)
                current = []
            else:
                current.append(char)
        if "".join(current).strip():
            yield "".join(current)

    def sequential(self, instance):
        return self.library[self.cells[instance][0]][0]


# REGISTER NAMES

def register_base(instance):
    """A register's RTL name: the instance name without the synthesis suffix."""
    return instance.split("$")[0]


def leaf_value(key):
    digest = hashlib.shake_256(key.encode()).digest(PATTERNS // 8)
    return int.from_bytes(digest, "little")


# SIMULATION

class Simulation:
    """Bit-parallel values of every net, and the leaves that each net depends on."""

    def __init__(self, netlist, register_key, functions):
        self.netlist = netlist
        self.register_key = register_key
        self.values = {}
        self.leaf_of = {}
        self.tainted = set()
        library = netlist.library
        for name, direction in netlist.ports.items():
            if direction != "input":
                continue
            if name in HELD_LOW:
                self.values[name] = 0
                self.tainted.add(name)
            else:
                self.values[name] = leaf_value("port:" + name)
                self.leaf_of[name] = "port:" + name
        waiting = {}
        ready = []
        for instance, (master, pins) in netlist.cells.items():
            sequential, inputs, outputs = library[master]
            if sequential:
                key = register_key(instance)
                state = leaf_value("state:" + key)
                for pin, net in pins.items():
                    if pin in outputs or pin.split("[")[0] in outputs:
                        if pin.startswith("QN"):
                            value = ~state & MASK
                        elif pin in ("Q", "IQ"):
                            value = state
                        else:
                            value = leaf_value(f"output:{key}:{pin}")
                        self.values[net] = value
                        self.leaf_of[net] = f"output:{key}:{pin}"
                continue
            count = 0
            for pin, net in pins.items():
                if pin in inputs:
                    count += 1
            waiting[instance] = count
        # comb cells in topological order
        pending = defaultdict(list)
        for instance, count in list(waiting.items()):
            master, pins = netlist.cells[instance]
            inputs = library[master][1]
            unknown = 0
            for pin, net in pins.items():
                if pin in inputs and net not in self.values:
                    driver = netlist.drivers.get(net)
                    if driver is None:
                        self.values[net] = 0
                        continue
                    unknown += 1
                    pending[net].append(instance)
            waiting[instance] = unknown
            if unknown == 0:
                ready.append(instance)
        while ready:
            instance = ready.pop()
            master, pins = netlist.cells[instance]
            _, inputs, outputs = library[master]
            v = {pin: self.values[net] for pin, net in pins.items() if pin in inputs}
            v["M"] = MASK
            taint = any(net in self.tainted for pin, net in pins.items() if pin in inputs)
            for pin, net in pins.items():
                if pin not in outputs:
                    continue
                function = functions[(master, pin)]
                self.values[net] = eval(function, {"M": MASK}, {"v": v}) & MASK
                if taint:
                    self.tainted.add(net)
                for follower in pending.pop(net, []):
                    waiting[follower] -= 1
                    if waiting[follower] == 0:
                        ready.append(follower)
        left = [instance for instance, count in waiting.items() if count > 0]
        if left:
            raise ValueError(f"combinational loop or undriven input at {len(left)} cells, e.g. {left[:3]}")
        self.support_memo = {}

    def support(self, net):
        """The leaves that a net depends on, as a frozenset of leaf keys."""
        if net in self.support_memo:
            return self.support_memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.support_memo:
                stack.pop()
                continue
            if current in self.leaf_of:
                self.support_memo[current] = frozenset([self.leaf_of[current]])
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None or driver[0] == "port":
                self.support_memo[current] = frozenset()
                stack.pop()
                continue
            master, pins = self.netlist.cells[driver[0]]
            inputs = self.netlist.library[master][1]
            missing = [n for p, n in pins.items() if p in inputs and n not in self.support_memo]
            if missing:
                stack.extend(missing)
                continue
            result = frozenset()
            for p, n in pins.items():
                if p in inputs:
                    result |= self.support_memo[n]
            self.support_memo[current] = result
            stack.pop()
        return self.support_memo[net]


def clock_root(netlist, net):
    """The port that clocks a net, or 'gated' behind a clock gate."""
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "port":
            return pin
        master, pins = netlist.cells[instance]
        if master.startswith("ICG"):
            return "gated"
        inputs = [p for p in pins if p in netlist.library[master][1]]
        if len(inputs) != 1:
            return None
        net = pins[inputs[0]]
    return None


# PLACEMENT OF THE LAYOUT

def def_locations(path):
    locations = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(3)), int(match.group(4)))
    return locations


def main():
    parser = argparse.ArgumentParser(description="Edits that put a patched netlist into a routed one.")
    parser.add_argument("--layout-netlist", required=True, help="netlist of the routed database")
    parser.add_argument("--layout-def", required=True, help="DEF of the routed database, for cell places")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-swap", nargs="+", required=True, help="pairs of plain and scan flop masters")
    parser.add_argument("--out", help="Tcl file of the edits")
    parser.add_argument("--report")
    parser.add_argument("--check", action="store_true",
                        help="compare an edited layout with the patched netlist, and write no edits")
    parser.add_argument("--taken", help="spares taken by a metal-only change, with the registers they stand for")
    args = parser.parse_args()
    if not args.check and not (args.out and args.report):
        parser.error("--out and --report are needed unless --check is given")

    library = liberty_cells(args.liberty)
    functions = {}
    for master, (sequential, _, outputs) in library.items():
        if sequential:
            continue
        for pin, text in outputs.items():
            if text is None:
                raise ValueError(f"{master}/{pin} has no function")
            functions[(master, pin)] = compile(compile_function(text), master, "eval")
    swap = dict(zip(args.scan_swap[0::2], args.scan_swap[1::2]))

    layout = Netlist(args.layout_netlist, library)
    patched = Netlist(args.patched, library)
    places = def_locations(args.layout_def)

    # REGISTER PAIRS
    # A one-bit bus that the patch widens gets a [0] in its register names.
    # A spare flop that a metal-only change takes keeps its name in the
    # layout and stands for its register.
    stands_for = {}
    if args.taken:
        with open(args.taken) as handle:
            for line in handle:
                words = line.split()
                if words and words[0] == "taken" and words[1] != words[2]:
                    stands_for[words[1]] = words[2]

    def layout_base(instance):
        return register_base(stands_for.get(instance, instance))

    layout_registers = {layout_base(i): i for i in layout.cells if layout.sequential(i)}
    patched_registers = {register_base(i): i for i in patched.cells if patched.sequential(i)}
    pair = {}
    for base, instance in patched_registers.items():
        if base in layout_registers:
            pair[instance] = layout_registers[base]
        elif base.endswith("[0]") and base[:-3] in layout_registers and base[:-3] not in patched_registers:
            pair[instance] = layout_registers[base[:-3]]
    added = sorted(i for i in patched_registers.values() if i not in pair)
    layout_key = {instance: layout_base(instance) for instance in layout.cells}
    patched_key = {}
    for instance in patched.cells:
        patched_key[instance] = layout_base(pair[instance]) if instance in pair else "new:" + register_base(instance)

    layout_sim = Simulation(layout, lambda i: layout_key[i], functions)
    patched_sim = Simulation(patched, lambda i: patched_key[i], functions)

    # ENDPOINTS
    # Data pins of registers, clock gates and macros, and outputs
    def endpoints(netlist, key):
        found = {}
        for instance, (master, pins) in netlist.cells.items():
            sequential, inputs, _ = netlist.library[master]
            if not sequential:
                continue
            macro = master.startswith("fakeram")
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if pin in ("D", "ENA") or macro and base in inputs and base != "clk":
                    found[(key(instance), pin)] = (instance, pin, net)
        for name, direction in netlist.ports.items():
            if direction == "output":
                found[("port", name)] = ("port", name, name)
        return found

    layout_ends = endpoints(layout, lambda i: layout_key[i])
    patched_ends = endpoints(patched, lambda i: patched_key[i])

    changed = []
    for key, (instance, pin, net) in sorted(patched_ends.items()):
        if key[0].startswith("new:"):
            continue
        if key not in layout_ends:
            raise ValueError(f"endpoint {key} of the patched netlist has no counterpart in the layout")
        # An endpoint changes where its value changes or where it reads a new
        # register. Supports alone differ where either netlist keeps a
        # redundant input, so they are not compared here.
        layout_net = layout_ends[key][2]
        if patched_sim.values[net] != layout_sim.values[layout_net] or \
                any(leaf.startswith("output:new:") for leaf in patched_sim.support(net)):
            changed.append(key)

    # CHECK
    # Every register of the patched netlist has its partner in the edited
    # layout, and every endpoint the same value in every pattern.
    if args.check:
        compared = sum(1 for key in patched_ends if not key[0].startswith("new:"))
        missing = [register_base(i) for i in added]
        for name in missing:
            print(f"FAIL eco check: register {name} of the patched netlist is missing")
        for key in changed:
            print(f"FAIL eco check: {key[0]} {key[1]} differs from the patched netlist")
        # A taken spare flop runs on its register's clock: a flop of the
        # other clock of the pair would pass timing as a crossing.
        wrong_clock = []
        for spare, name in sorted(stands_for.items()):
            patched_clock = clock_root(patched, patched.cells[patched_registers[register_base(name)]][1]["CLK"])
            layout_clock = clock_root(layout, layout.cells[spare][1]["CLK"])
            if patched_clock != layout_clock:
                wrong_clock.append(spare)
                print(f"FAIL eco check: spare {spare} for {name} is clocked by {layout_clock}, not {patched_clock}")
        verdict = "PASS" if not missing and not changed and not wrong_clock else "FAIL"
        print(f"eco check: {verdict} ({compared} endpoints compared over {PATTERNS} patterns, "
              f"{len(missing)} registers missing, {len(changed)} endpoints differ, "
              f"{len(wrong_clock)} spare flops on a wrong clock)")
        return 0 if verdict == "PASS" else 1

    if not added and not changed:
        raise ValueError("the patched netlist adds and changes no register: nothing to edit")

    # PAIRED NETS
    # Gates and nets of the layout have other names than those of synthesis,
    # so a net of the patched netlist is paired with a net of the layout that
    # has the same values in every pattern and the same leaves. Clock and
    # scan nets take no part.
    clock_nets = set()
    for instance, (master, pins) in layout.cells.items():
        for pin, net in pins.items():
            if pin in ("CLK", "GCLK", "clk") or master.startswith(("ICG", "CKINV")):
                clock_nets.add(net)
    by_value = defaultdict(list)
    for net, value in layout_sim.values.items():
        if net in clock_nets or net in layout_sim.tainted:
            continue
        by_value[value].append(net)

    def density_ok(value):
        ones = bin(value).count("1")
        return MIN_DENSITY * PATTERNS <= ones <= (1 - MIN_DENSITY) * PATTERNS

    # CONES
    new_nets = {}
    new_cells = {}
    reused = {}
    net_count = 0
    gate_count = 0

    def new_net():
        nonlocal net_count
        net_count += 1
        return f"eco_net_{net_count}"

    register_output = {}
    for instance in added:
        master, pins = patched.cells[instance]
        for pin, net in pins.items():
            if pin in patched.library[master][2]:
                register_output[net] = new_net()
                new_nets[net] = register_output[net]

    def anchor_of(instance):
        return places.get(instance)

    def resolve(net, anchor):
        """The layout net or new net that stands for a net of the patched netlist."""
        if net in new_nets:
            return new_nets[net]
        driver = patched.drivers.get(net)
        if driver is None:
            raise ValueError(f"patched net {net} has no driver")
        instance, pin = driver
        if instance != "port" and patched.sequential(instance):
            if instance not in pair:
                return register_output[net]
            layout_instance = pair[instance]
            layout_net = layout.cells[layout_instance][1].get(pin)
            if layout_net is None:
                raise ValueError(f"register {layout_instance} has no pin {pin}")
            return layout_net
        value = patched_sim.values[net]
        if density_ok(value) and value in by_value:
            support = patched_sim.support(net)
            candidates = [n for n in by_value[value] if layout_sim.support(n) == support]
            if candidates:
                def distance(n):
                    driver = layout.drivers.get(n)
                    if anchor is None or driver is None or driver[0] == "port" or driver[0] not in places:
                        return math.inf
                    x, y = places[driver[0]]
                    return abs(x - anchor[0]) + abs(y - anchor[1])
                # An input port is taken after the buffer that the layout
                # put on it, where there is one.
                choice = min(candidates, key=distance)
                reused[net] = choice
                new_nets[net] = choice
                return choice
        if instance == "port":
            return net
        # copy the gate
        nonlocal gate_count
        master, pins = patched.cells[instance]
        outputs = patched.library[master][2]
        gate_count += 1
        name = f"eco_gate_{gate_count}"
        connections = {}
        for output_pin in outputs:
            if output_pin in pins:
                created = new_net()
                new_nets[pins[output_pin]] = created
                connections[output_pin] = created
        new_cells[name] = [master, connections, anchor]
        for input_pin in sorted(patched.library[master][1]):
            if input_pin in pins:
                connections[input_pin] = resolve(pins[input_pin], anchor)
        return new_nets[net]

    # NEW REGISTERS
    # Each new register hangs on the clock leaf of a neighbour: a register of
    # the layout on the same gated clock in the patched netlist, the one whose
    # name shares the longest start with the new one.
    clock_groups = defaultdict(list)
    for instance in patched_registers.values():
        master, pins = patched.cells[instance]
        if master in swap and "CLK" in pins:
            clock_groups[pins["CLK"]].append(instance)

    def linked(new, other):
        """Whether a register feeds the new one's data input or reads its output."""
        reads = patched_sim.support(patched.cells[new][1]["D"])
        if f"output:{patched_key[other]}:QN" in reads:
            return True
        return f"output:{patched_key[new]}:QN" in patched_sim.support(patched.cells[other][1]["D"])

    def common_start(a, b):
        count = 0
        for x, y in zip(a, b):
            if x != y:
                break
            count += 1
        return count

    registers_out = []
    for instance in added:
        master, pins = patched.cells[instance]
        group = [i for i in clock_groups[pins["CLK"]] if i in pair]
        if not group:
            raise ValueError(f"new register {instance} shares its clock with no register of the layout")
        neighbour = pair[max(group, key=lambda i: (linked(instance, i), common_start(i, instance), i))]
        if master not in swap:
            raise ValueError(f"new register {instance}: no scan twin of {master}")
        registers_out.append([instance, swap[master], neighbour, pins])

    for entry in registers_out:
        instance, master, neighbour, pins = entry
        entry[3:] = [resolve(pins["D"], anchor_of(neighbour)), register_output[pins["QN"]]]

    reconnect = []
    for key in changed:
        instance, pin, net = patched_ends[key]
        layout_instance, layout_pin, layout_net = layout_ends[key]
        if layout_instance == "port":
            raise ValueError(f"output {layout_pin} changes; outputs are not patched")
        anchor = anchor_of(layout_instance)
        reconnect.append((layout_instance, layout_pin, resolve(net, anchor), layout_net))

    # DEAD GATES
    # Loads that the patch takes away, then every gate left without a load
    loads = {net: set(f"{i}/{p}" for i, p in entries) for net, entries in layout.loads.items()}
    for instance, pin, _, old_net in reconnect:
        loads[old_net].discard(f"{instance}/{pin}")
    for name, (master, connections, _) in new_cells.items():
        for pin, net in connections.items():
            if pin in library[master][1]:
                loads.setdefault(net, set()).add(f"{name}/{pin}")
    for instance, master, neighbour, d_net, _ in registers_out:
        loads.setdefault(d_net, set()).add(f"{instance}/D")
    removed = []
    work = [old_net for _, _, _, old_net in reconnect]
    while work:
        net = work.pop()
        if loads.get(net) or net in layout.ports:
            continue
        driver = layout.drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        instance = driver[0]
        if layout.sequential(instance) or instance in removed:
            continue
        master, pins = layout.cells[instance]
        outputs = library[master][2]
        if any(loads.get(n) for p, n in pins.items() if p in outputs):
            continue
        removed.append(instance)
        for p, n in pins.items():
            if p in library[master][1]:
                loads[n].discard(f"{instance}/{p}")
                work.append(n)

    # PLACES OF NEW GATES
    # The mean place of the cells on their nets, found by a few sweeps
    position = {name: (anchor if anchor else (0, 0)) for name, (_, _, anchor) in new_cells.items()}
    touching = defaultdict(list)
    for name, (master, connections, _) in new_cells.items():
        for pin, net in connections.items():
            touching[net].append(name)
    layout_points = defaultdict(list)
    for net in touching:
        driver = layout.drivers.get(net)
        if driver and driver[0] != "port" and driver[0] in places:
            layout_points[net].append(places[driver[0]])
    for instance, pin, net, _ in reconnect:
        if instance in places:
            layout_points[net].append(places[instance])
    for instance, master, neighbour, d_net, q_net in registers_out:
        if neighbour in places:
            layout_points[d_net].append(places[neighbour])
            layout_points[q_net].append(places[neighbour])
    for sweep in range(20):
        for name, (master, connections, anchor) in new_cells.items():
            points = []
            for pin, net in connections.items():
                points.extend(layout_points.get(net, []))
                points.extend(position[other] for other in touching[net] if other != name)
            if points:
                position[name] = (sum(p[0] for p in points) // len(points),
                                  sum(p[1] for p in points) // len(points))

    # EDITS
    def braced(name):
        return "{" + name + "}"

    with open(args.out, "w") as out:
        out.write("# Generated by eco/eco_netlist.py from the patched netlist and the layout.\n")
        created = sorted(set(n for n in new_nets.values() if n.startswith("eco_net_")),
                         key=lambda n: int(n.split("_")[-1]))
        for net in created:
            out.write(f"eco_net {net}\n")
        for instance, master, neighbour, d_net, q_net in registers_out:
            out.write(f"eco_register {braced(instance)} {master} {braced(neighbour)} {braced(d_net)} {q_net}\n")
        for name, (master, connections, _) in new_cells.items():
            x, y = position[name]
            pins = " ".join(f"{pin} {braced(net)}" for pin, net in sorted(connections.items()))
            out.write(f"eco_gate {name} {master} {x} {y} {{{pins}}}\n")
        for instance, pin, net, old_net in reconnect:
            out.write(f"eco_connect {braced(instance)} {pin} {braced(net)}\n")
        for instance in removed:
            out.write(f"eco_remove {braced(instance)}\n")

    with open(args.report, "w") as report:
        report.write(f"ECO netlist: {len(added)} registers added, {len(changed)} endpoints changed, "
                     f"{len(new_cells)} gates added, {len(removed)} gates removed, "
                     f"{len(reused)} nets of the layout taken over\n")
        report.write("\nRegisters added (neighbour on the clock leaf):\n")
        for instance, master, neighbour, _, _ in registers_out:
            report.write(f"  {instance} {master} beside {neighbour}\n")
        report.write("\nEndpoints changed:\n")
        for key in changed:
            report.write(f"  {key[0]} {key[1]}\n")
        report.write("\nGates removed:\n")
        for instance in removed:
            report.write(f"  {instance} {layout.cells[instance][0]}\n")
        report.write("\nGates added:\n")
        for name, (master, connections, _) in new_cells.items():
            report.write(f"  {name} {master} at {position[name][0] / 1000:.2f} {position[name][1] / 1000:.2f} um\n")
    print(open(args.report).readline().strip())


if __name__ == "__main__":
    sys.exit(main())
