#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : scan chain trace and shift simulation of one level
# =============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import sim_cells                                                   # noqa: E402

BENCH = ROOT / "tb" / "scan_shift_tb.sv"
BENCH_TOP = "scan_shift_tb"
WRITE_TCL = ROOT / "scripts" / "scan_shift.tcl"
MODELS = sorted((ROOT / "tb" / "models").glob("*.v"))

MAX_LENGTH = 1000
MAX_CYCLES = 4096

# Chains of each level and, for the top, the partition chain that each
# top-level chain runs through (interface document, scan port assignment)
CHAINS = {"ilm_slice": 4, "ilm_expansion": 12, "pilica_ilm": 34}
PARTITIONS = {"pilica_ilm": ["ilm_slice", "ilm_expansion"]}


def top_route(chain):
    if chain < 6:
        return None
    if chain < 22:
        return ("u_slice%d" % ((chain - 6) // 4), (chain - 6) % 4)
    return ("u_expansion", chain - 22)


SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class TraceError(Exception):
    pass


def fail(text):
    print("SCAN-SHIFT FAIL: " + text)
    sys.exit(1)


# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"""\\\S+ | [A-Za-z_][\w$]* | \d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+ | \d+ | \S""", re.X)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(token):
    width, value = token.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(width)
    if base == "b" and set(digits) <= set("01"):
        number = int(digits, 2)
    elif base == "h" and re.fullmatch(r"[0-9a-fA-F]+", digits):
        number = int(digits, 16)
    elif base == "d":
        number = int(digits)
    else:
        return ["const_x"] * width
    return ["const_%d" % (number >> bit & 1) for bit in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared net, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction.get(port) == direction
                for bit in self.bits(port)]


class Parser:
    def __init__(self, items):
        self.items = items
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise TraceError("netlist: expected %s, found %s" % (expected, item))
        self.position += 1
        return item

    def skip_statement(self):
        while self.take() != ";":
            pass

    def expression(self, module):
        item = self.take()
        if item == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in item:
            return constant_bits(item)
        if item[0].isdigit():
            return constant_bits("32'd" + item)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (item, bit) for bit in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (item, high)]
        return module.bits(item)

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            item = self.take()
            if item != ",":
                module.ports.append(item)
        self.take(")")
        self.take(";")
        while True:
            item = self.take()
            if item == "endmodule":
                return module
            if item in ("input", "output", "inout", "wire"):
                span = None
                if self.peek() == "[":
                    self.take("[")
                    msb = int(self.take())
                    self.take(":")
                    lsb = int(self.take())
                    self.take("]")
                    span = (msb, lsb)
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if item != "wire":
                        module.direction[name] = item
                    if self.take() == ";":
                        break
            elif item == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    right = (["const_0"] * len(left) + right)[-len(left):]
                module.assigns += list(zip(left, right))
            else:
                cell = item
                name = self.take()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances[name] = (cell, pins)


def read_netlist(path):
    parser = Parser(tokens(path.read_text()))
    modules = {}
    while parser.peek() is not None:
        if parser.peek() == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            parser.take()
    return modules


def cell_outputs(paths):
    """Output pins of every cell and macro model."""
    outputs = {}
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:reg\s*)?(?:\[[^\]]*\]\s*)?([^;]*);", match.group(3)):
                names.update(part.strip() for part in declaration.group(1).split(","))
            outputs[match.group(1)] = names
    return outputs


# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------

