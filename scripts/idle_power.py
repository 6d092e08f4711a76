#!/usr/bin/env python3
# ============================================================================
# idle_power.py : idle standard-cell power against full load
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OWN = ROOT / "scripts" / "idle_power"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
NLDM = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"

IDLE_LIMIT = 0.15
ANNOTATION_MINIMUM = 0.90
THREADS = 3
SIM_SECONDS = 3600

def final_variant(level):
    for line in (ROOT / "flow" / "final.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == level:
            return fields[1]
    raise SystemExit(f"FAIL  idle_power: flow/final.txt names no variant for {level}")


LEVELS = {
    "top":   {"module": "pambiche", "results": f"build/pambiche/results/asap7/pambiche/{final_variant('pambiche')}",
              "instances": [""]},
    "lane":  {"module": "lane",     "results": f"build/lane/results/asap7/lane/{final_variant('lane')}",
              "instances": ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]},
    "accum": {"module": "accum",    "results": f"build/accum/results/asap7/accum/{final_variant('accum')}",
              "instances": ["u_accum"]},
}

MACROS = ["fakeregfile_128x64", "fakeregfile_64x64"]


def fail(text):
    print(f"FAIL  idle_power: {text}", flush=True)
    sys.exit(1)


def run(command, log, cwd=ROOT, env=None, timeout=None):
    print("+ " + " ".join(str(part) for part in command), flush=True)
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, TMPDIR="/tmp", **(env or {})))
        except FileNotFoundError as error:
            fail(f"cannot start {command[0]}: {error}")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran longer than {timeout} s, see {log}")
    print(f"  {time.time() - started:.0f} s, exit {result.returncode}, log {log}", flush=True)
    return result.returncode


def digest(paths, *extra):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(Path(path).read_bytes())
    for item in extra:
        hasher.update(repr(item).encode())
    return hasher.hexdigest()


def current(stamp, key, outputs):
    return stamp.exists() and stamp.read_text() == key and all(Path(out).exists() for out in outputs)


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Idle standard-cell power of the converter against full load.")
for level, setting in LEVELS.items():
    results = setting["results"]
    parser.add_argument(f"--{level}-netlist", default=f"{results}/6_final.v")
    parser.add_argument(f"--{level}-sdc", default=f"{results}/6_final.sdc")
    parser.add_argument(f"--{level}-spef", default=f"{results}/6_final.spef",
                        help="'none' for a netlist without parasitics")
    parser.add_argument(f"--{level}-odb", default=None,
                        help="a placed database in place of netlist and SPEF, with placement parasitics")
parser.add_argument("--scope", default="pambiche_tb/dut", help="SAIF scope that the power runs read")
parser.add_argument("--idle-run", default="idle", choices=["idle", "workload"],
                    help="run whose window stands for idle")
parser.add_argument("--out", default="build/idle_power")
arguments = parser.parse_args()

out = (ROOT / arguments.out).resolve()
out.mkdir(parents=True, exist_ok=True)
design = json.loads((ROOT / "design.json").read_text())
bench = design["bench"]

levels = {}
for level in LEVELS:
    odb = getattr(arguments, f"{level}_odb")
    netlist = getattr(arguments, f"{level}_netlist")
    spef = getattr(arguments, f"{level}_spef")
    sdc = getattr(arguments, f"{level}_sdc")
    inputs = [odb] if odb else [netlist] + ([] if spef == "none" else [spef])
    for path in inputs + [sdc]:
        if not (ROOT / path).is_file():
            fail(f"{level}: {path} does not exist")
    levels[level] = {"odb": odb and str(ROOT / odb), "netlist": str(ROOT / netlist), "sdc": str(ROOT / sdc),
                     "spef": "" if odb or spef == "none" else str(ROOT / spef)}

# ----------------------------------------------------------------------------
# Netlists of placed databases
# ----------------------------------------------------------------------------

for level, paths in levels.items():
    if not paths["odb"]:
        continue
    netlist = out / f"{level}_netlist.v"
    stamp = out / f"{level}_netlist.stamp"
    key = digest([paths["odb"]])
    if not current(stamp, key, [netlist]):
        code = run(["openroad", "-exit", "-no_splash", OWN / "write_netlist.tcl"], out / f"{level}_netlist.log",
                   env={"IDLE_POWER_ODB": paths["odb"], "IDLE_POWER_NETLIST": str(netlist)})
        if code or not netlist.exists():
            fail(f"{level}: no netlist written from {paths['odb']}")
        stamp.write_text(key)
    paths["netlist"] = str(netlist)

