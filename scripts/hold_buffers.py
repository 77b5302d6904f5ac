#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# A hold buffer is an instance that the repair named holdN, or a pad of the corner rounds
# (hold_pad_slow_N, hold_pad_fast_N). Its loads are counted by kind: a scan input, a flop's
# data input, an SRAM pin, another hold buffer, or any other pin.
HOLD_NAME = re.compile(r"^(hold\d+|hold_pad_(slow|fast)_\d+)$")
# Spare buffers are counted apart, used or not, whatever a change makes of them.
SPARE_BUFFER = re.compile(r"^spare_\d+_buf\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "inout", "wire", "supply0", "supply1"}


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement + ";"


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    outputs = set()
    aliases = []
    modules = 0
    unparsed = []
    for statement in statements(text):
        first = statement.split()[0].rstrip(";")
        if first in KEYWORDS:
            modules += first == "module"
            continue
        if first == "output":
            outputs.update(re.findall(r"(\\\S+|\w+)\s*[,;]", statement))
            continue
        if first == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)\s*;$", statement)
            if not match:
                unparsed.append(statement[:80])
            else:
                aliases.append(match.groups())
            continue
        if first.startswith("endmodule"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            unparsed.append(statement[:80])
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            members = [member.strip() for member in net.strip("{}").split(",")]
            pins[pin] = [member for member in members if member]
        instances[name.lstrip("\\")] = (cell, pins)
    if modules != 1 or len(re.findall(r"\bendmodule\b", text)) != 1:
        raise ValueError(f"{path}: {modules} modules and no single endmodule, a flat netlist has one of each")
    if unparsed:
        raise ValueError(f"{path}: {len(unparsed)} statements not read, first: {unparsed[0]}")
    if not instances:
        raise ValueError(f"{path}: no instances")
    return instances, outputs, aliases


def load_kind(cell, pin, name):
    if cell == "port":
        return "other pin"
    if HOLD_NAME.match(name):
        return "hold buffer"
    if cell.startswith("fake"):
        return "SRAM pin"
    if cell.startswith(("SDFH", "DFF")) and pin in ("SI", "D"):
        return "scan input" if pin == "SI" else "data input"
    return "other pin"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    options = parser.parse_args()
    try:
        instances, outputs, aliases = read_netlist(options.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"):
                continue
            for net in nets:
                loads[net].append((cell, pin, name))
    for target, source in aliases:
        if re.sub(r"\[\d+\]$", "", target) in outputs:
            loads[source].append(("port", target, target))

    cells = collections.Counter()
    kinds = collections.Counter()
    registers = 0
    spare_buffers = collections.Counter()
    for name, (cell, pins) in instances.items():
        if cell.startswith(("SDFH", "DFF")):
            registers += 1
        if SPARE_BUFFER.match(name):
            output = pins.get("Y", [])
            spare_buffers["used" if output and loads.get(output[0]) else "unused"] += 1
        if not HOLD_NAME.match(name):
            continue
        if not cell.startswith("BUF") or len(pins.get("Y", [])) != 1:
            print(f"FAIL hold buffer {name} is a {cell} without an output Y")
            return 1
        cells[cell] += 1
        output = pins["Y"][0]
        net_loads = loads.get(output, [])
        if re.sub(r"\[\d+\]$", "", output) in outputs:
            net_loads = net_loads + [("port", output, output)]
        if not net_loads:
            print(f"FAIL hold buffer {name} drives nothing")
            return 1
        for load in net_loads:
            kinds[load_kind(*load)] += 1

    total = sum(cells.values())
    print(f"netlist            {options.netlist}")
    print(f"instances          {len(instances)}")
    print(f"registers          {registers}")
    print(f"hold buffers       {total}")
    print(f"spare buffers      {spare_buffers['used']} used, {spare_buffers['unused']} unused, not counted")
    for cell, count in sorted(cells.items()):
        print(f"  {cell:<24} {count}")
    print("loads of hold buffers")
    for kind in ("scan input", "data input", "SRAM pin", "hold buffer", "other pin"):
        print(f"  {kind:<24} {kinds[kind]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
