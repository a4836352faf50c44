#!/usr/bin/env python3
# ------------------------------------------------------------------
# cone_copy.py
# Fan-in cones of changed registers, as a layout edit list
# ------------------------------------------------------------------

"""Usage: cone_copy.py NEW_NETLIST OLD_NETLIST LEF_DIR CHANGES OUT_TCL

NEW_NETLIST is the synthesized netlist of the changed RTL and
OLD_NETLIST the one the layout was made from. CHANGES lists, one a
line, patterns of register names whose next state changed. Registers
of the new netlist that the old one lacks are added as well. The
output is Tcl that the layout ECO sources: the cells to create, their
connections, and the boundary of each cone, named by register, port
or macro pin so that the layout's own nets can be found.
"""

import glob
import hashlib
import re
import sys


# ------------------------------------------------------------------
# Cell pins
# ------------------------------------------------------------------

def read_pin_directions(lef_dir):
    directions = {}
    for path in sorted(glob.glob(lef_dir + "/*.lef")):
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*,?\s*(\);)?$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def base_name(instance):
    return instance.split("$")[0]


def read_netlist(path):
    cells = {}
    inputs = set()
    outputs = set()
    current = None
    for line in open(path):
        if current is None:
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                names = [name] if high is None else \
                    ["%s[%d]" % (name, bit) for bit in range(int(low), int(high) + 1)]
                (inputs if direction == "input" else outputs).update(names)
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = net_name(match.group(2))
                cells[current] = (match.group(1), {})
            elif line.strip().startswith("assign"):
                sys.exit("cone_copy: assign statements are not handled: " + line.strip())
            continue
        match = CONNECTION.search(line.strip())
        if match:
            pin, text = match.group(1), match.group(2).strip()
            if text.startswith("{"):
                bits = [net_name(part) for part in text.strip("{} ").split(",")]
                for index, net in enumerate(reversed(bits)):
                    cells[current][1]["%s[%d]" % (pin, index)] = net
            else:
                cells[current][1][pin] = net_name(text)
            if match.group(3):
                current = None
        elif line.strip() == ");":
            current = None
    return cells, inputs, outputs


def is_register(master):
    return master.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL"))


def is_boundary(master):
    return is_register(master) or master.startswith(("ICG", "fake"))