# ----------------------------------------------------------------------------
# Cell models from the typical Liberty
# ----------------------------------------------------------------------------

# Every flavour in use, typical corner, as the power runs read them
libraries = []
for flavour in ["LVT", "RVT", "SLVT"]:
    for group in ["AO", "OA", "SIMPLE"]:
        libraries.append(NLDM / f"asap7sc7p5t_{group}_{flavour}_TT_nldm_211120.lib.gz")
    libraries.append(NLDM / f"asap7sc7p5t_INVBUF_{flavour}_TT_nldm_220122.lib.gz")
    libraries.append(NLDM / f"asap7sc7p5t_SEQ_{flavour}_TT_nldm_220123.lib")
for library in libraries:
    if not library.is_file():
        fail(f"{library} does not exist")

models = out / "models"
models.mkdir(exist_ok=True)
cell_models = models / "cells.v"
stamp = models / "cells.stamp"
key = digest([OWN.parent / "idle_power.py"] + libraries)
if not current(stamp, key, [cell_models]):
    readers = []
    for library in libraries:
        plain = models / library.name.removesuffix(".gz")
        if library.suffix == ".gz":
            subprocess.run(f"gzip -dc {library} > {plain}", shell=True, check=True)
        else:
            plain.write_bytes(library.read_bytes())
        readers.append(f"read_liberty -ignore_miss_func -ignore_miss_dir -overwrite {plain}")
    raw = models / "cells_raw.v"
    if run(["yosys", "-q", "-p", "; ".join(readers + [f"write_verilog -noattr {raw}"])], models / "yosys.log"):
        fail("yosys could not read the typical Liberty")

    # Power reads activity at cell pins, so the pins are traced and the
    # model's inner signals are not.
    text = ""
    for module in re.findall(r"^module .*?^endmodule\n", raw.read_text(), re.M | re.S):
        lines = module.splitlines(keepends=True)
        ports = set(re.findall(r"\w+", lines[0].split("(", 1)[1]))
        text += "/* verilator tracing_on */\n" + lines[0]
        hidden = False
        for line in lines[1:]:
            declared = re.match(r"\s+(input|output|inout|wire|reg)\s+(?:\[[^]]*\]\s*)?(\w+);", line)
            if not hidden and declared and declared.group(2) not in ports:
                text += "/* verilator tracing_off */\n"
                hidden = True
            text += line

    # Yosys leaves out cells whose function is a state table (the clock
    # gates), so they get a latch model here.
    known = set(re.findall(r"^module (\S+)\(", text, re.M))
    for library in libraries:
        plain = models / library.name.removesuffix(".gz")
        for cell in re.findall(r"cell \((ICG\w+)\)", plain.read_text()):
            if cell not in known:
                text += (f"/* verilator tracing_on */\n"
                         f"module {cell}(input CLK, input ENA, input SE, output GCLK);\n"
                         f"/* verilator tracing_off */\n"
                         f"  reg enable_latched;\n"
                         f"  always_latch if (!CLK) enable_latched = ENA | SE;\n"
                         f"  assign GCLK = CLK & enable_latched;\n"
                         f"endmodule\n")
                known.add(cell)
    cell_models.write_text(f"// Generated by scripts/idle_power.py from the ASAP7 typical Liberty\n{text}")
    stamp.write_text(key)

# Cells without Liberty (taps) are physical only and get an empty model
known = set(re.findall(r"^module (\S+)\(", cell_models.read_text(), re.M))
physical = models / "physical.v"
missing = set()
for level, paths in levels.items():
    for cell in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", Path(paths["netlist"]).read_text(), re.M):
        if cell not in known:
            missing.add(cell)
for cell in missing:
    if not cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        fail(f"no simulation model for {cell}")
physical.write_text("// Generated by scripts/idle_power.py: cells without function\n/* verilator tracing_off */\n"
                    + "".join(f"module {cell}();\nendmodule\n" for cell in sorted(missing)))

# ----------------------------------------------------------------------------
# Bench builds
# ----------------------------------------------------------------------------

macro_models = [str(ROOT / macro["model"]) for macro in design["macros"] if macro.get("model")]
bench_files = [str(ROOT / name) for name in bench["files"]]
include_dirs = sorted({str((ROOT / name).parent) for name in design["files"]})
driver = [str(OWN / "probe.vlt"), str(OWN / "sim_main.cpp")]


