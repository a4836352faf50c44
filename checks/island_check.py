#!/usr/bin/env python3
# ------------------------------------------------------------------
# island_check.py
# Spare-cell islands: contents, ties, open outputs and reach
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

LEF_DIR = "build/flow/platform/asap7_7m/lef"
LEF_FILES = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeram7_256x32.lef",
]
BOUND_UM = 30.0

# Cells of one island, by role
ROLES = {
    "tie": "TIELOx1_ASAP7_75t_R",
    "inv0": "INVx2_ASAP7_75t_R",
    "inv1": "INVx2_ASAP7_75t_R",
    "buf0": "BUFx2_ASAP7_75t_R",
    "buf1": "BUFx2_ASAP7_75t_R",
    "nand0": "NAND2x1_ASAP7_75t_R",
    "nand1": "NAND2x1_ASAP7_75t_R",
    "nor0": "NOR2x1_ASAP7_75t_R",
    "nor1": "NOR2x1_ASAP7_75t_R",
    "aoi": "AOI21x1_ASAP7_75t_R",
    "oai": "OAI21x1_ASAP7_75t_R",
    "xor": "XOR2x1_ASAP7_75t_R",
    "flop0": "SDFHx1_ASAP7_75t_R",
    "flop1": "SDFHx1_ASAP7_75t_R",
}
FLOP_ROLES = ("flop0", "flop1")
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
ROTATED = {"E", "W", "FE", "FW"}


