#!/usr/bin/env python3
# ==========================================================================
# metal_only.py  Metal-only comparison of two routed blocks
# ==========================================================================
#
# metal_only.py --layermap MAP --before-def A.def --after-def B.def
#               --before-gds A.gds --after-gds B.gds --report OUT
# Passes when the two DEFs hold the same components in the same places,
# the same special nets and the same clock wires, and the two GDS files
# hold the same cell placements and equal shapes on every layer below the
# first metal. Any unreadable input or empty base layer fails.

import argparse
import re
import sys

import klayout.db as db

METAL = re.compile(r"^(M[1-9]|V[1-9]|Pad)$")
NOT_DRAWN = {"BOUNDARY", "TEXT"}


def base_layers(path):
    layers = []
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                sys.exit(f"metal_only: unparsed layer map line: {line.rstrip()}")
            name, purpose, layer, datatype = fields
            if METAL.match(name) or name in NOT_DRAWN:
                continue
            layers.append((name, purpose, int(layer), int(datatype)))
    if not layers:
        sys.exit(f"metal_only: no base layer in {path}")
    return layers


def def_statements(path, section):
    """Statements of one DEF section, keyed by the name after '-'."""
    statements = {}
    inside = False
    current = []
    found = False
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " ") and stripped.endswith(";"):
                    inside = True
                    found = True
                continue
            if stripped == "END " + section:
                inside = False
                break
            current.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(current)
                current = []
                if not text.startswith("- "):
                    sys.exit(f"metal_only: unparsed {section} statement in {path}: {text[:80]}")
                name = text[2:].split()[0]
                statements[name] = text
    if not found or inside:
        sys.exit(f"metal_only: no complete {section} section in {path}")
    return statements


def component(text):
    match = re.match(r"- (\S+) (\S+)(.*?)\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not match:
        sys.exit(f"metal_only: unparsed component: {text[:80]}")
    name, master, _, status, x, y, orient = match.groups()
    return master, (int(x), int(y), orient), status


def net_parts(text):
    """Connections, wiring and clock use of a net statement."""
    head, _, wiring = text.partition(" + ROUTED ")
    connections = sorted(re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0]))
    return connections, wiring, " + USE CLOCK" in head


def compare_defs(before_path, after_path, report):
    failures = []
    before = {name: component(text) for name, text in def_statements(before_path, "COMPONENTS").items()}
    after = {name: component(text) for name, text in def_statements(after_path, "COMPONENTS").items()}

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    renamed = []
    for name in list(added):
        for old in removed:
            if before[old][:2] == after[name][:2]:
                renamed.append((old, name))
                added.remove(name)
                removed.remove(old)
                break
    common = sorted(set(before) & set(after))
    moved = [name for name in common if before[name][1] != after[name][1]]
    resized = [name for name in common if before[name][0] != after[name][0]]
    status = [name for name in common if before[name][2] != after[name][2]]

    counts = [("components before", len(before)), ("components after", len(after)),
              ("added", len(added)), ("removed", len(removed)), ("moved", len(moved)),
              ("resized", len(resized)), ("renamed", len(renamed)), ("status changed", len(status))]
    for label, value in counts:
        report.append(f"{label:<28} {value}")
    for label, names in (("added", added), ("removed", removed), ("moved", moved),
                         ("resized", resized), ("status changed", status)):
        if names:
            failures.append(f"{len(names)} components {label}, first {names[0]}")
    if renamed:
        failures.append(f"{len(renamed)} components renamed, first {renamed[0][0]} to {renamed[0][1]}")

    special_before = def_statements(before_path, "SPECIALNETS")
    special_after = def_statements(after_path, "SPECIALNETS")
    special_changed = sorted(name for name in set(special_before) | set(special_after)
                             if special_before.get(name) != special_after.get(name))
    report.append(f"{'special nets changed':<28} {len(special_changed)} of {len(special_before)}")
    if special_changed:
        failures.append(f"special nets changed: {', '.join(special_changed)}")

    nets_before = {name: net_parts(text) for name, text in def_statements(before_path, "NETS").items()}
    nets_after = {name: net_parts(text) for name, text in def_statements(after_path, "NETS").items()}
    nets_added = sorted(set(nets_after) - set(nets_before))
    nets_removed = sorted(set(nets_before) - set(nets_after))
    common_nets = set(nets_before) & set(nets_after)
    reconnected = sorted(name for name in common_nets if nets_before[name][0] != nets_after[name][0])
    rerouted = sorted(name for name in common_nets if nets_before[name][1] != nets_after[name][1])
    clock_rerouted = [name for name in rerouted if nets_before[name][2]]
    report.append(f"{'nets before':<28} {len(nets_before)}")
    report.append(f"{'nets added':<28} {len(nets_added)}")
    report.append(f"{'nets removed':<28} {len(nets_removed)}")
    report.append(f"{'nets reconnected':<28} {len(reconnected)}")
    report.append(f"{'nets rerouted':<28} {len(rerouted)}")
    report.append(f"{'  of them reconnected':<28} {len(set(rerouted) & set(reconnected))}")
    report.append(f"{'  of them clock nets':<28} {len(clock_rerouted)}")
    for name in nets_added:
        report.append(f"  net added       {name}")
    for name in nets_removed:
        report.append(f"  net removed     {name}")
    for name in rerouted:
        kind = "reconnected" if name in reconnected else "wire only"
        report.append(f"  net rerouted    {name} ({kind})")
    if clock_rerouted:
        failures.append(f"{len(clock_rerouted)} clock nets rerouted, first {clock_rerouted[0]}")
    masters = {entry[0] for entry in before.values()} | {entry[0] for entry in after.values()}
    return failures, masters


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"metal_only: {path} has {len(tops)} top cells")
    return tops[0]


