#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py
# Scan shift simulation of every chain of a netlist
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PORT_MODULE = "csirx_port"
PERIOD_NS = 10
MARKER = "11110000110011001010101000001111"
MARKER_LENGTH = len(MARKER)
SEEDS = (11, 12)
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
LIBRARY_VTS = ("LVT", "RVT", "SLVT")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# ============================================================================
# Structural Verilog
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name: (direction, [bit names])
        self.port_order = []
        self.vectors = {}      # name: [bit names], msb first
        self.instances = []    # (cell, name, {pin: [bits]})
        self.assigns = []      # (target bits, source bits)


def bit_names(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, path):
        self.tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            fail(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            fail(f"{self.path}: expected '{expected}', found '{token}' (token {self.position})")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                fail(f"{self.path}: unparsed text '{token}' outside a module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.port_order.append(token)
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns.append((target, source))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        msb = lsb = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
        while True:
            name = self.take()
            bits = [name] if msb is None else bit_names(name, msb, lsb)
            if msb is not None:
                module.vectors[name] = bits
            if kind != "wire":
                module.ports[name] = (kind, bits)
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            fail(f"{self.path}: parameters on instance of {cell} are not supported")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            return [None] * constant_width(token)
        if self.peek() == "[" and not token.startswith("\\"):
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            return bit_names(token, msb, lsb)
        if token in module.vectors:
            return list(module.vectors[token])
        return [token]


def constant_width(token):
    width = token.split("'")[0]
    return int(width) if width else 32


def read_netlist(path):
    return Parser(Path(path).read_text(), path).modules()


# ============================================================================
# Cell models
# ============================================================================

def kit_libraries(platform):
    files = []
    for group in LIBRARY_GROUPS:
        for vt in LIBRARY_VTS:
            pattern = f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"
            matches = sorted(glob.glob(pattern))
            if not matches:
                fail(f"no Liberty file matches {pattern}")
            files.append(matches[0])
    return files


def clock_gate_model(name):
    return (f"module {name} (CLK, ENA, SE, GCLK);\n"
            "    input CLK;\n"
            "    input ENA;\n"
            "    input SE;\n"
            "    output GCLK;\n"
            "    reg enable_latch;\n"
            "    always_latch\n"
            "        if (!CLK)\n"
            "            enable_latch = ENA | SE;\n"
            "    assign GCLK = CLK & enable_latch;\n"
            "endmodule\n")


def write_models(platform, folder, log):
    """Cell models from the Liberty functions; the clock gates, which have
    none there, as a latch and an AND."""
    libraries = kit_libraries(platform)
    cells = folder / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    script += f"write_verilog -noattr {cells}\n"
    (folder / "cells.ys").write_text(script)
    run(["yosys", "-q", "-s", str(folder / "cells.ys")], log, 600, "yosys")

    gates = set()
    for path in libraries:
        text = subprocess.run(["zcat", "-f", path], capture_output=True, text=True, check=True).stdout
        gates.update(re.findall(r"^\s*cell \((ICG\w+)\)", text, re.M))
    if not gates:
        fail("no clock gate cell found in the kit's Liberty files")
    (folder / "clock_gates.v").write_text("".join(clock_gate_model(name) for name in sorted(gates)))

    source = Path(platform) / "verilog/fakeram_256x128.v"
    if not source.is_file():
        fail(f"missing {source}")
    shutil.copy(source, folder / "fakeram_256x128.v")
    return [cells, folder / "clock_gates.v", folder / "fakeram_256x128.v"]


def cell_roles(model_files):
    """Pin directions of every model, and the models that buffer or
    invert their only input."""
    directions = {}
    roles = {}
    for path in model_files:
        text = path.read_text()
        for name, body in re.findall(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.M | re.S):
            pins = {}
            for direction, width, names in re.findall(r"\b(input|output)\s+(?:reg\s+|wire\s+)?(\[[^\]]*\]\s*)?([\w\s,]+?)[;)]",
                                                       body):
                for pin in re.split(r"[\s,]+", names.strip()):
                    if pin:
                        pins[pin] = direction
            directions[name] = pins
            inputs = [p for p, d in pins.items() if d == "input"]
            outputs = [p for p, d in pins.items() if d == "output"]
            if len(inputs) == 1 and len(outputs) == 1 and " reg " not in body:
                function = single_input_function(body, inputs[0], outputs[0])
                if function:
                    roles[name] = (function, inputs[0], outputs[0])
    return directions, roles


def single_input_function(body, pin, output):
    """'buffer' or 'inverter' from the model's assigns, evaluated at 0 and 1"""
    assigns = dict(re.findall(r"assign\s+(\w+)\s*=\s*([^;]+);", body))

    def value(name, level, depth=0):
        if name == pin:
            return level
        if name not in assigns or depth > 32:
            return None
        expression = assigns[name].replace("1'h1", "1").replace("1'h0", "0")
        names = set(re.findall(r"[A-Za-z_]\w*", expression))
        values = {n: value(n, level, depth + 1) for n in names}
        if any(v is None for v in values.values()):
            return None
        expression = re.sub(r"~\s*", "1-", expression)
        return eval(expression, {}, values) & 1

    low = value(output, 0)
    high = value(output, 1)
    if (low, high) == (0, 1):
        return "buffer"
    if (low, high) == (1, 0):
        return "inverter"
    return None


# ============================================================================
# Flat connectivity and chain tracing
# ============================================================================

class Design:
    def __init__(self, top, modules, directions, roles):
        self.modules = modules
        self.directions = directions
        self.roles = roles
        self.cell_names = {}       # instance path: cell
        self.pin_nets = {}         # instance path: {pin: net}
        self.loads = {}            # net: [(instance path, pin)]
        self.drivers = {}          # net: (instance path, pin)
        self.top = modules[top]
        self.inputs = set(self.top_bits("input"))
        self.flatten(self.top, "", {})

    def flatten(self, module, prefix, port_map):
        def net(bit):
            if bit is None:
                return None
            return port_map.get(bit, prefix + bit)

        for targets, sources in module.assigns:
            for target, source in zip(targets, sources):
                if source is None:
                    continue
                path = f"{prefix}assign:{target}"
                self.add_instance(path, "assign", {"A": net(source), "Y": net(target)})

        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                child_map = {}
                for pin, bits in pins.items():
                    if pin not in child.ports:
                        fail(f"{path}: {cell} has no port {pin}")
                    port_bits = child.ports[pin][1]
                    if len(bits) != len(port_bits):
                        fail(f"{path}: {pin} has {len(bits)} bits, {cell} declares {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        if bit is not None:
                            child_map[port_bit] = net(bit)
                self.flatten(child, path + "/", child_map)
                continue
            if cell not in self.directions:
                fail(f"{path}: no model for cell {cell}")
            connections = {}
            for pin, bits in pins.items():
                if len(bits) > 1 and cell != "fakeram_256x128":
                    fail(f"{path}: pin {pin} of {cell} has {len(bits)} bits")
                if pin not in self.directions[cell]:
                    fail(f"{path}: {cell} has no pin {pin}")
                connections[pin] = net(bits[0]) if len(bits) == 1 else None
            self.add_instance(path, cell, connections)

    def add_instance(self, path, cell, connections):
        self.cell_names[path] = cell
        self.pin_nets[path] = connections
        for pin, net in connections.items():
            if net is None:
                continue
            if cell == "assign":
                direction = "input" if pin == "A" else "output"
            else:
                direction = self.directions[cell][pin]
            if direction == "output":
                self.drivers[net] = (path, pin)
            else:
                self.loads.setdefault(net, []).append((path, pin))

    def role(self, path):
        cell = self.cell_names[path]
        if cell == "assign":
            return ("buffer", "A", "Y")
        return self.roles.get(cell)

    def is_scan_flop(self, path):
        pins = self.directions.get(self.cell_names[path], {})
        return "SI" in pins and "QN" in pins

    def next_elements(self, net, outputs):
        """Scan inputs and output ports reached from a net through buffers
        and inverters, with the inversions on the way"""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("port", net, parity))
            for path, pin in self.loads.get(net, []):
                if pin == "SI" and self.is_scan_flop(path):
                    found.append(("flop", path, parity))
                    continue
                role = self.role(path)
                if role and pin == role[1]:
                    following = self.pin_nets[path].get(role[2])
                    if following is not None:
                        stack.append((following, parity ^ (role[0] == "inverter")))
        return found

    def clock_port(self, path):
        net = self.pin_nets[path].get("CLK")
        for _ in range(64):
            if net is None:
                return "none"
            if net in self.inputs:
                return net
            if net not in self.drivers:
                return "undriven"
            driver, _pin = self.drivers[net]
            cell = self.cell_names[driver]
            role = self.role(driver)
            if cell.startswith("ICG"):
                net = self.pin_nets[driver].get("CLK")
            elif role:
                net = self.pin_nets[driver].get(role[1])
            else:
                return f"logic {driver}"
        return "too deep"

    def top_bits(self, direction):
        bits = []
        for name in self.top.port_order:
            kind, port_bits = self.top.ports[name]
            if kind == direction:
                bits.extend(port_bits)
        return bits


def trace_chains(design, chain_bits):
    outputs = {bit for bit in design.top_bits("output") if bit.startswith("scan_out[")}
    chains = []
    chained = set()
    for bit in chain_bits:
        start = f"scan_in[{bit}]"
        flops = []
        parity = 0
        net = start
        problem = None
        while True:
            found = design.next_elements(net, outputs)
            if len(found) != 1:
                where = flops[-1] if flops else start
                described = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
                problem = f"after {where}: {len(found)} scan elements reached ({described})"
                break
            kind, name, inversion = found[0]
            parity ^= inversion
            if kind == "port":
                end = name
                break
            if name in chained:
                problem = f"{name} is reached a second time"
                break
            chained.add(name)
            flops.append(name)
            parity ^= 1
            net = design.pin_nets[name].get("QN")
        if problem is None and end != f"scan_out[{bit}]":
            problem = f"chain ends at {end}"
        clocks = sorted({design.clock_port(path) for path in flops})
        chains.append({"bit": bit, "flops": flops, "parity": parity, "clocks": clocks, "problem": problem})

    every = {path for path in design.cell_names if design.is_scan_flop(path)}
    return chains, sorted(every - chained)


# ============================================================================
# Simulation
# ============================================================================

def lfsr_bits(seed, count):
    state = seed & 0x7FFFFF or 1
    bits = []
    for _ in range(count):
        feedback = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | feedback) & 0x7FFFFF
        bits.append(feedback)
    return bits


def testbench(design, width, cycles):
    """Shift with test_mode and scan_en at 1 and the resets released; every
    other input at 0. scan_out is written before each rising edge."""
    held = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "ring_rst_n": 1}
    declarations = []
    settings = []
    connections = []
    for name in design.top.port_order:
        kind, bits = design.top.ports[name]
        declared = f"[{len(bits) - 1}:0] " if name in design.top.vectors else ""
        declarations.append(f"    {'reg ' if kind == 'input' else 'wire'} {declared}{name};")
        if kind == "input":
            settings.append(f"        {name} = {held.get(name, 0)};")
        connections.append(f"        .{name}({name})")
    return "\n".join([
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        *declarations,
        f"    reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "    reg [8*64:1] out_name;",
        "    integer cycle;",
        "    integer handle;",
        "",
        f"    {design.top.name} dut (",
        ",\n".join(connections),
        "    );",
        "",
        "    initial begin",
        *settings,
        "        if (!$value$plusargs(\"out=%s\", out_name))",
        "            out_name = \"scan_out.txt\";",
        "        $readmemb(\"pattern.txt\", pattern);",
        "        handle = $fopen(out_name, \"w\");",
        f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "            #1;",
        "            $fdisplay(handle, \"%b\", scan_out);",
        "            scan_in = pattern[cycle];",
        f"            #{PERIOD_NS // 2 - 1};",
        "            clk = 1;",
        "            ring_clk = 1;",
        f"            #{PERIOD_NS // 2};",
        "            clk = 0;",
        "            ring_clk = 0;",
        "        end",
        "        $fclose(handle);",
        "        $display(\"scan_shift_tb: %0d cycles done\", cycle);",
        "        $finish;",
        "    end",
        "endmodule",
        "",
    ])