def build(name, sources):
    directory = out / name
    directory.mkdir(exist_ok=True)
    binary = directory / "obj" / "bench"
    stamp = directory / "build.stamp"
    files = sources + macro_models + [str(cell_models), str(physical)] + bench_files + driver
    key = digest(files)
    if current(stamp, key, [binary]):
        return binary
    verilate = ["verilator", "--cc", "--exe", "--timing", "--trace-saif", "--trace-underscore", "--timescale", bench.get("timescale", "1ns/1ps"),
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                "--top-module", bench["top"], "--prefix", "Vbench", "-o", "bench",
                "--Mdir", directory / "obj", "--output-split", "20000", "--output-split-cfuncs", "2000"]
    verilate += [f"-I{path}" for path in include_dirs] + files
    if run(verilate, directory / "verilate.log"):
        fail(f"Verilator could not build the {name} bench, see {directory / 'verilate.log'}")
    if run(["make", "-C", directory / "obj", "-f", "Vbench.mk", "-j", str(THREADS),
            "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OPT_SLOW=-O0"], directory / "compile.log"):
        fail(f"the {name} bench does not compile, see {directory / 'compile.log'}")
    stamp.write_text(key)
    return binary


def simulate(binary, name, run_name, extra, outputs=()):
    tag = hashlib.sha256(repr(extra).encode()).hexdigest()[:12]
    log = out / name / f"{run_name}_{tag}.log"
    stamp = out / name / f"{run_name}_{tag}.stamp"
    key = digest([binary], extra)
    if not current(stamp, key, [log, *outputs]):
        code = run([binary, f"+test={run_name}", *extra, "+period_ns=1"], log, timeout=SIM_SECONDS)
        text = log.read_text()
        if code or "BENCH PASS" not in text or "BENCH FAIL" in text:
            fail(f"{name} run {run_name} did not pass, see {log}")
        stamp.write_text(key)
    return log.read_text()


# The reference run marks the windows: the idle test prints its own, and the
# workload window spans whole tile periods while samples still stream in.
rtl_sources = [str(ROOT / name) for name in design["files"]]
rtl_binary = build("rtl", rtl_sources)
with ThreadPoolExecutor(2) as pool:
    jobs = {run_name: pool.submit(simulate, rtl_binary, "rtl", run_name, ()) for run_name in ["idle", "workload"]}
    reference = {run_name: job.result() for run_name, job in jobs.items()}

figures = dict(re.findall(r"^FIGURE (idle_\w+_ns) (\d+)", reference["idle"], re.M))
if set(figures) != {"idle_start_ns", "idle_end_ns"}:
    fail("the idle run printed no idle window")
windows = {"idle": (int(figures["idle_start_ns"]) * 1000, int(figures["idle_end_ns"]) * 1000)}
tile_ends = [int(value) for value in re.findall(r"^IDLE_POWER tlast_ps (\d+)", reference["workload"], re.M)]
if len(tile_ends) < 4:
    fail(f"the workload run ended {len(tile_ends)} tiles, at least 4 are needed")
windows["workload"] = (tile_ends[1], tile_ends[-2])
if arguments.idle_run == "workload":
    windows["idle"] = windows["workload"]
for run_name, (start, end) in windows.items():
    print(f"window {run_name:<8} {start / 1000:10.1f} ns to {end / 1000:10.1f} ns, {(end - start) // 1000} cycles")

# Every level as its netlist, so one build gives all levels' activity
gate_sources = [paths["netlist"] for paths in levels.values()]
gate_binary = build("gates", gate_sources)

# The whole design under test is dumped, and --scope picks where power reads it
scope = f"{bench['top']}.dut"
gate = {}
with ThreadPoolExecutor(2) as pool:
    jobs = {}
    saif = {}
    for run_name, source_run in [("idle", arguments.idle_run), ("workload", "workload")]:
        start, end = windows[run_name]
        window = f"{source_run}_{start}_{end}_{scope}"
        saif[run_name] = out / "gates" / f"{hashlib.sha256(window.encode()).hexdigest()[:12]}.saif"
        extra = (f"+saif={saif[run_name]}", f"+saif_from_ps={start}", f"+saif_to_ps={end}", f"+saif_scope={scope}")
        if (source_run, extra) not in jobs:
            jobs[source_run, extra] = pool.submit(simulate, gate_binary, "gates", source_run, extra, [saif[run_name]])
        gate[run_name] = jobs[source_run, extra]
    gate = {run_name: job.result() for run_name, job in gate.items()}