class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {}
        self.connections = {}
        for module in modules.values():
            self.index(module)

    def output_pins(self, cell):
        if cell in self.modules:
            return {port for port in self.modules[cell].ports
                    if self.modules[cell].direction.get(port) == "output"}
        if cell not in self.outputs:
            raise TraceError("no model gives the pins of cell %s" % cell)
        return self.outputs[cell]

    def pin_bits(self, cell, pin, width):
        if cell in self.modules:
            bits = self.modules[cell].bits(pin)
            if len(bits) != width:
                raise TraceError("pin %s of %s has %d bits, %d connected" % (pin, cell, len(bits), width))
            return bits
        return [pin] if width == 1 else ["%s[%d]" % (pin, width - 1 - k) for k in range(width)]

    def index(self, module):
        drivers = {}
        connections = {}

        def drive(net, source):
            if net.startswith("const_"):
                return
            if net in drivers:
                raise TraceError("%s: net %s has two drivers" % (module.name, net))
            drivers[net] = source

        for bit in module.port_bits("input"):
            drive(bit, ("port", bit))
        for left, right in module.assigns:
            drive(left, ("assign", right))
        for name, (cell, pins) in module.instances.items():
            outputs = self.output_pins(cell)
            pin_nets = {}
            for pin, nets in pins.items():
                for bit, net in zip(self.pin_bits(cell, pin, len(nets)), nets):
                    pin_nets[bit] = net
                    if pin in outputs:
                        drive(net, ("pin", name, bit))
            connections[name] = pin_nets
        self.drivers[module.name] = drivers
        self.connections[module.name] = connections

    def sequential(self, module_name, prefix=""):
        found = []
        module = self.modules[module_name]
        for name, (cell, _) in module.instances.items():
            if cell in self.modules:
                found += self.sequential(cell, prefix + name + "/")
            elif SEQUENTIAL.match(cell):
                found.append(prefix + name)
        return found

    def reaches(self, module_name, net, port):
        """Whether net is driven from input port through buffers only."""
        module = self.modules[module_name]
        for _ in range(64):
            kind, *rest = self.drivers[module_name].get(net, ("none",))
            if kind == "port":
                return rest[0] == port
            if kind == "assign":
                net = rest[0]
            elif kind == "pin" and BUFFER.match(module.instances[rest[0]][0]):
                net = self.connections[module_name][rest[0]]["A"]
            else:
                return False
        return False

    def trace(self, module_name, net, prefix=""):
        """Flops, inversions, scan_in bit and partition hops behind net."""
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        connections = self.connections[module_name]
        flops, inversions, hops, seen = [], 0, [], set()
        while True:
            if net in seen:
                raise TraceError("%s: chain loops at net %s" % (module_name, net))
            seen.add(net)
            if net.startswith("const_"):
                raise TraceError("%s: chain is tied to a constant (%s)" % (module_name, net))
            source = drivers.get(net)
            if source is None:
                raise TraceError("%s: net %s has no driver" % (module_name, net))
            if source[0] == "port":
                match = re.fullmatch(r"scan_in\[(\d+)\]", source[1])
                if not match:
                    raise TraceError("%s: chain reaches input %s" % (module_name, source[1]))
                flops.reverse()
                return flops, inversions, int(match.group(1)), hops
            if source[0] == "assign":
                net = source[1]
                continue
            _, name, pin = source
            cell = module.instances[name][0]
            pins = connections[name]
            if SCAN_FLOP.match(cell):
                if not self.reaches(module_name, pins.get("SE", ""), "scan_en"):
                    raise TraceError("%s: SE of %s%s is not driven from scan_en" % (module_name, prefix, name))
                flops.append(prefix + name)
                inversions += pin == "QN"
                net = pins["SI"]
            elif BUFFER.match(cell):
                net = pins["A"]
            elif INVERTER.match(cell):
                inversions += 1
                net = pins["A"]
            elif cell in self.modules:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    raise TraceError("%s: chain enters %s at %s" % (module_name, name, pin))
                inner, inner_inversions, start, _ = self.trace(cell, pin, prefix + name + "/")
                hops.append((name, int(match.group(1)), start))
                flops += list(reversed(inner))
                inversions += inner_inversions
                net = pins["scan_in[%d]" % start]
            else:
                raise TraceError("%s: chain runs through %s (%s)" % (module_name, name, cell))