def run(command, log, timeout, label, cwd=None):
    with open(log, "a") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            fail(f"{label} timed out after {timeout} s (see {log})")
    if result.returncode != 0:
        fail(f"{label} failed with exit code {result.returncode} (see {log})")


def compare(chain, pattern, results):
    length = len(chain["flops"])
    bit = chain["bit"]
    driven = [line[-1 - bit] for line in pattern]
    expected = [str(int(value) ^ chain["parity"]) for value in driven]
    observed = [[line[-1 - bit] for line in outputs] for outputs in results]
    compared = unknown = wrong = 0
    for cycle in range(length, len(pattern)):
        compared += 1
        values = {run[cycle] for run in observed}
        if len(values) > 1:
            unknown += 1
        if values != {expected[cycle - length]}:
            wrong += 1

    # Length and parity as seen at the output, from the marker
    measured = "-"
    text = "".join(observed[0])
    for inversion in (0, 1):
        marker = "".join(str(int(b) ^ inversion) for b in MARKER)
        where = text.find(marker)
        if where >= 0:
            measured = f"{where}/{inversion}"
            break
    return compared, unknown, wrong, measured


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of a netlist")
    parser.add_argument("--block", required=True, choices=["csirx_port", "csirx_top"])
    parser.add_argument("--netlist", help="default build/<block>/final.v")
    parser.add_argument("--port-netlist", default="build/csirx_port/final.v",
                        help="netlist of csirx_port, read with the top")
    parser.add_argument("--out", help="default build/<block>/checks")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each simulation run")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    args = parser.parse_args()

    netlist = Path(args.netlist or f"build/{args.block}/final.v")
    out = Path(args.out or f"build/{args.block}/checks")
    out.mkdir(parents=True, exist_ok=True)
    report = out / "scan_shift.rpt"
    work = out / "scan_shift"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir()
    log = work / "run.log"
    report.unlink(missing_ok=True)

    started = time.time()
    try:
        status, lines = check(args, netlist, work, log)
    except (CheckError, OSError) as error:
        status, lines = False, [f"scan_shift: FAIL: {error}"]
    lines.append(f"scan_shift: {'PASS' if status else 'FAIL'} {args.block} in {time.time() - started:.0f} s")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"scan_shift: report {report}")
    return 0 if status else 1


