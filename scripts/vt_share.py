#!/usr/bin/env python3
import argparse
import os
import re
import sys

SLVT_LIMIT_PCT = 35.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")
# Taps, fill and decap carry no logic and would dilute the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# Spare cells are LVT and are counted apart, so that they can't lower the share of the logic.
SPARE = re.compile(r"^\\?spare_\d+_")


def def_components(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        raise SystemExit("FAIL no COMPONENTS section")
    return [(match.start(2) + section.start(1), match.group(2), match.group(1))
            for match in re.finditer(r"^\s*- (\S+) (\S+)", section.group(1), re.M)]


def netlist_instances(text):
    return [(match.start(1), match.group(1), match.group(2))
            for match in re.finditer(r"^\s+(\w+) +(\\\S+|\w+) *\(", text, re.M)
            if match.group(1) != "module"]


def count(masters):
    counts = {name: 0 for name in FLAVOURS.values()}
    other = 0
    physical = 0
    for master in masters:
        match = CELL.match(master)
        if match is None:
            other += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            counts[FLAVOURS[match.group(2)]] += 1
    return counts, other, physical


# FAULT
# Renames LVT and RVT cells to their SLVT twins, from the start of the file, until the
# share passes the given one.
def plant(text, instances, share, path):
    logic = [(offset, master) for offset, master, _ in instances
             if CELL.match(master) and not PHYSICAL.match(master)]
    slvt = sum(1 for _, master in logic if master.endswith("_SL"))
    needed = int(share * len(logic)) + 1 - slvt
    pieces = []
    last = 0
    for offset, master in logic:
        if needed <= 0:
            break
        if master.endswith("_SL"):
            continue
        pieces.append(text[last:offset])
        pieces.append(re.sub(r"_(L|R)$", "_SL", master))
        last = offset + len(master)
        needed -= 1
    pieces.append(text[last:])
    with open(path, "w") as handle:
        handle.write("".join(pieces))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF or Verilog netlist")
    parser.add_argument("--plant", metavar="PATH", help="write a copy with too many SLVT cells and check that")
    parser.add_argument("--plant-share", type=float, default=0.40)
    options = parser.parse_args()

    path = options.design
    if not os.path.isfile(path):
        print(f"FAIL no file {path}")
        return 1
    with open(path) as handle:
        text = handle.read()
    is_def = path.endswith(".def")
    instances = def_components(text) if is_def else netlist_instances(text)
    if options.plant:
        plant(text, instances, options.plant_share, options.plant)
        path = options.plant
        with open(path) as handle:
            text = handle.read()
        instances = def_components(text) if is_def else netlist_instances(text)

    counts, other, physical = count(master for _, master, name in instances if not SPARE.match(name))
    spares, _, _ = count(master for _, master, name in instances if SPARE.match(name))
    total = sum(counts.values())
    spare_total = sum(spares.values())
    if total == 0:
        print(f"FAIL no standard cell found in {path}")
        return 1

    # REPORT
    print(f"{path}")
    print(f"{'flavour':8} {'cells':>8} {'share':>8} {'spares':>8} {'with spares':>12}")
    for flavour, cells in counts.items():
        print(f"{flavour:8} {cells:8d} {100.0 * cells / total:7.2f}% {spares[flavour]:8d} "
              f"{100.0 * (cells + spares[flavour]) / (total + spare_total):11.2f}%")
    print(f"{'total':8} {total:8d} {'':8} {spare_total:8d}")
    print(f"not counted: {physical} tap, fill and decap cells, {other} macros and other cells")
    share = 100.0 * counts["SLVT"] / total
    share_with_spares = 100.0 * (counts["SLVT"] + spares["SLVT"]) / (total + spare_total)
    print(f"SLVT share with the spare cells {share_with_spares:.2f}%")
    # The share without the spares is the higher one and is judged.
    verdict = "PASS" if share <= SLVT_LIMIT_PCT else "FAIL"
    print(f"{verdict} SLVT share {share:.2f}% against at most {SLVT_LIMIT_PCT:.0f}%, spare cells left out")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
