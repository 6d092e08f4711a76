#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation through every chain
# ============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
FLAVOURS = ["R", "L", "SL"]
MACRO_MODELS = sorted((ROOT / "macros").glob("*.v"))
PARTITIONS = {"lane": "LANE_CHAINS", "accum": "ACCUM_CHAINS"}
MAX_LENGTH = 1600
RESETS = ["rst_n", "presetn"]
PERIOD_NS = 10
MARGIN = 64


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Package parameters
# ----------------------------------------------------------------------------

def package_chains():
    text = (ROOT / "rtl/pambiche_pkg.sv").read_text()
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        values[name] = eval(expression, {"__builtins__": {}}, dict(values))
    for name in ["TOP_CHAINS", "SCAN_CHAINS", *PARTITIONS.values()]:
        if name not in values:
            raise Failure(f"pambiche_pkg has no {name}")
    return values


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port name -> (direction, width or None)
        self.order = []
        self.ranges = {}       # bus name -> (msb, lsb)
        self.instances = {}    # instance name -> (master, {pin: net})
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", int(number))
        else:
            yield ("sym", symbol)


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", None)

    def take(self, value=None):
        item = self.peek()
        if value is not None and item[1] != value:
            raise Failure(f"netlist: expected '{value}', found '{item[1]}' at token {self.position}")
        self.position += 1
        return item

    def range(self):
        self.take("[")
        msb = self.take()[1]
        self.take(":")
        lsb = self.take()[1]
        self.take("]")
        return msb, lsb

    def bits(self, module):
        """Bits of one expression, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            result = []
            while True:
                result += self.bits(module)
                if self.take()[1] == "}":
                    return result
        if kind == "const":
            self.take()
            width, digits = value.split("'")
            base = digits.lstrip("sS")[0].lower()
            digits = digits.lstrip("sS")[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            width = int(width) if width else 32
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))]
        if kind != "id":
            return []
        self.take()
        if self.peek()[1] == "[":
            self.take()
            msb = self.take()[1]
            if self.peek()[1] == ":":
                self.take()
                lsb = self.take()[1]
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        if value in module.ranges:
            msb, lsb = module.ranges[value]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [value]


def read_netlist(path, modules):
    reader = Reader(Path(path).read_text())
    while reader.peek()[0] != "end":
        if reader.take()[1] != "module":
            continue
        module = Module(reader.take()[1])
        while reader.take()[1] != ";":
            pass
        while True:
            kind, word = reader.take()
            if word == "endmodule":
                break
            if kind == "end":
                raise Failure(f"{path} ends inside module {module.name}")
            if word in ("input", "output", "inout", "wire"):
                width = None
                if reader.peek()[1] == "[":
                    width = reader.range()
                while True:
                    name = reader.take()[1]
                    if width is not None:
                        module.ranges[name] = width
                    if word != "wire":
                        module.ports[name] = (word, width)
                        module.order.append(name)
                    if reader.take()[1] == ";":
                        break
            elif word == "assign":
                left = reader.bits(module)
                reader.take("=")
                right = reader.bits(module)
                reader.take(";")
                for target, source in zip(left, right):
                    module.alias[target] = source
            elif kind == "id":
                master, name = word, reader.take()[1]
                connections = {}
                reader.take("(")
                while reader.peek()[1] == ".":
                    reader.take(".")
                    pin = reader.take()[1]
                    reader.take("(")
                    bits = reader.bits(module)
                    reader.take(")")
                    if len(bits) == 1 and reader.items[reader.position - 2][1] != "}":
                        connections[pin] = bits[0]
                    else:
                        for index, net in enumerate(reversed(bits)):
                            connections[f"{pin}[{index}]"] = net
                    if reader.peek()[1] == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances[name] = (master, connections)
        modules[module.name] = module


def netlist_from_odb(odb, out):
    netlist = out / (Path(odb).stem + ".v")
    script = out / (Path(odb).stem + "_write.tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        raise Failure(f"openroad could not write a netlist from {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return netlist


# ----------------------------------------------------------------------------
# Cell directions
# ----------------------------------------------------------------------------

def cell_outputs():
    outputs = {}
    for name in CELL_FILES:
        text = (CELL_MODELS / name).read_text()
        for cell, body in re.findall(r"\bmodule\s+(\w+)_ASAP7_75t_R\b(.*?)\bendmodule", text, flags=re.S):
            pins = set()
            for declaration in re.findall(r"^\s*output\s+([^;]+);", body, flags=re.M):
                pins.update(pin.strip() for pin in declaration.split(","))
            for flavour in FLAVOURS:
                outputs[f"{cell}_ASAP7_75t_{flavour}"] = pins
    for path in MACRO_MODELS:
        text = path.read_text()
        for cell, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            pins = set()
            for width, pin in re.findall(r"\boutput\s+(?:wire|reg)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)", body):
                if width:
                    msb, lsb = (int(value) for value in re.findall(r"\d+", width))
                    pins.update(f"{pin}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1))
                else:
                    pins.add(pin)
            outputs[cell] = pins
    return outputs


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = dict(outputs)
        for module in modules.values():
            pins = set()
            for port, (direction, width) in module.ports.items():
                if direction == "output":
                    if width is None:
                        pins.add(port)
                    else:
                        low, high = sorted(width)
                        pins.update(f"{port}[{bit}]" for bit in range(low, high + 1))
            self.outputs[module.name] = pins
        self.drivers = {name: self.driver_map(module) for name, module in modules.items()}

    def driver_map(self, module):
        drivers = {}
        for port, (direction, width) in module.ports.items():
            if direction != "input":
                continue
            if width is None:
                drivers[module.net(port)] = ("port", port)
            else:
                low, high = sorted(width)
                for bit in range(low, high + 1):
                    drivers[module.net(f"{port}[{bit}]")] = ("port", f"{port}[{bit}]")
        for name, (master, connections) in module.instances.items():
            if master not in self.outputs:
                if connections:
                    raise Failure(f"{module.name}: no model for cell {master} ({name})")
                continue
            for pin, net in connections.items():
                if pin in self.outputs[master]:
                    drivers[module.net(net)] = (name, pin)
        return drivers

    def scan_flops(self, module_name, prefix=""):
        module = self.modules[module_name]
        flops = []
        for name, (master, connections) in module.instances.items():
            if master.startswith("SDF"):
                flops.append(prefix + name)
            elif master in self.modules:
                flops += self.scan_flops(master, f"{prefix}{name}/")
        return flops

    def plain_flops(self, module_name, prefix=""):
        module = self.modules[module_name]
        flops = []
        for name, (master, connections) in module.instances.items():
            if master.startswith(("DFF", "DHL", "DLL")):
                flops.append(f"{prefix}{name} ({master})")
            elif master in self.modules:
                flops += self.plain_flops(master, f"{prefix}{name}/")
        return flops

    def trace(self, module_name, chain, prefix=""):
        """Walk from scan_out[chain] back to a scan_in bit of the same module."""
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        net = module.net(f"scan_out[{chain}]")
        flops, inverters, parts, seen = [], 0, [], set()
        while True:
            if net in seen:
                raise Failure(f"chain {chain} of {prefix or module_name}: loop at net {net}")
            seen.add(net)
            if re.fullmatch(r"1'b[01]", net):
                raise Failure(f"chain {chain} of {prefix or module_name}: tied to {net}")
            if net not in drivers:
                raise Failure(f"chain {chain} of {prefix or module_name}: net {net} has no driver")
            source, pin = drivers[net]
            if source == "port":
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if not match:
                    raise Failure(f"chain {chain} of {prefix or module_name}: reaches input {pin}")
                flops.reverse()
                parts.reverse()
                return int(match.group(1)), flops, inverters, parts
            master, connections = module.instances[source]
            if master.startswith(("BUF", "HB")):
                net = module.net(connections["A"])
            elif master.startswith("INV"):
                inverters += 1
                net = module.net(connections["A"])
            elif master.startswith("SDF") and pin == "QN":
                flops.append(prefix + source)
                inverters += 1
                net = module.net(connections["SI"])
            elif master in self.modules:
                inner = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not inner:
                    raise Failure(f"chain {chain} of {prefix or module_name}: reaches {source}/{pin}")
                start, inner_flops, inner_inverters, _ = self.trace(master, int(inner.group(1)), f"{prefix}{source}/")
                flops += reversed(inner_flops)
                inverters += inner_inverters
                parts.append(f"{source}[{inner.group(1)}]")
                if start != int(inner.group(1)):
                    raise Failure(f"chain {chain}: {source} takes scan_in[{start}] out on scan_out[{inner.group(1)}]")
                net = module.net(connections[f"scan_in[{start}]"])
            else:
                raise Failure(f"chain {chain} of {prefix or module_name}: reaches {source} ({master}) pin {pin}")

    def clock_root(self, path):
        """Clock port of a flop given as a hierarchical name, through buffers and gates."""
        names = path.split("/")
        modules = [self.modules[self.top]]
        for name in names[:-1]:
            modules.append(self.modules[modules[-1].instances[name][0]])
        net = modules[-1].net(modules[-1].instances[names[-1]][1]["CLK"])
        level = len(modules) - 1
        for _ in range(200):
            module = modules[level]
            source, pin = self.drivers[module.name].get(net, (None, None))
            if source is None:
                return f"undriven {net}"
            if source == "port":
                if level == 0:
                    return pin
                level -= 1
                net = modules[level].net(modules[level].instances[names[level]][1][pin])
                continue
            master, connections = module.instances[source]
            if master.startswith(("BUF", "INV", "HB")):
                net = module.net(connections["A"])
            elif master.startswith("ICG"):
                net = module.net(connections["CLK"])
            else:
                return f"{source} ({master})"
        return "too deep"


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def lean(model):
    """A kit model's function alone, its timing section cut and its delayed inputs tied to the inputs."""
    delayed = re.findall(r"\bdelayed_(\w+)\b", model.split("// Function")[0])
    if "// Timing" not in model:
        return model
    head = model[:model.index("// Timing")]
    ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in dict.fromkeys(delayed))
    return head + ties + "endmodule"


