#!/usr/bin/env python3
# ------------------------------------------------------------------
# extraction_compare.py
# Extraction rules and SPEF compared per net, layer, pattern
# ------------------------------------------------------------------

import argparse
import re
import statistics
import sys

METALS = ["M%d" % level for level in range(1, 10)]


# ------------------------------------------------------------------
# Extraction rules
# ------------------------------------------------------------------

def read_rules(path):
    header = []
    sections = {}
    order = []
    title = None
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("END DensityModel"):
                title = None
                continue
            if line.startswith("Metal "):
                title = line.strip()
                order.append(title)
                sections[title] = []
                continue
            if title is None:
                header.append(line)
            else:
                sections[title].append(line)
    counts = [line for line in header if line.startswith("LayerCount")]
    if not counts:
        sys.exit(f"FAIL {path}: no LayerCount line")
    return int(counts[0].split()[1]), order, sections


def table_rows(lines):
    return [line.split() for line in lines
            if line.strip() and not line.startswith(("DIST", "END DIST", "WIDTH"))]


def over_under_source(metal, under, over, file_levels, tech_levels):
    # The extractor keeps each metal's over-under tables in one array,
    # indexed with the rule file's layer count when the file is read and
    # with the smaller of the file's and the technology's when a wire is
    # measured.  The pattern it really reads is the one whose read index
    # equals the measured index.
    file_count = file_levels + 1
    lookup_count = min(tech_levels, file_levels) + 1
    index = (lookup_count - metal - 1) * (under - 1) + (over - metal - 1)
    span = file_count - metal - 1
    return 1 + index // span, metal + 1 + index % span


def patterns(arguments):
    kit_levels, kit_order, kit = read_rules(arguments.kit)
    copy_levels, copy_order, copy = read_rules(arguments.copy)
    print(f"LayerCount: kit {kit_levels}, copy {copy_levels}")

    only_kit = [title for title in kit_order if title not in copy]
    only_copy = [title for title in copy_order if title not in kit]
    common = [title for title in copy_order if title in kit]
    same = [title for title in common if table_rows(kit[title]) == table_rows(copy[title])]
    print(f"sections: kit {len(kit_order)}, copy {len(copy_order)}, common {len(common)}, "
          f"common with equal values {len(same)}")
    for title in common:
        if title not in same:
            print(f"  values differ: {title}")
    kept_levels = set(range(1, copy_levels + 1))
    for title in only_kit:
        numbers = [int(value) for value in re.findall(r"\d+", title)]
        if not set(numbers) <= kept_levels:
            continue
        print(f"  only in kit, no level above {copy_levels}: {title}")
    for title in only_copy:
        print(f"  only in copy: {title}")

    print()
    print(f"Over-under tables read for an M1 to M{arguments.levels} layout")
    print(f"{'pattern':<28} {'kit rules read':<28} {'copy read':<28} {'coupling':>9} {'fringe':>9}")
    moved = empty = total = 0
    for metal in range(2, arguments.levels):
        for under in range(1, metal):
            for over in range(metal + 1, arguments.levels + 1):
                title = f"Metal {metal} OVER {under} UNDER {over}"
                kit_under, kit_over = over_under_source(metal, under, over, kit_levels, arguments.levels)
                copy_under, copy_over = over_under_source(metal, under, over, copy_levels, arguments.levels)
                kit_title = f"Metal {metal} OVER {kit_under} UNDER {kit_over}"
                copy_title = f"Metal {metal} OVER {copy_under} UNDER {copy_over}"
                coupling, fringe = value_ratios(kit.get(kit_title, []), copy.get(copy_title, []))
                print(f"{title:<28} {kit_title:<28} {copy_title:<28} {coupling:>9} {fringe:>9}")
                total += 1
                moved += kit_title != title
                empty += coupling == "empty"
    print(f"kit rules: {moved} of {total} over-under patterns read another pattern's table, "
          f"{empty} of them an empty one")


def value_ratios(first, second):
    # Coupling and fringe of the first table over the second's, at the
    # smallest spacing
    first_rows = table_rows(first)
    second_rows = table_rows(second)
    if not first_rows:
        return "empty", "empty"
    if not second_rows:
        return "-", "-"
    ratios = []
    for column in (1, 2):
        denominator = float(second_rows[0][column])
        ratios.append(f"{float(first_rows[0][column]) / denominator:.3f}" if denominator else "-")
    return ratios


def remap(arguments):
    # The copy's over-under tables are replaced by the kit's tables that
    # the extractor reads from the kit's file on the seven-layer
    # technology. Nothing else changes.
    kit_levels, _, kit = read_rules(arguments.kit)
    with open(arguments.copy) as stream:
        lines = stream.read().split("\n")
    output = []
    replaced = 0
    skipping = False
    for line in lines:
        match = re.match(r"^Metal (\d+) OVER (\d+) UNDER (\d+)\s*$", line)
        if match:
            metal, under, over = (int(value) for value in match.groups())
            source_under, source_over = over_under_source(metal, under, over, kit_levels, arguments.levels)
            source = f"Metal {metal} OVER {source_under} UNDER {source_over}"
            output.append(line)
            output.extend(kit[source])
            replaced += source != line.strip()
            skipping = True
            continue
        if skipping:
            if line.startswith(("Metal ", "END DensityModel")):
                skipping = False
            else:
                continue
        output.append(line)
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(output))
    print(f"{arguments.output}: {replaced} over-under tables taken from other kit patterns")


