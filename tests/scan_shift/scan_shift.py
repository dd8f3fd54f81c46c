#!/usr/bin/env python3
# ============================================================================
# scan_shift.py    Scan chain flush test of a gate-level netlist
# ============================================================================

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MACRO_MODELS = os.path.join(ROOT, "rtl/models")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*$")

HALF_PERIODS = [0.5, 0.7, 0.9, 1.1]
TRACE_DEPTH = 64
MINIMUM_BITS = 64


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def plain(name):
    return name.replace("\\", "")


# ============================================================================
# Netlist reading
# ============================================================================

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
DIRECTIONS = ("input", "output", "inout")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            fail(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 6):self.position + 3])
            fail(f"{self.path}: expected '{expected}', found '{token}' near: {context}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            fail(f"{self.path}: expected a number, found '{token}'")
        return int(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS or token == "wire":
                self.declaration(module, token)
            elif token == "assign":
                target = self.expression()
                self.take("=")
                module.assigns.append((target, self.expression()))
                self.take(";")
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        if self.peek() == "wire":
            self.take()
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if kind != "wire":
                module.directions[name] = kind
            if width:
                module.ranges[name] = width
            token = self.take()
            if token == ";":
                return
            if token != ",":
                fail(f"{self.path}: unparsed declaration of {name} in {module.name}")

    def instance(self, module, kind):
        if self.peek() == "#":
            fail(f"{self.path}: parameterized instance of {kind} in {module.name}")
        instance = Instance(kind, self.take())
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    # An expression becomes its list of bit names, most significant first
    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    fail(f"{self.path}: unparsed concatenation near '{token}'")
        constant = re.fullmatch(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", token)
        if constant:
            return [f"'const{index}" for index in range(int(constant.group(1)))]
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        return [token]


def expand(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    modules = Parser(path).modules()
    for module in modules.values():
        for target, source in module.assigns:
            if len(target) != len(source):
                fail(f"{path}: assign of unequal widths in {module.name}")
    return modules


# ============================================================================
# Connectivity
# ============================================================================

class Graph:
    def __init__(self, module, child_ports):
        self.module = module
        self.parent = {}
        # Bare names stand for whole vectors, so each is expanded first
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                instance.pins[pin] = [bit for name in bits for bit in
                                      (expand(module, name) if "[" not in name else [name])]
        for target, source in module.assigns:
            for left, right in zip(self.bits(target), self.bits(source)):
                self.union(left, right)

        self.sinks = {}
        for index, instance in enumerate(module.instances):
            ports = child_ports.get(instance.kind)
            for pin, bits in instance.pins.items():
                width = len(bits)
                for position, bit in enumerate(bits):
                    if bit.startswith("'const"):
                        continue
                    name = f"{pin}[{width - 1 - position}]" if width > 1 or (ports and pin in ports[1]) else pin
                    if self.direction(pin, ports) != "output":
                        self.sinks.setdefault(self.find(bit), []).append((index, name))

    def bits(self, names):
        return [bit for name in names for bit in (expand(self.module, name) if "[" not in name else [name])]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            net, self.parent[net] = self.parent[net], root
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    @staticmethod
    def direction(pin, ports):
        if ports:
            return ports[0].get(pin, "input")
        if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"):
            return "output"
        return "input"

    def pin_net(self, instance, name):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        pin, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        bits = instance.pins.get(pin)
        if not bits:
            return None
        net = bits[len(bits) - 1 - bit] if bit is not None else bits[0]
        return self.find(net)


def cell_class(kind):
    if re.match(r"(BUF|HB)", kind):
        return "buffer"
    if re.match(r"(INV|CKINV)", kind):
        return "inverter"
    if re.match(r"SDF", kind):
        return "scan_flop"
    return None


# Scan endpoints reached from a net through buffers and inverters, with the
# number of inverters on the way
def reach(graph, net, out_roots, children):
    found = []
    frontier = [(net, 0)]
    seen = set()
    for _ in range(TRACE_DEPTH):
        following = []
        for current, inversions in frontier:
            if (current, inversions) in seen:
                continue
            seen.add((current, inversions))
            if current in out_roots:
                found.append(("port", out_roots[current], None, inversions))
            for index, pin in graph.sinks.get(current, []):
                instance = graph.module.instances[index]
                kind = cell_class(instance.kind)
                if kind in ("buffer", "inverter") and pin == "A":
                    output = graph.pin_net(instance, "Y")
                    if output is not None:
                        following.append((output, inversions + (kind == "inverter")))
                elif kind == "scan_flop" and pin == "SI":
                    found.append(("flop", instance, None, inversions))
                elif instance.kind in children and pin.startswith(children[instance.kind]["in_bus"] + "["):
                    found.append(("child", instance, pin, inversions))
        if not following:
            return found
        frontier = following
    fail(f"scan path from {net} is deeper than {TRACE_DEPTH} cells")


# Follows one chain from a scan input port to a scan output port
def trace(graph, in_port, out_roots, children):
    net = graph.find(in_port)
    steps = []
    inversions = 0
    length = 0
    visited = set()
    while True:
        ends = reach(graph, net, out_roots, children)
        if len(ends) != 1:
            where = steps[-1][1] if steps else in_port
            names = ", ".join(describe(end) for end in ends[:3]) or "nothing"
            return None, f"{where} reaches {len(ends)} scan inputs ({names})"
        kind, item, pin, path_inversions = ends[0]
        inversions += path_inversions
        if kind == "port":
            return {"steps": steps, "inversions": inversions, "length": length, "out": item}, None
        if id(item) in visited and kind == "flop":
            return None, f"chain loops at {plain(item.name)}"
        visited.add(id(item))
        if kind == "flop":
            steps.append(("flop", plain(item.name)))
            inversions += 1
            length += 1
            net = graph.pin_net(item, "QN")
        else:
            child = children[item.kind]
            bit = int(pin[pin.index("[") + 1:-1])
            segment = child["chains"].get(f"{child['in_bus']}[{bit}]")
            if segment is None or segment["trace"] is None or segment["length"] is None:
                return None, f"{plain(item.name)}.{pin} enters no traced and reported chain of {item.kind}"
            inner = segment["trace"]
            steps.append(("child", f"{plain(item.name)}.{pin}", segment))
            inversions += inner["inversions"]
            length += inner["length"]
            out_bit = int(inner["out"][inner["out"].index("[") + 1:-1])
            net = graph.pin_net(item, f"{child['out_bus']}[{out_bit}]")
        if net is None:
            return None, f"{steps[-1][1]} has an unconnected scan output"


def describe(end):
    kind, item, pin, _ = end
    if kind == "port":
        return item
    if kind == "child":
        return f"{plain(item.name)}.{pin}"
    return plain(item.name)


# ============================================================================
# Chain report
# ============================================================================

def read_report(path):
    if not os.path.isfile(path):
        fail(f"missing chain report {path}")
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            header = re.fullmatch(r"chain (\S+) (\S+) clock (\S+) length (\d+)", line.strip())
            if header:
                chains.append({"in": header.group(1), "out": header.group(2), "clock": header.group(3),
                               "length": int(header.group(4)), "flops": []})
            elif line.startswith("  ") and chains and not line.strip().count(" "):
                chains[-1]["flops"].append(plain(line.strip()))
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if not chains:
        fail(f"{path}: no chain")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            fail(f"{path}: chain {chain['in']} gives length {chain['length']} "
                 f"and lists {len(chain['flops'])} flops")
        if chain["length"] < 1:
            fail(f"{path}: chain {chain['in']} is empty")
    return chains


def bus_of(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    if not match:
        fail(f"scan port {port} is not a vector bit")
    return match.group(1), int(match.group(2))


# ============================================================================
# Level analysis
# ============================================================================

# Checks one module's chains against its report and returns them by scan
# input port. Chains that enter a child block take their length from the
# child's report.
def analyse(module, report, children, problems, label):
    in_buses = {bus_of(chain["in"])[0] for chain in report}
    out_buses = {bus_of(chain["out"])[0] for chain in report}
    if len(in_buses) != 1 or len(out_buses) != 1:
        fail(f"{label}: report names scan ports {', '.join(sorted(in_buses | out_buses))}, "
             f"expected one input and one output vector")
    in_bus, out_bus = in_buses.pop(), out_buses.pop()
    for bus, direction in ((in_bus, "input"), (out_bus, "output")):
        if module.directions.get(bus) != direction:
            fail(f"{label}: {module.name} has no {direction} port {bus}")
    in_ports = expand(module, in_bus)
    out_ports = expand(module, out_bus)
    if len(in_ports) != len(out_ports):
        fail(f"{label}: {in_bus} has {len(in_ports)} bits and {out_bus} {len(out_ports)}")

    child_ports = {name: (child["directions"], child["ranges"]) for name, child in children.items()}
    graph = Graph(module, child_ports)
    by_in = {}
    for chain in report:
        if chain["in"] in by_in:
            fail(f"{label}: {chain['in']} starts two chains in the report")
        by_in[chain["in"]] = chain

    out_roots = {graph.find(port): port for port in out_ports}
    chains = {}
    for port in in_ports:
        entry = by_in.get(port)
        result, error = trace(graph, port, out_roots, children)
        if result is None:
            problems.append(f"{label}: {port}: {error}")
        child_length = sum(step[2]["length"] for step in (result or {"steps": []})["steps"]
                           if step[0] == "child")
        own = [step[1] for step in (result or {"steps": []})["steps"] if step[0] == "flop"]
        if entry is None and not (result and child_length):
            problems.append(f"{label}: {port} has no chain in the report")
            chains[port] = {"report": None, "trace": result, "length": None}
            continue
        length = (entry["length"] if entry else 0) + child_length
        chains[port] = {"report": entry or {"length": length, "clock": None, "out": None, "flops": []},
                        "trace": result, "length": length}
        if entry and result:
            if result["out"] != entry["out"]:
                problems.append(f"{label}: {port} ends at {result['out']}, the report says {entry['out']}")
            if own != entry["flops"]:
                first = next((index for index, (a, b) in enumerate(zip(own, entry["flops"])) if a != b),
                             min(len(own), len(entry["flops"])))
                problems.append(f"{label}: {port} passes {len(own)} flops of its own, the report lists "
                                f"{entry['length']}, first difference at position {first + 1}")
        if result:
            clocks = {step[2]["clock"] for step in result["steps"] if step[0] == "child"}
            if entry:
                clocks.add(entry["clock"])
            if len(clocks) != 1:
                problems.append(f"{label}: {port} mixes clocks {', '.join(sorted(map(str, clocks)))}")
            chains[port]["clock"] = clocks.pop()
        else:
            chains[port]["clock"] = entry["clock"] if entry else None
    extra = sorted(set(by_in) - set(in_ports))
    if extra:
        problems.append(f"{label}: report has chains on {', '.join(extra)}, which {module.name} lacks")

    ends = [chain["trace"]["out"] for chain in chains.values() if chain["trace"]]
    for port in out_ports:
        if ends.count(port) != 1:
            problems.append(f"{label}: {port} ends {ends.count(port)} chains")

    flops = {plain(instance.name) for instance in module.instances if cell_class(instance.kind) == "scan_flop"}
    chained = [name for chain in report for name in chain["flops"]]
    if len(chained) != len(set(chained)):
        problems.append(f"{label}: report lists some flops twice")
    missing = flops - set(chained)
    unknown = set(chained) - flops
    if missing:
        problems.append(f"{label}: {len(missing)} scan flops are in no reported chain, "
                        f"for example {sorted(missing)[0]}")
    if unknown:
        problems.append(f"{label}: {len(unknown)} reported flops are not scan flops of {module.name}, "
                        f"for example {sorted(unknown)[0]}")
    return {"chains": chains, "in_bus": in_bus, "out_bus": out_bus, "in_ports": in_ports,
            "flops": len(flops), "graph": graph}


# ============================================================================
# Cell models
# ============================================================================

def cell_types(modules):
    used = set()
    for module in modules.values():
        used |= {instance.kind for instance in module.instances}
    return used - set(modules)


def liberty_files(vts):
    files = []
    for group in LIBERTY_GROUPS:
        for vt in sorted(vts):
            found = sorted(glob.glob(os.path.join(LIBERTY, f"asap7sc7p5t_{group}_{VT_NAMES[vt]}_TT_nldm_*.lib*")))
            if not found:
                fail(f"no Liberty file for {group} {VT_NAMES[vt]} in {LIBERTY}")
            # Newest dated view of each group
            files.append(found[-1])
    return files


def build_cells(used, out, log):
    if not shutil.which("yosys"):
        fail("yosys is not installed")
    macros, icgs, physical, standard = [], [], [], []
    for kind in sorted(used):
        if PHYSICAL.match(kind):
            physical.append(kind)
        elif kind.startswith("ICG"):
            icgs.append(kind)
        elif re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", kind):
            standard.append(kind)
        else:
            macros.append(kind)

    vts = {re.search(r"_ASAP7_75t_(R|L|SL)$", kind).group(1) for kind in standard} or {"R"}
    raw = os.path.join(out, "liberty_cells.v")
    with open(log, "a") as handle:
        done = subprocess.run(["yosys", "-q", "-p",
                               f"read_liberty -ignore_miss_func -ignore_miss_dir {' '.join(liberty_files(vts))}; "
                               f"write_verilog -noattr {raw}"], stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode or not os.path.isfile(raw):
        fail(f"yosys read_liberty failed, see {log}")
    with open(raw) as handle:
        text = handle.read()
    models = {match.group(1): match.group(0)
              for match in re.finditer(r"^module\s+(\w+)\(.*?^endmodule", text, re.S | re.M)}

    lines = []
    missing = [kind for kind in standard if kind not in models]
    if missing:
        fail(f"no Liberty model for {len(missing)} cell types: {', '.join(missing[:5])}")
    lines += [models[kind] for kind in standard]
    with open(os.path.join(HERE, "icg.v")) as handle:
        icg = handle.read()
    for kind in icgs:
        lines.append(re.sub(r"\bICG_CELL\b", kind, icg))
    for kind in physical:
        lines.append(f"module {kind} ();\nendmodule")

    sources = []
    for kind in macros:
        model = os.path.join(MACRO_MODELS, f"{kind}.sv")
        if not os.path.isfile(model):
            fail(f"no model for {kind} (looked for {model})")
        sources.append(model)
    path = os.path.join(out, "cells.v")
    with open(path, "w") as handle:
        handle.write("\n\n".join(lines) + "\n")
    return [path] + sources, {"standard": len(standard), "clock gates": len(icgs),
                              "physical": len(physical), "macros": len(macros)}


# ============================================================================
# Testbench
# ============================================================================

def port_width(module, name):
    return len(expand(module, name))


def write_bench(path, module, chains, in_bus, out_bus, scan_enable, clocks):
    width = len(chains)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    idle = {}
    for name in module.ports:
        direction = module.directions.get(name)
        if direction is None:
            fail(f"{module.name}: port {name} has no direction")
        bits = port_width(module, name)
        vector = f"[{bits - 1}:0] " if name in module.ranges else ""
        if direction == "input":
            if name in clocks:
                value = "1'b1"
            elif name == in_bus:
                value = f"{bits}'d0"
            elif name == scan_enable:
                value = "1'b1"
            elif name.endswith("_n"):
                value = f"{{{bits}{{1'b1}}}}"
            else:
                value = f"{bits}'d0"
            idle[name] = value
            lines.append(f"  logic {vector}{name} = {value};")
        elif direction == "output":
            lines.append(f"  wire  {vector}{name};")
        else:
            fail(f"{module.name}: inout port {name}")
    if scan_enable not in idle:
        fail(f"{module.name}: no input {scan_enable}")
    lines.append("")

    connections = ",\n".join(f"    .{name}({name})" for name in module.ports)
    lines += [f"  {module.name} dut (", connections, "  );", ""]

    # The pattern of each chain comes from a xorshift generator, and a second
    # copy of it, started once the chain is full, gives the expected bits.
    # Every variable is set in the table block, because Verilator randomizes
    # the initial value of any that is not.
    lines += [
        f"  localparam int CHAINS = {width};",
        "  int length [CHAINS];",
        "  bit invert [CHAINS];",
        "  bit [31:0] source [CHAINS];",
        "  bit [31:0] expected [CHAINS];",
        "  int checked [CHAINS];",
        "  int errors [CHAINS];",
        "  int first_error [CHAINS];",
        "  bit ready;",
        "",
        "  function automatic bit [31:0] advance(bit [31:0] state);",
        "    state ^= state << 13;",
        "    state ^= state >> 17;",
        "    state ^= state << 5;",
        "    return state;",
        "  endfunction",
        "",
        "  task automatic shift(int chain, int cycle);",
        "    if (cycle >= length[chain]) begin",
        "      checked[chain]++;",
        f"      if ({out_bus}[chain] !== (expected[chain][0] ^ invert[chain])) begin",
        "        if (errors[chain] == 0) first_error[chain] = cycle;",
        "        errors[chain]++;",
        "      end",
        "      expected[chain] = advance(expected[chain]);",
        "    end",
        f"    {in_bus}[chain] = source[chain][0];",
        "    source[chain] = advance(source[chain]);",
        "  endtask",
        "",
    ]

    # One process a clock
    for number, (clock, members) in enumerate(sorted(clocks.items())):
        half = HALF_PERIODS[number % len(HALF_PERIODS)]
        members_list = ", ".join(str(index) for index in members)
        lines += [
            f"  // {clock}",
            f"  int {clock}_chains [{len(members)}] = '{{{members_list}}};",
            f"  int {clock}_cycles;",
            f"  bit {clock}_done;",
            f"  always #{half} {clock} = ~{clock};",
            "",
            "  initial begin",
            "    wait (ready);",
            f"    {clock}_cycles = 0;",
            f"    foreach ({clock}_chains[n])",
            f"      {clock}_cycles = {clock}_cycles > length[{clock}_chains[n]] ? {clock}_cycles : length[{clock}_chains[n]];",
            f"    {clock}_cycles = 2 * {clock}_cycles + {MINIMUM_BITS};",
            f"    for (int cycle = 0; cycle < {clock}_cycles; cycle++) begin",
            f"      @(negedge {clock});",
            f"      foreach ({clock}_chains[n]) shift({clock}_chains[n], cycle);",
            "    end",
            f"    @(negedge {clock});",
            f"    {clock}_done = 1;",
            "  end",
            "",
        ]

    done = " && ".join(f"{clock}_done" for clock in sorted(clocks))
    lines += [
        "  // Chain table and results",
        "  initial begin",
        "    string table_path;",
        "    int file, index, chain_length, chain_invert, count, seed;",
        "    ready = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      length[chain] = 0;",
        "      checked[chain] = 0;",
        "      errors[chain] = 0;",
        "      first_error[chain] = -1;",
        "    end",
        *[f"    {clock}_done = 0;" for clock in sorted(clocks)],
        "    if (!$value$plusargs(\"chains=%s\", table_path)) $fatal(1, \"no +chains= file\");",
        "    if (!$value$plusargs(\"pattern=%d\", seed)) seed = 1;",
        "    file = $fopen(table_path, \"r\");",
        "    if (file == 0) $fatal(1, \"cannot open %s\", table_path);",
        "    count = 0;",
        "    while ($fscanf(file, \"%d %d %d\", index, chain_length, chain_invert) == 3) begin",
        "      if (index < 0 || index >= CHAINS || chain_length < 1) $fatal(1, \"bad chain table line %0d\", count);",
        "      length[index] = chain_length;",
        "      invert[index] = chain_invert[0];",
        "      source[index] = 32'h9e3779b9 * (seed + 1) + 32'h7f4a7c15 * (index + 1);",
        "      if (source[index] == 0) source[index] = 1;",
        "      expected[index] = source[index];",
        "      count++;",
        "    end",
        "    $fclose(file);",
        "    if (count != CHAINS) $fatal(1, \"chain table has %0d lines for %0d chains\", count, CHAINS);",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      if (length[chain] == 0) $fatal(1, \"chain %0d missing from the chain table\", chain);",
        "    ready = 1;",
        f"    wait ({done});",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      $display(\"scan_shift_result %0d %0d %0d %0d %0d\", chain, length[chain], checked[chain], errors[chain],",
        "               first_error[chain]);",
        "    $display(\"scan_shift_done %0t\", $time);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return idle


# ============================================================================
# Simulation
# ============================================================================

def compile_model(out, sources, log, jobs):
    if not shutil.which("verilator"):
        fail("verilator is not installed")
    objects = os.path.join(out, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-O1", "--top-module", "scan_shift_tb",
               "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-COMBDLY", "--build-jobs", str(jobs),
               "-CFLAGS", "-O1", "--Mdir", objects, "-o", "scan_shift_sim", *sources]
    with open(log, "a") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    binary = os.path.join(objects, "scan_shift_sim")
    if done.returncode or not os.path.isfile(binary):
        fail(f"verilator failed, see {log}")
    return binary


def simulate(binary, table, seed, log, timeout):
    command = [binary, f"+chains={table}", f"+pattern={seed}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    try:
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {timeout} s")
    with open(log, "a") as handle:
        handle.write(" ".join(command) + "\n" + done.stdout)
    lines = done.stdout.splitlines()
    if done.returncode or not any(line.startswith("scan_shift_done") for line in lines):
        fail(f"simulation did not finish, see {log}")
    results = {}
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "scan_shift_result":
            if len(fields) != 6:
                fail(f"unparsed simulation line: {line}")
            index, length, checked, errors, first = map(int, fields[1:])
            results[index] = {"length": length, "checked": checked, "errors": errors, "first": first}
    return results


def write_table(path, chains, in_ports):
    with open(path, "w") as handle:
        for port in in_ports:
            chain = chains[port]
            handle.write(f"{bus_of(port)[1]} {chain['length']} {chain['invert']}\n")


# ============================================================================
# One run
# ============================================================================

def prepare(args, netlist, report_path, out, label):
    started = time.time()
    os.makedirs(out, exist_ok=True)
    log = os.path.join(out, "scan_shift.log")
    open(log, "w").close()

    modules = read_netlist(netlist)
    if args.level not in modules:
        fail(f"no module {args.level} in {netlist}")
    children = {}
    problems = []
    if args.slice_netlist:
        child_modules = read_netlist(args.slice_netlist)
        for name, module in child_modules.items():
            if name in modules and modules[name].instances:
                fail(f"module {name} is in both netlists")
            modules[name] = module
        used = {instance.kind for instance in modules[args.level].instances}
        blocks = [name for name in child_modules if name in used]
        if len(blocks) != 1:
            fail(f"{args.level} instantiates {len(blocks)} modules of {args.slice_netlist}, expected one")
        child = child_modules[blocks[0]]
        analysis = analyse(child, read_report(args.slice_report), {}, problems, f"{label} {child.name}")
        children[child.name] = {
            "directions": child.directions, "ranges": child.ranges,
            "in_bus": analysis["in_bus"], "out_bus": analysis["out_bus"],
            "chains": analysis["chains"],
        }
    else:
        for instance in modules[args.level].instances:
            if instance.kind in modules:
                fail(f"{args.level} instantiates {instance.kind}: give its netlist and chain report")

    top = modules[args.level]
    report = read_report(report_path)
    analysis = analyse(top, report, children, problems, label)
    chains = analysis["chains"]
    for port, chain in chains.items():
        if chain["length"] is None:
            continue
        if chain["trace"]:
            chain["invert"] = chain["trace"]["inversions"] % 2
        else:
            chain["invert"] = chain["length"] % 2

    parsed = time.time()
    used = cell_types(modules)
    sources, counts = build_cells(used, out, log)
    cells = len(top.instances)
    for instance in top.instances:
        if instance.kind in children:
            cells += len(modules[instance.kind].instances) - 1
    clocks = {}
    for port in analysis["in_ports"]:
        index = bus_of(port)[1]
        clock = chains[port].get("clock")
        if clock is None:
            continue
        if top.directions.get(clock) != "input":
            fail(f"{label}: chain {port} has clock {clock}, which is no input of {args.level}")
        clocks.setdefault(clock, []).append(index)
    bench = os.path.join(out, "scan_shift_tb.sv")
    idle = write_bench(bench, top, [chains[port] for port in analysis["in_ports"]],
                       analysis["in_bus"], analysis["out_bus"], args.scan_enable, clocks)
    netlists = [netlist] + ([args.slice_netlist] if args.slice_netlist else [])
    return {"modules": modules, "analysis": analysis, "problems": problems, "sources": [bench] + sources + netlists,
            "log": log, "out": out, "cells": cells, "counts": counts, "idle": idle, "clocks": clocks,
            "parse_seconds": parsed - started}


def judge(state, results, label, quiet=False):
    analysis = state["analysis"]
    chains = analysis["chains"]
    problems = list(state["problems"])
    lines = []
    for port in sorted(analysis["in_ports"], key=lambda port: bus_of(port)[1]):
        index = bus_of(port)[1]
        chain = chains[port]
        if chain["length"] is None:
            lines.append(f"FAIL chain {port}: not in the chain report, not simulated")
            continue
        result = results.get(index) if results is not None else None
        out = chain["trace"]["out"] if chain["trace"] else chain["report"].get("out")
        polarity = "inverted" if chain["invert"] else "true"
        source = "netlist" if chain["trace"] else "length"
        head = (f"chain {port} -> {out} clock {chain['clock']} length {chain['length']} "
                f"{polarity} ({source})")
        if result is None:
            lines.append(f"FAIL {head}: no simulation result")
            problems.append(f"{port} not simulated")
        elif result["errors"] or result["checked"] < chain["length"]:
            lines.append(f"FAIL {head}: {result['errors']} of {result['checked']} bits wrong, first at "
                         f"cycle {result['first']}")
            problems.append(f"{port} shifted wrong")
        else:
            lines.append(f"PASS {head}: {result['checked']} bits")
    if not quiet:
        for line in lines:
            print(f"scan_shift: {label} {line}")
        for problem in state["problems"]:
            print(f"scan_shift: {problem}")
    return not problems and all(line.startswith("PASS") for line in lines), lines


def check(args, netlist, report, out, label, binary=None, quiet=False):
    state = prepare(args, netlist, report, out, label)
    started = time.time()
    if binary is None:
        binary = compile_model(out, state["sources"], state["log"], args.jobs)
    compiled = time.time()

    # A chain without a length leaves nothing to simulate
    results = None
    chains = state["analysis"]["chains"]
    if all(chain["length"] is not None for chain in chains.values()):
        table = os.path.join(out, "chains.txt")
        write_table(table, chains, state["analysis"]["in_ports"])
        results = simulate(binary, table, args.seed, state["log"], args.timeout)
    finished = time.time()

    passed, lines = judge(state, results, label, quiet)
    state.update(binary=binary, compile_seconds=compiled - started, run_seconds=finished - compiled,
                 passed=passed, lines=lines)
    return state


# ============================================================================
# Bad inputs
# ============================================================================

# The SI of the chain's middle flop is moved from the QN net of the flop
# before it to that of the flop two places before, so one flop drops out.
def break_netlist(state, source, target):
    analysis = state["analysis"]
    for port in analysis["in_ports"]:
        chain = analysis["chains"][port]
        flops = [step[1] for step in (chain["trace"] or {"steps": []})["steps"] if step[0] == "flop"]
        if len(flops) >= 4:
            break
    else:
        fail("no chain of four own flops to break")
    middle = len(flops) // 2
    graph = analysis["graph"]
    by_name = {plain(instance.name): instance for instance in graph.module.instances}
    victim = by_name[flops[middle]]
    donor = by_name[flops[middle - 2]]
    donor_net = donor.pins["QN"][0]
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(r"(\b" + re.escape(victim.kind) + r"\s+" + re.escape(victim.name) +
                         r"\s*\((?:[^;]*?))\.SI\(\s*[^()]*?\s*\)", re.S)
    broken, count = pattern.subn(lambda match: match.group(1) + f".SI({donor_net} )", text, count=1)
    if count != 1:
        fail(f"could not rewire {victim.name} in {source}")
    with open(target, "w") as handle:
        handle.write(broken)
    return f"{port}: SI of {flops[middle]} (position {middle + 1}) moved to the QN of {flops[middle - 2]}"


def edit_report(source, target, mode):
    with open(source) as handle:
        lines = handle.read().splitlines()
    heads = [index for index, line in enumerate(lines) if line.startswith("chain ")]
    if mode == "length":
        line = lines[heads[0]]
        length = int(line.split()[-1])
        lines[heads[0]] = re.sub(r"length \d+$", f"length {length + 1}", line)
        # The flop list must agree with the length, so the last flop is listed twice
        end = heads[1] if len(heads) > 1 else len(lines)
        lines.insert(end, lines[end - 1])
        how = f"{line.split()[1]} given length {length + 1} for {length}"
    else:
        how = f"{lines[heads[-1]].split()[1]} left out of the report"
        del lines[heads[-1]:]
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return how


def self_test(args, state):
    base = os.path.join(args.out, "bad")
    os.makedirs(base, exist_ok=True)
    label = f"{args.level} bad"
    cases = []

    # Reported length one too long, on the compiled model
    report = os.path.join(base, "length.rpt")
    how = edit_report(args.report, report, "length")
    cases.append(("off-by-one length", "simulation", how,
                  (args.netlist, report, os.path.join(base, "length"), state["binary"])))

    # Chain missing from the report
    report = os.path.join(base, "missing.rpt")
    how = edit_report(args.report, report, "missing")
    cases.append(("missing chain", "count", how,
                  (args.netlist, report, os.path.join(base, "missing"), state["binary"])))

    # SI on the wrong flop, compiled again
    netlist = os.path.join(base, "rewired.v")
    how = break_netlist(state, args.netlist, netlist)
    cases.append(("rewired SI", "simulation", how, (netlist, args.report, os.path.join(base, "rewired"), None)))

    caught = 0
    for name, expected, how, (netlist, report, out, binary) in cases:
        started = time.time()
        try:
            result = check(args, netlist, report, out, label, binary, quiet=True)
        except CheckError as error:
            print(f"scan_shift: self-test {name} ({how}) stopped: {error}")
            continue
        problems = result["problems"]
        wrong = [line for line in result["lines"] if "bits wrong" in line]
        missing = [problem for problem in problems if "has no chain in the report" in problem]
        # Each case must be caught by the check it is aimed at, not only by the others
        seen = wrong if expected == "simulation" else missing
        if result["passed"] or not seen:
            print(f"scan_shift: self-test {name} ({how}) not caught by the {expected} check, "
                  f"overall {'pass' if result['passed'] else 'fail'}")
            continue
        caught += 1
        print(f"scan_shift: self-test {name} ({how}) failed as expected in {time.time() - started:.0f} s")
        for line in (seen + [problem for problem in problems if problem not in seen])[:4]:
            print(f"scan_shift:   {line}")
    return caught == len(cases)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan chain flush test of a gate-level netlist")
    parser.add_argument("level", help="module of the level, crowfoot_slice or crowfoot")
    parser.add_argument("netlist", help="netlist of the level")
    parser.add_argument("report", help="chain report of the level")
    parser.add_argument("slice_netlist", nargs="?", help="netlist of the block that the level instantiates")
    parser.add_argument("slice_report", nargs="?", help="chain report of that block")
    parser.add_argument("--out", help="build folder, default $SCAN_SHIFT_OUT or build/scan_shift/LEVEL")
    parser.add_argument("--self-test", action="store_true",
                        help="also run on broken copies of the report and netlist, which must fail")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="simulation limit in seconds")
    args = parser.parse_args()
    if bool(args.slice_netlist) != bool(args.slice_report):
        parser.error("give both the block netlist and its chain report, or neither")
    args.out = os.path.abspath(args.out or os.environ.get("SCAN_SHIFT_OUT")
                               or os.path.join(ROOT, "build/scan_shift", args.level))

    try:
        started = time.time()
        state = check(args, args.netlist, args.report, args.out, args.level)
        counts = ", ".join(f"{value} {key}" for key, value in state["counts"].items())
        held = ", ".join(f"{name} = {value}" for name, value in state["idle"].items()
                         if not re.fullmatch(r"\d+'d0", value))
        print(f"scan_shift: {args.level} inputs held: {held}, all others 0")
        print(f"scan_shift: {args.level} {state['cells']} cells ({counts} cell types), "
              f"{len(state['analysis']['in_ports'])} chains, read {state['parse_seconds']:.0f} s, "
              f"compile {state['compile_seconds']:.0f} s, shift {state['run_seconds']:.0f} s, "
              f"total {time.time() - started:.0f} s")
        passed = state["passed"]
        if args.self_test:
            passed = self_test(args, state) and passed
    except CheckError as error:
        print(f"scan_shift: {error}")
        print(f"FAIL scan_shift {args.level}")
        return 1
    print(f"{'PASS' if passed else 'FAIL'} scan_shift {args.level}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
