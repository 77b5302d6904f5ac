#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# Wires and cuts of every net by layer, from the NETS and SPECIALNETS sections of a DEF. A via
# counts on its cut layer, taken from the DEF's VIAS section or else from its name (VIAxy).
SECTION = re.compile(r"^(SPECIALNETS|NETS) \d+ ;(.*?)^END \1", re.M | re.S)
VIA_DEF = re.compile(r"^\s*- (\S+)(.*?);", re.M | re.S)
CUT = re.compile(r"^V\d$")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for name, body in VIA_DEF.findall(section.group(1)):
            cuts = [layer for layer in re.findall(r"\+ LAYERS \S+ (\S+) \S+", body)]
            cuts += [layer for layer in re.findall(r"\+ RECT (\S+)", body) if CUT.match(layer)]
            if cuts:
                vias[name] = cuts[0]
    nets = {}
    found = 0
    for kind, body in SECTION.findall(text):
        found += 1
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement.startswith("-"):
                continue
            name = statement.split()[1]
            shapes = collections.defaultdict(list)
            for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", statement)[1:]:
                tokens = piece.split()
                if not tokens or tokens[0].startswith("+"):
                    continue
                layer = tokens[0]
                text_piece = " ".join(token for token in tokens if not token.startswith("+"))
                shapes[layer].append(text_piece)
                for token in tokens[1:]:
                    if token in vias:
                        shapes[vias[token]].append(token + " " + text_piece)
                    elif re.match(r"^VIA(\d)(\d)", token):
                        shapes["V" + re.match(r"^VIA(\d)", token).group(1)].append(token + " " + text_piece)
            nets[(kind, name)] = {layer: sorted(items) for layer, items in shapes.items()}
    if found == 0:
        raise ValueError(f"{path}: no NETS section")
    return nets


# Cells by name: master, status, place and orientation, from the COMPONENTS section.
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(.*?);", re.M | re.S)
PLACE = re.compile(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?")


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    cells = {}
    for name, master, body in COMPONENT.findall(section.group(1)):
        place = PLACE.search(body)
        if not place:
            raise ValueError(f"{path}: component {name} has no placement")
        cells[name] = (master, place.groups())
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    options = parser.parse_args()
    try:
        before = read_def(options.before)
        after = read_def(options.after)
        cells_before = read_components(options.before)
        cells_after = read_components(options.after)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    changed = collections.Counter()
    nets_changed = set()
    for key in set(before) | set(after):
        old = before.get(key, {})
        new = after.get(key, {})
        for layer in set(old) | set(new):
            if old.get(layer) != new.get(layer):
                changed[layer] += 1
                nets_changed.add(key)
    # A mask changes where the shapes on its layer differ, whichever net they belong to.
    shapes_changed = collections.Counter()
    layers = {layer for nets in (before, after) for shapes in nets.values() for layer in shapes}
    for layer in layers:
        old_shapes = collections.Counter(item for shapes in before.values() for item in shapes.get(layer, []))
        new_shapes = collections.Counter(item for shapes in after.values() for item in shapes.get(layer, []))
        difference = (old_shapes - new_shapes) + (new_shapes - old_shapes)
        if difference:
            shapes_changed[layer] = sum(difference.values())
    added = sorted(name for kind, name in set(after) - set(before))
    removed = sorted(name for kind, name in set(before) - set(after))

    print(f"before             {options.before}, {len(before)} nets")
    print(f"after              {options.after}, {len(after)} nets")
    print(f"nets changed       {len(nets_changed)}, of them new {len(added)} and removed {len(removed)}")
    print(f"special nets changed {sum(1 for kind, _ in nets_changed if kind == 'SPECIALNETS')}")
    print("layer   nets changed  shapes changed")
    order = sorted(set(changed) | set(shapes_changed),
                   key=lambda name: (name[0] != "M", int(re.sub(r"\D", "", name) or 0), name))
    for layer in order:
        print(f"{layer:7} {changed[layer]:12d} {shapes_changed[layer]:15d}")
    print("layers touched     " + " ".join(layer for layer in order if shapes_changed[layer]))

    # A metal-only change keeps every cell, fill and ties included, with its master and place.
    common = set(cells_before) & set(cells_after)
    cell_changes = {
        "added": sorted(set(cells_after) - set(cells_before)),
        "removed": sorted(set(cells_before) - set(cells_after)),
        "resized": sorted(name for name in common if cells_before[name][0] != cells_after[name][0]),
        "moved": sorted(name for name in common if cells_before[name][1] != cells_after[name][1]),
    }
    print(f"cells              {len(cells_before)} before, {len(cells_after)} after")
    print("cells " + ", ".join(f"{kind} {len(names)}" for kind, names in cell_changes.items()))
    failed = False
    for kind, names in cell_changes.items():
        if names:
            failed = True
            print(f"FAIL cells {kind}: " + " ".join(names[:10]))
    if failed:
        return 1
    print("PASS no cell added, removed, resized or moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
