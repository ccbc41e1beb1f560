#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

from check_floorplan import read_spare_list

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 16
EXTRA_BITS = 128
SCAN_FLOP = re.compile(r"^SDF[HL]")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
TAP_REGISTER = re.compile(r"(^|[./])u_tap[./]")
RESET_SYNCHRONISER = re.compile(r"(^|[./])u_(reset|release)_sync[./]")
BUFFER = re.compile(r"^(BUF|HB[0-9]|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


def fail(message):
    print(f"scan-shift: FAIL {message}")
    sys.exit(1)


# NETLIST
def def_to_verilog(def_file, lef_files, out_dir):
    script = os.path.join(out_dir, "to_verilog.tcl")
    verilog = os.path.join(out_dir, "netlist.v")
    if os.path.exists(verilog):
        os.remove(verilog)
    with open(script, "w") as handle:
        for lef in lef_files:
            handle.write(f"read_lef {lef}\n")
        handle.write(f"read_def {os.path.abspath(def_file)}\n")
        handle.write(f"write_verilog {verilog}\n")
    log = os.path.join(out_dir, "to_verilog.log")
    with open(log, "w") as handle:
        status = subprocess.call(["openroad", "-no_init", "-no_splash", "-exit", script],
                                 stdout=handle, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(verilog):
        fail(f"could not write a netlist from {def_file} (log {log})")
    return verilog


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        fail(f"module {top} not found in {path}")
    body = text[start.end():text.index("endmodule", start.end())]

    aliases = {}
    instances = {}
    identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    for statement in body.split(";"):
        statement = statement.strip()
        match = re.match(r"assign\s+(" + identifier + r")\s*=\s*(" + identifier + r")\s*$", statement + " ")
        if match:
            aliases[match.group(1).strip()] = match.group(2).strip()
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(" + identifier + r")\s*\)", match.group(3) + " "):
            pins[pin] = net.strip()
        instances[match.group(2).strip()] = (match.group(1), pins)
    return instances, aliases


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


# CHAIN TRACE
def trace_chains(instances, aliases):
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[resolve(net, aliases)].append((name, cell, pin))
    out_ports = defaultdict(list)
    for port, net in aliases.items():
        match = re.match(r"scan_out\[(\d+)\]$", port)
        if match:
            out_ports[resolve(net, aliases)].append(int(match.group(1)))
    for chain in range(CHAINS):
        port = f"scan_out[{chain}]"
        if port not in aliases:
            out_ports[port].append(chain)

    # The next stop from a net: scan inputs and scan_out ports behind buffers and inverters.
    def next_stops(net):
        stops = []
        frontier = [(net, 0)]
        visited = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in visited:
                continue
            visited.add(net)
            for chain in out_ports.get(net, []):
                stops.append(("port", chain, inversions))
            for name, cell, pin in loads.get(net, []):
                if SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append(("flop", name, inversions))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = instances[name][1].get("Y")
                    if output:
                        frontier.append((resolve(output, aliases), inversions + bool(INVERTER.match(cell))))
        return stops

    chains = []
    in_chains = set()
    for chain in range(CHAINS):
        net = resolve(f"scan_in[{chain}]", aliases)
        flops = []
        inversions = 0
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                if not stops:
                    fail(f"chain {chain} ends after {len(flops)} flops at {where}, which reaches no scan input or scan_out")
                fail(f"chain {chain} forks after {len(flops)} flops at {where}: {[stop[1] for stop in stops][:4]}")
            kind, target, extra = stops[0]
            inversions += extra
            if kind == "port":
                if target != chain:
                    fail(f"chain from scan_in[{chain}] ends at scan_out[{target}]")
                break
            if target in in_chains:
                fail(f"chain {chain} runs into {target} a second time")
            in_chains.add(target)
            flops.append(target)
            inversions += 1  # SDFH drives its successor from QN
            net = resolve(instances[target][1].get("QN", ""), aliases)
            if not net:
                fail(f"{target} has no QN connection")
        chains.append((flops, inversions % 2))

    return chains, in_chains


def plain_name(name):
    """An instance name without the escapes of Verilog or DEF, as in spare_cells.txt."""
    return name.lstrip("\\").replace("\\", "")


# FLOP COUNT
# Every flop counts, not only the scan flops. The TAP's flops and the reset synchronisers stay out of
# the chains by design, and the listed spares are tied off.
def count_flops(instances, in_chains, spares, source):
    placed = {plain_name(name): cell for name, (cell, pins) in instances.items() if plain_name(name).startswith("spare_")}
    if placed and spares is None:
        fail(f"{len(placed)} spare cells in {source}, such as {sorted(placed)[0]}, but no list of spares")
    listed = {plain_name(name): entry for name, entry in (spares or {}).items()}
    differ = sorted(name for name in set(placed) | set(listed) if placed.get(name) != listed.get(name, {}).get("master"))
    if differ:
        name = differ[0]
        fail(f"the list of spares and {source} differ in {len(differ)} cells, such as {name}, listed as "
             f"{listed[name]['master'] if name in listed else 'nothing'} and found as {placed.get(name, 'nothing')}")

    counts = defaultdict(int)
    outside = []
    for name, (cell, pins) in instances.items():
        if not SEQUENTIAL.match(cell):
            continue
        plain = plain_name(name)
        if name in in_chains:
            kind = "chained"
        elif TAP_REGISTER.search(plain):
            kind = "TAP"
        elif RESET_SYNCHRONISER.search(plain):
            kind = "reset synchroniser"
        elif plain in listed:
            kind = "spare"
        else:
            outside.append(plain)
            continue
        counts[kind] += 1
    if outside:
        outside.sort()
        fail(f"{len(outside)} flops are in no chain and are neither TAP registers, reset synchronisers nor listed spares, "
             f"such as {outside[0]}")
    spare_in_chain = sorted(plain_name(name) for name in in_chains if plain_name(name) in listed)
    if spare_in_chain:
        fail(f"{len(spare_in_chain)} listed spares are in a chain, such as {spare_in_chain[0]}")
    print(f"scan-shift: {sum(counts.values())} flops, {counts['chained']} in chains, {counts['TAP']} TAP, "
          f"{counts['reset synchroniser']} reset synchroniser, {counts['spare']} spare")


# A clock gate whose test enable comes from a tie cell stays closed in shift while its functional
# enable is low, which stops every flop behind it.
def flops_behind_tied_gates(instances, aliases):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in ("Y", "GCLK", "H", "L"):
            if pin in pins:
                drivers[resolve(pins[pin], aliases)] = (name, cell)
    count = 0
    for name, (cell, pins) in instances.items():
        if not SCAN_FLOP.match(cell):
            continue
        net = resolve(pins.get("CLK", ""), aliases)
        for _ in range(64):
            if net not in drivers:
                break
            gate, gate_cell = drivers[net]
            gate_pins = instances[gate][1]
            if gate_cell.startswith("ICG"):
                test_enable = drivers.get(resolve(gate_pins.get("SE", ""), aliases))
                if test_enable and test_enable[1].startswith("TIE"):
                    count += 1
                    break
                net = resolve(gate_pins.get("CLK", ""), aliases)
            elif BUFFER.match(gate_cell) or INVERTER.match(gate_cell):
                net = resolve(gate_pins.get("A", ""), aliases)
            else:
                break
    return count


# SIMULATION
def simulate(netlist, chains, args):
    longest = max(len(flops) for flops, _ in chains)
    bits = longest + EXTRA_BITS
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(bits)]
    pattern_file = os.path.join(args.out, "pattern.txt")
    with open(pattern_file, "w") as handle:
        for word in pattern:
            handle.write("".join(str(word[chain]) for chain in reversed(range(CHAINS))) + "\n")

    file_list = os.path.join(args.out, "files.f")
    cells = sorted(os.path.join(args.cells, name) for name in os.listdir(args.cells) if name.endswith(".v"))
    model_dir = os.path.join(ROOT, "tb", "models")
    models = sorted(os.path.join(model_dir, name) for name in os.listdir(model_dir) if name.endswith(".sv") and not name.startswith("ICG"))
    with open(file_list, "w") as handle:
        handle.write("\n".join([netlist] + cells + models + [os.path.abspath(args.bench)]) + "\n")

    log = os.path.join(args.out, "sim.log")
    with open(log, "w") as handle:
        status = subprocess.call(args.simulator.split() + ["--gates", "dcr_scan_tb", file_list,
                                                           f"+pattern={pattern_file}", f"+bits={bits}"],
                                 stdout=handle, stderr=subprocess.STDOUT)
    samples = {}
    done = False
    with open(log) as handle:
        for line in handle:
            match = re.match(r"SHIFT (\d+) ([01xzXZ]{16})\s*$", line)
            if match:
                samples[int(match.group(1))] = match.group(2)[::-1].lower()
            elif line.startswith("SHIFT DONE"):
                done = True
    if status != 0 or not done or len(samples) != bits:
        fail(f"the shift simulation ended with status {status} after {len(samples)} of {bits} cycles (log {log})")
    return pattern, samples, bits


