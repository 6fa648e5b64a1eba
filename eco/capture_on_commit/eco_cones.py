#!/usr/bin/env python3
"""Functional ECO plan from two synthesized netlists of the top.

Every input pin of a register, clock gate, macro or partition, and every output port, is the
root of a fan-in cone of gates. A root whose function differs between the released netlist
and the patched one, or that is new, is changed. The plan lists the gates that the patched
cones need and that the released netlist lacks, with their connections, and the roots to
connect to them. Where a patched cone reaches a signal whose function the released netlist
already has, the plan reuses that signal's driver in the database, so that synthesis may
restructure and renumber unchanged logic freely.

Functions are compared by simulation: every register output, input port and constant gets
the same random word of SAMPLES bits in both netlists, and each gate's output word follows
from the Liberty function of its cell. Equal words are taken as equal functions. A wrong
match would show in the equivalence check of the final netlist against the patched RTL.

Usage: eco_cones.py OLD.json NEW.json PLAN.tcl SUMMARY.txt LIBERTY...
The netlists are Yosys JSON of the synthesized Verilog, read with the cell libraries.
"""

import gzip
import random
import re
import subprocess
import sys

SAMPLES = 8192
MASK = (1 << SAMPLES) - 1
# cells that hold state or are hardened: their inputs are roots and their outputs are leaves
STATE_PIN = re.compile(r"^(CLK|clk)$")
BUFFER = re.compile(r"^(BUF|HB\d)")
BASE = re.compile(r"^([A-Za-z0-9]+?)(x\d\w*)?_ASAP7_75t_\w+$")


def base_type(cell_type):
    match = BASE.match(cell_type)
    return match.group(1) if match else cell_type


def cell_functions(paths):
    """Output pin functions of every cell in the Liberty files, as Python expressions."""
    functions = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = text
    return functions