def blank(arguments):
    # Every capacitance table of or against a level above the stack
    # keeps its rows with coupling and fringe set to 0, so that the file
    # still reads on the kit's own technology.
    output = []
    blanked = 0
    zeroed = False
    with open(arguments.kit) as stream:
        for line in stream.read().split("\n"):
            if line.startswith("Metal "):
                levels = [int(value) for value in re.findall(r"\d+", line)]
                against = re.search(r"UNDER (\d+)\s*$", line) is not None and levels[-1] > arguments.levels
                above = levels[0] > arguments.levels and "RESOVER" not in line
                zeroed = len(levels) > 1 and (against or above)
                blanked += zeroed
            elif zeroed:
                fields = line.split()
                if len(fields) == 4 and not line.startswith(("DIST", "END", "WIDTH")):
                    line = f"{fields[0]} 0 0 {fields[3]}"
            output.append(line)
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(output))
    print(f"{arguments.output}: {blanked} tables of or against levels above {arguments.levels} set to 0")


# ------------------------------------------------------------------
# Layout and parasitics
# ------------------------------------------------------------------

def read_def_layers(path):
    lengths = {}
    net = None
    in_nets = False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as stream:
        for line in stream:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = {}
                text = text.split(" + ", 1)[1] if " + ROUTED" in text else ""
            match = re.search(r"(?:\+ ROUTED|NEW)\s+(M\d)\s+(.*)", text)
            if net is None or not match:
                continue
            layer, rest = match.groups()
            if "RECT" in rest:
                continue
            x0 = y0 = None
            for x_text, y_text in point.findall(rest):
                x1 = x0 if x_text == "*" else int(x_text)
                y1 = y0 if y_text == "*" else int(y_text)
                if x0 is not None:
                    length = abs(x1 - x0) + abs(y1 - y0)
                    lengths[net][layer] = lengths[net].get(layer, 0) + length
                x0, y0 = x1, y1
    return lengths


def read_spef(path):
    names = {}
    totals = {}
    parts_sum = {"ground": 0.0, "coupling": 0.0}
    with open(path) as stream:
        in_map = False
        in_caps = False
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                parts = line.split()
                if len(parts) == 2 and parts[0].startswith("*"):
                    names[parts[0]] = parts[1].replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                parts = line.split()
                totals[names.get(parts[1], parts[1])] = float(parts[2])
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*"):
                in_caps = False
            elif in_caps:
                parts = line.split()
                if len(parts) == 3:
                    parts_sum["ground"] += float(parts[2])
                elif len(parts) == 4:
                    parts_sum["coupling"] += float(parts[3])
    return totals, parts_sum


def summary(values):
    if not values:
        return "-", "-", "-"
    return (f"{statistics.median(values):+.2f}", f"{min(values):+.2f}", f"{max(values):+.2f}")


def compare(arguments):
    layers = read_def_layers(arguments.def_file)
    base, base_parts = read_spef(arguments.base)
    others = [(label, *read_spef(path)) for label, path in
              (item.split("=", 1) for item in arguments.other)]

    groups = {}
    for net, capacitance in base.items():
        if capacitance <= 0:
            continue
        used = layers.get(net, {})
        top = max(used, key=METALS.index) if used else "none"
        groups.setdefault(top, []).append(net)
    order = [layer for layer in METALS + ["none"] if layer in groups]

    floor = arguments.min_ff * 1e-3
    print(f"Net capacitance against {arguments.base}, in %, over nets of at least "
          f"{arguments.min_ff} fF, by the top metal that the net's wires use")
    for label, other, other_parts in others:
        print()
        ground = (other_parts["ground"] / base_parts["ground"] - 1) * 100
        coupling = (other_parts["coupling"] / base_parts["coupling"] - 1) * 100
        print(f"{label}: ground {ground:+.2f}%, coupling {coupling:+.2f}% over all nets")
        print(f"{'top layer':<10} {'nets':>7} {'median':>8} {'min':>8} {'max':>8} {'total':>8} {'changed':>8}")
        every = []
        for layer in order + ["all"]:
            nets = every if layer == "all" else [net for net in groups[layer] if base[net] >= floor]
            if layer != "all":
                every.extend(nets)
            ratios = [(other[net] / base[net] - 1) * 100 for net in nets if net in other]
            if not ratios:
                continue
            total = (sum(other[net] for net in nets) / sum(base[net] for net in nets) - 1) * 100
            changed = sum(1 for ratio in ratios if abs(ratio) > 1e-6)
            median, low, high = summary(ratios)
            print(f"{layer:<10} {len(ratios):>7} {median:>8} {low:>8} {high:>8} {total:>+8.2f} {changed:>8}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("patterns")
    command.add_argument("kit")
    command.add_argument("copy")
    command.add_argument("--levels", type=int, default=7)
    command.set_defaults(run=patterns)

    command = commands.add_parser("remap")
    command.add_argument("kit")
    command.add_argument("copy")
    command.add_argument("output")
    command.add_argument("--levels", type=int, default=7)
    command.set_defaults(run=remap)

    command = commands.add_parser("blank")
    command.add_argument("kit")
    command.add_argument("output")
    command.add_argument("--levels", type=int, default=7)
    command.set_defaults(run=blank)

    command = commands.add_parser("compare")
    command.add_argument("def_file")
    command.add_argument("base")
    command.add_argument("other", nargs="+", help="LABEL=SPEF")
    command.add_argument("--min-ff", type=float, default=0.0)
    command.set_defaults(run=compare)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
