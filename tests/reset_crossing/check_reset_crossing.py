#!/usr/bin/env python3
# ============================================================================
# check_reset_crossing.py    Fanout of cross-domain reset synchronizers
# ============================================================================

import argparse
import json
import subprocess
import sys
from pathlib import Path

FLOPS = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe",
    "$aldff", "$aldffe", "$dffsr", "$dffsre", "$dlatch", "$adlatch",
    "$dlatchsr", "$mem", "$mem_v2", "$memwr", "$memwr_v2", "$memrd",
    "$memrd_v2",
}
ASYNC_FLOPS = {"$adff": "ARST", "$adffe": "ARST", "$aldff": "ALOAD", "$aldffe": "ALOAD"}
INVERTERS = {"$not", "$logic_not"}
DATA_PINS = {"D"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def elaborate(files, top, blackboxes, json_path, log_path):
    boxes = " ".join(f"--blackboxed-module {name}" for name in blackboxes)
    script = (
        f"read_slang --ignore-assertions --top {top} {boxes} {' '.join(files)}; "
        f"hierarchy -top {top}; proc; flatten; opt_clean; write_json {json_path}"
    )
    with open(log_path, "w") as log:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"yosys failed, see {log_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--reset", action="append", required=True,
                        help="RESET_PORT=CLOCK_PORT, the clock whose domain owns the reset")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    json_path = out / "design.json"
    elaborate(args.files, args.top, args.blackbox, json_path, out / "yosys.log")

    owner = {}
    for item in args.reset:
        if "=" not in item:
            fail(f"--reset {item}: expected RESET_PORT=CLOCK_PORT")
        reset, clock = item.split("=", 1)
        owner[reset] = clock

    design = json.loads(json_path.read_text())
    if args.top not in design["modules"]:
        fail(f"module {args.top} not in the elaborated design")
    module = design["modules"][args.top]

    # Port bits
    port_of_bit = {}
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            if isinstance(bit, int):
                port_of_bit[bit] = name
    for reset, clock in owner.items():
        if reset not in module["ports"] or clock not in module["ports"]:
            fail(f"port {reset} or {clock} not found in {args.top}")

    # Bit sinks
    sinks = {}
    cells = module["cells"]
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) != "input":
                continue
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    sinks.setdefault(bit, []).append((name, pin, index))

    def single(cell, pin):
        bits = cell["connections"].get(pin, [])
        return bits[0] if len(bits) == 1 and isinstance(bits[0], int) else None

    # Drivers, for tracing a reset back through inverters
    driver = {}
    for name, cell in cells.items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    if isinstance(bit, int):
                        driver[bit] = name

    def source_port(bit):
        for _ in range(4):
            if bit is None:
                return None
            if bit in port_of_bit:
                return port_of_bit[bit]
            cell = cells.get(driver.get(bit))
            if cell is None or cell["type"] not in INVERTERS:
                return None
            bit = single(cell, "A")
        return None

    # Synchronizer flops clocked against their reset's domain
    synchronizers = {}
    for name, cell in cells.items():
        if cell["type"] not in ASYNC_FLOPS:
            continue
        reset = source_port(single(cell, ASYNC_FLOPS[cell["type"]]))
        clock = port_of_bit.get(single(cell, "CLK"))
        if reset in owner and clock is not None and clock != owner[reset]:
            synchronizers[name] = (reset, clock)
    if not synchronizers:
        fail("no reset synchronizer clocked against its reset's domain was found")

    # Last stages
    last_stages = []
    for name in synchronizers:
        q_bits = [b for b in cells[name]["connections"]["Q"] if isinstance(b, int)]
        feeds_chain = all(
            sink in synchronizers and pin in DATA_PINS
            for bit in q_bits for sink, pin, _ in sinks.get(bit, [])
        ) and any(sinks.get(bit) for bit in q_bits)
        if not feeds_chain:
            last_stages.append(name)

    # Flop bits reached through logic
    failures = 0
    for name in sorted(last_stages):
        reset, clock = synchronizers[name]
        start = [b for b in cells[name]["connections"]["Q"] if isinstance(b, int)]
        seen_bits = set(start)
        frontier = list(start)
        reached = set()
        outputs = set()
        while frontier:
            bit = frontier.pop()
            if bit in port_of_bit and module["ports"][port_of_bit[bit]]["direction"] == "output":
                outputs.add(port_of_bit[bit])
            for sink, pin, index in sinks.get(bit, []):
                cell = cells[sink]
                if cell["type"] in FLOPS:
                    width = len(cell["connections"].get("Q", cell["connections"].get("DATA", [0])))
                    if pin in DATA_PINS:
                        reached.add((sink, index))
                    else:
                        reached.update((sink, i) for i in range(max(width, 1)))
                    continue
                if not cell["type"].startswith("$"):
                    reached.add((sink, pin))
                    continue
                for out_pin, direction in cell.get("port_directions", {}).items():
                    if direction != "output":
                        continue
                    for out_bit in cell["connections"][out_pin]:
                        if isinstance(out_bit, int) and out_bit not in seen_bits:
                            seen_bits.add(out_bit)
                            frontier.append(out_bit)
        flops = sorted({sink for sink, _ in reached})
        verdict = "pass" if len(reached) == 1 and not outputs else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"{verdict} {name}: {reset} in {clock} reaches {len(reached)} flop bits in {len(flops)} cells"
              + (f" and outputs {sorted(outputs)}" if outputs else ""))
        for sink in flops[:12]:
            memory = cells[sink].get("parameters", {}).get("MEMID")
            print(f"    {sink}" + (f" (memory {memory})" if memory else ""))
        if len(flops) > 12:
            print(f"    ... {len(flops) - 12} more")

    print(f"{len(last_stages)} synchronizers checked, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
