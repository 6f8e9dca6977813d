#!/usr/bin/env python3
# usage: eco/cones.py --lib-dir DIR --new SYNTH.v --old FINAL.v (--plan PLAN.tcl [--rename OLD=NEW] | --check)
import argparse
import glob
import os
import re
import subprocess
import sys

import numpy

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
BLOCK_BITS = 512
# probability of a one for each block of patterns
# Skewed blocks make long equality compares and wide ANDs true often enough
# that their nets are told apart from constants.
# A block given as None draws a bias for each input of its own, which brings
# wide compares against a register (a queue count at full) within reach.
BLOCK_ONES = [0.5, 0.5, 0.5, 0.1, 0.9, 0.02, 0.98, 0.005, 0.995] + [None] * 24
WIDTH = BLOCK_BITS * len(BLOCK_ONES)
MASK = (1 << WIDTH) - 1
WEAK_PATTERNS = 48
MAX_ROUNDS = 8
LATE_LEVELS = 2
HELD_LOW = ("scan_en", "test_mode")


class PlanError(Exception):
    pass


def plain(name):
    # one spelling for a flat name, whichever writer escaped it
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def register_key(name):
    return SUFFIX.sub("", plain(name))


def read_liberty(lib_dir):
    # kind of each cell: logic, register, gate (clock gate) or box (a macro, or a cell without functions)
    cells = {}
    for path in sorted(path for path in glob.glob(f"{lib_dir}/*.lib") if not path.endswith("_FF.lib")):
        text = open(path).read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 4000]
                head = re.split(r"\b(?:pin|bus|timing|internal_power)\s*\(", head)[0]
                direction = re.search(r"direction\s*:\s*(\w+)", head)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
                pins.setdefault(pin.group(2), (direction.group(1) if direction else "input",
                                               function.group(1) if function else None))
            if "clock_gating_integrated_cell" in body:
                kind = "gate"
            elif re.search(r"\b(ff|latch|statetable)\s*\(", body):
                kind = "register"
            elif re.search(r"\bbus\s*\(", body) or any(d == "output" and f is None for d, f in pins.values()):
                kind = "box"
            else:
                kind = "logic"
            cells.setdefault(name, (kind, pins))
    return cells


def compile_function(expression, inputs):
    code = expression.replace("!", " ~ ").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b1\b", "MASK", code) if code.strip() != "0" else "0"
    for pin in sorted(inputs, key=len, reverse=True):
        code = re.sub(rf"\b{pin}\b", f"v['{pin}']", code)
    return eval(f"lambda v: ({code}) & MASK", {"MASK": MASK})


