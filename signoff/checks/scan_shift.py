#!/usr/bin/env python3
# Scan shift simulation through every chain of the final netlist
import math
import os
import re
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

CHECK = "scan_shift"
HERE = Path(__file__).resolve().parent
DATABASE = Path(os.environ.get("CHECK_DB") or "build/trap_engine/7_final.odb")
REPORTS = Path(os.environ.get("CHECK_REPORTS") or "build/checks")
THREADS = os.environ.get("CHECK_THREADS") or "4"
TIMEOUT = int(os.environ.get("CHECK_TIMEOUT") or "3600")
WORK = REPORTS / CHECK
CHAINS = 16
HALF_PERIOD_NS = 5

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
DECLARATION = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
REPEATER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|SDFL|DHL|DLL)")


def fail(message):
    cell_models.fail(CHECK, message)


def run(command, log, timeout):
    try:
        with open(log, "w") as channel:
            result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return Path(log).read_text()


class Netlist:
    """The instances and port nets of a flat structural netlist from write_verilog."""

    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.alias = {}
        self.ports = set()
        tokens = [token for token in TOKEN.findall(path.read_text()) if not token.startswith(("//", "/*"))]
        statement = []
        modules = 0
        for token in tokens:
            if token == "endmodule" and not statement:
                continue
            statement.append(token)
            if token == ";":
                if statement[0] == "module":
                    modules += 1
                self.parse(statement)
                statement = []
        if statement:
            fail(f"{path} ends inside a statement: {' '.join(statement[:8])}")
        if modules != 1:
            fail(f"{path} holds {modules} modules, one flat module expected")

    def net(self, tokens):
        """One net reference (name or name[bit]) from a token list, or None for a constant or nothing."""
        if not tokens or re.match(r"^\d+'", tokens[0]):
            return None
        if len(tokens) == 1:
            return self.resolve(tokens[0].rstrip())
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]" and tokens[2].isdigit():
            return self.resolve(f"{tokens[0]}[{tokens[2]}]")
        if tokens[0] == "{" and tokens[-1] == "}":
            return None
        raise ValueError(" ".join(tokens))

    def resolve(self, name):
        name = name[1:] if name.startswith("\\") else name
        while name in self.alias:
            name = self.alias[name]
        return name

    def parse(self, statement):
        head = statement[0]
        try:
            if head == "module":
                return
            if head in DECLARATION:
                if head in ("input", "output", "inout"):
                    names = [token for token in statement[1:] if token not in (",", ";")]
                    if names and names[0] == "[":
                        low, high = sorted((int(statement[2]), int(statement[4])))
                        for name in names[names.index("]") + 1:]:
                            self.ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                    else:
                        self.ports.update(names)
                return
            if head == "assign":
                if "{" in statement:
                    raise ValueError("concatenation in an assign")
                equals = statement.index("=")
                target = self.net(statement[1:equals])
                source = self.net(statement[equals + 1:-1])
                if target is not None and source is not None and target != source:
                    self.alias[target] = source
                return
            if re.match(r"^[A-Za-z_\\]", head) and statement[2] == "(" and statement[-2] == ")":
                instance = statement[1][1:].rstrip() if statement[1].startswith("\\") else statement[1]
                pins = {}
                body = statement[3:-2]
                position = 0
                while position < len(body):
                    if body[position] == ",":
                        position += 1
                        continue
                    if body[position] != "." or body[position + 2] != "(":
                        raise ValueError(" ".join(body[position:position + 6]))
                    pin = body[position + 1]
                    depth = 0
                    end = position + 2
                    while True:
                        depth += {"(": 1, ")": -1}.get(body[end], 0)
                        if depth == 0:
                            break
                        end += 1
                    pins[pin] = self.net(body[position + 3:end])
                    position = end + 1
                self.cells[instance] = head
                self.pins[instance] = pins
                return
        except (ValueError, IndexError) as error:
            fail(f"unparsed netlist statement near '{' '.join(statement[:8])}' ({error})")
        fail(f"unparsed netlist statement '{' '.join(statement[:8])}'")

    def index(self):
        # assigns may come after the instances that use their nets
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                if net is not None:
                    pins[pin] = self.resolve(net)
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                if net is not None and pin in ("SI", "A"):
                    self.loads.setdefault(net, []).append((instance, pin))
        self.outputs = {self.resolve(port): port for port in self.ports if port.startswith("scan_out[")}

    def next_stops(self, net):
        """Scan inputs and scan_out ports reached from a net through repeaters, with the inversions passed."""
        flops, ports = [], []
        queue, seen = [(net, 0)], set()
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs:
                ports.append((self.outputs[current], inversions))
            for instance, pin in self.loads.get(current, []):
                cell = self.cells[instance]
                if pin == "SI" and SCAN_FLOP.match(cell):
                    flops.append((instance, inversions))
                elif pin == "A" and REPEATER.match(cell) and self.pins[instance].get("Y"):
                    queue.append((self.pins[instance]["Y"], inversions))
                elif pin == "A" and INVERTER.match(cell) and self.pins[instance].get("Y"):
                    queue.append((self.pins[instance]["Y"], inversions + 1))
        return flops, ports

    def trace(self, chain, limit):
        """Length and inverter count of one chain, or the reason that it is broken."""
        start = f"scan_in[{chain}]"
        if start not in self.ports:
            return None, f"no port {start}"
        net, length, inverters, visited = self.resolve(start), 0, 0, []
        while True:
            flops, ports = self.next_stops(net)
            if len(flops) == 1 and not ports:
                instance, inversions = flops[0]
                length += 1
                inverters += inversions
                visited.append(instance)
                net = self.pins[instance].get("QN")
                if net is None or length > limit:
                    return visited, f"breaks at {instance}"
                continue
            if not flops and len(ports) == 1:
                if ports[0][0] != f"scan_out[{chain}]":
                    return visited, f"ends at {ports[0][0]} after {length} flops"
                return visited, (length, inverters + ports[0][1])
            return visited, f"breaks after {length} flops: {len(flops)} scan inputs and {len(ports)} ports follow"


