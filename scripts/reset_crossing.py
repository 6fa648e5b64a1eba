#!/usr/bin/env python3
# Reset-domain crossings of asynchronously cleared flops, on the elaborated RTL
import argparse
import json
import os
import subprocess
import sys
from collections import deque


def fail(message):
    print(f"FAIL reset_crossing: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("design", help="design list with top and files")
parser.add_argument("--pair", action="append", default=[], metavar="CLOCK=RESET")
parser.add_argument("--cells", action="append", default=[], metavar="LIBERTY",
                    help="kit cells elaborated from their functions")
parser.add_argument("--black-box", action="append", default=[], metavar="LIBERTY",
                    help="cells kept as clocked black boxes")
parser.add_argument("--work", required=True)
args = parser.parse_args()

# clock and reset pins
reset_clock = {}
for pair in args.pair:
    clock, _, reset = pair.partition("=")
    if not clock or not reset:
        fail(f"pair {pair} is not CLOCK=RESET")
    reset_clock[reset] = clock
if not reset_clock:
    fail("no clock and reset pairs given")
clocks = set(reset_clock.values())

# elaboration
if not os.path.isfile(args.design):
    fail(f"design list {args.design} is missing")
with open(args.design) as handle:
    design = json.load(handle)
base = os.path.dirname(os.path.abspath(args.design))
top = design["top"]
files = [os.path.join(base, name) for name in design["files"]]
includes = [f"-I {os.path.join(base, name)}" for name in design.get("inc", [])]

os.makedirs(args.work, exist_ok=True)
netlist_path = os.path.join(args.work, "netlist.json")
script_path = os.path.join(args.work, "elaborate.ys")
log_path = os.path.join(args.work, "yosys.log")
with open(script_path, "w") as script:
    for library in args.black_box:
        script.write(f"read_liberty -lib {library}\n")
    for library in args.cells:
        script.write(f"read_liberty {library}\n")
    script.write(f"read_slang --threads 1 --top {top} {' '.join(includes + files)}\n")
    script.write(f"hierarchy -check -top {top}\n")
    script.write("proc\n")
    script.write("flatten\n")
    script.write("memory\n")
    script.write(f"write_json {netlist_path}\n")

if os.path.exists(netlist_path):
    os.remove(netlist_path)
try:
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-s", script_path],
                            env=dict(os.environ, YOSYS_MAX_THREADS="1"),
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=1800)
except FileNotFoundError:
    fail("yosys not found")
except subprocess.TimeoutExpired:
    fail(f"yosys ran past 30 minutes, see {log_path}")
if result.returncode != 0 or not os.path.isfile(netlist_path):
    fail(f"yosys stopped, see {log_path}")

with open(netlist_path) as handle:
    module = json.load(handle)["modules"][top]

# cell classes
CLOCK_PIN = {
    "$dff": "CLK", "$dffe": "CLK", "$adff": "CLK", "$adffe": "CLK",
    "$aldff": "CLK", "$aldffe": "CLK", "$dffsr": "CLK", "$dffsre": "CLK",
    "$sdff": "CLK", "$sdffe": "CLK", "$sdffce": "CLK",
    "$dlatch": "EN", "$adlatch": "EN", "$dlatchsr": "EN",
}
ASYNC_PINS = {"ARST", "SET", "CLR", "ALOAD", "AD"}
BITWISE = {"$buf", "$pos", "$not", "$and", "$or", "$xor", "$xnor", "$mux", "$bwmux"}
UNSUPPORTED = ("$sr", "$ff", "$mem", "$_DFF", "$_SDFF", "$_ALDFF", "$_DLATCH", "$_SR_", "$_FF_")

cells = module["cells"]
for name, cell in cells.items():
    kind = cell["type"]
    if kind.startswith(UNSUPPORTED):
        fail(f"{kind} cell {name} is not followed")
    if "port_directions" not in cell:
        fail(f"cell {name} of type {kind} has no pin directions")


def is_flop(cell):
    return cell["type"] in CLOCK_PIN


def async_bits(cell):
    return [bit for pin, bits in cell["connections"].items() if pin in ASYNC_PINS
            for bit in bits if isinstance(bit, int)]


def inputs(cell):
    return [(pin, bits) for pin, bits in cell["connections"].items()
            if cell["port_directions"][pin] == "input"]


def outputs(cell):
    return [(pin, bits) for pin, bits in cell["connections"].items()
            if cell["port_directions"][pin] == "output"]