class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            raise PlanError(f"{path}: no module")
        body = module.group(3)
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.alias = {}
        for statement in re.split(r";\s*", body):
            statement = " ".join(statement.split())
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout"):
                found = re.match(r"(\w+)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement)
                high, low = found.group(2), found.group(3)
                for name in found.group(4).split(","):
                    name = plain(name)
                    bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                    (self.inputs if keyword == "input" else self.outputs).extend(bits)
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                found = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement)
                left, right = plain(found.group(1)), self.expand(found.group(2))
                if len(right) != 1:
                    raise PlanError(f"unparsed assign: {statement[:80]}")
                self.alias[left] = right[0]
            else:
                found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
                if not found:
                    raise PlanError(f"unparsed statement: {statement[:80]}")
                master, name, connections = found.group(1), plain(found.group(2)), found.group(3)
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                    bits = self.expand(net)
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    elif bits:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                self.instances[name] = (master, pins)
        self.library = library
        self.index()

    def expand(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            parts = re.findall(r"\\\S+\s|[^,{}\s]+", text[1:-1])
            return [plain(part) for part in parts if part.strip()]
        if re.match(r"\d+'[bh]", text):
            raise PlanError(f"constant connection {text} in {self.path}")
        return [plain(text)]

    def canonical(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.canonical(net)
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("", port)

    def kind(self, master):
        return self.library.get(master, ("box", {}))[0]

    def direction(self, master, pin):
        base = pin.split("[")[0]
        pins = self.library.get(master, ("box", {}))[1]
        if base in pins:
            return pins[base][0]
        return "output" if base in OUTPUT_PINS else "input"

    def outputs_of(self, name):
        master, pins = self.instances[name]
        return [pin for pin in pins if self.direction(master, pin) == "output"]

    def is_register(self, name):
        return self.kind(self.instances[name][0]) == "register"

    def registers(self):
        return {register_key(name): name for name in self.instances if self.is_register(name)}

    def clock_of(self, name):
        # the clock gate or port behind a register's clock pin
        net = self.canonical(self.instances[name][1].get("CLK", ""))
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return ("none", net)
            inst, pin = driver
            if inst == "":
                return ("port", net)
            master = self.instances[inst][0]
            if master.startswith("ICG"):
                return ("gate", inst)
            if re.match(r"(BUF|HB|CKBUF)", master):
                net = self.canonical(self.instances[inst][1]["A"])
            else:
                return ("cell", inst)
        return ("none", net)


def weak(value):
    # A net that is seldom or never one (or zero) in the patterns is not told
    # apart from others of its kind, so it is never reused.
    ones = bin(value).count("1")
    return min(ones, WIDTH - ones) < WEAK_PATTERNS


def leaf_values(keys, seed):
    generator = numpy.random.default_rng(seed)
    values = {}
    for key in sorted(keys):
        bits = numpy.concatenate([generator.random(BLOCK_BITS) < (generator.random() if ones is None else ones)
                                  for ones in BLOCK_ONES])
        values[key] = int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")
    return values


def simulate(netlist, values, renamed, inverted=frozenset()):
    # every net's value over all patterns; registers, macros and clock gates are cut points
    library = netlist.library
    signal = {}
    for port in netlist.inputs:
        signal[port] = 0 if port in HELD_LOW else values[("port", port)]
    compiled = {}
    order = []
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind(master)
        outputs = netlist.outputs_of(name)
        if kind != "logic":
            key = renamed.get(register_key(name), register_key(name))
            for pin in outputs:
                net = netlist.canonical(pins[pin])
                if kind == "register" and pin in ("QN", "Q"):
                    value = values[("register", key)] ^ (MASK if key in inverted else 0)
                    signal[net] = value ^ MASK if pin == "QN" else value
                else:
                    signal[net] = values[("leaf", key, pin)]
            continue
        order.append(name)
        for pin in outputs:
            function = library[master][1][pin][1]
            if function is None:
                raise PlanError(f"{master}/{pin} has no function")
            if (master, pin) not in compiled:
                inputs = [p for p, (direction, _) in library[master][1].items() if direction == "input"]
                compiled[(master, pin)] = compile_function(function, inputs)
    pending = list(reversed(order))
    state = {}
    netlist.level = {}
    while pending:
        name = pending[-1]
        master, pins = netlist.instances[name]
        missing = []
        inputs = {}
        for pin, net in pins.items():
            if netlist.direction(master, pin) != "input":
                continue
            net = netlist.canonical(net)
            if net in signal:
                inputs[pin] = signal[net]
            elif net in netlist.driver:
                missing.append(netlist.driver[net][0])
            else:
                inputs[pin] = 0
        if missing:
            if state.get(name) == "open":
                raise PlanError(f"combinational loop through {name}")
            state[name] = "open"
            pending.extend(missing)
            continue
        pending.pop()
        if state.get(name) == "done":
            continue
        state[name] = "done"
        level = 1 + max([netlist.level.get(netlist.canonical(net), 0) for pin, net in pins.items()
                         if netlist.direction(master, pin) == "input"] + [0])
        for pin, net in pins.items():
            if (master, pin) in compiled:
                signal[netlist.canonical(net)] = compiled[(master, pin)](inputs)
                netlist.level[netlist.canonical(net)] = level
    return signal


def needed_keys(netlists):
    keys = set()
    for netlist, renamed in netlists:
        for port in netlist.inputs:
            keys.add(("port", port))
        for name, (master, pins) in netlist.instances.items():
            kind = netlist.kind(master)
            if kind != "logic":
                key = renamed.get(register_key(name), register_key(name))
                for pin in netlist.outputs_of(name):
                    keys.add(("register", key) if kind == "register" and pin in ("Q", "QN") else ("leaf", key, pin))
    return keys


def endpoints(netlist, renamed):
    # register data, clock gate enables, macro inputs and output ports, by a name both netlists share
    points = {}
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind(master)
        key = renamed.get(register_key(name), register_key(name))
        if kind == "register":
            if "D" in pins:
                points[("D", key)] = netlist.canonical(pins["D"])
        elif kind == "gate":
            points[("ENA", key)] = netlist.canonical(pins["ENA"])
        elif kind == "box":
            for pin, net in pins.items():
                if netlist.direction(master, pin) == "input" and not re.match(r"(r|w)?clk", pin):
                    points[("macro", key, pin)] = netlist.canonical(net)
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            points[("port", port)] = netlist.canonical(port)
    return points


def rank(netlist, net):
    # prefer a net driven by logic or a register over a buffer, and a buffer over a delay cell
    inst, _ = netlist.driver.get(net, ("", ""))
    master = netlist.instances[inst][0] if inst else ""
    loads = len(netlist.loads.get(net, []))
    if master.startswith("HB"):
        return (2, loads, net)
    if re.match(r"(BUF|CKBUF)", master):
        return (1, loads, net)
    return (0, loads, net)


def plan(new, old, new_signal, by_value, added, changed, new_registers, tainted, banned, prefix):
    cells = []
    reused = {}
    built = {}
    inverted_nets = {}
    new_nets = []

    def new_net():
        name = f"{prefix}_net{len(new_nets)}"
        new_nets.append(name)
        return name

    def candidate(net, value, depth):
        for other in by_value.get(value, []):
            if (net, other) not in banned:
                return other if old.level.get(other, 0) <= depth else None
        return None

    def build(net):
        net = new.canonical(net)
        if net in built:
            return built[net]
        value = new_signal[net]
        inst, pin = new.driver.get(net, ("", ""))
        if inst and new.is_register(inst) and register_key(inst) in added:
            built[net] = ("register", register_key(inst), pin)
            return built[net]
        # An existing net is reused unless it comes more than a few levels of
        # logic later than the new netlist's own, as where the release computes
        # the same function behind a deep decode. The cone is copied then.
        logic = inst and new.kind(new.instances[inst][0]) == "logic"
        depth = new.level.get(net, 0) + LATE_LEVELS if logic else 1 << 30
        if not weak(value) and net not in tainted:
            same = candidate(net, value, depth)
            if same is not None:
                built[net] = ("net", same)
                reused[net] = (same, False)
                return built[net]
            source = candidate(net, value ^ MASK, depth - 1)
            if source is not None:
                reused[net] = (source, True)
                if source not in inverted_nets:
                    output = new_net()
                    cells.append((f"{prefix}_{len(cells)}", "INVx1_ASAP7_75t_L", {"A": ("net", source), "Y": ("new", output)}))
                    inverted_nets[source] = ("new", output)
                built[net] = inverted_nets[source]
                return built[net]
        if not inst:
            raise PlanError(f"new net {net} has no driver and no existing equal")
        master, pins = new.instances[inst]
        # synthesis buffers are left to the repair of the routed design
        if re.match(r"BUFx", master):
            built[net] = build(pins["A"])
            return built[net]
        if not logic:
            raise PlanError(f"new net {net} comes from {inst} ({master}), which has no existing equal")
        output = new_net()
        built[net] = ("new", output)
        connections = {}
        for pin_name, pin_net in pins.items():
            if new.direction(master, pin_name) == "output":
                connections[pin_name] = ("new", output) if new.canonical(pin_net) == net else None
            else:
                connections[pin_name] = build(pin_net)
        cells.append((f"{prefix}_{len(cells)}", master, {p: c for p, c in connections.items() if c}))
        return built[net]

    targets = {}
    for key in added + changed:
        targets[key] = build(new.instances[new_registers[key]][1]["D"])
    return cells, targets, reused


def cone_module(netlist, renamed, inverted, name, outputs):
    # the logic behind some nets as a module whose inputs are ports and register, macro and gate outputs
    inputs = set()
    seen = set()
    lines = []

    def wire(net):
        return f"{name}_" + re.sub(r"[^A-Za-z0-9_]", "_", net)

    def leaf(key):
        port = "in_" + re.sub(r"[^A-Za-z0-9_]", "_", key)
        inputs.add(port)
        return port

    pending = [netlist.canonical(net) for net, _ in outputs]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        inst, pin = netlist.driver.get(net, (None, None))
        if inst is None or net in HELD_LOW:
            lines.append(f"  assign {wire(net)} = 1'b0;")
        elif inst == "":
            lines.append(f"  assign {wire(net)} = {leaf('port ' + net)};")
        elif netlist.kind(netlist.instances[inst][0]) != "logic":
            key = renamed.get(register_key(inst), register_key(inst))
            if netlist.is_register(inst) and pin in ("Q", "QN"):
                flip = (pin == "QN") ^ (key in inverted)
                lines.append(f"  assign {wire(net)} = {'~' if flip else ''}{leaf('register ' + key)};")
            else:
                lines.append(f"  assign {wire(net)} = {leaf('leaf ' + key + ' ' + pin)};")
        else:
            master, pins = netlist.instances[inst]
            connections = ", ".join(f".{p}({wire(netlist.canonical(n))})" for p, n in sorted(pins.items()))
            lines.append(f"  {master} {name}_cell_{len(lines)} ({connections});")
            for p, n in pins.items():
                if netlist.direction(master, p) == "input":
                    pending.append(netlist.canonical(n))
    for index, (net, flip) in enumerate(outputs):
        lines.append(f"  assign out{index} = {'~' if flip else ''}{wire(netlist.canonical(net))};")
    wires = [f"  wire {wire(net)};" for net in sorted(seen)]
    return inputs, wires + lines


def prove(new, old, old_renamed, inverted, pairs, lib_dir, work):
    # indexes of the reused pairs that yosys cannot prove equal, registers cut
    if not pairs:
        return set()
    os.makedirs(work, exist_ok=True)
    gold_inputs, gold = cone_module(new, {}, set(), "gold", [(net, False) for net, _ in pairs])
    gate_inputs, gate = cone_module(old, old_renamed, inverted, "gate", [reference for _, reference in pairs])
    ports = sorted(gold_inputs | gate_inputs)
    outputs = [f"out{index}" for index in range(len(pairs))]
    with open(f"{work}/cones.v", "w") as out:
        for name, body in (("gold", gold), ("gate", gate)):
            out.write(f"module {name} ({', '.join(ports + outputs)});\n")
            out.write("".join(f"  input {port};\n" for port in ports))
            out.write("".join(f"  output {port};\n" for port in outputs))
            out.write("\n".join(body) + "\nendmodule\n")
    libraries = " ".join(path for path in sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*_SS.lib")) if "_SEQ_" not in path)
    script = (f"read_liberty -ignore_miss_func {libraries}; read_verilog {work}/cones.v; hierarchy -check; flatten; "
              f"equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple; equiv_status")
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise PlanError(f"yosys could not compare the cones: {result.stdout[-500:]}")
    failed = set()
    for index in re.findall(r"Unproven \$equiv \S+ \\out(\d+)_gold", result.stdout):
        failed.add((pairs[int(index)][0], pairs[int(index)][1][0]))
    total = re.search(r"Found a total of (\d+) unproven", result.stdout)
    if total and int(total.group(1)) != len(failed):
        raise PlanError("yosys left unproven points that are not reused nets")
    if not total and "are unproven" not in result.stdout:
        raise PlanError(f"yosys gave no result: {result.stdout[-500:]}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--plan")
    parser.add_argument("--rename", action="append", default=[])
    parser.add_argument("--prefix", default="eco_once")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default="build/eco/cones")
    args = parser.parse_args()

    library = read_liberty(args.lib_dir)
    new = Netlist(args.new, library)
    old = Netlist(args.old, library)

    # The old netlist's registers take the new names given, so both share one key.
    old_renamed = {}
    for pattern in args.rename:
        old_pattern, new_pattern = pattern.split("=")
        expression = re.compile(re.escape(old_pattern).replace(r"\*", r"(\d+)") + "$")
        for key in old.registers():
            found = expression.match(key)
            if found:
                old_renamed[key] = new_pattern.replace("*", found.group(1))
    if args.rename and not old_renamed:
        raise PlanError(f"no register matches {args.rename}")

    keys = needed_keys([(new, {}), (old, old_renamed)])
    values = leaf_values(keys, args.seed)
    new_signal = simulate(new, values, {})
    new_points = endpoints(new, {})
    old_points = endpoints(old, old_renamed)

    # Registers that the release flow stores inverted (the transmit lanes'
    # launch flops) are simulated with their value inverted.
    inverted = set()
    for _ in range(4):
        old_signal = simulate(old, values, old_renamed, inverted)
        found = {point[1] for point, net in old_points.items()
                 if point[0] == "D" and point in new_points and point[1] not in inverted
                 and old_signal.get(net, 0) == new_signal.get(new_points[point], 0) ^ MASK}
        if not found:
            break
        inverted |= found
    if inverted:
        print(f"cones: {len(inverted)} registers hold the inverted value, for example {sorted(inverted)[0]}")
    print(f"cones: {len(new.instances)} cells in {args.new}, {len(old.instances)} in {args.old}, "
          f"{WIDTH} patterns")

    new_registers = new.registers()
    old_registers = {old_renamed.get(key, key): name for key, name in old.registers().items()}
    added = sorted(key for key in new_registers if key not in old_registers)
    removed = sorted(key for key in old_registers if key not in new_registers)
    changed = []
    differing = []
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            continue
        flip = MASK if point[0] == "D" and point[1] in inverted else 0
        if new_signal.get(net, 0) != old_signal.get(old_points[point], 0) ^ flip:
            if point[0] == "D":
                changed.append(point[1])
            else:
                differing.append(point)

    # Random patterns seldom reach a register behind a full address decode, so
    # every register fed by a new one counts as changed too, and no net that a
    # new register feeds is taken for an existing one.
    pending = []
    for key in added:
        name = new_registers[key]
        pending.extend(new.canonical(new.instances[name][1][pin]) for pin in new.outputs_of(name))
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, _ in new.loads.get(net, []):
            master, pins = new.instances[inst]
            if new.kind(master) == "logic":
                pending.extend(new.canonical(pins[pin]) for pin in new.outputs_of(inst))
            elif new.kind(master) == "register" and register_key(inst) in old_registers and register_key(inst) not in changed:
                changed.append(register_key(inst))
    changed.sort()

    reclocked = []
    for key in sorted(new_registers):
        if key in old_registers:
            new_clock = new.clock_of(new_registers[key])
            old_clock = old.clock_of(old_registers[key])
            if new_clock[0] != old_clock[0] or register_key(new_clock[1]) != register_key(old_clock[1]):
                reclocked.append((key, new_clock))
    missing = sorted(point for point in new_points if point not in old_points and point[0] != "D")

    for key in added:
        print(f"cones: new register {key} on {' '.join(new.clock_of(new_registers[key]))}")
    for key in removed:
        print(f"cones: register {key} is not in the new netlist")
    for key in changed:
        print(f"cones: next state of {key} changed")
    for key, clock in reclocked:
        print(f"cones: {key} moves to {' '.join(clock)}")
    for point in differing + missing:
        print(f"cones: {' '.join(point)} differs")

    # The check compares every register over the patterns, and proves the
    # next state of each register that the plan names.
    if args.check:
        faults = len(added) + len(removed) + len(changed) + len(reclocked) + len(differing) + len(missing)
        proved = []
        if args.plan:
            renames = dict(re.findall(r"^eco_rename \{(.*?)\} \{(.*?)\}$", open(args.plan).read(), re.M))
            names = re.findall(r"^eco_(?:register|next_state) \{(.*?)\}", open(args.plan).read(), re.M)
            proved = sorted({register_key(renames.get(name, name)) for name in names} & set(old_registers))
            pairs = [(new.instances[new_registers[key]][1]["D"],
                      (old.canonical(old.instances[old_registers[key]][1]["D"]), False)) for key in proved]
            failed = prove(new, old, old_renamed, inverted, pairs, args.lib_dir, args.work)
            for net, _ in sorted(failed):
                print(f"cones: next state not proved at the register fed by {net}")
            faults += len(failed)
        print(f"cones: check {'PASS' if faults == 0 else 'FAIL'}, {faults} differences, "
              f"{len(new_registers)} registers compared, {len(proved)} next states put to proof")
        return 1 if faults else 0

    if removed or differing or missing:
        raise PlanError("the plan handles new and changed registers only")

    # existing nets by function
    by_value = {}
    for net, value in old_signal.items():
        if weak(value) or old.driver.get(net, ("", ""))[0] == "" and net not in old.inputs:
            continue
        inst = old.driver.get(net, ("", ""))[0]
        if inst and old.instances[inst][0].startswith("ICG"):
            continue
        # a buffered copy stands for its source
        if inst and re.match(r"(BUF|HB)", old.instances[inst][0]) \
                and old_signal.get(old.canonical(old.instances[inst][1]["A"])) == value:
            continue
        by_value.setdefault(value, []).append(net)
    for value in by_value:
        by_value[value].sort(key=lambda net: (old.level.get(net, 0),) + rank(old, net))

    # The cones are planned again until yosys proves every reused net equal
    # to the net of the new netlist that it stands for. Random patterns alone
    # took a net that differs only for a rare command.
    banned = set()
    for round_index in range(MAX_ROUNDS):
        cells, targets, reused = plan(new, old, new_signal, by_value, added, changed, new_registers, seen,
                                      banned, args.prefix)
        failed = prove(new, old, old_renamed, inverted, sorted(reused.items()), args.lib_dir, args.work)
        print(f"cones: round {round_index + 1}, {len(cells)} cells, {len(reused)} existing nets reused, "
              f"{len(failed)} of them not equal")
        if not failed:
            break
        print("cones: not equal " + " ".join(f"{a}={b}" for a, b in sorted(failed)))
        banned |= failed
    else:
        raise PlanError(f"reused nets still not proved after {MAX_ROUNDS} rounds")

    def tcl_net(reference):
        kind = reference[0]
        if kind == "net":
            return f"{{net {{{reference[1]}}}}}"
        if kind == "new":
            return f"{{new {reference[1]}}}"
        return f"{{register {{{reference[1]}}} {reference[2]}}}"

    lines = ["# generated by eco/cones.py from the resynthesised netlist and the release database"]
    for key in added:
        name = new_registers[key]
        clock = new.clock_of(name)
        lines.append(f"eco_register {{{name}}} {new.instances[name][0]} {{{clock[0]} {{{register_key(clock[1])}}}}} "
                     f"{tcl_net(targets[key])}")
    for key in changed:
        old_name = old_registers[key]
        lines.append(f"eco_next_state {{{old_name}}} {tcl_net(targets[key])}")
    for key, clock in reclocked:
        lines.append(f"eco_clock {{{old_registers[key]}}} {{{clock[0]} {{{register_key(clock[1])}}}}}")
    for old_key, new_key in sorted(old_renamed.items()):
        new_name = new_registers[new_key]
        lines.append(f"eco_rename {{{old_registers[new_key]}}} {{{new_name}}}")
    for name, master, connections in cells:
        pins = " ".join(f"{pin} {tcl_net(reference)}" for pin, reference in sorted(connections.items()))
        lines.append(f"eco_cell {name} {master} {{{pins}}}")
    with open(args.plan, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"cones: {len(added)} registers added, {len(changed)} changed, {len(reclocked)} moved to another clock, "
          f"{len(cells)} cells, {len(reused)} existing nets reused")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PlanError as error:
        print(f"cones: ERROR {error}")
        sys.exit(2)