class Netlist:
    def __init__(self, path, functions, leaves, top="trona_dpd"):
        import json
        module = json.load(open(path))["modules"][top]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.functions = functions
        self.leaves = leaves
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = ("cell", name, pin, index)
        self.memo = {}

    def is_state(self, name):
        return any(STATE_PIN.match(pin) for pin in self.cells[name]["connections"])

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.getrandbits(SAMPLES)
        return self.leaves[key]

    def signature(self, bit):
        """Simulated word of a signal, from the shared random words of the leaves."""
        if isinstance(bit, str):
            return MASK if bit == "1" else 0
        if bit in self.memo:
            return self.memo[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.memo[current] = self.leaf(("undriven", current))
                stack.pop()
                continue
            if source[0] == "port":
                self.memo[current] = self.leaf(("port", source[1], source[2]))
                stack.pop()
                continue
            _, name, pin, index = source
            cell = self.cells[name]
            if self.is_state(name):
                self.memo[current] = self.leaf(("state", name, pin, index))
                stack.pop()
                continue
            inputs = {p: bits[0] for p, bits in cell["connections"].items()
                      if cell["port_directions"][p] == "input"}
            pending = [b for b in inputs.values() if not isinstance(b, str) and b not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            kind = base_type(cell["type"])
            if kind == "TIEHI":
                value = MASK
            elif kind == "TIELO":
                value = 0
            else:
                function = self.functions.get(cell["type"], {}).get(pin)
                if function is None:
                    sys.exit(f"eco_cones: no Liberty function for {cell['type']} pin {pin}")
                values = {p: self.signature(b) for p, b in inputs.items()}
                value = eval(function, {"__builtins__": {}}, values) & MASK
            self.memo[current] = value
            stack.pop()
        return self.memo[bit]

    def roots(self):
        """Root pins, keyed by (instance, pin, bit) or ('port', name, bit), with their signal."""
        found = {}
        for name, cell in self.cells.items():
            if not self.is_state(name):
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "input":
                    continue
                for index, bit in enumerate(bits):
                    found[(name, pin, index)] = bit
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    found[("port", name, index)] = bit
        return found


def pin_name(pin, index, cell):
    width = len(cell["connections"][pin])
    return pin if width == 1 else f"{pin}[{index}]"


def tcl_quote(text):
    return "{" + text + "}"


def plan_change(old, new):
    """Changed roots, the gates to add and the signals that they reuse, from the simulation."""
    reusable = {}
    for bit, source in old.driver.items():
        signature = old.signature(bit)
        if signature in (0, MASK):
            continue
        if source[0] == "port":
            reusable.setdefault(signature, (("port", source[1], source[2]), bit))
        else:
            _, name, pin, index = source
            cell = old.cells[name]
            if not old.is_state(name):
                # buffers may be gone from the database, and tie cells are copied, never shared
                if BUFFER.match(base_type(cell["type"])):
                    continue
                if "input" not in cell["port_directions"].values():
                    continue
            reusable.setdefault(signature, (("pin", name, pin_name(pin, index, cell)), bit))

    old_roots = old.roots()
    new_roots = new.roots()
    change = {"old_roots": old_roots, "new_roots": new_roots, "pairs": [], "same": []}
    change["removed_roots"] = sorted(set(old_roots) - set(new_roots), key=str)
    gone = sorted({key[0] for key in change["removed_roots"] if key[0] != "port" and key[0] not in new.cells})
    if gone:
        sys.exit(f"eco_cones: registers of the released netlist missing from the patched one: {gone[:10]}")

    change["new_state"] = sorted(name for name in new.cells if new.is_state(name) and name not in old.cells)
    changed = []
    for key, bit in sorted(new_roots.items(), key=lambda item: str(item[0])):
        if key[0] != "port" and STATE_PIN.match(key[1]):
            continue
        if key not in old_roots or old.signature(old_roots[key]) != new.signature(bit):
            changed.append(key)
        else:
            change["same"].append((old_roots[key], bit))
    change["changed"] = changed

    # gates to add, walking each changed cone back to reusable signals
    gates = {}
    nets = {}
    order = []

    def net_id(bit):
        if bit not in nets:
            nets[bit] = f"eco_net_{len(nets)}"
        return nets[bit]

    def net_for(bit):
        if isinstance(bit, str):
            return ("const", bit)
        signature = new.signature(bit)
        if signature in (0, MASK):
            change["pairs"].append(("1" if signature else "0", bit))
            return ("const", "1" if signature else "0")
        if signature in reusable:
            ref, old_bit = reusable[signature]
            change["pairs"].append((old_bit, bit))
            return ref
        source = new.driver[bit]
        if source[0] != "cell":
            sys.exit(f"eco_cones: signal {bit} of the patched netlist has no driver to reuse")
        _, name, pin, index = source
        cell = new.cells[name]
        if BUFFER.match(base_type(cell["type"])) and not new.is_state(name):
            return net_for(cell["connections"]["A"][0])
        if new.is_state(name):
            if name in old.cells:
                return ("pin", name, pin_name(pin, index, cell))
            return ("new", net_id(bit))
        if name not in gates:
            gates[name] = None
            gates[name] = (cell["type"], connections_of(name))
            order.append(name)
        return ("new", net_id(bit))

    # each pin of a patched cell with the signal it takes: a new net on an output, the nearest
    # same-clock registers on a clock pin, and the signal's cone on any other input
    def connections_of(name):
        cell = new.cells[name]
        connections = []
        for p, bits in sorted(cell["connections"].items()):
            for i, b in enumerate(bits):
                pin_text = pin_name(p, i, cell)
                if cell["port_directions"][p] == "output":
                    connections.append((pin_text, ("new", net_id(b))))
                elif STATE_PIN.match(p):
                    connections.append((pin_text, ("clock", *clock_peers(name, b))))
                else:
                    connections.append((pin_text, net_for(b)))
        return connections

    change["rewires"] = [(key, net_for(new_roots[key])) for key in changed]

    # Registers of the released netlist on the same clock signal, in the same module where
    # possible. The new register takes the clock net of the nearest one in the database.
    def clock_peers(name, bit):
        signature = new.signature(bit)
        peers = [cell for cell in old.cells if old.is_state(cell) and "CLK" in old.cells[cell]["connections"]
                 and old.signature(old.cells[cell]["connections"]["CLK"][0]) == signature]
        module = name.split(".")[0] + "."
        near = [cell for cell in peers if cell.startswith(module)]
        if not peers:
            sys.exit(f"eco_cones: no register of the released netlist shares the clock of {name}")
        return sorted(near or peers)

    registers = [(name, new.cells[name]["type"], connections_of(name)) for name in change["new_state"]]
    change.update(gates=gates, order=order, registers=registers)
    return change


def write_miter(old, new, pairs, path):
    """Verilog of both netlists' cones of the pairs, with an output that is 1 where a pair differs."""
    leaf_names = {}
    lines = []
    done = set()

    def expression(netlist, prefix, bit):
        if isinstance(bit, str):
            return "1'b1" if bit == "1" else "1'b0"
        source = netlist.driver.get(bit)
        if source is None or source[0] == "port" or netlist.is_state(source[1]):
            key = ("undriven", bit) if source is None else (
                ("port", source[1], source[2]) if source[0] == "port" else ("state",) + source[1:])
            if key not in leaf_names:
                leaf_names[key] = f"leaf_{len(leaf_names)}"
            return leaf_names[key]
        return f"{prefix}_{bit}"

    def emit(netlist, prefix, bit):
        stack = [bit]
        while stack:
            current = stack.pop()
            if isinstance(current, str) or (prefix, current) in done:
                continue
            done.add((prefix, current))
            source = netlist.driver.get(current)
            if source is None or source[0] == "port" or netlist.is_state(source[1]):
                continue
            _, name, pin, _ = source
            cell = netlist.cells[name]
            kind = base_type(cell["type"])
            inputs = {p: bits[0] for p, bits in cell["connections"].items()
                      if cell["port_directions"][p] == "input"}
            if kind == "TIEHI":
                text = "1'b1"
            elif kind == "TIELO":
                text = "1'b0"
            else:
                function = netlist.functions[cell["type"]][pin]
                text = re.sub(r"[A-Za-z_][A-Za-z0-9_]*",
                              lambda match: expression(netlist, prefix, inputs[match.group(0)]), function)
            lines.append(f"  assign {prefix}_{current} = {text};")
            stack.extend(inputs.values())

    differences = []
    for old_bit, new_bit in pairs:
        emit(old, "old", old_bit)
        emit(new, "new", new_bit)
        differences.append(f"({expression(old, 'old', old_bit)} ^ {expression(new, 'new', new_bit)})")
    wires = sorted({line.split()[1] for line in lines})
    with open(path, "w") as miter:
        miter.write("module miter (\n")
        miter.write("".join(f"  input {name},\n" for name in leaf_names.values()))
        miter.write("  output difference\n);\n")
        miter.write("".join(f"  wire {name};\n" for name in wires))
        miter.write("\n".join(lines) + "\n")
        miter.write(f"  wire [{max(len(differences), 1) - 1}:0] differs;\n")
        miter.write("".join(f"  assign differs[{number}] = {text};\n" for number, text in enumerate(differences)))
        if not differences:
            miter.write("  assign differs = 1'b0;\n")
        miter.write("  assign difference = |differs;\nendmodule\n")
    return {name: key for key, name in leaf_names.items()}


def prove(old, new, pairs, work, parts=6):
    """Counterexamples as leaf values, one from each part of the pairs that has one."""
    jobs = []
    for part in range(parts):
        chunk = pairs[part::parts]
        if not chunk:
            continue
        leaves = write_miter(old, new, chunk, f"{work}_{part}.v")
        command = ["yosys", "-p", f"read_verilog {work}_{part}.v; sat -prove difference 0 -show-inputs -timeout 600 miter"]
        log = open(f"{work}_{part}.log", "w")
        jobs.append((subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, text=True), leaves, part))
    counterexamples = []
    for job, leaves, part in jobs:
        job.wait()
        output = open(f"{work}_{part}.log").read()
        if "SAT timed out" in output or "Interrupted" in output:
            sys.exit(f"eco_cones: the equivalence proof did not finish, see {work}_{part}.log")
        if job.returncode == 0 and "no model found: SUCCESS" in output:
            continue
        values = {}
        for match in re.finditer(r"\\(leaf_\d+)\s+(\d+)\s+\S+\s+(\d+)", output):
            values[leaves[match.group(1)]] = int(match.group(2))
        if not values:
            sys.exit(f"eco_cones: the proof failed without a counterexample, see {work}_{part}.log")
        counterexamples.append(values)
    return counterexamples


def main():
    old_path, new_path, plan_path, summary_path = sys.argv[1:5]
    random.seed(1)
    functions = cell_functions(sys.argv[5:])
    leaves = {}
    old = Netlist(old_path, functions, leaves)
    new = Netlist(new_path, functions, leaves)

    # Simulate, then prove every unchanged root and every reused signal. A counterexample
    # becomes 64 more simulated samples, itself and copies with a sixteenth of its leaves
    # flipped, which reach the other differences that hide behind the same conditions. The
    # plan is made again until the proof holds.
    column = 0
    for round_number in range(SAMPLES // 64):
        change = plan_change(old, new)
        pairs = change["same"] + change["pairs"]
        counterexamples = prove(old, new, pairs, plan_path + ".miter")
        print(f"eco_cones: round {round_number}: {len(change['changed'])} changed roots, "
              f"{len(change['order'])} gates, {len(pairs)} pairs, {len(counterexamples)} counterexamples",
              flush=True)
        if not counterexamples:
            break
        for counterexample in counterexamples:
            if column + 64 > SAMPLES:
                sys.exit("eco_cones: no samples left for counterexamples")
            for key, value in counterexample.items():
                if key not in leaves:
                    continue
                for sample in range(column, column + 64):
                    flip = sample % 64 and random.random() < 1 / 16
                    leaves[key] = (leaves[key] & ~(1 << sample)) | ((value ^ flip) << sample)
            column += 64
        old.memo.clear()
        new.memo.clear()
    else:
        sys.exit("eco_cones: the proof still fails after every round")
    gates = change["gates"]
    order = change["order"]
    registers = change["registers"]
    rewires = change["rewires"]
    changed = change["changed"]
    removed_roots = change["removed_roots"]

    def ref_text(ref):
        return "{" + " ".join(tcl_quote(str(part)) for part in ref) + "}"

    with open(plan_path, "w") as plan:
        plan.write("# Generated by scripts/eco_cones.py from the released and the patched netlist\n")
        plan.write("set eco_gates {\n")
        for number, name in enumerate(order):
            cell_type, connections = gates[name]
            pins = " ".join(tcl_quote(pin) + " " + ref_text(ref) for pin, ref in connections)
            plan.write(f"  {{eco_{number} {cell_type} {{{pins}}}}}\n")
        plan.write("}\nset eco_registers {\n")
        for name, cell_type, connections in registers:
            pins = " ".join(tcl_quote(pin) + " " + ref_text(ref) for pin, ref in connections)
            plan.write(f"  {{{tcl_quote(name)} {cell_type} {{{pins}}}}}\n")
        plan.write("}\nset eco_rewires {\n")
        for key, ref in rewires:
            if key[0] == "port":
                target = ["port", f"{key[1]}[{key[2]}]" if len(new.ports[key[1]]["bits"]) > 1 else key[1]]
            else:
                target = ["pin", key[0], pin_name(key[1], key[2], new.cells[key[0]])]
            plan.write("  {" + " ".join(tcl_quote(part) for part in target) + " " + ref_text(ref) + "}\n")
        plan.write("}\n")

    with open(summary_path, "w") as summary:
        summary.write(f"changed roots: {len(changed)}\n")
        for key in changed:
            summary.write(f"  {key[0]}/{key[1]}[{key[2]}]\n")
        summary.write(f"new registers: {len(registers)}\n")
        for name, cell_type, _ in registers:
            summary.write(f"  {name} {cell_type}\n")
        summary.write(f"gates added: {len(order)}\n")
        kinds = {}
        for name in order:
            kinds[gates[name][0]] = kinds.get(gates[name][0], 0) + 1
        for kind, count in sorted(kinds.items()):
            summary.write(f"  {kind} {count}\n")
        summary.write(f"roots of the released netlist without a partner: {len(removed_roots)}\n")


if __name__ == "__main__":
    main()