class Netlist:
    def __init__(self, path, directions):
        self.cells, self.inputs, self.outputs = read_netlist(path)
        self.directions = directions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                sys.exit("cone_copy: no LEF pins for %s (%s)" % (master, name))
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit("cone_copy: %s has no pin %s" % (master, pin))
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            if is_register(master):
                self.registers[base_name(name)] = name

    def boundary_of(self, net):
        """The name of a cone input, or None inside a cone."""
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            sys.exit("cone_copy: net %s has no driver" % net)
        cell, pin = self.driver[net]
        master = self.cells[cell][0]
        if is_register(master):
            return ("register", base_name(cell), pin)
        if is_boundary(master):
            return ("cell", cell, pin)
        return None

    def input_nets(self, cell):
        master, pins = self.cells[cell]
        return [(pin, net) for pin, net in sorted(pins.items())
                if self.directions[master][pin] != "OUTPUT"]

    def cone(self, register):
        """Combinational cells behind the D pin of a register."""
        master, pins = self.cells[register]
        found = []
        seen = set()
        stack = [pins["D"]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.boundary_of(net) is not None:
                continue
            cell = self.driver[net][0]
            found.append(cell)
            stack.extend(net for pin, net in self.input_nets(cell))
        return found

    def signature(self, net, memo):
        """Structure behind a net, independent of cell and net names."""
        if net in memo:
            return memo[net]
        memo[net] = "loop"
        boundary = self.boundary_of(net)
        if boundary is not None:
            text = ":".join(boundary)
        else:
            cell, pin = self.driver[net]
            master = self.cells[cell][0]
            parts = [self.signature(input_net, memo) for pin_name, input_net in self.input_nets(cell)]
            text = master.rsplit("_", 1)[0] + "." + pin + "(" + ",".join(parts) + ")"
        memo[net] = hashlib.sha1(text.encode()).hexdigest()
        return memo[net]


# ------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------

def tcl_word(text):
    return "{" + text + "}"


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    new_path, old_path, lef_dir, changes_path, out_path = sys.argv[1:]
    directions = read_pin_directions(lef_dir)
    new = Netlist(new_path, directions)
    old = Netlist(old_path, directions)

    patterns = [line.split("#")[0].strip() for line in open(changes_path)]
    patterns = [re.compile(pattern + "$") for pattern in patterns if pattern]
    added = sorted(name for name in new.registers if name not in old.registers)
    lost = sorted(name for name in old.registers if name not in new.registers)
    if lost:
        sys.exit("cone_copy: registers lost in the new netlist: " + " ".join(lost[:20]))
    changed = sorted(name for name in new.registers
                     if name not in added and any(pattern.match(name) for pattern in patterns))
    for pattern in patterns:
        if not any(pattern.match(name) for name in new.registers):
            sys.exit("cone_copy: pattern %s matches no register" % pattern.pattern)
    targets = changed + added

    # Registers whose cone differs in structure but that no pattern
    # names are reported; equivalence decides whether they changed.
    new_memo = {}
    old_memo = {}
    differing = []
    for name in sorted(new.registers):
        if name in targets:
            continue
        new_d = new.cells[new.registers[name]][1]["D"]
        old_d = old.cells[old.registers[name]][1]["D"]
        if new.signature(new_d, new_memo) != old.signature(old_d, old_memo):
            differing.append(name)

    cells = []
    for name in targets:
        for cell in new.cone(new.registers[name]):
            if cell not in cells:
                cells.append(cell)
    cone_cells = set(cells)

    # every load of an added register must be a copied cell or a target
    target_cells = set(new.registers[name] for name in targets)
    for name in added:
        cell = new.registers[name]
        for pin, net in new.cells[cell][1].items():
            if directions[new.cells[cell][0]][pin] != "OUTPUT":
                continue
            for load, load_pin in new.loads.get(net, []):
                if load not in cone_cells and load not in target_cells:
                    sys.exit("cone_copy: %s feeds %s, which is not in a changed cone" % (name, load))
            if net in new.outputs:
                sys.exit("cone_copy: added register %s drives port %s" % (name, net))

    # net keys: a net inside the cones is new; a boundary keeps its name
    def key(net):
        boundary = new.boundary_of(net)
        if boundary is None:
            return "new " + tcl_word(net)
        if boundary[0] == "register" and boundary[1] in added:
            return "added " + tcl_word(boundary[1]) + " " + boundary[2]
        return " ".join([boundary[0]] + [tcl_word(part) for part in boundary[1:]])

    with open(out_path, "w") as out:
        out.write("# Written by eco/cone_copy.py from %s; do not edit.\n" % new_path)
        out.write("# %d changed registers, %d added, %d cone cells\n" % (len(changed), len(added), len(cells)))
        out.write("set eco_changed {\n")
        for name in changed:
            out.write("    %s\n" % tcl_word(name))
        out.write("}\nset eco_added {\n")
        for name in added:
            cell = new.registers[name]
            out.write("    {%s %s %s}\n" % (tcl_word(name), new.cells[cell][0], tcl_word(cell)))
        out.write("}\nset eco_differing {\n")
        for name in differing:
            out.write("    %s\n" % tcl_word(name))
        out.write("}\nset eco_cells {\n")
        for cell in cells:
            master, pins = new.cells[cell]
            connections = " ".join("{%s {%s}}" % (pin, key(net)) for pin, net in sorted(pins.items()))
            out.write("    {%s %s {%s}}\n" % (tcl_word(cell), master, connections))
        out.write("}\nset eco_d_pins {\n")
        for name in targets:
            out.write("    {%s {%s}}\n" % (tcl_word(name), key(new.cells[new.registers[name]][1]["D"])))
        out.write("}\n")

    print("cone_copy: %d changed registers, %d added, %d cone cells, %d other registers differ in structure"
          % (len(changed), len(added), len(cells), len(differing)))
    for name in differing[:5]:
        print("cone_copy: differs in structure, not listed: " + name)


if __name__ == "__main__":
    main()