def trace_level(design, level, report):
    module = design.modules[level]
    outputs = module.bits("scan_out")
    inputs = module.bits("scan_in")
    problems = []
    if len(outputs) != CHAINS[level] or len(inputs) != CHAINS[level]:
        problems.append("%s has %d scan_in and %d scan_out bits, %d chains expected"
                        % (level, len(inputs), len(outputs), CHAINS[level]))
    chains = []
    owner = {}
    for chain in range(len(outputs)):
        try:
            flops, inversions, start, hops = design.trace(level, "scan_out[%d]" % chain)
        except TraceError as error:
            problems.append("chain %d: %s" % (chain, error))
            chains.append(None)
            continue
        if start != chain:
            problems.append("scan_out[%d] is reached from scan_in[%d]" % (chain, start))
        if not flops:
            problems.append("chain %d holds no flop" % chain)
        if len(flops) > MAX_LENGTH:
            problems.append("chain %d has %d flops, over %d" % (chain, len(flops), MAX_LENGTH))
        if level in PARTITIONS:
            route = top_route(chain)
            seen = [(name, inner) for name, inner, _ in hops]
            if seen != ([route] if route else []):
                problems.append("chain %d runs through %s, the port table gives %s" % (chain, seen, route))
        for flop in flops:
            if flop in owner:
                problems.append("%s is on chains %d and %d" % (flop, owner[flop], chain))
            owner[flop] = chain
        chains.append((len(flops), inversions % 2, flops))
        report.append("chain %2d  %4d flops  %s  first %s  last %s"
                      % (chain, len(flops), "inverting " if inversions % 2 else "true      ",
                         flops[0] if flops else "-", flops[-1] if flops else "-"))

    every = design.sequential(level)
    missing = [flop for flop in every if flop not in owner]
    for flop in missing[:10]:
        problems.append("%s is on no chain" % flop)
    if len(missing) > 10:
        problems.append("%d more flops are on no chain" % (len(missing) - 10))
    report.append("%d sequential cells, %d on chains, longest chain %d"
                  % (len(every), len(owner), max((c[0] for c in chains if c), default=0)))
    return chains, problems


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def write_dut(module, path):
    tied = [port for port in module.ports
            if module.direction.get(port) == "input" and port not in ("clk", "scan_en", "scan_in")]
    lines = ["%s dut (" % module.name,
             "  .clk      (clk),",
             "  .scan_en  (scan_en),",
             "  .scan_in  (scan_in),",
             "  .scan_out (scan_out),"]
    for port in tied:
        value = "'1" if port == "rst_n" else "'0"
        lines.append("  .%s (%s)," % (port, value))
    lines[-1] = lines[-1].rstrip(",")
    lines.append(");")
    path.write_text("\n".join(lines) + "\n")


def run(command, log, cwd=ROOT, env=None):
    with open(log, "w") as stream:
        return subprocess.run([str(part) for part in command], cwd=cwd, env=env,
                              stdout=stream, stderr=subprocess.STDOUT).returncode


def write_netlist(database, netlist, log):
    if not Path(database).is_file():
        fail("database %s is missing" % database)
    env = dict(os.environ, ILM_SCAN_DB=str(database), ILM_SCAN_NETLIST=str(netlist))
    code = run(["openroad", "-exit", "-no_init", "-threads", "1", WRITE_TCL], log, env=env)
    if code != 0 or not netlist.is_file():
        print(log.read_text()[-3000:])
        fail("openroad could not write %s from %s" % (netlist, database))


def default_db(level, stage):
    return ROOT / "build" / "flow" / level / "results" / "asap7" / level / "base" / (stage + ".odb")