# Vias of the routing are cells in the GDS too, so only the DEF's masters
# count as placements.
def placements(layout, top, masters):
    found = []
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name in masters:
            found.append((name, str(instance.trans), instance.size()))
    return sorted(found)


def compare_gds(layers, masters, before_path, after_path, report):
    failures = []
    before = db.Layout()
    before.read(before_path)
    after = db.Layout()
    after.read(after_path)
    before_top = top_cell(before, before_path)
    after_top = top_cell(after, after_path)

    before_places = placements(before, before_top, masters)
    after_places = placements(after, after_top, masters)
    if not before_places:
        failures.append("no cell of the DEF is placed in the GDS, so placements were not compared")
    changed_places = len(set(before_places) ^ set(after_places))
    report.append(f"{'GDS cell placements':<28} {len(before_places)} before, {len(after_places)} after, {changed_places} differ")
    if before_places != after_places:
        failures.append(f"GDS cell placements differ ({changed_places})")

    store = db.DeepShapeStore()
    seen = set()
    compared = 0
    report.append("")
    report.append("Layers below the first metal (layer map name, purpose, number)")
    for name, purpose, layer, datatype in layers:
        if (layer, datatype) in seen:
            continue
        seen.add((layer, datatype))
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        count = regions[0].count()
        difference = (regions[0] ^ regions[1]).merged()
        area = difference.area() * before.dbu * before.dbu
        verdict = "equal" if difference.is_empty() else f"DIFFERS by {area:.4f} um2"
        report.append(f"  {name:<9} {purpose:<10} {layer:>3}/{datatype:<3} {count:>9} shapes  {verdict}")
        if count:
            compared += 1
        if not difference.is_empty():
            failures.append(f"layer {name} {purpose} ({layer}/{datatype}) differs by {area:.4f} um2")
    if compared == 0:
        failures.append("no base layer holds a shape, so nothing was compared")

    report.append("")
    report.append("Other layers (for information)")
    other = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) not in seen:
                other.add((info.layer, info.datatype))
    for layer, datatype in sorted(other):
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            regions.append(db.Region() if index is None else db.Region(top.begin_shapes_rec(index), store))
        difference = (regions[0] ^ regions[1]).merged()
        verdict = "equal" if difference.is_empty() else f"differs by {difference.area() * before.dbu * before.dbu:.3f} um2"
        report.append(f"  {layer:>3}/{datatype:<3} {verdict}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layermap", required=True)
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--before-gds", required=True)
    parser.add_argument("--after-gds", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = [f"before {args.before_def}", f"after  {args.after_def}", ""]
    layers = base_layers(args.layermap)
    failures, masters = compare_defs(args.before_def, args.after_def, report)
    failures += compare_gds(layers, masters, args.before_gds, args.after_gds, report)

    report.append("")
    for failure in failures:
        report.append(f"FAIL {failure}")
    report.append("METAL-ONLY FAIL" if failures else "METAL-ONLY PASS")
    with open(args.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  net ")))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