# drivers and loads of every bit
port_of = {}
for port, info in module["ports"].items():
    if info["direction"] == "input":
        for bit in info["bits"]:
            if isinstance(bit, int):
                port_of[bit] = port

driver = {}
loads = {}
for name, cell in cells.items():
    for pin, bits in outputs(cell):
        for bit in bits:
            if isinstance(bit, int):
                driver[bit] = name
    for pin, bits in inputs(cell):
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                loads.setdefault(bit, []).append((name, pin, index))


# The yosys front end names a flop $driver$ plus the signal it holds. Other internal names,
# such as those of mapped memory bits, give way to the name of the flop's output.
public_name = {}
for net, info in module["netnames"].items():
    if not info["hide_name"]:
        for bit in info["bits"]:
            public_name.setdefault(bit, net)


def flop_name(name):
    if name.startswith("$driver$"):
        return name.removeprefix("$driver$")
    if name.startswith("$"):
        for pin, bits in outputs(cells[name]):
            if bits and bits[0] in public_name:
                return public_name[bits[0]]
    return name


# Walks back from bits to the given input pins, through logic and black boxes. With
# through_resets, an asynchronously cleared flop passes on its own asynchronous pins, so a
# flop cleared by a synchronized reset is traced to the reset pin.
def pins_behind(bits, wanted, through_resets):
    found = set()
    seen = set()
    queue = deque(bit for bit in bits if isinstance(bit, int))
    while queue:
        bit = queue.popleft()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in port_of:
            if port_of[bit] in wanted:
                found.add(port_of[bit])
            continue
        if bit not in driver:
            continue
        cell = cells[driver[bit]]
        if is_flop(cell):
            if through_resets:
                queue.extend(async_bits(cell))
            continue
        for pin, pin_bits in inputs(cell):
            queue.extend(bit for bit in pin_bits if isinstance(bit, int))
    return found


def clock_of(name):
    cell = cells[name]
    if is_flop(cell):
        bits = cell["connections"][CLOCK_PIN[cell["type"]]]
    else:
        bits = [bit for pin, pin_bits in inputs(cell) for bit in pin_bits]
    found = pins_behind(bits, clocks, False)
    if len(found) != 1:
        fail(f"clock of {flop_name(name)} not resolved, found {sorted(found) or 'none'}")
    return found.pop()


# asynchronously cleared flops
cleared = {}
for name, cell in cells.items():
    if is_flop(cell) and async_bits(cell):
        found = pins_behind(async_bits(cell), set(reset_clock), True)
        if len(found) != 1:
            fail(f"reset of {flop_name(name)} not resolved, found {sorted(found) or 'none'}")
        cleared[name] = found.pop()
if not cleared:
    fail(f"no asynchronously cleared flop in {top}")


# Follows a flop's output forward through logic to the flops and black boxes that take it
# at a clock edge. A word-level cell passes each input bit to every output bit, except the
# bitwise ones, which keep the bit position.
def readers_of(name):
    found = set()
    seen = set()
    queue = deque(bit for pin, bits in outputs(cells[name]) for bit in bits if isinstance(bit, int))
    while queue:
        bit = queue.popleft()
        if bit in seen:
            continue
        seen.add(bit)
        for load, pin, index in loads.get(bit, []):
            cell = cells[load]
            if is_flop(cell):
                if pin not in ASYNC_PINS:
                    found.add(load)
                continue
            if not cell["type"].startswith("$"):
                found.add(load)
                continue
            for out_pin, out_bits in outputs(cell):
                if cell["type"] in BITWISE and pin != "S" and len(out_bits) == len(cell["connections"][pin]):
                    out_bits = [out_bits[index]]
                queue.extend(bit for bit in out_bits if isinstance(bit, int))
    return found


# verdict
violations = []
readers = set()
print(f"{'flop':<32} {'reset':<8} {'clock':<6} readers")
for name in sorted(cleared, key=flop_name):
    reset = cleared[name]
    reached = readers_of(name)
    readers |= reached
    print(f"{flop_name(name):<32} {reset:<8} {clock_of(name):<6} {len(reached)}")
    for reader in sorted(reached, key=flop_name):
        clock = clock_of(reader)
        if clock != reset_clock[reset]:
            violations.append(f"{reset} via {flop_name(name)} reaches {flop_name(reader)} on {clock}")

for violation in violations:
    print(f"FAIL reset_crossing: {violation}")
if violations:
    sys.exit(1)
print(f"PASS reset_crossing: {len(cleared)} asynchronously cleared flops, {len(readers)} readers")
