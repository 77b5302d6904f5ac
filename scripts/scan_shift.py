#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

CHAIN_COUNT = 16
REGISTER_CHAIN = 15
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINVDC)")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")

INSTANCE = re.compile(r"^ (\w+) +(\\\S+|\w+) *\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^ assign (\S+) = (\S+);", re.M)


def net_name(text):
    return text[1:] if text.startswith("\\") else text


# NETLIST
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.alias = {}
        for left, right in ASSIGN.findall(self.text):
            self.join(net_name(left), net_name(right))
        self.master = {}
        self.pins = {}
        self.loads = {}
        for master, name, body in INSTANCE.findall(self.text):
            if master == "module":
                continue
            name = net_name(name)
            self.master[name] = master
            pins = {pin: self.find(net_name(net)) for pin, net in PIN.findall(body)}
            self.pins[name] = pins
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def is_scan_flop(self, name):
        return self.master[name].startswith("SDFH")

    # Scan inputs and output ports reached from a net through buffers and inverters, each
    # with the number of inversions on the way.
    def scan_sinks(self, net, ports):
        sinks = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            sinks.extend(("port", port, parity) for port in ports.get(net, []))
            for name, pin in self.loads.get(net, []):
                master = self.master[name]
                if pin == "SI" and self.is_scan_flop(name):
                    sinks.append(("flop", name, parity))
                elif pin == "A" and (BUFFERS.match(master) or INVERTERS.match(master)):
                    output = self.pins[name].get("Y")
                    if output is not None:
                        queue.append((output, parity ^ bool(INVERTERS.match(master))))
        return sinks

    # The port whose clock reaches a flop through buffers, inverters and clock gates.
    def clock_root(self, name):
        net = self.pins[name].get("CLK")
        drivers = self.drivers()
        for _ in range(200):
            if net is None:
                return None
            if net in ("clk", "reg_clk"):
                return net
            driver = drivers.get(net)
            if driver is None:
                return None
            cell, pin = driver
            master = self.master[cell]
            if BUFFERS.match(master) or INVERTERS.match(master):
                net = self.pins[cell].get("A")
            elif master.startswith("ICG"):
                net = self.pins[cell].get("CLK")
            else:
                return None
        return None

    def drivers(self):
        if not hasattr(self, "_drivers"):
            self._drivers = {}
            for name, pins in self.pins.items():
                for pin in ("Y", "GCLK"):
                    if pin in pins:
                        self._drivers[pins[pin]] = (name, pin)
        return self._drivers


# TRACE
def trace_chains(netlist):
    """Chains as lists of flops, with inversion count from scan_in to scan_out."""
    ports = {}
    for chain in range(CHAIN_COUNT):
        ports.setdefault(netlist.find(f"scan_out[{chain}]"), []).append(chain)
    chains = []
    problems = []
    on_chain = set()
    for chain in range(CHAIN_COUNT):
        net = netlist.find(f"scan_in[{chain}]")
        flops = []
        inversions = 0
        while True:
            sinks = netlist.scan_sinks(net, ports)
            if len(sinks) != 1:
                found = ", ".join(f"{kind} {what}" for kind, what, _ in sinks[:4]) or "nothing"
                problems.append(f"chain {chain}: after {len(flops)} flops the scan path reaches {found}")
                break
            kind, what, parity = sinks[0]
            inversions += parity
            if kind == "port":
                if what != chain:
                    problems.append(f"chain {chain}: ends on scan_out[{what}]")
                break
            if what in on_chain:
                problems.append(f"chain {chain}: {what} is reached twice")
                break
            on_chain.add(what)
            flops.append(what)
            inversions += 1
            net = netlist.pins[what].get("QN")
            if net is None:
                problems.append(f"chain {chain}: {what} drives nothing")
                break
        chains.append((flops, inversions % 2))

    scan_flops = [name for name in netlist.master if netlist.is_scan_flop(name)]
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        problems.append(f"{len(missing)} of {len(scan_flops)} scan flops on no chain, first {missing[0]}")

    for chain, (flops, _) in enumerate(chains):
        expected = "reg_clk" if chain == REGISTER_CHAIN else "clk"
        other = [name for name in flops if netlist.clock_root(name) != expected]
        if other:
            problems.append(f"chain {chain}: {len(other)} flops not clocked by {expected}, first {other[0]}")
    return chains, problems


def stitch_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\d+)\s+(clk|reg_clk)\s+(\d+)\s*$", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(3))
    return lengths


