#!/usr/bin/env python3
"""Finds what a functional change adds to a routed netlist.

We compare the synthesis of the patched RTL with the final netlist of the release.
Registers, ports and macros are matched by name, and logic by structure: a gate of
the new netlist whose function and input signals equal those of a gate in the final
netlist is taken as that gate, with buffers, delay cells and inverter pairs seen
through. Registers that match no register of the final netlist, by name or by
structure, are new. The fan-in cones of the new registers, of the registers named
as changed, and of the output ports whose driver no longer matches are what the ECO
adds. Synthesis restructures logic round a change, so a register whose cone matches
only in function is left as it is and listed, and the equivalence check of sign-off
decides. The result is a Tcl file for the ECO stage and a short report.
"""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d|dlygate4sd\d|dlyb)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SEQUENTIAL = re.compile(r"sg13g2_s?(df|dl|sdf)\w*$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp\w*$")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)\w*$")
# Gates whose inputs are all alike, and and-or gates whose groups of one size are alike
SYMMETRIC = re.compile(r"sg13g2_(n?and|n?or|xn?or)\d$")
AND_OR = re.compile(r"sg13g2_[ao]\d+(oi|ai|o|a)?$")
# Scan pins, which the synthesis has not got
SCAN_PINS = {"SCD", "SCE"}


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_liberty(paths):
    """Pin directions {cell: {pin: direction}}, bus pins by their base name."""
    directions = defaultdict(dict)
    for path in paths:
        cell = None
        pending = None
        for line in open(path, errors="replace"):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if found and cell:
                pending = re.sub(r"\[.*", "", found.group(2))
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found and cell and pending:
                directions[cell].setdefault(pending, found.group(1))
                pending = None
    if not directions:
        sys.exit("no cell read from the Liberty files")
    return directions


def split_top(text, separator=","):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


