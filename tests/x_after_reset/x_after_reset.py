#!/usr/bin/env python3
# ============================================================================
# x_after_reset.py    Four-state reset check of a gate-level netlist
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

# Both resets are held for the core's minimum of 512 cycles, which also
# covers the ring's minimum of 8 ring cycles.
RESET_CYCLES = 512
RUN_CYCLES = 300
CONTROL_FIELDS = {"valid", "ready", "error", "last"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "endmodule", "always", "initial", "parameter", "localparam"}


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# ============================================================================
# Netlist reading
# ============================================================================

def read_modules(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)\s*(.*?)^\s*endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(2)
    return modules


def read_ports(body):
    header = body.split(";", 1)[0]
    order = re.findall(r"(\\\S+|[A-Za-z_][\w$]*)", header.strip("()# \n"))
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    missing = [name for name in order if name not in ports]
    if missing:
        fail(f"ports without a declaration: {', '.join(missing[:3])}")
    return [(name, *ports[name]) for name in order]


def cell_types(modules):
    used = set()
    for body in modules.values():
        for kind in re.findall(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", body, re.M):
            if kind not in KEYWORDS:
                used.add(kind)
    return used - set(modules)


# ============================================================================
# Cell models
# ============================================================================

# Timing checks are dropped, and the delayed copies of the pins that they
# would drive are tied to the pins. Icarus 12 leaves those nets undriven,
# which keeps every flop at X.
def functional(model):
    model = re.sub(r"^\s*specify\b.*?^\s*endspecify[ \t]*\n", "", model, flags=re.S | re.M)
    inputs = set()
    for names in re.findall(r"^\s*input\s+([^;]+);", model, re.M):
        inputs.update(name.strip() for name in names.split(","))
    delayed = sorted(set(re.findall(r"\bdelayed_(\w+)\b", model)) & inputs)
    ties = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
    return re.sub(r"^endmodule", ties + "endmodule", model, flags=re.M)


# The kit ships RVT models only. LVT and SLVT cells of the same name have the
# same function, so each is built from its RVT model by renaming.
def build_cells(used, path):
    rvt = {}
    primitives = {}
    for name in KIT_FILES:
        source = os.path.join(KIT_MODELS, name)
        if not os.path.isfile(source):
            fail(f"missing kit model {source}")
        with open(source) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            rvt.setdefault(match.group(1), functional(match.group(0)))

    lines = ["`timescale 1ns/1fs"]
    lines += primitives.values()
    unknown = []
    for kind in sorted(used):
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", kind)
        if not match or match.group(1) not in rvt:
            unknown.append(kind)
            continue
        base = match.group(1)
        lines.append(re.sub(rf"^module\s+{base}_ASAP7_75t_R\b", f"module {kind}", rvt[base]))
    if unknown:
        fail(f"no model for {len(unknown)} cell types: {', '.join(unknown[:5])}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ============================================================================
# Port classes
# ============================================================================

# Outputs are judged by name. A port <group>_valid is control. Any other port
# <group> or <group>_<field> beside an output <group>_valid is data qualified
# by that valid, unless the field is valid, ready, error or last. Scan
# outputs are data qualified by scan_en. Every other output is control, so a
# new port is judged unless it is named as data.
def classify(ports):
    outputs = [port for port in ports if port[1] == "output"]
    valids = {name[:-len("_valid")] for name, _, _ in outputs if name.endswith("_valid")}
    control, data = [], []
    for name, _, width in outputs:
        if name.startswith("scan_out"):
            data.append((name, width, "scan_en"))
            continue
        qualifier = None
        for group in sorted(valids, key=len):
            field = name[len(group) + 1:] if name.startswith(group + "_") else None
            if name == group or field:
                qualifier = None if field in CONTROL_FIELDS else f"{group}_valid"
        if qualifier:
            data.append((name, width, qualifier))
        else:
            control.append((name, width))
    return control, data


# ============================================================================
# Testbench
# ============================================================================

# Idle inputs: clocks run, resets are asserted, readies are high as in a
# receiver with room, and every other input is 0 (valids, data, scan_en,
# scan_in, slice_id).
def write_bench(path, top, ports, clocks, resets, control, data):
    text = ["`timescale 1ns/1fs", "module x_after_reset_tb;"]
    for name, direction, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            if name in clocks or name in resets:
                value = "1'b0"
            elif name.endswith("_ready"):
                value = f"{{{width}{{1'b1}}}}"
            else:
                value = f"{width}'d0"
            text.append(f"  reg  {vector}{name} = {value};")
        else:
            text.append(f"  wire {vector}{name};")
    text.append("  reg  checking = 1'b0;")
    text.append("  integer samples = 0;")
    for name, _ in control:
        text.append(f"  integer x_{name} = 0;")
    for name, _, _ in data:
        text.append(f"  integer x_{name} = 0;")
        text.append(f"  integer idle_{name} = 0;")
    text.append("")

    # Device
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    text.append(f"  {top} dut (\n{connections}\n  );")
    text.append("")

    # Clocks
    for name, period in clocks.items():
        text.append(f"  always #{period / 2:.5f} {name} = ~{name};")
    text.append("")

    # Samples
    text.append("  task sample;")
    text.append("    begin")
    text.append("      samples = samples + 1;")
    for name, _ in control:
        text.append(f"      if (^{name} === 1'bx) begin")
        text.append(f"        if (x_{name} == 0) $display(\"xcheck first-x {name} %0.3f ns\", $realtime);")
        text.append(f"        x_{name} = x_{name} + 1;")
        text.append("      end")
    for name, _, qualifier in data:
        text.append(f"      if (^{name} === 1'bx) idle_{name} = idle_{name} + 1;")
        if qualifier == "scan_en":
            continue
        text.append(f"      if ({qualifier} !== 1'b0 && ^{name} === 1'bx) begin")
        text.append(f"        if (x_{name} == 0) $display(\"xcheck first-x {name} %0.3f ns\", $realtime);")
        text.append(f"        x_{name} = x_{name} + 1;")
        text.append("      end")
    text.append("    end")
    text.append("  endtask")
    text.append("")
    for name in clocks:
        text.append(f"  always @(negedge {name}) if (checking) sample;")
    text.append("")

    # Reset, release and run
    core = next(iter(clocks))
    text.append("  initial begin")
    text.append("    #0.1;")
    for name, _ in control:
        text.append(f"    if (^{name} === 1'bx) $display(\"xcheck start-x {name}\");")
    text.append(f"    repeat ({RESET_CYCLES}) @(posedge {core});")
    text.append(f"    @(negedge {core});")
    for name in resets:
        text.append(f"    {name} = 1'b1;")
    text.append("    checking = 1'b1;")
    text.append(f"    $display(\"xcheck release %0.3f ns\", $realtime);")
    text.append(f"    repeat ({RUN_CYCLES}) @(posedge {core});")
    text.append("    #0.1;")
    for name, _ in control:
        text.append(f"    $display(\"xcheck control {name} %0d\", x_{name});")
    for name, _, qualifier in data:
        text.append(f"    $display(\"xcheck data {name} {qualifier} %0d %0d\", x_{name}, idle_{name});")
    text.append("    $display(\"xcheck samples %0d\", samples);")
    text.append("    $display(\"xcheck done\");")
    text.append("    $finish;")
    text.append("  end")
    text.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


# ============================================================================
# Bad input
# ============================================================================

def single_input(kind):
    return re.match(r"(BUF|INV|HB|CKINV)", kind) is not None


# The flop behind the first valid output loses its reset: its D pin is moved
# to an undriven net, so it holds X forever. Where no flop is found within
# the top module, the output gets a second driver of X instead.
def break_netlist(source, target, top):
    with open(source) as handle:
        text = handle.read()
    match = re.search(rf"^\s*module\s+{re.escape(top)}\b.*?^\s*endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {top} in {source}")
    body = match.group(0)
    ports = read_ports(body[body.index(top) + len(top):])
    valid = next((name for name, direction, _ in ports if direction == "output" and name.endswith("_valid")), None)
    if not valid:
        fail("no valid output to break")

    instances = re.findall(r"^(\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);)", body, re.S | re.M)
    drivers = {}
    for whole, kind, name, pins in instances:
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if pin in ("Y", "Q", "QN"):
                drivers[net] = (whole, kind, pins)
    net = valid
    broken = body
    how = None
    for _ in range(8):
        if net not in drivers:
            break
        whole, kind, pins = drivers[net]
        if re.match(r"(DFF|SDF)", kind):
            cut = re.sub(r"\.D\s*\(\s*[^()]*?\s*\)", ".D(x_source)", whole, count=1)
            broken = body.replace(whole, "  wire x_source;\n" + cut, 1)
            how = f"flop {kind} behind {valid} has its D pin on an undriven net"
            break
        if not single_input(kind):
            break
        net = re.search(r"\.A\s*\(\s*([^()]*?)\s*\)", pins).group(1)
    if how is None:
        broken = body.replace("endmodule", f"  assign {valid} = 1'bx;\nendmodule", 1)
        how = f"{valid} has a second driver of X"
    with open(target, "w") as handle:
        handle.write(text.replace(body, broken, 1))
    return valid, how


# ============================================================================
# Run
# ============================================================================

def run(design, netlists, out, label):
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")
    with open(design) as handle:
        description = json.load(handle)
    top = description["top"]
    clocks = {clock["port"]: clock["period_ns"] for clock in description["clocks"]}
    resets = [entry["port"] for entry in [description["reset"]] + description.get("more_resets", [])]
    for entry in [description["reset"]] + description.get("more_resets", []):
        if entry["active"] != "low":
            fail(f"reset {entry['port']} is not active low")

    modules = read_modules(netlists)
    if top not in modules:
        fail(f"no module {top} in {' '.join(netlists)}")
    models = []
    for macro in description.get("macros", []):
        if macro in modules:
            continue
        model = os.path.join(ROOT, "rtl/models", f"{macro}.sv")
        if not os.path.isfile(model):
            fail(f"no netlist or model for macro {macro}")
        models.append(model)
    used = cell_types(modules)
    used -= set(description.get("macros", []))

    os.makedirs(out, exist_ok=True)
    cells = os.path.join(out, "cells.v")
    bench = os.path.join(out, "x_after_reset_tb.v")
    build_cells(used, cells)
    ports = read_ports(modules[top])
    for name in list(clocks) + resets:
        if not any(port[0] == name and port[1] == "input" for port in ports):
            fail(f"no input port {name} on {top}")
    control, data = classify(ports)
    write_bench(bench, top, ports, clocks, resets, control, data)

    # Compile and simulate
    version = subprocess.run(["iverilog", "-V"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True).stdout.splitlines()[0]
    started = time.time()
    binary = os.path.join(out, "x_after_reset.vvp")
    log = os.path.join(out, "x_after_reset.log")
    with open(log, "w") as handle:
        compile_run = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "x_after_reset_tb",
                                      bench, cells, *models, *netlists],
                                     stdout=handle, stderr=subprocess.STDOUT)
    if compile_run.returncode:
        fail(f"iverilog failed, see {log}")
    compiled = time.time()
    with open(log, "a") as handle:
        sim = subprocess.run(["vvp", "-n", binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        handle.write(sim.stdout)
    finished = time.time()
    lines = sim.stdout.splitlines()
    if sim.returncode or "xcheck done" not in lines:
        fail(f"simulation did not finish, see {log}")

    # Judge
    counts = {}
    idle_x = []
    start_x = 0
    samples = 0
    for line in lines:
        fields = line.split()
        if fields[:2] == ["xcheck", "control"] and len(fields) == 4:
            counts[fields[2]] = ("control", int(fields[3]))
        elif fields[:2] == ["xcheck", "data"] and len(fields) == 6:
            counts[fields[2]] = (fields[3], int(fields[4]))
            if int(fields[5]):
                idle_x.append(fields[2])
        elif fields[:2] == ["xcheck", "start-x"]:
            start_x += 1
        elif fields[:2] == ["xcheck", "samples"]:
            samples = int(fields[2])
    expected = [name for name, _ in control] + [name for name, _, _ in data]
    if sorted(counts) != sorted(expected) or samples == 0:
        fail(f"simulation report incomplete, see {log}")
    bad_control = [name for name, _ in control if counts[name][1]]
    bad_data = [name for name, _, qualifier in data if counts[name][1]]
    control_bits = sum(width for _, width in control)
    data_bits = sum(width for _, width, _ in data)
    figures = (f"{len(control)} control outputs ({control_bits} bits) and {len(data)} data outputs "
               f"({data_bits} bits) over {samples} samples in {RUN_CYCLES} cycles after a "
               f"{RESET_CYCLES}-cycle reset, {version}, compile {compiled - started:.0f} s, "
               f"run {finished - compiled:.0f} s")
    print(f"x_after_reset: {label} control: {', '.join(name for name, _ in control)}")
    print(f"x_after_reset: {label} data: "
          + ", ".join(f"{name} (by {qualifier})" for name, _, qualifier in data))
    print(f"x_after_reset: {label} {start_x} of {len(control)} control outputs unknown before the first "
          f"clock edge, data outputs unknown at some sample: {', '.join(idle_x) or 'none'}")
    for line in lines:
        if line.startswith("xcheck first-x"):
            print(f"x_after_reset: {label} {line[7:]}")
    if bad_control or bad_data:
        failed = bad_control + bad_data
        print(f"FAIL x_after_reset {label}: {len(failed)} outputs unknown after reset "
              f"({', '.join(failed[:4])}{', ...' if len(failed) > 4 else ''}), {figures}")
        return False
    print(f"PASS x_after_reset {label}: no unknown control output, {figures}")
    return True


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of a gate-level netlist")
    parser.add_argument("netlists", nargs="+", help="netlist of the level first, then those it instantiates")
    parser.add_argument("--design", required=True, help="design description, designs/*.json")
    parser.add_argument("--out", help="work folder, default build/<level>/x_after_reset")
    parser.add_argument("--self-test", action="store_true",
                        help="also run on a copy of the netlist whose valid flop has lost its reset")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            top = json.load(handle)["top"]
        out = args.out or os.path.join("build", top, "x_after_reset")
        passed = run(args.design, args.netlists, out, top)

        # Bad input
        if args.self_test:
            broken = os.path.join(out, "bad", "broken.v")
            os.makedirs(os.path.dirname(broken), exist_ok=True)
            valid, how = break_netlist(args.netlists[0], broken, top)
            print(f"x_after_reset: bad input, {how}")
            caught = not run(args.design, [broken] + args.netlists[1:], os.path.join(out, "bad"), top + " (bad)")
            result = "PASS" if caught else "FAIL"
            print(f"{result} x_after_reset self-test: bad input {'failed' if caught else 'passed'} the check")
            passed = passed and caught
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL x_after_reset: cannot run: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