def stimulus(chain, cycles):
    """0011 repeated, with a marker (11101) at a place of its own in each chain."""
    bits = [1 if cycle % 4 >= 2 else 0 for cycle in range(cycles)]
    start = 16 + 3 * chain
    bits[start:start + 5] = [1, 1, 1, 0, 1]
    return bits


TESTBENCH = """\
// generated by signoff/checks/scan_shift.py
`timescale 1ns/1ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg [15:0] scan_in = 16'b0;
  wire [15:0] scan_out;
  reg [15:0] stimulus [0:{last}];
  integer cycle;

  trap_engine dut (
    .clk(clk), .rst_n(1'b0), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .in_data(64'b0), .in_valid(1'b0), .in_first(1'b0), .in_last(1'b0), .out_ready(1'b0),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr(8'b0), .reg_wdata(32'b0),
    .in_ready(), .out_data(), .out_valid(), .out_first(), .out_last(), .reg_ack(), .reg_rdata()
  );

  initial begin
    $readmemb("{memory}", stimulus);
    for (cycle = 0; cycle <= {last}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #{half} clk = 1'b1;
      #{half} clk = 1'b0;
      $display("shift %0d %b", cycle + 1, scan_out);
    end
    $display("shift done");
    $finish;
  end
endmodule
"""


