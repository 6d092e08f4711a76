#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat timing runs in both modes and corners
# ============================================================================
"""Time the whole converter flat, from every level's final netlist and SPEF.

    python3 scripts/flat_timing.py [--build DIR] [--out DIR] [--stepping A|B]

Runs scripts/flat_timing.tcl in sta for func and shift at the slow and fast
corners, side by side, and fails unless every run ends with FLAT PASS, every
driver of a loaded net is annotated and every figure line was read. A run
passes when its paths between registers and macros meet setup and hold;
paths from and to the top's ports are printed but judged by the top's
sign-off, whose port budgets count from the top's own registers.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RUNS = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]
TIMEOUT = 3600


def run(mode, corner, build, out, stepping):
    log = out / f"flat_{mode}_{corner}.log"
    env = dict(os.environ, PAMBICHE_ROOT=str(ROOT), FLAT_BUILD=str(build), MODE=mode, CORNER=corner,
               STEPPING=stepping)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    with log.open("w") as stream:
        try:
            code = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / "flat_timing.tcl")],
                                  stdout=stream, stderr=subprocess.STDOUT, env=env, timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return mode, corner, code, log


def judge(mode, corner, code, log):
    text = log.read_text(errors="replace")
    problems = []
    if code != 0:
        problems.append(f"sta exit {code}")
    verdict = re.findall(rf"^FLAT (PASS|FAIL) {mode} {corner}$", text, re.M)
    if verdict != ["PASS"]:
        problems.append(f"verdict {verdict or 'missing'}")
    figures = re.findall(rf"^FLAT {mode} {corner} (setup|hold) worst (\S+) ps total (\S+) ps$", text, re.M)
    if sorted(name for name, _, _ in figures) != ["hold", "setup"]:
        problems.append("setup or hold figure missing")
    inner = re.findall(rf"^FLAT {mode} {corner} (setup|hold) registers worst (\S+) ps total (\S+) ps$", text, re.M)
    if sorted(name for name, _, _ in inner) != ["hold", "setup"]:
        problems.append("register-to-register figure missing")
    unannotated = re.findall(rf"^FLAT annotation {mode} {corner} loaded (\d+) floating (\d+)$", text, re.M)
    if len(unannotated) != 1:
        problems.append("annotation count missing")
    elif int(unannotated[0][0]):
        problems.append(f"{unannotated[0][0]} unannotated drivers of loaded nets")
    for line in re.findall(r"^(?:FLAT ERROR|Error).*$", text, re.M):
        problems.append(line)
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--out", help="default build/flat_timing, build/flat_timing_b for stepping B")
    parser.add_argument("--stepping", choices=("A", "B"), default="A")
    args = parser.parse_args()
    out = Path(args.out or ROOT / "build" / ("flat_timing" if args.stepping == "A" else "flat_timing_b"))
    out.mkdir(parents=True, exist_ok=True)

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
        results = list(pool.map(lambda item: run(*item, Path(args.build), out, args.stepping), RUNS))
    for mode, corner, code, log in results:
        figures, problems = judge(mode, corner, code, log)
        for name, worst, total in figures:
            print(f"{mode:6s} {corner:5s} {name:5s} worst {float(worst):8.1f} ps  total {float(total):10.1f} ps")
        for line in re.findall(r"^FLAT \S+ \S+ \S+ (?:registers|ports|edge) .*$", log.read_text(errors="replace"), re.M):
            print("  " + line[5:])
        if problems:
            failed += 1
            print(f"FAIL {mode} {corner}: {'; '.join(problems)} (see {log})")
    print(f"flat timing, stepping {args.stepping}: {len(RUNS) - failed} of {len(RUNS)} runs pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
