#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time

CHAINS = 16
PERIOD_NS = 10
DRIVE_NS = 2
SAMPLE_NS = 9
COMPARED_BITS = 64
CAPTURE_CYCLES = 4
RESUME_NS = 7
REPORTED_DIFFERENCES = 10
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L"}
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]


class CheckError(Exception):
    pass


def base_name(master):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "", master)


def chain_clocks(sdc):
    # the constraints' list of chain clocks, evaluated by Tcl as written
    with open(sdc) as handle:
        lines = [line for line in handle if re.match(r"\s*set scan_chain_clocks\s", line)]
    if len(lines) != 1:
        raise CheckError(f"{sdc} has {len(lines)} lines setting scan_chain_clocks, expected one")
    result = subprocess.run(["tclsh"], input=lines[0] + "\nputs [join $scan_chain_clocks]\n",
                            capture_output=True, text=True, timeout=30)
    clocks = result.stdout.split()
    if result.returncode != 0 or len(clocks) != CHAINS:
        raise CheckError(f"scan_chain_clocks in {sdc} gives {clocks!r}, expected {CHAINS} clocks")
    return clocks


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if len(modules) != 1:
            raise CheckError(f"{path} holds {len(modules)} modules, expected one flat module")
        self.top = modules[0][0]
        body = modules[0][2]
        self.ports = {}
        self.instances = {}
        self.alias = {}
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output"):
                match = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
                if not match:
                    raise CheckError(f"unparsed port declaration: {statement[:80]}")
                direction, high, low, name = match.groups()
                width = int(high) - int(low) + 1 if high is not None else 0
                self.ports[name] = (direction, width)
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
                if not match:
                    raise CheckError(f"unparsed assignment: {statement[:80]}")
                self.alias[match.group(1)] = match.group(2)
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
                if not match:
                    raise CheckError(f"unparsed statement: {statement[:80]}")
                master, name, pins = match.groups()
                connections = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
                    connections[pin] = self.canonical(net)
                self.instances[name] = (master, connections)
        self.port_bits = set()
        for name, (direction, width) in self.ports.items():
            self.port_bits.update([f"{name}[{bit}]" for bit in range(width)] if width else [name])
        self.drivers = {}
        self.loads = {}
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def canonical(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def master(self, name):
        return base_name(self.instances[name][0])

    def is_scan_flop(self, name):
        return re.match(r"SDF[HL]x", self.master(name)) is not None

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def clock_source(self, name):
        # port and inversion count behind a flop's clock pin
        net = self.pin(name, "CLK")
        inverted = 0
        for _ in range(64):
            if net is None:
                return None, 0
            if net in self.port_bits:
                return net, inverted
            driver = self.drivers.get(net)
            if driver is None:
                return None, 0
            master = self.master(driver[0])
            if master.startswith("ICG"):
                net = self.pin(driver[0], "CLK")
            elif re.match(r"(BUF|HB)", master):
                net = self.pin(driver[0], "A")
            elif re.match(r"(INV|CKINV)", master):
                net = self.pin(driver[0], "A")
                inverted ^= 1
            else:
                return None, 0
        return None, 0

    def next_stages(self, net):
        # scan inputs and ports reached from a net through buffers and inverters
        stages = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.port_bits:
                stages.append(("port", net, inverted))
            for name, pin in self.loads.get(net, []):
                master = self.master(name)
                if pin == "SI" and self.is_scan_flop(name):
                    stages.append(("flop", name, inverted))
                elif re.match(r"(BUF|HB)", master) and pin == "A":
                    pending.append((self.pin(name, "Y"), inverted))
                elif re.match(r"(INV|CKINV)", master) and pin == "A":
                    pending.append((self.pin(name, "Y"), inverted ^ 1))
        return stages


def trace_chain(netlist, chain, flop_count):
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    if start not in netlist.port_bits or end not in netlist.port_bits:
        raise CheckError(f"the netlist has no port {start} or {end}")
    order = []
    inversions = 0
    net = netlist.canonical(start)
    visited = set()
    while True:
        stages = [stage for stage in netlist.next_stages(net) if stage[1] != start]
        flops = [stage for stage in stages if stage[0] == "flop"]
        outputs = [stage for stage in stages if stage[0] == "port"]
        if len(flops) > 1:
            raise CheckError(f"chain {chain} forks after {len(order)} flops into {[stage[1] for stage in flops[:3]]}")
        if flops:
            _, name, inverted = flops[0]
            if name in visited:
                raise CheckError(f"chain {chain} loops at {name}")
            visited.add(name)
            order.append(name)
            inversions += inverted
            output = "QN" if netlist.pin(name, "QN") is not None else "Q"
            if netlist.pin(name, output) is None:
                raise CheckError(f"chain {chain} stops at {name}, whose output is unconnected")
            inversions += output == "QN"
            net = netlist.pin(name, output)
            if len(order) > flop_count:
                raise CheckError(f"chain {chain} is longer than the netlist's {flop_count} scan flops")
            continue
        if [stage for stage in outputs if stage[1] == end]:
            inversions += [stage for stage in outputs if stage[1] == end][0][2]
            return order, inversions % 2
        last = order[-1] if order else start
        raise CheckError(f"chain {chain} does not reach {end}: it ends after {len(order)} flops at {last}")


def latency(netlist, order):
    # Cycles from driving a bit on scan_in to sampling it on scan_out. The
    # clocks start high, fall at half a period and rise at every multiple of
    # the period. Each flop takes the bit at its next active edge.
    driven = 1
    time_ns = driven * PERIOD_NS + DRIVE_NS
    for name in order:
        falling = netlist.master(name).startswith("SDFL") ^ netlist.clock_source(name)[1]
        offset = PERIOD_NS // 2 if falling else 0
        time_ns = ((time_ns - offset) // PERIOD_NS + 1) * PERIOD_NS + offset
    sampled = (time_ns - SAMPLE_NS) // PERIOD_NS + 1
    return sampled - driven


def cell_library(netlist, kit_dir, model_files, path):
    blocks = {}
    primitives = []
    for file_name in KIT_FILES:
        with open(os.path.join(kit_dir, file_name)) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\b.*?\bendmodule\b", text, re.S):
            blocks[match.group(1)] = match.group(0)
        primitives += re.findall(r"\bprimitive\b.*?\bendprimitive\b", text, re.S)
    own = set()
    for file_name in model_files:
        with open(file_name) as handle:
            own.update(re.findall(r"\bmodule\s+(\w+)", handle.read()))
    masters = sorted({master for master, _ in netlist.instances.values()})
    missing = []
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for text in primitives:
            out.write(text + "\n\n")
        for master in masters:
            if master in own:
                continue
            kit_name = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
            if kit_name not in blocks:
                missing.append(master)
                continue
            text = blocks[kit_name].replace(f"module {kit_name}", f"module {master}", 1)
            # Zero-delay flops race their neighbours behind a deeper clock
            # branch, so their outputs get 0.1 ns. Clock cells keep no delay.
            text, count = re.subn(r"\bbuf\s*\((QN?),", r"buf #(0.1) (\1,", text)
            if base_name(master).startswith(("SDF", "DFF")) and count != 1:
                raise CheckError(f"the kit's model of {kit_name} has no output buffer to delay")
            out.write(text + "\n\n")
    if missing:
        raise CheckError(f"no model for {len(missing)} cells: {missing[:5]}")


def scan_in_loads(netlist, chains):
    # anything but the chain head's SI that a scan input drives
    extra = []
    for chain, (order, _, _) in enumerate(chains):
        pending = [netlist.canonical(f"scan_in[{chain}]")]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in netlist.port_bits and net != f"scan_in[{chain}]":
                extra.append((chain, f"port {net}"))
            for name, pin in netlist.loads.get(net, []):
                master = netlist.master(name)
                if re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A":
                    pending.append(netlist.pin(name, "Y"))
                elif not (name == order[0] and pin == "SI"):
                    extra.append((chain, f"{name}/{pin}"))
    return extra


def read_unload(path, cycles):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
        raise CheckError(f"{path} holds {len(lines)} unload lines, expected {cycles} of {CHAINS} bits")
    # scan_out[chain] is the last character
    return [[line[CHAINS - 1 - chain] for line in lines] for chain in range(CHAINS)]


def testbench(netlist, chains, clocks, cycles, unload_cycles, path):
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", ""]
    connections = []
    clock_ports = sorted(set(clocks))
    for name, (direction, width) in netlist.ports.items():
        range_text = f"[{width - 1}:0] " if width else ""
        if direction == "input":
            value = "1'b1" if name in ("scan_en", "test_mode", "core_rst_n", "cfg_rst_n") or name in clock_ports else "0"
            lines.append(f"  reg {range_text}{name} = {value};")
        else:
            lines.append(f"  wire {range_text}{name};")
        connections.append(f"    .{name}({name})")
    for clock in clock_ports:
        if clock not in netlist.ports:
            raise CheckError(f"chain clock {clock} is not a port of the netlist")
    lines += ["", f"  {netlist.top} dut (", ",\n".join(connections), "  );", ""]
    # every clock falls in the first cycle, so a chain that starts on a falling edge takes bit 0 too
    for clock in clock_ports:
        lines.append(f"  always #{PERIOD_NS // 2} {clock} = ~{clock};")
    lines += ["", f"  reg [{cycles - 1}:0] pattern [0:{CHAINS - 1}];",
              f"  integer lag [0:{CHAINS - 1}];", f"  reg invert [0:{CHAINS - 1}];",
              f"  integer errors [0:{CHAINS - 1}];", f"  integer compared [0:{CHAINS - 1}];",
              "  integer cycle;", "  integer chain;", "  integer failed;", "  reg expected;",
              "  reg capture_value;", "  reg [8*512-1:0] unload_path;", "  integer unload_file;", "",
              "  initial begin",
              '    if (!$value$plusargs("capture_value=%d", capture_value) || !$value$plusargs("unload=%s", unload_path)) begin',
              '      $display("scan_shift: FAIL no +capture_value or +unload given");',
              "      $finish;",
              "    end",
              "    unload_file = $fopen(unload_path, \"w\");",
              "    if (unload_file == 0) begin",
              '      $display("scan_shift: FAIL cannot write %0s", unload_path);',
              "      $finish;",
              "    end"]
    generator = random.Random(7)
    patterns = []
    for chain, (order, inversion, lag) in enumerate(chains):
        bits = "".join(generator.choice("01") for _ in range(cycles))
        patterns.append(bits)
        lines += [f"    pattern[{chain}] = {cycles}'b{bits};",
                  f"    lag[{chain}] = {lag};",
                  f"    invert[{chain}] = {inversion};",
                  f"    errors[{chain}] = 0;",
                  f"    compared[{chain}] = 0;"]
    lines += [
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      #{DRIVE_NS};",
        f"      for (chain = 0; chain < {CHAINS}; chain = chain + 1) scan_in[chain] = pattern[chain][cycle];",
        f"      #{SAMPLE_NS - DRIVE_NS};",
        f"      for (chain = 0; chain < {CHAINS}; chain = chain + 1) begin",
        "        if (cycle >= lag[chain]) begin",
        "          expected = pattern[chain][cycle - lag[chain]] ^ invert[chain];",
        "          compared[chain] = compared[chain] + 1;",
        "          if (scan_out[chain] !== expected) begin",
        "            errors[chain] = errors[chain] + 1;",
        "            if (errors[chain] <= 3)",
        '              $display("scan_shift: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);',
        "          end",
        "        end",
        "      end",
        f"      #{PERIOD_NS - SAMPLE_NS};",
        "    end",
        "    failed = 0;",
        f"    for (chain = 0; chain < {CHAINS}; chain = chain + 1) begin",
        '      $display("scan_shift: chain %0d %0d bits compared, %0d wrong", chain, compared[chain], errors[chain]);',
        f"      if (errors[chain] != 0 || compared[chain] < {COMPARED_BITS}) failed = failed + 1;",
        "    end",
        '    if (failed == 0) $display("scan_shift: PASS");',
        '    else $display("scan_shift: FAIL %0d chains", failed);',
    ]
    # functional capture on every clock, then unload
    # Shifting resumes after the last falling edge of the capture, so the
    # falling-edge heads keep their captured bits for the unload.
    lines += [
        f"    #{DRIVE_NS};",
        "    scan_en = 0;",
        "    test_mode = 0;",
        f"    scan_in = {{{CHAINS}{{capture_value}}}};",
        f"    #{CAPTURE_CYCLES * PERIOD_NS + RESUME_NS - DRIVE_NS};",
        "    scan_en = 1;",
        "    test_mode = 1;",
        "    scan_in = 0;",
        f"    #{SAMPLE_NS - RESUME_NS};",
        f"    for (cycle = 0; cycle < {unload_cycles}; cycle = cycle + 1) begin",
        '      $fdisplay(unload_file, "%b", scan_out);',
        f"      #{PERIOD_NS};",
        "    end",
        "    $fclose(unload_file);",
        '    $display("scan_shift: unloaded %0d cycles", cycle);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return patterns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc", default="constraints/cse.sdc")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    kit_dir = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")

    started = time.time()
    clocks = chain_clocks(args.sdc)
    netlist = Netlist(args.netlist)
    scan_flops = [name for name in netlist.instances if netlist.is_scan_flop(name)]
    print(f"scan_shift: {len(netlist.instances)} instances, {len(scan_flops)} scan flops in {args.netlist}")

    # chains from the netlist
    chains = []
    stitched = set()
    for chain in range(CHAINS):
        order, inversion = trace_chain(netlist, chain, len(scan_flops))
        sources = {netlist.clock_source(name)[0] for name in order}
        if sources != {clocks[chain]}:
            raise CheckError(f"chain {chain} shifts on {sorted(str(source) for source in sources)}, "
                             f"the constraints give {clocks[chain]}")
        falling = [name for name in order if netlist.master(name).startswith("SDFL") ^ netlist.clock_source(name)[1]]
        lag = latency(netlist, order)
        chains.append((order, inversion, lag))
        stitched.update(order)
        print(f"scan_shift: chain {chain:2d} on {clocks[chain]:8s} {len(order):5d} flops, "
              f"{len(falling):3d} falling, {'inverting' if inversion else 'not inverting'}, "
              f"scan_out follows scan_in by {lag} cycles")
    loose = [name for name in scan_flops if name not in stitched]
    if loose:
        raise CheckError(f"{len(loose)} scan flops are on no chain, for example {loose[:3]}")

    # The simulation sees only what scan_in leaves in the chains, so a load
    # outside them (a macro or output pin) is caught here.
    extra_loads = scan_in_loads(netlist, chains)
    for chain, load in extra_loads[:REPORTED_DIFFERENCES]:
        load = load.lstrip("\\")
        print(f"scan_shift: scan_in[{chain}] drives {load} besides the SI of its chain head")
    if extra_loads:
        print(f"scan_shift: capture FAIL, {len(extra_loads)} loads on scan_in besides the chain heads")
        return 1

    # simulation, twice, with scan_in high and then low during the capture
    cycles = max(lag for _, _, lag in chains) + COMPARED_BITS
    unload_cycles = max(len(order) for order, _, _ in chains)
    os.makedirs(args.out, exist_ok=True)
    library = os.path.join(args.out, "cells.v")
    bench = os.path.join(args.out, "scan_shift_tb.v")
    build = os.path.join(args.out, "scan_shift.vvp")
    cell_library(netlist, kit_dir, args.models, library)
    patterns = testbench(netlist, chains, clocks, cycles, unload_cycles, bench)
    compile_log = os.path.join(args.out, "compile.log")
    with open(compile_log, "w") as log:
        result = subprocess.run(["iverilog", "-o", build, "-s", "scan_shift_tb", bench, args.netlist, library]
                                + args.models, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0:
        raise CheckError(f"iverilog could not build the simulation, see {compile_log}")
    print(f"scan_shift: built in {time.time() - started:.0f} s, shifting {cycles} cycles")
    print(f"scan_shift: then {CAPTURE_CYCLES} capture cycles with scan_en low, scan_in high in one run "
          f"and low in the other, and {unload_cycles} cycles to unload")

    # The two runs go side by side, so that the check takes about as long as one.
    runs = []
    deadline = time.time() + args.timeout
    try:
        for value, log_name, unload_name in ((1, "sim.log", "unload_high.txt"), (0, "sim_low.log", "unload_low.txt")):
            log_path = os.path.join(args.out, log_name)
            unload = os.path.join(args.out, unload_name)
            if os.path.exists(unload):
                os.remove(unload)
            with open(log_path, "w") as log:
                process = subprocess.Popen(["vvp", "-n", build, f"+capture_value={value}", f"+unload={unload}"],
                                           stdout=log, stderr=subprocess.STDOUT)
            runs.append((process, log_path, unload))
        for process, _, _ in runs:
            process.wait(timeout=max(1, deadline - time.time()))
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation timed out after {args.timeout} s")
    finally:
        for process, _, _ in runs:
            if process.poll() is None:
                process.kill()
                process.wait()

    sim_log = runs[0][1]
    with open(sim_log) as log:
        report = [line.rstrip() for line in log if line.startswith("scan_shift:")]
    shift_report = [line for line in report if not line.startswith("scan_shift: unloaded")]
    for line in shift_report:
        print(line)
    for process, _, _ in runs:
        if process.returncode != 0:
            raise CheckError(f"vvp exited with {process.returncode}")
    shift_passed = bool(shift_report) and shift_report[-1] == "scan_shift: PASS"

    # unloaded state after the capture, bit 0 next to scan_in
    high = read_unload(runs[0][2], unload_cycles)
    low = read_unload(runs[1][2], unload_cycles)
    differences = []
    unknown = 0
    changed = 0
    total = 0
    for chain, (order, inversion, lag) in enumerate(chains):
        for sample in range(len(order)):
            bit = len(order) - 1 - sample
            total += 1

            # What an unload without capture would give. A falling-edge head
            # flop holds the same bit as the flop after it.
            falling = netlist.master(order[bit]).startswith("SDFL") ^ netlist.clock_source(order[bit])[1]
            loaded = int(patterns[chain][lag - 1 - sample + falling]) ^ inversion
            changed += high[chain][sample] != str(loaded)

            if high[chain][sample] != low[chain][sample]:
                differences.append((chain, bit, order[bit], high[chain][sample], low[chain][sample]))
            elif high[chain][sample] not in "01":
                unknown += 1
    differences.sort()
    for chain, bit, name, high_value, low_value in differences[:REPORTED_DIFFERENCES]:
        name = name.lstrip("\\")
        print(f"scan_shift: scan_in reaches chain {chain} bit {bit} ({name}) with scan_en low, "
              f"unloaded {high_value} after scan_in high and {low_value} after low")
    if changed == 0:
        raise CheckError("the capture changed no unloaded bit, so it shows nothing")
    if differences:
        print(f"scan_shift: capture FAIL, {len(differences)} of {total} bits differ with scan_in high and low")
    else:
        print(f"scan_shift: capture PASS, {total} bits alike with scan_in high and low, "
              f"{changed} changed by the capture, {unknown} unknown")
    print(f"scan_shift: done in {time.time() - started:.0f} s")
    if not shift_passed or differences:
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, subprocess.SubprocessError) as error:
        print(f"scan_shift: FAIL {error}")
        sys.exit(2)