# The netlists must run cycle for cycle as the RTL does, or the windows differ
marks = re.compile(r"^(FIGURE .*|IDLE_POWER tlast_ps .*|tile \d+ ends .*)$", re.M)
for run_name, source_run in [("idle", arguments.idle_run), ("workload", "workload")]:
    if marks.findall(gate[run_name]) != marks.findall(reference[source_run]):
        fail(f"the netlists' {source_run} run differs in timing from the RTL's")

# ----------------------------------------------------------------------------
# Power of each level
# ----------------------------------------------------------------------------

views = out / "views"
views.mkdir(exist_ok=True)
power_libraries = [str(library) for library in libraries]
for macro in MACROS:
    stripped = views / f"{macro}.lib"
    if run(["python3", ROOT / "flow" / "pambiche" / "strip_power.py", NLDM / f"{macro}.lib", stripped],
           views / f"{macro}.log"):
        fail(f"no copy of {macro}.lib without internal power")
    power_libraries.append(str(stripped))


def level_power(level):
    paths = levels[level]
    scopes = [f"{arguments.scope}/{instance}".rstrip("/") for instance in LEVELS[level]["instances"]]
    env = {"IDLE_POWER_LIBS": " ".join(power_libraries), "IDLE_POWER_LEVEL": LEVELS[level]["module"],
           "IDLE_POWER_ODB": paths["odb"] or "", "IDLE_POWER_NETLIST": paths["netlist"],
           "IDLE_POWER_SDC": paths["sdc"], "IDLE_POWER_SPEF": paths["spef"],
           "IDLE_POWER_SCOPES": " ".join(scopes), "FLOW_HOME": str(FLOW_HOME),
           "IDLE_POWER_SAIF_IDLE": str(saif["idle"]), "IDLE_POWER_SAIF_WORKLOAD": str(saif["workload"])}
    log = out / f"power_{level}.log"

    # OpenROAD reads a database, OpenSTA a netlist without LEF
    tool = "openroad" if paths["odb"] else "sta"
    if run([tool, "-exit", "-no_splash", "-threads", "1", OWN / "power.tcl"], log, env=env):
        fail(f"{level}: power run failed, see {log}")
    return log.read_text()


with ThreadPoolExecutor(THREADS) as pool:
    reports = dict(zip(LEVELS, pool.map(level_power, LEVELS)))

row = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)
results = []
for level in LEVELS:
    for block in re.findall(r"^IDLE_POWER begin (\S+) (\S+)\n(.*?)^IDLE_POWER end", reports[level], re.M | re.S):
        run_name, instance, text = block
        groups = {name: float(total) for name, _, _, _, total in row.findall(text)}
        if "Total" not in groups:
            fail(f"{level}: no power report for {instance} in the {run_name} run")
        cells = groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0)
        counts = {source: int(count) for source, count in re.findall(r"^\s*(\w+)\s+(\d+)\s*$", text, re.M)}
        if "unannotated" not in counts:
            fail(f"{level}: no activity annotation report for {instance}")
        unannotated = counts.pop("unannotated")
        annotated = sum(counts.values())
        pins = annotated + unannotated
        results.append({"level": level, "instance": instance, "run": run_name, "mw": cells * 1000,
                        "annotated": annotated / pins if pins else 0.0})

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

print()
print(f"{'instance':<26} {'run':<9} {'cells mW':>10} {'annotated':>10}")
for item in results:
    print(f"{item['instance']:<26} {item['run']:<9} {item['mw']:10.3f} {item['annotated']:10.1%}")
totals = {run_name: sum(item["mw"] for item in results if item["run"] == run_name) for run_name in windows}
ratio = totals["idle"] / totals["workload"] if totals["workload"] > 0 else float("inf")
print()
print(f"idle     {totals['idle']:10.3f} mW")
print(f"load     {totals['workload']:10.3f} mW")
print(f"ratio    {ratio:10.1%}  (limit {IDLE_LIMIT:.0%})")
(out / "result.json").write_text(json.dumps({"idle_mw": totals["idle"], "load_mw": totals["workload"],
                                             "ratio": ratio, "windows_ps": windows, "levels": results}, indent=1))

low = [item for item in results if item["annotated"] < ANNOTATION_MINIMUM]
for item in low:
    print(f"FAIL  idle_power: {item['instance']} {item['run']} has {item['annotated']:.1%} of its pins annotated")
if low:
    sys.exit(1)
if ratio > IDLE_LIMIT:
    fail(f"idle standard-cell power is {ratio:.1%} of full load, above {IDLE_LIMIT:.0%}")
print("PASS  idle_power")
