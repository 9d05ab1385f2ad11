#!/usr/bin/env python3
# Four-state simulation of the synthesized and final netlists: no control output unknown after reset
import os
import re
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

CHECK = "xprop"
NETLISTS = {
    "synthesized": Path(os.environ.get("CHECK_SYNTH_NETLIST") or "build/trap_engine/1_synth.v"),
    "final": Path(os.environ.get("CHECK_NETLIST") or "build/trap_engine/7_final.v"),
}
TESTBENCH = Path(os.environ.get("CHECK_XPROP_TB") or "tests/xprop_tb.sv")
REPORTS = Path(os.environ.get("CHECK_REPORTS") or "build/checks")
TIMEOUT = int(os.environ.get("CHECK_TIMEOUT") or "1800")
WORK = REPORTS / CHECK

KNOWN_LINES = (
    re.compile(r"^xprop: rst_n sampled low at edges 1 to \d+, outputs checked from edge \d+$"),
    re.compile(r"^xprop: unknown \w+=[xz] at edge \d+$"),
    re.compile(r"^xprop: (write|read) [0-9a-f]{2} acknowledged at edge \d+, reg_rdata [0-9a-fxzXZ]{8}$"),
    re.compile(r"^xprop: input beat taken at edge \d+$"),
    re.compile(r"^xprop: \d+ edges checked, \d+ unknown values$"),
    re.compile(r"^XPROP (PASS|FAIL .+)$"),
    re.compile(r"^\S+:\d+: \$finish called at \d+ \(\d+[munpf]?s\)$"),
)


def fail(message):
    cell_models.fail(CHECK, message)


def run(command, log):
    try:
        with open(log, "w") as channel:
            result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {TIMEOUT} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return Path(log).read_text()


def simulate(kind, netlist, models):
    """The run's own lines, its verdict and its figures."""
    binary = WORK / f"{kind}.vvp"
    log = run(["iverilog", "-g2012", "-s", "xprop_tb", "-o", str(binary), str(TESTBENCH), str(netlist)]
              + [str(model) for model in models], WORK / f"{kind}_compile.log")
    problems = cell_models.compiler_problems(log)
    if problems:
        fail(f"iverilog on the {kind} netlist: {problems[0]}")
    output = run(["vvp", "-n", str(binary)], WORK / f"{kind}_simulation.log")

    lines = output.splitlines()
    for line in lines:
        if not any(pattern.match(line) for pattern in KNOWN_LINES):
            fail(f"unparsed line in the {kind} run: '{line}'")
    verdicts = [line for line in lines if line.startswith("XPROP ")]
    summary = [line for line in lines if re.match(r"^xprop: \d+ edges checked", line)]
    if len(verdicts) != 1 or len(summary) != 1:
        fail(f"the {kind} run ended without its summary, see {WORK / (kind + '_simulation.log')}")
    return [line for line in lines if not line.startswith(("XPROP", "xprop: rst_n"))
            and "$finish" not in line], verdicts[0]


def main():
    for path in [TESTBENCH, *NETLISTS.values()]:
        if not path.is_file():
            fail(f"missing input {path}")
    WORK.mkdir(parents=True, exist_ok=True)
    models = cell_models.prepare(CHECK, WORK / "cells")

    lines = [f"xprop on {', '.join(f'{kind} {path}' for kind, path in NETLISTS.items())}",
             "Icarus, every flop, latch and bank word at X to start, rst_n low for 16 edges, inputs at 0 "
             "(scan_en 0), then a write, a read of ID and one input beat to edge 400",
             "in_ready, out_valid, out_first, out_last and reg_ack are checked at every edge from m+2 on"]
    failures = []
    for kind, netlist in NETLISTS.items():
        events, verdict = simulate(kind, netlist, models)
        lines.append("")
        lines.append(f"{kind} netlist:")
        lines += [f"  {event}" for event in events]
        lines.append(f"  {verdict}")
        if verdict != "XPROP PASS":
            failures.append(f"{kind} netlist: {verdict[len('XPROP FAIL '):]}")

    lines.append("")
    lines += [f"FAIL {CHECK}: {failure}" for failure in failures]
    if not failures:
        lines.append(f"PASS {CHECK}: no control output unknown from edge m+2 on, on both netlists")
    REPORTS.mkdir(parents=True, exist_ok=True)
    (REPORTS / f"{CHECK}.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
