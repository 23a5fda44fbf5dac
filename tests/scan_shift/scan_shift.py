#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

PATTERN_BITS = 128
SHIFT_CLOCKS = ("clk", "hclk")
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "hresetn")


def say(text):
    print(f"scan_shift: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


# Chain list of the layout flow
# Header "chain C LENGTH scan_in[C] scan_out[C]", then one flop name a line.

def read_chains(path):
    if not os.path.isfile(path):
        fail(f"no chain list {path}")
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.match(r"chain (\d+) (\d+) (\S+) (\S+)$", line.strip())
            if match:
                current = int(match.group(1))
                chains[current] = {"length": int(match.group(2)), "input": match.group(3),
                                   "output": match.group(4), "flops": []}
            elif line.startswith("  ") and current is not None:
                chains[current]["flops"].append(line.strip().replace("\\", ""))
            else:
                fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
    if not chains:
        fail(f"no chains in {path}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {index} announces {chain['length']} flops and lists {len(chain['flops'])}")
    return chains


# Trace of a chain through the netlist
# Walk back from scan_out through buffers, inverters, scan flops (in at SI, out at QN) and partition
# chains to scan_in, counting inversions.

class Tracer:
    def __init__(self, module, directions, partitions):
        self.module = module
        self.directions = directions
        self.partitions = partitions
        self.aliases = {}
        for left, right in module.assigns:
            self.aliases[left] = right
        self.drivers = {}
        self.shorted = set()
        self.instances = {name: (cell, connections) for cell, name, connections in module.instances}
        for cell, name, connections in module.instances:
            pins = self.pin_directions(cell)
            for pin, nets in connections.items():
                direction = pins.get(pin)
                if direction is None:
                    match = re.match(r"(\w+)\[(\d+)\]$", pin)
                    if match and cell in partitions:
                        direction = partitions[cell]["module"].directions.get(match.group(1))
                if direction == "output":
                    for offset, bit in enumerate(self.pin_bits(cell, pin, len(nets))):
                        if nets[offset] in self.drivers:
                            self.shorted.add(nets[offset])
                        self.drivers[nets[offset]] = (cell, name, bit)

    def pin_directions(self, cell):
        if cell in self.partitions:
            return self.partitions[cell]["module"].directions
        return self.directions.get(cell, {})

    def pin_bits(self, cell, pin, count):
        if cell in self.partitions:
            width = self.partitions[cell]["module"].widths.get(pin)
            if width:
                return netlist.bits(pin, width)
        if count == 1:
            return [pin]
        return [f"{pin}[{i}]" for i in range(count - 1, -1, -1)]

    def input_of(self, name, pin):
        if name not in self.instances:
            raise LookupError(f"no instance {name}")
        cell, connections = self.instances[name]
        if pin in connections:
            return connections[pin][0]
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        if match and match.group(1) in connections and cell in self.partitions:
            nets = connections[match.group(1)]
            width = self.partitions[cell]["module"].widths[match.group(1)]
            return nets[netlist.bits(match.group(1), width).index(pin)]
        raise LookupError(f"{name} has no connection on {pin}")

    def trace(self, scan_in, scan_out):
        net = scan_out
        flops = []
        inversions = 0
        cells = []
        for _ in range(10_000_000):
            while net in self.aliases:
                net = self.aliases[net]
            if net == scan_in:
                flops.reverse()
                return flops, inversions, cells
            if net not in self.drivers:
                raise LookupError(f"net {net} has no driver, where the chain should continue to {scan_in}")
            if net in self.shorted:
                raise LookupError(f"net {net} on the chain has more than one driver")
            cell, name, pin = self.drivers[net]
            if cell.startswith("SDFH") and pin == "QN":
                flops.append(name)
                inversions += 1
                net = self.input_of(name, "SI")
            elif cell in self.partitions:
                match = re.match(r"scan_out\[(\d+)\]$", pin)
                if not match:
                    raise LookupError(f"the chain leaves partition {name} at {pin}")
                inner = self.partitions[cell]["chains"][int(match.group(1))]
                flops += [f"{name}/{flop}" for flop in reversed(inner["flops"])]
                inversions += inner["inversions"]
                cells.append(f"{name} chain {match.group(1)}")
                net = self.input_of(name, f"scan_in[{match.group(1)}]")
            elif re.match(r"(BUF|HB)", cell):
                cells.append(cell)
                net = self.input_of(name, "A")
            elif cell.startswith("INV"):
                cells.append(cell)
                inversions += 1
                net = self.input_of(name, "A")
            else:
                raise LookupError(f"the chain passes through {cell} {name} at {pin}")
        raise LookupError("the chain does not end")


def trace_level(module, directions, partitions, chains, label):
    tracer = Tracer(module, directions, partitions)
    traced = {}
    for index in sorted(chains):
        chain = chains[index]
        try:
            flops, inversions, cells = tracer.trace(chain["input"], chain["output"])
        except LookupError as error:
            fail(f"{label} chain {index}: {error}")
        if chain["flops"] is not None and flops != chain["flops"]:
            for position, (found, listed) in enumerate(zip(flops + [None] * len(chain["flops"]),
                                                           chain["flops"])):
                if found != listed:
                    fail(f"{label} chain {index}: flop {position} is {found} in the netlist and "
                         f"{listed} in the chain list ({len(flops)} against {len(chain['flops'])} flops)")
            fail(f"{label} chain {index}: {len(flops)} flops in the netlist, {len(chain['flops'])} listed")
        buffers = sum(1 for cell in cells if not cell.startswith("INV") and " chain " not in cell)
        inverters = sum(1 for cell in cells if cell.startswith("INV"))
        traced[index] = {"flops": flops, "inversions": inversions, "input": chain["input"],
                         "output": chain["output"]}
        say(f"{label} chain {index}: {len(flops)} flops, {inversions} inversions, "
            f"{buffers} buffers and {inverters} inverters on the path")
    return traced


# Testbench
# Every chain shifts its own pattern at once, so a short between chains shows as well as a break.
# Functional inputs take new random values every cycle, which the shift must ignore.

def chain_pattern(index):
    generator = random.Random(7919 * (index + 1))
    walking_one = [0] * 8 + [1] + [0] * 23
    walking_zero = [1] * 8 + [0] + [1] * 23
    word = [generator.randint(0, 1) for _ in range(PATTERN_BITS - 64)]
    return walking_one + walking_zero + word


def write_testbench(path, module, chains, scan_width):
    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + PATTERN_BITS + 8
    indices = sorted(chains)
    lines = ["// Scan shift testbench, written by tests/scan_shift/scan_shift.py", "",
             "module scan_shift_tb;", ""]
    lines.append(f"    localparam int CHAINS = {len(indices)};")
    lines.append(f"    localparam int CYCLES = {cycles};")
    lines.append(f"    localparam int PATTERN = {PATTERN_BITS};")
    lines.append(f"    localparam int INDEX [CHAINS] = '{{{', '.join(str(i) for i in indices)}}};")
    lines.append(f"    localparam int LENGTH [CHAINS] = '{{{', '.join(str(chains[i]['length']) for i in indices)}}};")
    lines.append(f"    localparam bit INVERT [CHAINS] = '{{{', '.join(str(chains[i]['inversions'] % 2) for i in indices)}}};")
    patterns = ", ".join(f"{PATTERN_BITS}'b{''.join(str(b) for b in reversed(chain_pattern(i)))}" for i in indices)
    lines.append(f"    localparam bit [PATTERN-1:0] BITS [CHAINS] = '{{{patterns}}};")
    lines.append("")

    # Ports
    lines.append("    logic shift_clock = 1'b0;")
    connections = []
    randomized = []
    for port in module.ports:
        width = module.widths.get(port)
        size = 1 if width is None else abs(width[0] - width[1]) + 1
        declaration = "logic" if width is None else f"logic [{width[0]}:{width[1]}]"
        direction = module.directions.get(port)
        if port in SHIFT_CLOCKS:
            connections.append(f".{port}(shift_clock)")
        elif port in HELD_HIGH:
            connections.append(f".{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            lines.append(f"    {declaration} {port};")
            connections.append(f".{port}({port})")
            words = ", ".join(["$urandom"] * ((size + 31) // 32))
            randomized.append(f"{port} = {size}'({{{words}}});")
        else:
            lines.append(f"    {declaration} {port};")
            connections.append(f".{port}({port})")
    lines.append(f"    logic [{scan_width - 1}:0] scan_in;")
    lines.append(f"    logic [{scan_width - 1}:0] scan_out;")
    lines.append("    bit observed [CHAINS][CYCLES];")
    lines.append("    int errors;")
    lines.append("")
    lines.append(f"    {module.name} dut (")
    lines.append(",\n".join(f"        {c}" for c in connections))
    lines.append("    );")
    lines.append("")

    # Shift
    lines.append("    initial begin")
    lines.append("        scan_in = '0;")
    lines.append(f"        $display(\"scan_shift_tb: shifting %0d cycles through %0d chains\", CYCLES, CHAINS);")
    lines.append("        for (int n = 0; n < CYCLES; n++) begin")
    lines.append("            for (int c = 0; c < CHAINS; c++) begin")
    lines.append("                scan_in[INDEX[c]] = n < PATTERN ? BITS[c][n] : 1'b0;")
    lines.append("            end")
    for line in randomized:
        lines.append(f"            {line}")
    lines.append("            #4;")
    lines.append("            for (int c = 0; c < CHAINS; c++) begin")
    lines.append("                observed[c][n] = scan_out[INDEX[c]];")
    lines.append("            end")
    lines.append("            #1 shift_clock = 1'b1;")
    lines.append("            #5 shift_clock = 1'b0;")
    lines.append("            if (n % 1000 == 999) $display(\"scan_shift_tb: %0d cycles shifted\", n + 1);")
    lines.append("        end")
    lines.append("")

    # Compare, and find the delay that the pattern came out at
    lines.append("        errors = 0;")
    lines.append("        for (int c = 0; c < CHAINS; c++) begin")
    lines.append("            int mismatches;")
    lines.append("            int seen;")
    lines.append("            int seen_invert;")
    lines.append("            mismatches = 0;")
    lines.append("            for (int i = 0; i < PATTERN; i++) begin")
    lines.append("                if (observed[c][LENGTH[c] + i] != (BITS[c][i] ^ INVERT[c])) mismatches++;")
    lines.append("            end")
    lines.append("            seen = -1;")
    lines.append("            seen_invert = 0;")
    lines.append("            for (int d = 0; d + PATTERN <= CYCLES && seen < 0; d++) begin")
    lines.append("                for (int p = 0; p < 2 && seen < 0; p++) begin")
    lines.append("                    bit same;")
    lines.append("                    same = 1'b1;")
    lines.append("                    for (int i = 0; i < PATTERN && same; i++) begin")
    lines.append("                        if (observed[c][d + i] != (BITS[c][i] ^ p[0])) same = 1'b0;")
    lines.append("                    end")
    lines.append("                    if (same) begin")
    lines.append("                        seen = d;")
    lines.append("                        seen_invert = p;")
    lines.append("                    end")
    lines.append("                end")
    lines.append("            end")
    lines.append("            if (mismatches != 0) errors++;")
    lines.append("            $display(\"scan_shift_tb: chain %0d length %0d invert %0d mismatches %0d seen %0d seen_invert %0d\",")
    lines.append("                     INDEX[c], LENGTH[c], INVERT[c], mismatches, seen, seen_invert);")
    lines.append("        end")
    lines.append("        $display(\"scan_shift_tb: done, %0d chains failed\", errors);")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles


def read_netlist(path):
    try:
        return netlist.read(path)
    except (ValueError, IndexError) as error:
        fail(f"{path}: {error or 'unexpected end'}")


def run(command, log_path, timeout, label):
    say(f"{label}: {' '.join(command[:3])} ... (log {log_path})")
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{label} ran past {timeout} s")
    elapsed = time.monotonic() - start
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{label} exited with {result.returncode}")
    return elapsed


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the layout flow")
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--model", action="append", default=[], help="macro models")
    parser.add_argument("--partition", action="append", default=[],
                        help="NAME=NETLIST,CHAINS of a partition whose chains pass through")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.cells] + arguments.model:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    os.makedirs(arguments.build, exist_ok=True)
    directions = netlist.cell_directions(arguments.cells)

    # Partitions and their own chains
    partitions = {}
    sources = []
    for item in arguments.partition:
        name, _, files = item.partition("=")
        partition_netlist, _, partition_chains = files.partition(",")
        for path in (partition_netlist, partition_chains):
            if not os.path.isfile(path):
                fail(f"no file {path}")
        say(f"reading partition {name} from {partition_netlist}")
        modules = read_netlist(partition_netlist)
        if name not in modules:
            fail(f"{partition_netlist} holds no module {name}")
        chains = read_chains(partition_chains)
        traced = trace_level(modules[name], directions, {}, chains, name)
        partitions[name] = {"module": modules[name], "chains": traced}
        sources.append(partition_netlist)

    # Chains of this level
    say(f"reading {arguments.netlist}")
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        fail(f"{arguments.netlist} holds no module {arguments.top}")
    module = modules[arguments.top]
    chains = read_chains(arguments.chains)
    if "scan_in" not in module.directions:
        fail(f"{arguments.top} has no scan_in port")
    scan_width = len(netlist.bits("scan_in", module.widths.get("scan_in")))

    # Chains that only pass through a partition are traced too
    for index in range(scan_width):
        if index not in chains:
            chains[index] = {"length": None, "input": f"scan_in[{index}]", "output": f"scan_out[{index}]",
                             "flops": None}
    traced = trace_level(module, directions, partitions, chains, arguments.top)
    for index, chain in traced.items():
        chain["length"] = len(chain["flops"])
        if chains[index]["length"] is not None and chains[index]["length"] != chain["length"]:
            fail(f"chain {index} has {chain['length']} flops and the list gives {chains[index]['length']}")
        if chain["length"] == 0:
            fail(f"chain {index} holds no flop")

    # Build
    testbench = os.path.join(arguments.build, "scan_shift_tb.sv")
    cycles = write_testbench(testbench, module, traced, scan_width)
    # Start the build from an empty folder
    # A build folder left from an earlier run once sent the hierarchical build into nested makes without end,
    # which filled the memory, so the objects are always built afresh.
    objects = os.path.join(arguments.build, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads),
               "--top-module", "scan_shift_tb", "--Mdir", objects, "-o", "scan_shift",
               "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-CFLAGS", "-O0", "--output-split", "20000",
               arguments.cells] + arguments.model + sources + [arguments.netlist, testbench]

    # Build each partition once, as a block of its own, or its instances are flattened one by one
    if partitions:
        config = os.path.join(arguments.build, "blocks.vlt")
        with open(config, "w") as handle:
            handle.write("`verilator_config\n")
            for name in partitions:
                handle.write(f'hier_block -module "{name}"\n')
        # The hierarchical build's make enters the block's folder from two recipes, and with two build jobs
        # both may compile it at once: in one call the compiler then crashed on a precompiled header that the
        # other rewrote, and in the next the link missed the block's half-written archive. So the build runs
        # one job at a time; Verilation keeps its threads.
        command[1:1] = ["--hierarchical", "--build-jobs", "1"]
        command.append(config)
    build_time = run(command, os.path.join(arguments.build, "build.log"), arguments.timeout, "build")
    say(f"built in {build_time:.0f} s")

    # Shift
    log_path = os.path.join(arguments.build, "shift.log")
    shift_time = run([os.path.join(objects, "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+5"],
                     log_path, arguments.timeout, "shift")

    # Results, one line a chain
    results = {}
    done = None
    with open(log_path) as log:
        for line in log:
            if "cycles shifted" in line or "shifting" in line:
                print(line.rstrip())
                continue
            match = re.match(r"scan_shift_tb: chain (\d+) length (\d+) invert (\d) mismatches (\d+) "
                             r"seen (-?\d+) seen_invert (\d)", line.strip())
            if match:
                results[int(match.group(1))] = [int(g) for g in match.groups()[1:]]
                continue
            match = re.match(r"scan_shift_tb: done, (\d+) chains failed", line.strip())
            if match:
                done = int(match.group(1))
    if done is None:
        fail("the testbench did not finish")
    missing = sorted(set(traced) - set(results))
    if missing:
        fail(f"no result for chains {missing}")

    print(f"{'chain':>6} {'flops':>6} {'out':>9} {'seen at':>8} {'seen':>9}  result")
    failed = 0
    for index in sorted(results):
        length, invert, mismatches, seen, seen_invert = results[index]
        polarity = "inverted" if invert else "true"
        seen_polarity = "inverted" if seen_invert else "true"
        seen_text = str(seen) if seen >= 0 else "never"
        status = "pass" if mismatches == 0 and seen == length and seen_invert == invert else "FAIL"
        failed += status != "pass"
        print(f"{index:>6} {length:>6} {polarity:>9} {seen_text:>8} {seen_polarity if seen >= 0 else '-':>9}  {status}")
    if failed or done:
        fail(f"{failed} of {len(results)} chains did not shift their pattern out intact")
    lengths = sorted(set(chain["length"] for chain in traced.values()))
    say(f"PASS, {len(results)} chains of {', '.join(str(n) for n in lengths)} flops, {cycles} shift cycles "
        f"simulated in {shift_time:.1f} s after a build of {build_time:.0f} s")


if __name__ == "__main__":
    main()