class Unreadable(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.inputs = []
        self.outputs = []


class Component:
    def __init__(self, name, master, placed, x, y, orient):
        self.name = name
        self.master = master
        self.placed = placed
        self.x = x
        self.y = y
        self.orient = orient

    def box(self, units):
        width, height = self.master.width, self.master.height
        if self.orient in ROTATED:
            width, height = height, width
        x0 = self.x / units
        y0 = self.y / units
        return x0, y0, x0 + width, y0 + height

    def centre(self, units):
        x0, y0, x1, y1 = self.box(units)
        return (x0 + x1) / 2, (y0 + y1) / 2


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

def lef_kind(words):
    if not words or words[0] != "CLASS":
        raise Unreadable("bad CLASS line: " + " ".join(words))
    if words[1] != "CORE":
        return "macro"
    if len(words) > 2 and words[2] == "WELLTAP":
        return "tap"
    if len(words) > 2 and words[2] == "SPACER":
        return "filler"
    return "core"


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise Unreadable("LEF %s: %s" % (path, error))
        master = None
        pin = None
        direction = use = None
        properties = False
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if master is None:
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    properties = False
                elif words[0] == "MACRO" and not properties:
                    master = Master(words[1])
                continue
            if pin is not None:
                if words[0] == "DIRECTION":
                    direction = words[1]
                elif words[0] == "USE":
                    use = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        if direction == "INPUT":
                            master.inputs.append(pin)
                        elif direction in ("OUTPUT", "INOUT"):
                            master.outputs.append(pin)
                        else:
                            raise Unreadable("%s:%d: pin %s of %s has no direction"
                                             % (path, number, pin, master.name))
                    pin = None
                continue
            if words[0] == "CLASS":
                master.kind = lef_kind(words)
            elif words[0] == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                direction = use = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                if master.kind is None or master.width is None:
                    raise Unreadable("%s: %s has no CLASS or SIZE" % (path, master.name))
                masters.setdefault(master.name, master)
                master = None
        if master is not None:
            raise Unreadable("%s: MACRO %s has no END" % (path, master.name))
    if not masters:
        raise Unreadable("no cell in the LEF files")
    return masters


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

def section(text, name, required=True):
    """Statements of one DEF section and the count its header gives."""
    match = re.search(r"^\s*%s\s+(\d+)\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.M | re.S)
    if not match:
        if required:
            raise Unreadable("no %s section" % name)
        return 0, []
    statements = [part.strip() for part in match.group(2).split(";")]
    if statements and statements[-1] == "":
        statements.pop()
    return int(match.group(1)), statements


def connections(statement):
    """Name and (instance, pin) pairs of a NETS or SPECIALNETS statement,
    read up to its first option."""
    tokens = iter(re.finditer(r"\S+", statement))
    first = next(tokens, None)
    name = next(tokens, None)
    if first is None or first.group() != "-" or name is None:
        raise Unreadable("net statement not understood: %.80s" % statement)
    pins = []
    for token in tokens:
        word = token.group()
        if word == "+":
            break
        if word != "(":
            raise Unreadable("net %s: '%s' where a pin was expected" % (name.group(), word))
        group = []
        for inner in tokens:
            if inner.group() == ")":
                break
            group.append(inner.group())
        else:
            raise Unreadable("net %s: unclosed pin" % name.group())
        if len(group) == 4 and group[2] == "+" and group[3] == "SYNTHESIZED":
            group = group[:2]
        if len(group) != 2:
            raise Unreadable("net %s: pin ( %s ) not understood" % (name.group(), " ".join(group)))
        pins.append((group[0], group[1]))
    return name.group(), pins


PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_def(path, masters):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable("DEF %s: %s" % (path, error))
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable("no UNITS DISTANCE MICRONS line")
    units = float(units.group(1))

    count, statements = section(text, "COMPONENTS")
    if len(statements) != count:
        raise Unreadable("COMPONENTS gives %d cells, %d read" % (count, len(statements)))
    components = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Unreadable("component statement not understood: %.80s" % statement)
        name, master_name = words[1], words[2]
        if master_name not in masters:
            raise Unreadable("component %s: master %s is in no LEF file" % (name, master_name))
        placement = PLACEMENT.search(statement)
        if placement:
            component = Component(name, masters[master_name], True, int(placement.group(2)),
                                  int(placement.group(3)), placement.group(4))
        elif re.search(r"\+\s*UNPLACED\b", statement) or len(words) == 3:
            component = Component(name, masters[master_name], False, 0, 0, "N")
        else:
            raise Unreadable("component %s: placement not understood" % name)
        if name in components:
            raise Unreadable("component %s given twice" % name)
        components[name] = component

    nets = {}
    pin_net = {}
    for name, special in (("NETS", False), ("SPECIALNETS", True)):
        count, statements = section(text, name, required=not special)
        if len(statements) != count:
            raise Unreadable("%s gives %d nets, %d read" % (name, count, len(statements)))
        for statement in statements:
            net, pins = connections(statement)
            for inst, pin in pins:
                if inst == "*":
                    continue
                if inst != "PIN":
                    component = components.get(inst)
                    if component is None:
                        raise Unreadable("net %s names no component %s" % (net, inst))
                    signal = component.master.inputs + component.master.outputs
                    if special and pin not in signal:
                        continue
                    if pin not in signal:
                        raise Unreadable("net %s: %s has no signal pin %s" % (net, inst, pin))
                    if (inst, pin) in pin_net and pin_net[(inst, pin)] != net:
                        raise Unreadable("%s %s is on nets %s and %s" % (inst, pin, pin_net[(inst, pin)], net))
                    pin_net[(inst, pin)] = net
                nets.setdefault(net, []).append((inst, pin))
    return units, components, nets, pin_net


def read_plan(path):
    plan = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable("island plan %s: %s" % (path, error))
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = re.match(r"^island\s+(\d+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$", line)
        if not match:
            raise Unreadable("island plan %s:%d not understood: %s" % (path, number, line))
        plan[int(match.group(1))] = (match.group(2), float(match.group(3)), float(match.group(4)))
    if not plan:
        raise Unreadable("island plan %s lists no island" % path)
    return plan


# ------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------

def find_islands(components, faults):
    islands = {}
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            faults.append("%s is named like a spare cell but has no island index and role" % name)
            continue
        islands.setdefault(int(match.group(1)), {})[match.group(2)] = component
    return islands


def check_island(index, cells, nets, pin_net, faults):
    prefix = "spare_%d_" % index
    tie_net = prefix + "lo"
    for role in sorted(set(cells) - set(ROLES)):
        faults.append("island %d holds %s, which is no spare role" % (index, cells[role].name))
    for role, master in ROLES.items():
        if role not in cells:
            faults.append("island %d lacks %s%s" % (index, prefix, role))
        elif cells[role].master.name != master:
            faults.append("%s%s is %s, not %s" % (prefix, role, cells[role].master.name, master))
    for role in sorted(cells):
        if not cells[role].placed:
            faults.append("%s is not placed" % cells[role].name)

    # Pins that the tie net must hold, and no others
    expected = set()
    tie = cells.get("tie")
    if tie is not None:
        for pin in tie.master.outputs:
            expected.add((tie.name, pin))
            if pin_net.get((tie.name, pin)) != tie_net:
                net = pin_net.get((tie.name, pin), "no net")
                faults.append("%s %s is on %s, not %s" % (tie.name, pin, net, tie_net))
    for role in sorted(cells):
        if role == "tie":
            continue
        cell = cells[role]
        for pin in cell.master.inputs:
            expected.add((cell.name, pin))
            net = pin_net.get((cell.name, pin))
            if net == tie_net:
                continue
            if net is None:
                faults.append("%s %s is open, not tied to %s" % (cell.name, pin, tie_net))
            elif role in FLOP_ROLES and pin == "CLK":
                faults.append("%s CLK is on %s, not %s, so the spare flop is clocked" % (cell.name, net, tie_net))
            elif role in FLOP_ROLES and pin == "SI":
                faults.append("%s SI is on %s, not %s, so the spare flop can be on a scan chain"
                              % (cell.name, net, tie_net))
            else:
                faults.append("%s %s is on %s, not %s" % (cell.name, pin, net, tie_net))
        for pin in cell.master.outputs:
            net = pin_net.get((cell.name, pin))
            if net is None:
                continue
            others = len([entry for entry in nets[net] if entry != (cell.name, pin)])
            text = "%s %s is on net %s with %d other %s" % (cell.name, pin, net, others,
                                                             "pin" if others == 1 else "pins")
            if role in FLOP_ROLES and pin == "QN":
                faults.append(text + "; a spare flop's QN must be open, off every scan chain")
            else:
                faults.append(text + "; a spare output must be open")
    if tie_net not in nets:
        faults.append("island %d has no net %s" % (index, tie_net))
    else:
        for inst, pin in sorted(set(nets[tie_net]) - expected):
            where = "port %s" % pin if inst == "PIN" else "%s %s" % (inst, pin)
            faults.append("%s also reaches %s" % (tie_net, where))


def manhattan(point, other):
    return abs(point[0] - other[0]) + abs(point[1] - other[1])


def nearest(point, centres):
    best = None
    for index, centre in centres:
        distance = manhattan(point, centre)
        if best is None or distance < best[1]:
            best = (index, distance)
    return best


def standard_cells(components):
    return [component for name, component in sorted(components.items())
            if component.master.kind == "core" and not name.startswith("spare_")]


# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell islands of a layout.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef-dir", default=LEF_DIR)
    parser.add_argument("--bound", type=float, default=BOUND_UM,
                        help="largest Manhattan distance, um, from a standard cell to an island centre")
    parser.add_argument("--plan", help="island plan to compare (lines 'island INDEX REGION X_UM Y_UM')")
    parser.add_argument("--report", help="text report of every island")
    args = parser.parse_args()

    try:
        masters = read_lef([os.path.join(args.lef_dir, name) for name in LEF_FILES])
        plan = read_plan(args.plan) if args.plan else None
    except (Unreadable, ValueError, IndexError) as error:
        print("FAIL island check: %s" % error)
        return 1
    try:
        units, components, nets, pin_net = read_def(args.def_file, masters)
    except (Unreadable, ValueError, IndexError) as error:
        print("FAIL island check: %s cannot be read: %s" % (args.def_file, error))
        return 1

    faults = []
    islands = find_islands(components, faults)
    if not islands:
        print("FAIL island check: no spare island in %s" % args.def_file)
        return 1

    indices = sorted(islands)
    missing = sorted(set(range(indices[-1] + 1)) - set(indices))
    if missing:
        faults.append("island indices are not 0 to %d: no island %s" % (indices[-1], " ".join(map(str, missing))))
    if plan is not None:
        for index in sorted(set(plan) - set(islands)):
            faults.append("planned island %d (%s) is not in the layout" % (index, plan[index][0]))
        for index in sorted(set(islands) - set(plan)):
            faults.append("island %d is not in the plan" % index)

    for index in indices:
        check_island(index, islands[index], nets, pin_net, faults)

    # Centre, box and reach of each island
    centres = []
    boxes = {}
    for index in indices:
        placed = [cell for cell in islands[index].values() if cell.placed]
        if not placed:
            continue
        points = [cell.centre(units) for cell in placed]
        centre = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        corners = [cell.box(units) for cell in placed]
        boxes[index] = (min(box[0] for box in corners), min(box[1] for box in corners),
                        max(box[2] for box in corners), max(box[3] for box in corners))
        centres.append((index, centre))

    cells = standard_cells(components)
    unplaced = [cell.name for cell in cells if not cell.placed]
    if unplaced:
        faults.append("%d standard cells are not placed, such as %s" % (len(unplaced), unplaced[0]))
    served = {index: [0, 0.0, None] for index, _ in centres}
    worst = None
    beyond = []
    for cell in cells:
        if not cell.placed or not centres:
            continue
        point = cell.centre(units)
        index, distance = nearest(point, centres)
        entry = served[index]
        entry[0] += 1
        if distance > entry[1]:
            entry[1], entry[2] = distance, cell.name
        if worst is None or distance > worst[0]:
            worst = (distance, cell, point, index)
        if distance > args.bound:
            beyond.append((distance, cell.name))
    if not cells:
        faults.append("no standard cell in the layout")
    if beyond:
        beyond.sort(reverse=True)
        faults.append("%d standard cells lie farther than %.1f um from every island centre, worst %s at %.2f um"
                      % (len(beyond), args.bound, beyond[0][1], beyond[0][0]))

    # Report
    spare_count = sum(len(cells_of) for cells_of in islands.values())
    lines = ["Spare islands of %s" % args.def_file, ""]
    lines.append("%d islands, %d spare cells, %d standard cells, bound %.1f um "
                 "(Manhattan, cell centre to island centre)"
                 % (len(islands), spare_count, len(cells), args.bound))
    lines.append("")
    header = "%6s %9s %9s   %-35s %6s %7s %9s  %s" % ("Island", "Centre x", "Centre y", "Box (um)", "Cells",
                                                      "Serves", "Farthest", "farthest cell")
    if plan is not None:
        header += "   plan region, offset (um)"
    lines.append(header)
    for index, centre in centres:
        count, farthest, name = served[index]
        box = "(%.3f %.3f) (%.3f %.3f)" % boxes[index]
        line = "%6d %9.3f %9.3f   %-35s %6d %7d %9.2f  %s" % (index, centre[0], centre[1], box, len(islands[index]),
                                                              count, farthest, name or "-")
        if plan is not None and index in plan:
            region, plan_x, plan_y = plan[index]
            line += "   %s %.2f" % (region, manhattan(centre, (plan_x, plan_y)))
        lines.append(line)
    lines.append("")
    lines.append("Cells of each island (lower left corner, um)")
    for index in indices:
        lines.append("island %d" % index)
        for role in sorted(islands[index], key=lambda role: (list(ROLES).index(role) if role in ROLES else 99, role)):
            cell = islands[index][role]
            where = "(%.3f %.3f) %s" % (cell.x / units, cell.y / units, cell.orient) if cell.placed else "unplaced"
            lines.append("  %-22s %-22s %s" % (cell.name, cell.master.name, where))
    lines.append("")
    if worst is not None:
        distance, cell, point, index = worst
        worst_text = "%s (%s) at (%.3f %.3f) um, %.2f um from island %d" % (cell.name, cell.master.name,
                                                                           point[0], point[1], distance, index)
        lines.append("Farthest standard cell: " + worst_text)
    if beyond:
        lines.append("Standard cells beyond the bound, farthest first")
        lines.extend("  %8.2f  %s" % entry for entry in beyond)
    lines.append("")
    lines.append("Faults: %d" % len(faults))
    lines.extend("  " + fault for fault in faults)
    if args.report:
        directory = os.path.dirname(args.report)
        if directory:
            os.makedirs(directory, exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    # Verdict
    for fault in faults[:20]:
        print("  fault: " + fault)
    if len(faults) > 20:
        print("  %d more faults%s" % (len(faults) - 20, " in " + args.report if args.report else ""))
    if worst is not None:
        print("worst standard cell: " + worst_text)
    figures = "%d islands, %d spare cells, worst standard cell %.2f um from an island (bound %.1f)" % (
        len(islands), spare_count, worst[0] if worst else float("nan"), args.bound)
    if faults:
        counted = "%d %s" % (len(faults), "fault" if len(faults) == 1 else "faults")
        print("FAIL island check: %s, first: %s; %s" % (counted, faults[0], figures))
        return 1
    print("PASS island check: %s" % figures)
    return 0


if __name__ == "__main__":
    sys.exit(main())