def check(args, netlist, work, log):
    for tool in ("yosys", "verilator", "zcat"):
        if shutil.which(tool) is None:
            fail(f"tool {tool} not found")
    platform = os.environ.get("FLOW_HOME", "") + "/platforms/asap7"
    if not os.path.isdir(platform):
        fail(f"kit platform {platform} not found (FLOW_HOME)")
    sources = [netlist]
    if args.block == "csirx_top":
        sources.append(Path(args.port_netlist))
    for path in sources:
        if not path.is_file():
            fail(f"missing netlist {path}")

    models = write_models(platform, work, log)
    directions, roles = cell_roles(models)

    modules = {}
    for path in sources:
        modules.update(read_netlist(path))
    if args.block not in modules:
        fail(f"{netlist} does not define {args.block}")
    if args.block == "csirx_top" and PORT_MODULE not in modules:
        fail(f"{args.port_netlist} does not define {PORT_MODULE}")
    for name, module in modules.items():
        directions[name] = {port: kind for port, (kind, _bits) in module.ports.items()}
    design = Design(args.block, modules, directions, roles)

    scan_in = design.top.ports.get("scan_in")
    if scan_in is None or design.top.ports.get("scan_out") is None:
        fail(f"{args.block} has no scan_in or scan_out port")
    width = len(scan_in[1])
    chains, unchained = trace_chains(design, range(width))

    # Marker, then a different pseudo-random sequence on each chain, long
    # enough to pass the marker and the longest chain's length of bits
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = MARKER_LENGTH + 2 * longest + 64
    generator = random.Random(1)
    streams = [[int(b) for b in MARKER] + lfsr_bits(generator.getrandbits(23), cycles - MARKER_LENGTH)
               for _ in range(width)]
    pattern = ["".join(str(streams[bit][cycle]) for bit in reversed(range(width))) for cycle in range(cycles)]
    (work / "pattern.txt").write_text("\n".join(pattern) + "\n")
    (work / "scan_shift_tb.v").write_text(testbench(design, width, cycles))

    # Verilator is two-state, so each run starts from its own random
    # state. A bit that differs between the two runs depends on that state,
    # which a four-state simulator would show as X.
    files = [str(Path(p).resolve()) for p in sources] + [str(p.resolve()) for p in models]
    compile_started = time.time()
    run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "--threads", "1",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN",
         "--x-assign", "unique", "--x-initial", "unique",
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         "--top-module", "scan_shift_tb", "-Mdir", "obj", "-o", "scan_shift",
         "scan_shift_tb.v"] + files, log, 1800, "verilator", cwd=work)
    simulate_started = time.time()
    runs = []
    for seed in SEEDS:
        command = [str((work / "obj/scan_shift").resolve()), "+verilator+rand+reset+2", f"+verilator+seed+{seed}",
                   f"+out=scan_out_{seed}.txt"]
        handle = open(work / f"sim_{seed}.log", "w")
        runs.append((seed, handle, subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work)))
    for seed, handle, process in runs:
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"simulation with seed {seed} timed out after {args.timeout} s")
        handle.close()
        if code != 0 or "cycles done" not in (work / f"sim_{seed}.log").read_text():
            fail(f"simulation with seed {seed} did not finish (see {work}/sim_{seed}.log)")
    finished = time.time()

    results = []
    for seed in SEEDS:
        outputs = (work / f"scan_out_{seed}.txt").read_text().split()
        if len(outputs) != cycles or any(len(line) != width or set(line) - set("01") for line in outputs):
            fail(f"scan_out_{seed}.txt does not hold {cycles} lines of {width} bits")
        results.append(outputs)

    # The two runs must differ before the chains are flushed, or the seed
    # comparison would find nothing.
    differing = sum(results[0][cycle][-1 - chain["bit"]] != results[1][cycle][-1 - chain["bit"]]
                    for chain in chains for cycle in range(min(len(chain["flops"]), cycles)))
    if not differing:
        fail("the two runs show the same scan_out before the chains are flushed")

    lines = [
        f"scan_shift: {args.block}, netlist {netlist}" +
        (f" with {args.port_netlist}" if args.block == "csirx_top" else ""),
        f"scan_shift: {sum(design.is_scan_flop(p) for p in design.cell_names)} scan flops, {width} chains, "
        f"{cycles} shift cycles at {PERIOD_NS} ns, test_mode = 1, scan_en = 1",
        f"scan_shift: Verilator build {simulate_started - compile_started:.0f} s, "
        f"two runs (seeds {SEEDS[0]} and {SEEDS[1]}) {finished - simulate_started:.0f} s",
        f"scan_shift: {differing} scan_out bits differ between the runs before the chains are flushed",
        "",
        f"{'chain':>5}  {'clock':<9} {'length':>6}  {'parity':>6}  {'measured':>9}  {'compared':>8}  "
        f"{'X':>5}  {'wrong':>5}  result",
    ]
    status = True
    for chain in chains:
        if chain["problem"]:
            compared = unknown = wrong = 0
            measured = "-"
        else:
            compared, unknown, wrong, measured = compare(chain, pattern, results)
        length = len(chain["flops"])
        good = (chain["problem"] is None and compared > 0 and unknown == 0 and wrong == 0
                and measured == f"{length}/{chain['parity']}" and len(chain["clocks"]) == 1)
        status &= good
        clock = ",".join(chain["clocks"]) or "-"
        lines.append(f"{chain['bit']:>5}  {clock:<9} {length:>6}  {chain['parity']:>6}  {measured:>9}  {compared:>8}  "
                     f"{unknown:>5}  {wrong:>5}  {'PASS' if good else 'FAIL'}")
        if chain["problem"]:
            lines.append(f"       trace: {chain['problem']}")
    lines.append("")
    lines.append("measured: marker position at scan_out / its inversion, which must equal length / parity")
    lines.append("X: compared bits that differ between the two runs; wrong: bits unlike the expected stream")
    if unchained:
        status = False
        lines.append(f"scan_shift: {len(unchained)} scan flops on no chain, first: {' '.join(unchained[:5])}")
    return status, lines


if __name__ == "__main__":
    sys.exit(main())