def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of one level.")
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--stage", default="6_final", help="database stage (default 6_final)")
    parser.add_argument("--db", type=Path, help="database of the level")
    parser.add_argument("--slice-db", type=Path, help="database of ilm_slice, for the top")
    parser.add_argument("--expansion-db", type=Path, help="database of ilm_expansion, for the top")
    parser.add_argument("--netlist", action="append", default=[], metavar="MODULE=FILE",
                        help="use this netlist instead of writing one from the database")
    parser.add_argument("--out", type=Path, help="work folder (default build/verif/scan_LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    started = time.time()
    level = args.level
    out = ROOT / (args.out or Path("build/verif/scan_" + level))
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail("%s is not on PATH" % tool)

    # Netlists
    given = {}
    for item in args.netlist:
        name, _, path = item.partition("=")
        if name not in [level] + PARTITIONS.get(level, []) or not path:
            fail("--netlist %s names no module of %s" % (item, level))
        given[name] = ROOT / path
    databases = {"ilm_slice": args.slice_db or default_db("ilm_slice", args.stage),
                 "ilm_expansion": args.expansion_db or default_db("ilm_expansion", args.stage)}
    databases[level] = args.db or default_db(level, args.stage)
    netlists = []
    for name in [level] + PARTITIONS.get(level, []):
        if name in given:
            if not given[name].is_file():
                fail("netlist %s is missing" % given[name])
            netlists.append(given[name])
            print("%s: netlist %s" % (name, given[name]))
            continue
        netlist = out / (name + ".v")
        write_netlist(ROOT / databases[name], netlist, out / ("write_" + name + ".log"))
        netlists.append(netlist)
        print("%s: netlist written from %s" % (name, databases[name]))
    written = time.time()

    # Trace
    cells = out / "asap7_cells.v"
    text, _ = sim_cells.build()
    cells.write_text(text)
    modules = {}
    try:
        for netlist in netlists:
            modules.update(read_netlist(netlist))
        if level not in modules:
            fail("no module %s in the netlists" % level)
        for name in PARTITIONS.get(level, []):
            if name not in modules:
                fail("no module %s in the netlists" % name)
        design = Design(modules, cell_outputs([cells] + MODELS))
        report = []
        chains, problems = trace_level(design, level, report)
    except TraceError as error:
        fail(str(error))
    (out / "chains.txt").write_text("\n".join(report + problems) + "\n")
    print("\n".join(report))
    traced = time.time()
    if problems:
        for problem in problems:
            print("TRACE " + problem)
        fail("%d trace problems, see %s" % (len(problems), out / "chains.txt"))

    # Shift
    longest = max(length for length, _, _ in chains)
    cycles = 2 * longest + 64
    if cycles > MAX_CYCLES:
        fail("%d shift cycles exceed the bench's %d" % (cycles, MAX_CYCLES))
    (out / "chains.hex").write_text("".join("%04X%X\n" % (length, invert) for length, invert, _ in chains))
    write_dut(modules[level], out / "scan_shift_dut.svh")
    image = out / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-s", BENCH_TOP, "-o", image, "-I", out,
               "-DSCAN_CHAINS=%d" % len(chains), BENCH] + netlists + MODELS + [cells]
    if run(command, out / "compile.log") != 0:
        print((out / "compile.log").read_text()[-4000:])
        fail("iverilog could not build the shift bench")
    compiled = time.time()
    code = run(["vvp", "-n", image, "+chains=%s" % (out / "chains.hex"), "+cycles=%d" % cycles,
                "+seed=%d" % args.seed], out / "sim.log")
    text = (out / "sim.log").read_text()
    print(text, end="")
    finished = time.time()
    print("times: netlists %.0f s, trace %.0f s, compile %.0f s, shift %.0f s, total %.0f s"
          % (written - started, traced - written, compiled - traced, finished - compiled, finished - started))
    if code != 0:
        fail("vvp ended with code %d" % code)
    passed = any(line.startswith("SCAN-SHIFT PASS") for line in text.splitlines())
    if "SCAN-SHIFT FAIL" in text or not passed:
        fail("see %s" % (out / "sim.log") if passed or "SCAN-SHIFT FAIL" in text
             else "no verdict in %s" % (out / "sim.log"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