class Netlist:
    """One flat module: ports by bit, cells with their pins by bit, and net aliases."""

    def __init__(self, path, top, directions):
        self.path = path
        self.cells = {}
        self.masters = {}
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        self.widths = {}
        text = re.sub(r"//.*", "", open(path).read())
        body = re.search(rf"\bmodule\s+\\?{re.escape(top)}\b(.*?)\bendmodule", text, re.S)
        if not body:
            sys.exit(f"{path}: no module {top}")
        # Escaped names end at white space and may hold ';'
        statements = re.findall(r"(?:\\\S+\s|[^;\\])+;", body.group(1))
        for statement in statements:
            statement = statement.strip().rstrip(";").strip()
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                found = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
                for item in found.group(5).split(","):
                    item = plain(item)
                    if found.group(2):
                        high, low = int(found.group(3)), int(found.group(4))
                        bits = [f"{item}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                        self.widths[item] = (high, low)
                    else:
                        bits = [item]
                    if words[0] == "input":
                        self.inputs.update(bits)
                    elif words[0] == "output":
                        self.outputs.update(bits)
            elif words[0] == "assign":
                left, right = statement[len("assign"):].split("=")
                self.alias[plain(left)] = plain(right)
            elif statement.startswith("("):
                continue
            else:
                found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
                if not found:
                    sys.exit(f"{path}: cannot read '{statement[:80]}'")
                master, name = found.group(1), plain(found.group(2))
                pins = {}
                for connection in split_top(found.group(3)):
                    pin_found = re.match(r"\.(\\\S+|[\w\[\]]+)\s*\((.*)\)$", connection, re.S)
                    if not pin_found:
                        sys.exit(f"{path}: cannot read pin '{connection[:80]}' of {name}")
                    pin, value = plain(pin_found.group(1)), pin_found.group(2).strip()
                    if not value:
                        continue
                    if value.startswith("{"):
                        items = split_top(value[1:-1])
                        for index, item in enumerate(items):
                            pins[f"{pin}[{len(items) - 1 - index}]"] = plain(item)
                    else:
                        pins[pin] = plain(value)
                self.cells[name] = pins
                self.masters[name] = master
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[self.net(port)] = ("PORT", port)
        for name, pins in self.cells.items():
            master = self.masters[name]
            for pin, net in pins.items():
                net = self.net(net)
                pins[pin] = net
                direction = directions.get(master, {}).get(re.sub(r"\[.*", "", pin))
                if direction is None:
                    sys.exit(f"{path}: no direction for {master}/{pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.roots = {}

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 100:
            name = self.alias[name]
            seen += 1
        return name

    def kind(self, cell):
        master = self.masters[cell]
        if master.startswith("RM_"):
            return "macro"
        if CLOCK_GATE.match(master):
            return "gate"
        if SEQUENTIAL.match(master):
            return "register"
        if TIE.match(master):
            return "tie"
        if BUFFER.match(master):
            return "buffer"
        if PHYSICAL.match(master):
            return "physical"
        return "logic"

    def input_pins(self, cell):
        master = self.masters[cell]
        return {pin: net for pin, net in self.cells[cell].items()
                if self.directions[master].get(re.sub(r"\[.*", "", pin)) != "output"}

    def root(self, net):
        """The net that a chain of buffers or an inverter pair repeats."""
        if net in self.roots:
            return self.roots[net]
        start = net
        for _ in range(64):
            driver = self.driver.get(net)
            if not driver or driver[0] == "PORT":
                break
            cell = driver[0]
            if self.kind(cell) == "buffer":
                net = self.cells[cell]["A"]
                continue
            if INVERTER.match(self.masters[cell]):
                inner = self.driver.get(self.cells[cell]["A"])
                if inner and inner[0] != "PORT" and INVERTER.match(self.masters[inner[0]]):
                    net = self.cells[inner[0]]["A"]
                    continue
            break
        self.roots[start] = net
        return net


def family(master):
    return re.sub(r"_\d+$", "", master)


def gate_key(netlist, cell, classes):
    """Function and inputs of a gate, with alike pins in any order."""
    master = netlist.masters[cell]
    name = family(master)
    groups = defaultdict(list)
    for pin, cls in classes.items():
        if SYMMETRIC.match(name):
            group = "*"
        elif "mux" in name:
            group = pin
        else:
            group = re.sub(r"\d+$", "", pin)
        groups[group].append(cls)
    if AND_OR.match(name):
        return (name, tuple(sorted(tuple(sorted(items)) for items in groups.values())))
    return (name, tuple(sorted((group, tuple(sorted(items))) for group, items in groups.items())))


def register_family(master):
    return family(master).replace("sg13g2_sdf", "sg13g2_df")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="final netlist of the release")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="pagosa_acq")
    parser.add_argument("--scope", action="append", default=[],
                        help="instance prefix whose registers are compared by structure")
    parser.add_argument("--changed", action="append", default=[],
                        help="register whose next state the change alters (pattern with *)")
    parser.add_argument("--inserted", action="append", default=[],
                        help="output port added or rewired after synthesis (pattern with *)")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    directions = read_liberty(options.liberty)
    start = Netlist(options.start, options.top, directions)
    new = Netlist(options.new, options.top, directions)

    # Start-netlist signals: each root net, and each gate by its key
    def start_class(net):
        root = start.root(net)
        driver = start.driver.get(root)
        if driver and driver[0] != "PORT" and start.kind(driver[0]) == "tie":
            return "CONST1" if "hi" in start.masters[driver[0]] else "CONST0"
        return root

    index = {}
    for cell, master in start.masters.items():
        if start.kind(cell) != "logic":
            continue
        outputs = [net for pin, net in start.cells[cell].items()
                   if directions[master].get(pin) == "output"]
        if len(outputs) != 1:
            continue
        classes = {pin: start_class(net) for pin, net in start.input_pins(cell).items()}
        index.setdefault(gate_key(start, cell, classes), start_class(outputs[0]))

    renamed = {}
    memo = {}

    def match(net):
        """The start netlist's signal for a net of the new netlist, or None."""
        root = new.root(net)
        if root in memo:
            return memo[root]
        memo[root] = None
        driver = new.driver.get(root)
        result = None
        if driver is None:
            result = None
        elif driver[0] == "PORT":
            result = start_class(driver[1]) if driver[1] in start.inputs else None
        else:
            cell, pin = driver
            kind = new.kind(cell)
            if kind == "tie":
                result = "CONST1" if "hi" in new.masters[cell] else "CONST0"
            elif kind in ("register", "macro", "gate"):
                name = renamed.get(cell, cell)
                if name in start.cells and pin in start.cells[name]:
                    result = start_class(start.cells[name][pin])
            else:
                classes = {}
                for input_pin, input_net in new.input_pins(cell).items():
                    classes[input_pin] = match(input_net)
                    if classes[input_pin] is None:
                        break
                else:
                    result = index.get(gate_key(new, cell, classes))
        memo[root] = result
        return result

    # Registers without a namesake, matched by their inputs where synthesis merged
    # equal registers under another name
    new_registers = sorted(cell for cell in new.cells
                           if new.kind(cell) == "register" and cell not in start.cells)
    spare = [cell for cell in start.cells
             if start.kind(cell) == "register" and cell not in new.cells]
    for _ in range(8):
        found = False
        for cell in list(new_registers):
            inputs = {pin: match(net) for pin, net in new.input_pins(cell).items()}
            if None in inputs.values():
                continue
            for candidate in spare:
                if register_family(start.masters[candidate]) != register_family(new.masters[cell]):
                    continue
                pins = start.input_pins(candidate)
                if all(pin in pins and start_class(pins[pin]) == cls for pin, cls in inputs.items()):
                    renamed[cell] = candidate
                    spare.remove(candidate)
                    new_registers.remove(cell)
                    found = True
                    break
        if not found:
            break
        memo.clear()

    # Registers in scope whose inputs match only in function, and those named as changed
    unmatched = []
    changed = []
    for cell in sorted(new.cells):
        if new.kind(cell) != "register" or cell not in start.cells:
            continue
        named = any(fnmatch.fnmatchcase(cell, pattern) for pattern in options.changed)
        if not named and not any(cell.startswith(prefix) for prefix in options.scope):
            continue
        start_pins = start.input_pins(cell)
        for pin, net in new.input_pins(cell).items():
            if pin in SCAN_PINS:
                continue
            if named:
                changed.append((cell, pin))
            elif match(net) != start_class(start_pins.get(pin, "")):
                unmatched.append((cell, pin))

    # Output ports whose driver no longer matches
    outputs = []
    for port in sorted(new.outputs):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in options.inserted):
            continue
        if port not in start.outputs:
            sys.exit(f"output {port} is not a port of the start netlist")
        if match(new.net(port)) != start_class(start.net(port)):
            outputs.append(port)

    # The cones: copied cells and the start signals that they tap
    copied = {}
    taps = {}
    counter = [0]

    def reference(net):
        root = new.root(net)
        cls = match(root)
        if cls is not None and not cls.startswith("CONST"):
            taps.setdefault(cls, set())
            return ("tap", cls)
        driver = new.driver.get(root)
        if driver is None or driver[0] == "PORT":
            sys.exit(f"net {root} of the new netlist has no driver to copy")
        copy(driver[0])
        return ("net", f"eco_net_{plain(root)}")

    def copy(cell):
        if cell in copied:
            return
        kind = new.kind(cell)
        if kind not in ("logic", "tie", "register"):
            sys.exit(f"cone reaches {kind} {cell}, which the ECO does not copy")
        copied[cell] = None
        master = new.masters[cell]
        pins = {}
        for pin, net in new.cells[cell].items():
            direction = directions[master].get(pin)
            if direction == "output":
                pins[pin] = ("net", f"eco_net_{plain(new.root(net))}") if net in new.loads or net in new.outputs \
                    else ("open", "")
            else:
                pins[pin] = reference(net)
        if kind == "register":
            name = cell
        else:
            counter[0] += 1
            name = f"eco_cell_{counter[0]}"
        copied[cell] = (name, master, pins)

    for cell in new_registers:
        copy(cell)
    rewired = []
    for cell, pin in changed:
        rewired.append((cell, pin, reference(new.cells[cell][pin])))
    port_drivers = [(port, reference(new.net(port))) for port in outputs]

    # Each tapped signal with every net that repeats it in the start netlist
    members = defaultdict(list)
    for net in set(start.driver) | set(start.loads):
        cls = start_class(net)
        if cls in taps:
            members[cls].append(net)

    with open(options.tcl, "w") as handle:
        handle.write(f"# Generated by eco/cone.py from {options.new} and {options.start}. Do not edit.\n")
        handle.write("set eco_cells {\n")
        for cell in sorted(copied, key=lambda item: copied[item][0]):
            name, master, pins = copied[cell]
            pin_list = " ".join(f"{{{pin} {kind} {{{value}}}}}" for pin, (kind, value) in sorted(pins.items()))
            handle.write(f"  {{{{{name}}} {master} {{{pin_list}}}}}\n")
        handle.write("}\nset eco_rewired {\n")
        for cell, pin, (kind, value) in rewired:
            handle.write(f"  {{{{{cell}}} {pin} {kind} {{{value}}}}}\n")
        handle.write("}\nset eco_ports {\n")
        for port, (kind, value) in port_drivers:
            handle.write(f"  {{{{{port}}} {kind} {{{value}}}}}\n")
        handle.write("}\nset eco_taps {\n")
        for cls in sorted(members):
            handle.write(f"  {{{cls}}} {{{' '.join('{' + net + '}' for net in sorted(members[cls]))}}}\n")
        handle.write("}\n")

    lines = [f"New netlist: {options.new}", f"Start netlist: {options.start}", "",
             f"Registers matched by structure under another name: {len(renamed)}"]
    lines += [f"  {cell} = {start_cell}" for cell, start_cell in sorted(renamed.items())]
    lines += [f"New registers: {len(new_registers)}"] + [f"  {cell}" for cell in new_registers]
    lines += [f"Register inputs named as changed, rewired: {len(changed)}"]
    lines += [f"  {cell}/{pin}" for cell, pin in changed]
    lines += [f"Register inputs in {', '.join(options.scope) or 'no scope'} that match only in function,"
              f" left as they are: {len(unmatched)}"]
    lines += [f"  {cell}/{pin}" for cell, pin in unmatched]
    lines += [f"Output ports with a new driver: {len(outputs)}"] + [f"  {port}" for port in outputs]
    lines += [f"Cells copied: {len(copied)}"]
    lines += [f"  {name} ({master}) from {cell}" for cell, (name, master, _) in sorted(copied.items())]
    lines += [f"Start signals tapped: {len(taps)}"]
    lines += [f"  {cls}: {len(members[cls])} nets" for cls in sorted(taps)]
    open(options.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
