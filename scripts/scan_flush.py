#!/usr/bin/env python3
# ============================================================================
# scan_flush.py    Gate-level flush of every scan chain
# ============================================================================

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_DIR = os.path.join(PDK, "sg13g2_stdcell", "verilog")
SRAM_DIR = os.path.join(PDK, "sg13g2_sram", "verilog")
CELL_MODELS = [os.path.join(CELL_DIR, "sg13g2_stdcell.v"), os.path.join(CELL_DIR, "sg13g2_udp.v")]
SRAM_CORE = os.path.join(SRAM_DIR, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# Chain groups: clock port, first chain, number of chains, module of the flops
PLANS = {
    "bdm_part": [("clk",      0,  8, "bdm_part")],
    "bdm_top":  [("clk",      0, 32, "bdm_part"),
                 ("clk",     32,  8, "bdm_top"),
                 ("ring_clk", 40, 1, "bdm_top")],
}
PARTITION_CHAINS = 8
PERIOD = 40

# Verilator has two states only. Each flush is run from three power-up
# states, and an output that depends on any register or macro that the flush
# did not load differs from the pattern in at least one of them.
POWER_UP = [("zeros",  ["+verilator+rand+reset+0"]),
            ("ones",   ["+verilator+rand+reset+1"]),
            ("random", ["+verilator+rand+reset+2", "+verilator+seed+7"])]


class FlushError(Exception):
    pass


# ============================================================================
# Netlist reader
# ============================================================================

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[bBhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<other>.)
""", re.S | re.X)


def constant_bits(token):
    size, _, value = token.partition("'")
    digits = value[1:].replace("_", "").lower()
    if value[0] in "hH":
        digits = "".join(format(int(digit, 16), "04b") for digit in digits)
    size = int(size) if size else len(digits)
    return ["1'b" + bit for bit in ("0" * size + digits)[-size:]]


class Module:
    def __init__(self, name):
        self.name = name
        self.order = []
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


class Reader:
    """Structural Verilog, or only the port declarations of cell models."""

    def __init__(self, text, ports_only):
        self.tokens = [match.group() for match in TOKEN.finditer(text) if match.lastgroup != "skip"]
        self.position = 0
        self.ports_only = ports_only

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise FlushError("netlist: expected %s, found %s" % (expected, token))
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.order.append(token)
        self.take(")")
        self.take(";")

        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout"):
                self.declaration(module, token)
            elif token == "specify":
                self.skip_to("endspecify")
            elif token in ("begin", "end"):
                continue
            elif self.ports_only:
                self.skip_to(";")
            elif token == "wire":
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.aliases.update(zip(left, right))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        span = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()
            if span is not None:
                module.widths[name] = span
            if kind != "wire":
                module.ports[name] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() != "[":
            return module.bits(token)
        self.take("[")
        msb = lsb = int(self.take())
        if self.peek() == ":":
            self.take()
            lsb = int(self.take())
        self.take("]")
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (token, index) for index in range(msb, lsb + step, step)]

    def instance(self, module, cell):
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_modules(paths, ports_only=False):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Reader(handle.read(), ports_only).modules())
    return modules


# ============================================================================
# Netlist checks
# ============================================================================

class Level:
    """One module of the netlist, with the driver of every net."""

    def __init__(self, module, library):
        self.module = module
        self.drivers = {}
        for index, (cell, name, pins) in enumerate(module.instances):
            if cell not in library:
                raise FlushError("no model for cell %s (%s)" % (cell, name))
            model = library[cell]
            for pin, bits in pins.items():
                if model.ports.get(pin) == "output":
                    width = len(model.bits(pin))
                    for offset, bit in enumerate(bits):
                        self.drivers[self.resolve(bit)] = (index, pin, width - 1 - offset)
        self.inputs = set()
        for port, direction in module.ports.items():
            if direction == "input":
                self.inputs.update(module.bits(port))

    def resolve(self, bit):
        for _ in range(64):
            if bit not in self.module.aliases:
                break
            bit = self.module.aliases[bit]
        return bit

    def trace(self, bit, through_gates):
        """First source of a net behind buffers, inverters and clock gates."""
        for _ in range(256):
            bit = self.resolve(bit)
            if bit in self.inputs:
                return ("port", bit)
            if bit not in self.drivers:
                return ("open", bit)
            index, pin, offset = self.drivers[bit]
            cell, name, pins = self.module.instances[index]
            if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
                bit = pins["A"][0]
            elif through_gates and re.match(r"sg13g2_s?lgcp", cell):
                bit = pins["CLK"][0]
            else:
                return ("pin", name, pin, offset)
        return ("open", bit)

    def clock_port(self, bit):
        source = self.trace(bit, through_gates=True)
        return source[1] if source[0] == "port" else None

    def tie(self, bit):
        """Kind of tie cell that drives a net, or None."""
        source = self.trace(bit, through_gates=False)
        if source[0] != "pin":
            return None
        cell = self.module.instances[self.drivers[self.resolve(bit)][0]][0]
        return {"sg13g2_tielo": "lo", "sg13g2_tiehi": "hi"}.get(cell)

    def spare(self, name, pins):
        """Problems of a spare flop, which stays off the chains with every
        input tied: clock, data, scan data and enable low, reset high."""
        problems = []
        for pin in ("CLK", "D", "SCD", "SCE", "RESET_B"):
            want = "hi" if pin == "RESET_B" else "lo"
            if pin not in pins or self.tie(pins[pin][0]) != want:
                problems.append("spare flop %s has %s off a %s tie" % (name, pin, want))
        return problems

    def flops(self):
        counts = {}
        problems = []
        self.spares = 0
        for cell, name, pins in self.module.instances:
            if re.match(r"sg13g2_dl[hl]", cell):
                problems.append("latch %s (%s)" % (name, cell))
            if not re.match(r"sg13g2_s?df", cell):
                continue
            if "SCD" not in pins:
                problems.append("flop %s (%s) is not a scan flop" % (name, cell))
            if name.lstrip("\\").startswith("spare_"):
                self.spares += 1
                problems += self.spare(name, pins)
                continue
            clock = self.clock_port(pins["CLK"][0])
            if clock is None:
                problems.append("flop %s is not clocked from a port" % name)
            counts[clock] = counts.get(clock, 0) + 1
        return counts, problems


def partition_links(top, partition, instances):
    """Chain 8p + c of the top must be chain c of u_part<p>."""
    problems = []
    if len(instances) != 4:
        problems.append("%d partition instances, 4 expected" % len(instances))
    width = len(partition.bits("scan_in"))
    for name, pins in instances:
        found = re.search(r"u_part(\d)", name)
        if found is None:
            problems.append("partition instance %s has no index" % name)
            continue
        for chain in range(PARTITION_CHAINS):
            port = PARTITION_CHAINS * int(found.group(1)) + chain
            source = top.trace(pins["scan_in"][width - 1 - chain], through_gates=False)
            if source != ("port", "scan_in[%d]" % port):
                problems.append("%s scan_in[%d] comes from %s" % (name, chain, source[-1]))
            driver = top.trace("scan_out[%d]" % port, through_gates=False)
            if driver != ("pin", name, "scan_out", chain):
                problems.append("scan_out[%d] comes from %s" % (port, " ".join(map(str, driver[1:]))))
    return problems


def flop_groups(level, netlists, library):
    """Flops that each chain group must hold, counted in the netlist."""
    modules = read_modules(netlists)
    library = dict(library, **modules)
    own = Level(modules[level], library)
    own_counts, problems = own.flops()
    print("%s: %d spare flops off the chains, every input tied" % (level, own.spares))

    # Partition flops take the clock of their instance pin.
    part_counts = {}
    if level != "bdm_part":
        partition = Level(modules["bdm_part"], library)
        counts, found = partition.flops()
        print("bdm_part: %d spare flops off the chains, every input tied" % partition.spares)
        problems += ["bdm_part " + text for text in found]
        instances = [(name, pins) for cell, name, pins in own.module.instances if cell == "bdm_part"]
        for name, pins in instances:
            for clock, count in counts.items():
                top_clock = own.clock_port(pins[clock][0]) if clock in pins else None
                part_counts[top_clock] = part_counts.get(top_clock, 0) + count
        problems += partition_links(own, modules["bdm_part"], instances)

    known = {plan[0] for plan in PLANS[level]}
    for counts in (own_counts, part_counts):
        for clock, count in counts.items():
            if clock is not None and clock not in known:
                problems.append("%d flops on %s, which has no chain" % (count, clock))

    groups = []
    for clock, first, count, holder in PLANS[level]:
        flops = (own_counts if holder == level else part_counts).get(clock, 0)
        groups.append((clock, first, count, flops))
    return groups, problems, modules[level]


# ============================================================================
# Patterns
# ============================================================================

def chain_pattern(chain, bound, cycles):
    """Zeros, a walking 1, the chain number, then 0011 repeated."""
    number = [1] + [(chain >> bit) & 1 for bit in range(5, -1, -1)] + [0]
    pattern = [0] * bound + [1] + [0] * 4 + number
    while len(pattern) < cycles:
        pattern.append((0, 0, 1, 1)[(len(pattern) + chain) % 4])
    return pattern[:cycles]


def measure(pattern, samples, bound):
    """Chain length and the first mismatch, with samples[n] taken after edge n."""
    length = None
    zeros = 0
    for cycle, value in enumerate(samples):
        if value == 1 and zeros >= bound:
            length = cycle - bound
            break
        zeros = zeros + 1 if value == 0 else 0
    if length is None:
        return None, "walking 1 not seen"
    if length < 1:
        return None, "no flop between scan_in and scan_out"
    for cycle in range(length, len(samples)):
        if samples[cycle] != pattern[cycle - length]:
            return length, "mismatch after edge %d" % cycle
    return length, None


# ============================================================================
# Testbench
# ============================================================================

def recrem_binds(cells):
    """Binds a driver onto the delayed nets of $recrem.

    Verilator drives the delayed nets of $setuphold but leaves those of
    $recrem open, which holds every flop with a reset pin in reset.
    """
    with open(CELL_MODELS[0]) as handle:
        text = handle.read()
    binds = []
    for found in re.finditer(r"module\s+(\w+)\s*\((.*?)endmodule", text, re.S):
        cell, body = found.groups()
        if cell not in cells:
            continue
        driven = set()
        for pair in re.findall(r"\$setuphold\s*\([^;]*,\s*(\w+)\s*,\s*(\w+)\s*\)", body):
            driven.update(pair)
        for check in re.findall(r"\$recrem\s*\(([^;]*)\)\s*;", body):
            arguments = [part.strip() for part in check.split(",")]
            references = [re.sub(r"^(posedge|negedge)\s+", "", part) for part in arguments[:2]]
            for original, delayed in zip(references, arguments[-2:]):
                if delayed not in driven:
                    driven.add(delayed)
                    binds.append("bind %s scan_delay u_%s (.original(%s), .delayed(%s));"
                                 % (cell, delayed, original, delayed))
    return binds


def testbench(module, phases, binds, path):
    held = {"rst_n": 1, "ring_rst_n": 1, "scan_en": 1, "test_mode": 1}
    width = len(module.bits("scan_in"))
    quarter = PERIOD // 4
    lines = ["`timescale 1ns/1ps", "",
             "module scan_delay (input original, output delayed);",
             "  assign delayed = original;",
             "endmodule", ""]
    lines += binds + ["", "module scan_flush_tb;", ""]

    for port in module.order:
        span = "[%d:%d] " % module.widths[port] if port in module.widths else ""
        if module.ports[port] == "input":
            lines.append("  logic %s%s = '%d;" % (span, port, held.get(port, 0)))
        else:
            lines.append("  wire  %s%s;" % (span, port))
    for clock, cycles, _ in phases:
        lines.append("  logic [%d:0] pattern_%s [0:%d];" % (width - 1, clock, cycles - 1))
    lines += ["  integer trace;", "", "  %s dut (" % module.name,
              ",\n".join("    .%s(%s)" % (port, port) for port in module.order), "  );", ""]

    lines.append("  initial begin")
    for clock, cycles, pattern_file in phases:
        lines += ["    $readmemb(\"%s\", pattern_%s);" % (pattern_file, clock),
                  "    trace = $fopen(\"trace_%s.txt\", \"w\");" % clock,
                  "    scan_in = pattern_%s[0];" % clock,
                  "    for (int cycle = 1; cycle < %d; cycle++) begin" % cycles,
                  "      #%d %s = 1'b1;" % (quarter, clock),
                  "      #%d scan_in = pattern_%s[cycle];" % (quarter, clock),
                  "      #%d %s = 1'b0;" % (quarter, clock),
                  "      #%d $fwrite(trace, \"%%b\\n\", scan_out);" % (quarter - 1),
                  "      #1;",
                  "    end",
                  "    $fclose(trace);",
                  ""]
    lines += ["    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ============================================================================
# Tools
# ============================================================================

def run(command, log, cwd=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-10:]
        raise FlushError("%s failed, see %s\n%s" % (os.path.basename(command[0]), log, "\n".join(tail)))


def write_netlist(odb, netlist, threads):
    if not os.path.isfile(odb):
        raise FlushError("no database %s" % odb)
    if os.path.exists(netlist):
        os.remove(netlist)
    script = netlist + ".tcl"
    with open(script, "w") as handle:
        handle.write("read_db %s\nwrite_verilog %s\n" % (odb, netlist))
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), script],
        netlist + ".log")
    if not os.path.isfile(netlist):
        raise FlushError("openroad wrote no netlist from %s" % odb)


def build(sources, work, threads):
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)

    # DFG and C++ optimization cost more build time than they save in the run.
    # The design is built flat. With the partition verilated as a hierarchical
    # block, some flops inside it took their neighbour's new value at the same
    # edge, which shortened their chains.
    command = ["verilator", "--binary", "--timing", "-DFUNCTIONAL", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "-fno-dfg", "-CFLAGS", "-O0", "-j", str(threads), "--threads", "1",
               "--top-module", "scan_flush_tb", "-Mdir", objects] + sources
    run(command, os.path.join(work, "build.log"))
    return os.path.join(objects, "Vscan_flush_tb")


def simulate(binary, work, threads):
    def one(state):
        name, plusargs = state
        folder = os.path.join(work, "run_" + name)
        os.makedirs(folder, exist_ok=True)
        for old in os.listdir(folder):
            os.remove(os.path.join(folder, old))
        run([binary] + plusargs, os.path.join(folder, "sim.log"), cwd=folder)
        return name, folder

    with ThreadPoolExecutor(max_workers=min(threads, len(POWER_UP))) as pool:
        return list(pool.map(one, POWER_UP))


def read_trace(path, width, cycles):
    if not os.path.isfile(path):
        raise FlushError("no trace %s" % path)
    with open(path) as handle:
        samples = handle.read().split()
    if len(samples) != cycles - 1 or any(len(sample) != width for sample in samples):
        raise FlushError("trace %s is incomplete" % path)
    return samples


# ============================================================================
# Flush
# ============================================================================

def flush(args, threads):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Netlists
    netlists = [args.netlist]
    if args.netlist is None:
        netlists = [os.path.join(work, args.level + ".v")]
        write_netlist(args.odb, netlists[0], threads)
    if args.level != "bdm_part":
        if args.part_netlist is None:
            netlists.append(os.path.join(work, "bdm_part.v"))
            write_netlist(args.part_odb, netlists[1], threads)
        else:
            netlists.append(args.part_netlist)

    cells = set()
    for path in netlists:
        with open(path) as handle:
            cells.update(re.findall(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s", handle.read(), re.M))
    macros = sorted(os.path.join(SRAM_DIR, cell + ".v") for cell in cells if cell.startswith("RM_"))
    library = read_modules(CELL_MODELS[:1] + macros, ports_only=True)
    groups, problems, module = flop_groups(args.level, netlists, library)
    for problem in problems:
        print("netlist: " + problem)

    # Each clock shifts its own chains while the other clocks stay low, so a
    # chain that holds a flop of another clock cannot pass. The pattern allows
    # a chain a quarter longer than an even split of its group's flops.
    width = len(module.bits("scan_in"))
    phases = []
    for clock in sorted({group[0] for group in groups}):
        members = [group for group in groups if group[0] == clock]
        bound = max(math.ceil(1.25 * math.ceil(flops / count)) + 8 for _, _, count, flops in members)
        cycles = 4 * bound + 16
        patterns = {}
        for _, first, count, _ in members:
            for chain in range(first, first + count):
                patterns[chain] = chain_pattern(chain, bound, cycles)
        pattern_file = os.path.join(work, "pattern_%s.mem" % clock)
        with open(pattern_file, "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(patterns[chain][cycle]) if chain in patterns else "0"
                                     for chain in range(width - 1, -1, -1)) + "\n")
        phases.append((clock, patterns, bound, cycles, pattern_file))

    # Build and run
    tb = os.path.join(work, "scan_flush_tb.sv")
    testbench(module, [(clock, cycles, name) for clock, _, _, cycles, name in phases],
              recrem_binds(cells), tb)
    sources = [tb] + netlists + CELL_MODELS + macros + ([SRAM_CORE] if macros else [])
    binary = build(sources, work, threads)
    runs = simulate(binary, work, threads)

    # Chains
    failures = len(problems)
    lengths = {}
    print("%-6s %-9s %6s  %s" % ("chain", "clock", "length", "result"))
    for clock, patterns, bound, cycles, _ in phases:
        traces = [read_trace(os.path.join(folder, "trace_%s.txt" % clock), width, cycles)
                  for _, folder in runs]
        for chain in sorted(patterns):
            found = set()
            reasons = []
            for (name, _), samples in zip(runs, traces):
                values = [None] + [int(sample[width - 1 - chain]) for sample in samples]
                length, reason = measure(patterns[chain], values, bound)
                found.add(length)
                if reason:
                    reasons.append("%s: %s" % (name, reason))
            length = found.pop() if len(found) == 1 else None
            if found:
                reasons.append("length differs between power-up states")
            elif length is not None and length > bound:
                reasons.append("longer than the pattern allows (%d)" % bound)
            lengths[chain] = length
            failures += bool(reasons)
            print("%-6d %-9s %6s  %s" % (chain, clock, "-" if length is None else length,
                                         "FAIL  " + "; ".join(reasons) if reasons else "PASS"))

    # Every flop on a chain of its own clock
    print()
    print("%-6s %-9s %6s %6s  %s" % ("chains", "clock", "flops", "shifted", "result"))
    for clock, first, count, flops in groups:
        total = sum(lengths[chain] or 0 for chain in range(first, first + count))
        good = flops > 0 and total == flops
        failures += not good
        chains = "%d-%d" % (first, first + count - 1) if count > 1 else str(first)
        print("%-6s %-9s %6d %6d  %s" % (chains, clock, flops, total, "PASS" if good else "FAIL"))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a placed level.")
    parser.add_argument("--level", required=True, choices=sorted(PLANS))
    parser.add_argument("--odb", help="database of the level")
    parser.add_argument("--part-odb", help="partition database, for the top")
    parser.add_argument("--netlist", help="netlist of the level, instead of --odb")
    parser.add_argument("--part-netlist", help="partition netlist, instead of --part-odb")
    parser.add_argument("--work", required=True, help="folder for netlists, build and traces")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    threads = max(1, min(args.threads, 4))
    if args.netlist is None and args.odb is None:
        parser.error("--odb or --netlist is required")
    if args.level != "bdm_part" and args.part_netlist is None and args.part_odb is None:
        parser.error("--part-odb or --part-netlist is required for %s" % args.level)

    # Anything that stops the flush is a failure, never a skipped check.
    try:
        failures = flush(args, threads)
    except Exception as error:
        print("error: %s: %s" % (type(error).__name__, error))
        failures = 1
    print("SCAN_FLUSH %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