# FAULTS
# A copy of the netlist with the scan inputs of two flops on different chains exchanged,
# or with one scan input left open.
def plant_fault(netlist, chains, kind, path):
    first = chains[2][0][len(chains[2][0]) // 3]
    second = chains[9][0][2 * len(chains[9][0]) // 3]
    text = netlist.text

    def scan_input(name):
        start = text.index(" " + (f"\\{name} " if not re.fullmatch(r"\w+", name) else name + " "))
        end = text.index(");", start)
        match = re.search(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", text[start:end])
        return start + match.start(), start + match.end(), match.group(0)

    first_at = scan_input(first)
    second_at = scan_input(second)
    if kind == "swap":
        edits = [(first_at, second_at[2]), (second_at, first_at[2])]
        note = f"scan inputs of {first} (chain 2) and {second} (chain 9) exchanged"
    else:
        edits = [(first_at, ".SI()")]
        note = f"scan input of {first} (chain 2) left open"
    for (start, end, _), replacement in sorted(edits, key=lambda edit: -edit[0][0]):
        text = text[:start] + replacement + text[end:]
    with open(path, "w") as handle:
        handle.write(text)
    return note


# CELL MODELS
# Cells come from the Liberty files of every threshold flavour that the netlist uses. The
# clock gates, which Liberty describes only as a statetable, take the project's own model
# under each drive strength.
def cell_models(netlist, platform, models, work):
    flavours = sorted({re.sub(r".*_ASAP7_75t_", "", master) for master in netlist.master.values()
                       if "_ASAP7_75t_" in master})
    vt = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
    libraries = []
    for flavour in flavours:
        for group in LIBERTY_GROUPS:
            found = glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt[flavour]}_SS_nldm_*.lib*")
            found = [path for path in found if "FAKE" not in path]
            if len(found) != 1:
                raise SystemExit(f"FAIL no single Liberty file for {group} {vt[flavour]}: {found}")
            libraries.append(found[0])
    cells = os.path.join(work, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}; " for path in libraries)
    subprocess.run(["yosys", "-q", "-p", script + f"write_verilog -noattr {cells}"], check=True)

    with open(os.path.join(models, "ICGx1_ASAP7_75t_L.v")) as handle:
        gate = handle.read()
    gates = sorted({master for master in netlist.master.values() if master.startswith("ICG")})
    gate_file = os.path.join(work, "clock_gates.v")
    with open(gate_file, "w") as handle:
        for master in gates:
            handle.write(gate.replace("ICGx1_ASAP7_75t_L", master) + "\n")
    # Tap, fill and decap cells have no function and no Liberty cell.
    with open(cells) as handle:
        modelled = set(re.findall(r"^module (\w+)", handle.read(), re.M))
    physical = sorted({netlist.master[name] for name, pins in netlist.pins.items()
                       if not pins and netlist.master[name] not in modelled})
    with open(gate_file, "a") as handle:
        for master in physical:
            handle.write(f"module {master};\nendmodule\n")

    macros = sorted(os.path.join(models, f"{master}.v") for master in set(netlist.master.values())
                    if master.startswith("fake"))
    return [cells, gate_file] + macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command, given -f and --top")
    parser.add_argument("--bench", default="tests/scan_shift_tb.sv")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--models", default="models")
    parser.add_argument("--stitch-report", help="chain lengths that the stitching wrote")
    parser.add_argument("--plant", choices=("swap", "cut"),
                        help="simulate a faulted copy against the chains of the netlist")
    parser.add_argument("--timeout", type=int, default=280)
    options = parser.parse_args()

    start = time.time()
    for path in (options.netlist, options.stitch_report):
        if path and not os.path.isfile(path):
            print(f"FAIL no file {path}")
            return 1
    os.makedirs(options.work, exist_ok=True)
    netlist = Netlist(options.netlist)
    chains, problems = trace_chains(netlist)
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1

    if options.stitch_report:
        stitched = stitch_lengths(options.stitch_report)
        for chain, (flops, _) in enumerate(chains):
            if stitched.get(chain) != len(flops):
                print(f"FAIL chain {chain}: {len(flops)} flops in the netlist, {stitched.get(chain)} in the stitch report")
                problems.append(chain)
        if problems:
            return 1

    with open(os.path.join(options.work, "scan_chains.svh"), "w") as handle:
        lengths = ", ".join(str(len(flops)) for flops, _ in chains)
        inverts = ", ".join(f"1'b{inverts}" for _, inverts in chains)
        handle.write(f"localparam int CHAIN_LENGTH [16] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [16] = '{{{inverts}}};\n")

    simulated = options.netlist
    if options.plant:
        simulated = os.path.join(options.work, f"netlist_{options.plant}.v")
        print(f"planted: {plant_fault(netlist, chains, options.plant, simulated)}")

    files = cell_models(netlist, options.platform, options.models, options.work)
    file_list = os.path.join(options.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write(f"+incdir+{options.work}\n")
        for path in files + [simulated, options.bench]:
            handle.write(path + "\n")

    command = shlex.split(options.simulator) + ["-f", file_list, "--top", "scan_shift_tb"]
    log_path = os.path.join(options.work, "simulation.log")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL simulation ran past {options.timeout} s, log {log_path}")
        return 1
    with open(log_path) as log:
        output = log.read()

    # VERDICT
    results = re.findall(r"^CHAIN (\d+) length (\d+) inverts (\d) compared (\d+) mismatches (\d+)", output, re.M)
    for line in re.findall(r"^MISMATCH .*", output, re.M)[:8]:
        print(line)
    for chain, length, inverts, compared, mismatches in results:
        print(f"chain {chain:>2}  {'reg_clk' if int(chain) == REGISTER_CHAIN else 'clk':7}  length {length:>5}  "
              f"inverts {inverts}  bits compared {compared:>5}  mismatches {mismatches}")
    passed = (status == 0 and len(results) == CHAIN_COUNT and re.search(r"^SCAN PASS", output, re.M)
              and all(int(result[4]) == 0 and int(result[3]) > int(result[1]) for result in results))
    seconds = time.time() - start
    print(f"{'PASS' if passed else 'FAIL'} scan shift of {os.path.basename(simulated)} through "
          f"{len(results)} chains, simulator exit {status}, {seconds:.0f} s, log {log_path}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