def measured_latency(pattern, samples, chain, bits):
    for delay in range(bits - EXTRA_BITS // 2):
        for polarity in (0, 1):
            if all(samples[k][chain] == str(pattern[k - delay][chain] ^ polarity) for k in range(delay, bits)):
                return delay + 1, polarity
    return None


def main():
    parser = argparse.ArgumentParser()
    inputs = parser.add_mutually_exclusive_group(required=True)
    inputs.add_argument("--netlist", help="flat Verilog netlist with the scan chains stitched")
    inputs.add_argument("--def", dest="def_file", help="placed or routed DEF with the scan chains stitched")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for a DEF, technology first")
    parser.add_argument("--cells", required=True, help="folder of cell models for every threshold flavour")
    parser.add_argument("--simulator", default="tools/simulate.sh")
    parser.add_argument("--top", default="guymon_dcr")
    parser.add_argument("--bench", default=os.path.join(ROOT, "tb", "dcr_scan_tb.sv"), help="scan bench that instantiates the top")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spares", help="list of spare cells (spare_cells.txt of the placement)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    source = args.netlist or args.def_file
    if not os.path.isfile(source):
        fail(f"{source} not found")
    netlist = args.netlist or def_to_verilog(args.def_file, args.lef, args.out)
    instances, aliases = read_netlist(netlist, args.top)
    spares = None
    if args.spares:
        try:
            spares = read_spare_list(args.spares)
        except (OSError, ValueError) as error:
            fail(f"cannot read the list of spares: {error}")
    chains, in_chains = trace_chains(instances, aliases)
    count_flops(instances, in_chains, spares, source)

    pattern, samples, bits = simulate(netlist, chains, args)
    errors = []
    with open(os.path.join(args.out, "chains.txt"), "w") as report:
        report.write("chain flops inversion measured_latency measured_inversion\n")
        for chain, (flops, inversion) in enumerate(chains):
            measured = measured_latency(pattern, samples, chain, bits)
            report.write(f"{chain} {len(flops)} {inversion} "
                         f"{measured[0] if measured else '-'} {measured[1] if measured else '-'}\n")
            if measured != (len(flops), inversion):
                if measured is None:
                    outputs = "".join(samples[k][chain] for k in range(bits - 16, bits))
                    seen = f"scan_out[{chain}] follows no shift of the pattern (last 16 samples {outputs})"
                else:
                    seen = f"the pattern arrives after {measured[0]} cycles, {'inverted' if measured[1] else 'true'}"
                errors.append(f"chain {chain}: traced {len(flops)} flops, "
                              f"{'inverting' if inversion else 'true'}, but {seen}")

    total = sum(len(flops) for flops, _ in chains)
    lengths = sorted(len(flops) for flops, _ in chains)
    if errors:
        for error in errors:
            print(error)
        tied = flops_behind_tied_gates(instances, aliases)
        if tied:
            print(f"{tied} of {total} scan flops are clocked through a clock gate whose test enable is tied off")
        fail(f"{len(errors)} of {CHAINS} chains in {source} do not shift (report {args.out}/chains.txt)")
    print(f"scan-shift: PASS {CHAINS} chains of {lengths[0]} to {lengths[-1]} flops ({total} in all) in {source} "
          f"shift {bits} bits with the traced length and inversion")


if __name__ == "__main__":
    main()
