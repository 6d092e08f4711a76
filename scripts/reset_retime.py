#!/usr/bin/env python3
# ============================================================================
# reset_retime.py : asynchronous reset assertion reaches no data input
# ============================================================================
"""Check that every register with an asynchronous reset feeds only its
synchroniser: the next asynchronous stage, or one register without
asynchronous reset, each by a plain wire. Any path through logic, or into a
second plain register, a latch, a memory or a cell, fails.

    python3 scripts/reset_retime.py [--root DIR]
"""

import argparse
import json
import os
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

ASYNC = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch", "$dlatchsr", "$sr"}
PLAIN = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
SINKS = {"$dlatch", "$mem", "$mem_v2", "$memwr", "$memwr_v2", "$memrd", "$memrd_v2", "$meminit", "$meminit_v2"}
OUTPUTS = {"Q", "Y", "RD_DATA", "DATA"}


def synthesise(root, work):
    design = json.loads((root / "design.json").read_text())
    files = [str(root / name) for name in design["files"]]
    files += [str(root / macro["model"]) for macro in design["macros"] if macro.get("model")]
    netlist = work / "reset.json"
    script = work / "reset.ys"
    # Kit cells that the RTL instantiates (the clock gates) come in as black boxes
    cells = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    kit = sorted(cells.glob("asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib"))
    if not kit:
        raise SystemExit(f"reset_retime: FAIL, no sequential Liberty in {cells}")
    script.write_text(
        f"read_liberty -lib {kit[0]}\n"
        f"read_slang --top {design['top']} " + " ".join(files) + "\n"
        "hierarchy -top " + design["top"] + "\n"
        "proc\n"
        "flatten\n"
        "opt_clean\n"
        f"write_json {netlist}\n"
    )
    result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True,
                            env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0 or not netlist.exists():
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit("reset_retime: FAIL, Yosys did not finish")
    return json.loads(netlist.read_text()), design["top"]


def check(netlist, top):
    module = netlist["modules"][top]
    cells = module["cells"]

    # Loads of every bit
    loads = defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        loads[bit].append((name, port))

    names = {}
    for net, info in module["netnames"].items():
        for bit in info["bits"]:
            if isinstance(bit, int) and (bit not in names or net.count(".") < names[bit].count(".")):
                names[bit] = net

    registers = [name for name, cell in cells.items() if cell["type"] in ASYNC]
    if not registers:
        raise SystemExit("reset_retime: FAIL, no register with asynchronous reset found")

    failures = []
    for register in sorted(registers):
        outputs = [bit for port, bits in cells[register]["connections"].items()
                   if port in OUTPUTS for bit in bits if isinstance(bit, int)]
        plain_loads = set()
        seen = set()
        frontier = [(bit, True) for bit in outputs]
        while frontier:
            bit, direct = frontier.pop()
            if (bit, direct) in seen:
                continue
            seen.add((bit, direct))
            for name, port in loads[bit]:
                kind = cells[name]["type"]
                where = f"{names.get(bit, bit)} -> {name}.{port} ({kind})"
                if kind in ASYNC:
                    if not (direct and port == "D"):
                        failures.append(f"{register}: {where}")
                elif kind in PLAIN:
                    if direct and port == "D":
                        plain_loads.add(name)
                    else:
                        failures.append(f"{register}: {where}")
                elif kind in SINKS or not kind.startswith("$"):
                    failures.append(f"{register}: {where}")
                else:
                    for out_port, bits in cells[name]["connections"].items():
                        if cells[name]["port_directions"].get(out_port) == "output":
                            frontier += [(b, False) for b in bits if isinstance(b, int)]
        if len(plain_loads) > 1:
            failures.append(f"{register}: feeds {len(plain_loads)} plain registers: " + ", ".join(sorted(plain_loads)[:5]))
        print(f"{register}: {len(plain_loads)} plain register load(s), {len(seen)} bits reached")

    return registers, sorted(set(failures))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parents[1])
    args = parser.parse_args()

    with tempfile.TemporaryDirectory(dir="/tmp") as folder:
        netlist, top = synthesise(args.root.resolve(), Path(folder))
    registers, failures = check(netlist, top)

    for line in failures[:40]:
        print(f"  {line}")
    if len(failures) > 40:
        print(f"  ... {len(failures) - 40} more")
    if failures:
        print(f"reset_retime: FAIL, {len(failures)} loads of {len(registers)} asynchronous registers")
        return 1
    print(f"reset_retime: PASS, {len(registers)} asynchronous registers feed only their synchronisers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