def write_cells(out, used):
    """Kit models for all three flavours, with 10 ps of clock to output on flip-flops."""
    text = []
    for name in CELL_FILES:
        source = (CELL_MODELS / name).read_text()
        # The timing checks and their condition gates only slow the run down.
        source = re.sub(r"\bmodule\b.*?\bendmodule", lambda match: lean(match.group(0)), source, flags=re.S)
        # Flip-flop outputs change 10 ps after the edge, so that no flop behind a
        # deeper zero-delay clock tree can take its neighbour's new value.
        source = re.sub(r"(?m)^(\s*buf\s*)(\(QN?,\s*int_fwire_IQN?\);)", r"\1#(0.01) \2", source)
        for flavour in FLAVOURS:
            text.append(source.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}("))
    known = set(re.findall(r"\bmodule\s+(\w+)", "".join(text)))
    for master in sorted(used - known):
        text.append(f"module {master};\nendmodule\n")
    path = out / "cells.v"
    path.write_text("\n".join(text))
    return path


def write_bench(out, top, chains, clocks, cycles):
    declarations = []
    inputs = []
    for name in top.order:
        direction, width = top.ports[name]
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            inputs.append(name)
            declarations.append(f"  reg {declared}{name} = '0;")
        else:
            declarations.append(f"  wire {declared}{name};")
    ports = ",\n".join(f"    .{name}({name})" for name in top.order)
    resets = [name for name in RESETS if name in inputs]
    pulse_high = " ".join(f"{name} = 1'b1;" for name in clocks)
    pulse_low = " ".join(f"{name} = 1'b0;" for name in clocks)
    release = " ".join(f"{name} = 1'b1;" for name in resets)
    bench = f"""// ============================================================================
// scan_shift_tb.sv : generated by scripts/scan_shift.py
// ============================================================================

`timescale 1ns/10ps
module scan_shift_tb;

{chr(10).join(declarations)}

  reg [{chains - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer response;

  {top.name} dut (
{ports}
  );

  initial begin
    $readmemb("stimulus.txt", pattern);
    response = $fopen("response.txt", "w");
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = pattern[0];
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #{PERIOD_NS / 2 - 1};
      $fwrite(response, "%b\\n", scan_out);
      #1;
      {pulse_high}
      #{PERIOD_NS / 2};
      {pulse_low}
      if (cycle + 1 == {cycles // 2}) begin
        {release}
      end
      if (cycle + 1 < {cycles}) begin
        scan_in = pattern[cycle + 1];
      end
    end
    $fclose(response);
    $display("SHIFT DONE");
    $finish;
  end

endmodule
"""
    path = out / "scan_shift_tb.sv"
    path.write_text(bench)
    return path, resets


def simulate(out, files, chains, cycles, seed):
    generator = random.Random(seed)
    stimulus = [[generator.randrange(2) for _ in range(cycles)] for _ in range(chains)]
    with open(out / "stimulus.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(stimulus[chain][cycle]) for chain in reversed(range(chains))) + "\n")

    compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(out / "scan_shift.vvp"), *(str(Path(file).resolve()) for file in files)]
    started = time.time()
    result = subprocess.run(compile_command, capture_output=True, text=True, cwd=out)
    (out / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failure(f"iverilog failed, see {out / 'compile.log'}")
    compiled = time.time()
    result = subprocess.run(["vvp", "-n", str((out / "scan_shift.vvp").resolve())], capture_output=True, text=True, cwd=out)
    (out / "simulate.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "SHIFT DONE" not in result.stdout:
        raise Failure(f"vvp failed, see {out / 'simulate.log'}")
    finished = time.time()

    lines = (out / "response.txt").read_text().split()
    if len(lines) != cycles or any(len(line) != chains for line in lines):
        raise Failure("response.txt does not hold one word a cycle")
    responses = ["".join(line[chains - 1 - chain] for line in lines) for chain in range(chains)]
    patterns = ["".join(map(str, bits)) for bits in stimulus]
    return patterns, responses, compiled - started, finished - compiled


def measured_delays(pattern, response):
    """Every (delay, inversion) under which the response repeats the pattern."""
    inverted = pattern.translate(str.maketrans("01", "10"))
    found = []
    for delay in range(len(pattern) - MARGIN):
        for inversion, expected in ((0, pattern), (1, inverted)):
            if response[delay:] == expected[:len(pattern) - delay]:
                found.append((delay, inversion))
    return found


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def resolve(path, out):
    path = Path(path)
    if not path.exists():
        raise Failure(f"{path} does not exist")
    if path.suffix == ".odb":
        return netlist_from_odb(path.resolve(), out)
    return path


def run(arguments):
    out = Path(arguments.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    parameters = package_chains()

    # Netlists
    netlists = [resolve(arguments.netlist, out)]
    if arguments.level == "pambiche":
        if not arguments.lane or not arguments.accum:
            raise Failure("the top needs --lane and --accum netlists")
        netlists += [resolve(arguments.lane, out), resolve(arguments.accum, out)]
    modules = {}
    for netlist in netlists:
        read_netlist(netlist, modules)
    if arguments.level not in modules:
        raise Failure(f"no module {arguments.level} in {netlists[0]}")
    top = modules[arguments.level]
    design = Design(modules, cell_outputs())
    design.top = arguments.level

    # Expected chains
    if arguments.level == "pambiche":
        expected = parameters["SCAN_CHAINS"]
        if expected != parameters["TOP_CHAINS"] + 4 * parameters["LANE_CHAINS"] + parameters["ACCUM_CHAINS"]:
            raise Failure("SCAN_CHAINS is not the sum of the levels' chains")
    else:
        expected = parameters[PARTITIONS[arguments.level]]
    if "scan_in" not in top.ports or top.ports["scan_in"][1] is None:
        raise Failure(f"{arguments.level} has no scan_in bus")
    chains = abs(top.ports["scan_in"][1][0] - top.ports["scan_in"][1][1]) + 1
    errors = []
    if chains != expected:
        errors.append(f"{chains} chains in the netlist, {expected} in pambiche_pkg")

    # Expected partition chain on each top chain
    carried = {}
    if arguments.level == "pambiche":
        chain = parameters["TOP_CHAINS"]
        for lane in range(4):
            for inner in range(parameters["LANE_CHAINS"]):
                carried[chain] = f"u_lane{lane}[{inner}]"
                chain += 1
        for inner in range(parameters["ACCUM_CHAINS"]):
            carried[chain] = f"u_accum[{inner}]"
            chain += 1

    # Trace
    traces = {}
    for chain in range(chains):
        try:
            start, flops, inverters, parts = design.trace(arguments.level, chain)
        except Failure as failure:
            errors.append(str(failure))
            continue
        if start != chain:
            errors.append(f"chain {chain}: scan_out[{chain}] is fed from scan_in[{start}]")
            continue
        roots = sorted({design.clock_root(flop) for flop in flops})
        traces[chain] = (flops, inverters % 2, parts, roots)
    every = design.scan_flops(arguments.level)
    chained = {flop for flops, _, _, _ in traces.values() for flop in flops}
    unchained = sorted(set(every) - chained)
    plain = design.plain_flops(arguments.level)
    repeated = sum(len(flops) for flops, _, _, _ in traces.values()) - len(chained)
    if unchained and len(traces) == chains:
        errors.append(f"{len(unchained)} scan flip-flops on no chain, first {unchained[:5]}")
    if repeated:
        errors.append(f"{repeated} scan flip-flops on more than one chain")

    # Simulation
    clocks = sorted({root for _, _, _, roots in traces.values() for root in roots if root in top.ports})
    longest = max((len(flops) for flops, _, _, _ in traces.values()), default=0)
    cycles = 2 * (longest + MARGIN)
    results = {}
    if traces and clocks:
        used = {master for module in modules.values() for master, _ in module.instances.values()} - set(modules)
        used -= {path.stem for path in MACRO_MODELS}
        cells = write_cells(out, used)
        bench, resets = write_bench(out, top, chains, clocks, cycles)
        files = [bench, *netlists, cells, *MACRO_MODELS]
        patterns, responses, compile_seconds, run_seconds = simulate(out, files, chains, cycles, arguments.seed)
        for chain in traces:
            results[chain] = measured_delays(patterns[chain], responses[chain])
    elif not clocks:
        errors.append("no chain has a clock port, nothing to simulate")

    # Report
    lines = [f"Scan shift of {arguments.level}: {', '.join(str(path) for path in netlists)}", ""]
    if arguments.level == "pambiche":
        lines.append(f"{'Chain':>5}  {'Carries':<12} {'Length':>6}  {'Inverts':<7}  {'Simulated':<12}  {'Clock':<8}  Result")
    else:
        lines.append(f"{'Chain':>5}  {'Length':>6}  {'Inverts':<7}  {'Simulated':<12}  {'Clock':<8}  Result")
    for chain in range(chains):
        if chain not in traces:
            lines.append(f"{chain:>5}  broken, see below")
            continue
        flops, inversion, parts, roots = traces[chain]
        found = results.get(chain, [])
        problems = []
        if found != [(len(flops), inversion)]:
            problems.append("simulation differs from trace")
        if len(flops) > MAX_LENGTH:
            problems.append(f"over {MAX_LENGTH}")
        if len(roots) != 1:
            problems.append("mixed clocks")
        elif roots[0] not in top.ports:
            problems.append(f"clocked from {roots[0]}")
        if not flops:
            problems.append("no flip-flop")
        if carried and carried.get(chain, "") != "+".join(parts):
            problems.append(f"expected {carried.get(chain) or 'no partition'}")
        simulated = ",".join(f"{delay}{'/inv' if inversion else ''}" for delay, inversion in found) or "none"
        result = "pass" if not problems else "FAIL (" + "; ".join(problems) + ")"
        if problems:
            errors.append(f"chain {chain}: {'; '.join(problems)}")
        columns = f"{chain:>5}  "
        if arguments.level == "pambiche":
            columns += f"{'+'.join(parts) or 'own':<12} "
        columns += f"{len(flops):>6}  {'yes' if inversion else 'no':<7}  {simulated:<12}  {'+'.join(roots):<8}  {result}"
        lines.append(columns)
    lines.append("")
    lines.append(f"Scan flip-flops {len(every)}, on chains {len(chained)}, plain flip-flops or latches {len(plain)}")
    if plain:
        lines.append(f"Plain: {', '.join(plain[:10])}")
    if results:
        lines.append(f"Shift: {cycles} cycles of {PERIOD_NS} ns on {', '.join(clocks)}, scan_en and test_mode high, "
                     f"{', '.join(resets) or 'no reset'} low for the first half and high for the second")
        lines.append(f"Icarus: compile {compile_seconds:.0f} s, run {run_seconds:.0f} s")
    for error in errors:
        lines.append(f"ERROR {error}")
    lines.append(f"SCAN SHIFT {'FAIL' if errors else 'PASS'}")
    report = "\n".join(lines) + "\n"
    (out / "report.txt").write_text(report)
    print(report, end="")
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist")
    parser.add_argument("--level", required=True, choices=["lane", "accum", "pambiche"])
    parser.add_argument("--netlist", required=True, help="stitched netlist (.v) or database (.odb)")
    parser.add_argument("--lane", help="lane netlist or database, for the top")
    parser.add_argument("--accum", help="accumulation partition netlist or database, for the top")
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    try:
        sys.exit(run(arguments))
    except Failure as failure:
        print(f"ERROR {failure}\nSCAN SHIFT FAIL")
        sys.exit(1)
    except Exception as error:
        print(f"ERROR {type(error).__name__}: {error}\nSCAN SHIFT FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