def main():
    if not DATABASE.is_file():
        fail(f"missing input {DATABASE}")
    WORK.mkdir(parents=True, exist_ok=True)
    netlist_file = WORK / "trap_engine.v"
    if netlist_file.exists():
        netlist_file.unlink()

    # netlist of the database
    environment = dict(os.environ, CHECK_DB=str(DATABASE), CHECK_NETLIST_OUT=str(netlist_file))
    try:
        with open(WORK / "write_netlist.log", "w") as channel:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", THREADS,
                                     str(HERE / "write_netlist.tcl")], stdout=channel, stderr=subprocess.STDOUT,
                                    env=environment, timeout=TIMEOUT)
    except FileNotFoundError:
        fail("openroad is not installed")
    except subprocess.TimeoutExpired:
        fail(f"openroad ran past {TIMEOUT} s")
    if result.returncode != 0 or not netlist_file.is_file():
        fail(f"openroad could not write the netlist, see {WORK / 'write_netlist.log'}")

    # chains traced in the netlist
    netlist = Netlist(netlist_file)
    netlist.index()
    scan_flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    plain_flops = [name for name, cell in netlist.cells.items() if PLAIN_FLOP.match(cell)]
    if not scan_flops:
        fail(f"{netlist_file} has no scan flops")
    traces = {}
    on_chains = set()
    for chain in range(CHAINS):
        visited, outcome = netlist.trace(chain, len(scan_flops))
        traces[chain] = outcome
        on_chains.update(visited or [])

    # shift simulation
    traced_lengths = [outcome[0] for outcome in traces.values() if isinstance(outcome, tuple)]
    cycles = max(traced_lengths + [math.ceil(len(scan_flops) / CHAINS)]) + 96
    patterns = [stimulus(chain, cycles) for chain in range(CHAINS)]
    memory = WORK / "stimulus.mem"
    memory.write_text("".join("".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n"
                              for cycle in range(cycles)))
    testbench = WORK / "scan_shift_tb.v"
    testbench.write_text(TESTBENCH.format(last=cycles - 1, memory=memory.resolve(), half=HALF_PERIOD_NS))
    models = cell_models.prepare(CHECK, WORK / "cells")
    binary = WORK / "scan_shift.vvp"
    log = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(binary), str(testbench), str(netlist_file)]
              + [str(model) for model in models], WORK / "compile.log", TIMEOUT)
    problems = cell_models.compiler_problems(log)
    if problems:
        fail(f"iverilog: {problems[0]}")
    output = run(["vvp", "-n", str(binary)], WORK / "simulation.log", TIMEOUT)

    observed = {}
    finished = False
    for line in output.splitlines():
        match = re.match(r"^shift (\d+) ([01xz]{16})$", line)
        if match:
            observed[int(match.group(1))] = match.group(2)[::-1]
        elif line == "shift done":
            finished = True
        elif not re.match(r"^\S+:\d+: \$finish called at \d+ \(\d+[munpf]?s\)$", line):
            fail(f"unparsed simulation line '{line}'")
    if not finished or sorted(observed) != list(range(1, cycles + 1)):
        fail(f"the simulation stopped early, see {WORK / 'simulation.log'}")

    # The bit presented before edge n reaches scan_out after edge n + L - 1 for a chain of L flops,
    # and each scan flop inverts, as does each inverter on the way.
    rows = []
    failures = []
    for chain in range(CHAINS):
        outputs = [observed[edge][chain] for edge in range(1, cycles + 1)]
        known = [edge for edge, value in enumerate(outputs, start=1) if value in "01"]
        measured = known[0] if known else None
        outcome = traces[chain]
        if not isinstance(outcome, tuple):
            rows.append((chain, "-", "-", measured or "-", "-", f"broken: {outcome}"))
            failures.append(f"chain {chain} {outcome}")
            continue
        length, inverters = outcome
        polarity = (length + inverters) % 2
        expected = ["x"] * (length - 1) + [str(bit ^ polarity) for bit in patterns[chain][:cycles - length + 1]]
        mismatches = [edge for edge in range(1, cycles + 1) if outputs[edge - 1] != expected[edge - 1]]
        if measured != length:
            result = f"pattern after {measured} shifts, traced {length}"
            failures.append(f"chain {chain}: {result}")
        elif mismatches:
            result = f"{len(mismatches)} wrong bits, first after shift {mismatches[0]}"
            failures.append(f"chain {chain}: {result}")
        else:
            result = "ok"
        rows.append((chain, length, inverters, measured or "-", "inverted" if polarity else "true", result))

    lengths = [row[1] for row in rows if isinstance(row[1], int)]
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths range from {min(lengths)} to {max(lengths)}")
    missing = len(scan_flops) - len(on_chains & set(scan_flops))
    if missing:
        failures.append(f"{missing} of {len(scan_flops)} scan flops are on no chain")
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops have no scan input, e.g. {plain_flops[0]}")

    lines = [f"scan_shift on {DATABASE}",
             f"netlist {netlist_file}, {len(netlist.cells)} instances, {len(scan_flops)} scan flops, "
             f"{len(plain_flops)} other flops",
             f"{cycles} shift cycles of {2 * HALF_PERIOD_NS} ns with scan_en 1, pattern 0011 repeated with "
             "a marker 11101 at cycle 16 + 3 x chain, every flop at X to start",
             "",
             f"{'chain':>5} {'traced':>7} {'inverters':>9} {'measured':>8} {'scan_out':>9}  result"]
    lines += [f"{chain:>5} {length:>7} {inverters:>9} {measured:>8} {polarity:>9}  {result}"
              for chain, length, inverters, measured, polarity, result in rows]
    lines.append("")
    lines += [f"FAIL {CHECK}: {failure}" for failure in failures]
    if not failures:
        lines.append(f"PASS {CHECK}: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, "
                     f"{len(on_chains)} flops, every pattern bit at scan_out after exactly the chain's length")
    REPORTS.mkdir(parents=True, exist_ok=True)
    (REPORTS / f"{CHECK}.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
