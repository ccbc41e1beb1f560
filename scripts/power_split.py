#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power  # noqa: E402

RUNS = ("workload", "quarter", "idle")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB|INV)")
REPAIR_PREFIXES = ("rebuffer", "split", "wire", "max_length", "load_slew", "input", "output", "remap",
                   "scan_out_buffer")
ROOT_GATE = re.compile(r"u_(root|clk|rclk|wclk)_gate")
POWER_LINE = re.compile(r"^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+(\S+)\s*$")


def fail(message):
    print(f"power split: FAIL {message}")
    sys.exit(1)


def unit_of(name):
    head = re.split(r"[./]", name.lstrip("\\"), maxsplit=1)[0]
    return head if head.startswith("u_") else "(top)"


# STA SESSION
def sta_script(args, run, vcd):
    lines = [f"read_liberty {lib}" for lib in args.lib]
    lines += [
        f"read_verilog {os.path.abspath(args.netlist)}",
        f"link_design {args.top}",
        f"read_sdc {os.path.abspath(args.sdc)}",
        f"read_spef {os.path.abspath(args.spef)}",
        f"read_vcd -scope {args.scope} {vcd}",
        "report_power",
        "report_power -instances [get_cells *] -digits 8",
    ]
    # Connectivity is the same in every run, so only the first writes it.
    if run == RUNS[0]:
        lines += [
            "proc clock_source {pin} {",
            "  for {set depth 0} {$depth < 32} {incr depth} {",
            "    set net [get_nets -of_objects $pin]",
            "    if {$net eq {}} { return {- -} }",
            "    set driver [lindex [get_pins -of_objects $net -filter {direction == output}] 0]",
            "    if {$driver eq {}} { return {port -} }",
            "    set inst [get_cells -of_objects $driver]",
            "    set ref [get_property $inst ref_name]",
            "    if {![regexp {^(BUF|INV|HB)} $ref]} { return [list [get_full_name $inst] $ref] }",
            "    set pin [lindex [get_pins -of_objects $inst -filter {direction == input}] 0]",
            "  }",
            "  return {- -}",
            "}",
            "foreach inst [get_cells *] {",
            "  set ref [get_property $inst ref_name]",
            "  set name [get_full_name $inst]",
            "  puts \"CELL $name $ref\"",
            "  if {[regexp {^(DFF|SDF|DHL|DLL)} $ref]} {",
            "    set clock [get_pins -of_objects $inst -filter {is_clock == 1}]",
            "    if {$clock ne {}} { puts \"CLOCK $name [clock_source [lindex $clock 0]]\" }",
            "  }",
            "  if {[string match clk* $name]} {",
            "    puts \"CLOCKBUF $name [clock_source [lindex [get_pins -of_objects $inst -filter {direction == input}] 0]]\"",
            "  }",
            "  if {[regexp {^(BUF|HB)} $ref]} {",
            "    foreach output [get_pins -of_objects $inst -filter {direction == output}] {",
            "      set net [get_nets -of_objects $output]",
            "      foreach load [get_pins -of_objects $net -filter {direction == input}] {",
            "        puts \"LOAD $name [get_full_name [get_cells -of_objects $load]]\"",
            "      }",
            "    }",
            "  }",
            "}",
        ]
    script = os.path.join(args.out, f"{run}.split.tcl")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return script


def measure(args, run):
    log = os.path.join(args.out, f"{run}.split.log")
    if args.reuse and os.path.isfile(log):
        with open(log) as handle:
            return parse(handle.read(), log)
    start_ns, end_ns = power.read_window(os.path.join(args.runs, f"{run}.log"))
    vcd = os.path.join(args.runs, f"{run}.vcd")
    if not os.path.isfile(vcd):
        fail(f"{vcd} not found")
    window = os.path.join(args.out, f"{run}.window.vcd")
    power.cut_window(vcd, window, start_ns, end_ns)
    log = os.path.join(args.out, f"{run}.split.log")
    with open(log, "w") as handle:
        status = subprocess.call([args.sta, "-no_splash", "-exit", sta_script(args, run, window)],
                                 stdout=handle, stderr=subprocess.STDOUT)
    os.remove(window)
    if status != 0:
        fail(f"the power run of {run} failed (log {log})")
    with open(log) as handle:
        return parse(handle.read(), log)


def parse(text, log):
    instances = {}
    for line in text.splitlines():
        match = POWER_LINE.match(line)
        if match:
            instances[match.group(5).replace("\\[", "[").replace("\\]", "]")] = float(match.group(4))
    if not instances:
        fail(f"no instance power in {log}")
    return text, instances


# CLASSIFICATION
def classify(text):
    cells = dict(re.findall(r"^CELL (\S+) (\S+)$", text, re.M))
    text = re.sub(r"\{([^{} ]*)\}", r"\1", text)
    clock_driver = {name: (driver, ref) for name, driver, ref in re.findall(r"^CLOCK (\S+) (\S+) (\S+)$", text, re.M)}
    buffer_source = {name: (driver, ref) for name, driver, ref in re.findall(r"^CLOCKBUF (\S+) (\S+) (\S+)$", text, re.M)}
    loads = {}
    for name, load in re.findall(r"^LOAD (\S+) (\S+)$", text, re.M):
        loads.setdefault(name, []).append(load)
    if not cells:
        fail("the connectivity dump is empty")

    def fixed_unit(name, depth=0):
        """Unit of the first cell that a hold buffer's chain ends in."""
        for load in loads.get(name, []):
            if load.startswith("hold") and depth < 64:
                return fixed_unit(load, depth + 1)
            return unit_of(load)
        return "(port)"

    groups = {}
    for name, ref in cells.items():
        if ref.startswith("fake"):
            continue
        bare = name.lstrip("\\")
        if bare.startswith("clkbuf") or bare.startswith("clkload"):
            driver, driver_ref = buffer_source.get(name, ("-", "-"))
            if not driver_ref.startswith("ICG"):
                group = ("clock buffers", "free clock")
            elif ROOT_GATE.search(driver):
                group = ("clock buffers", "root gate")
            else:
                group = ("clock buffers", "leaf gate")
        elif ref.startswith("ICG"):
            group = ("root and macro clock gates" if ROOT_GATE.search(name) else "leaf clock gates", unit_of(name))
        elif FLOP.match(ref):
            driver, driver_ref = clock_driver.get(name, ("-", "-"))
            if not driver_ref.startswith("ICG"):
                kind = "flops on the free clock"
            elif ROOT_GATE.search(driver):
                kind = "flops behind a root gate"
            else:
                kind = "flops behind a leaf gate"
            group = (kind, unit_of(name))
        elif bare.startswith("hold"):
            group = ("hold buffers", fixed_unit(name))
        elif bare.startswith(REPAIR_PREFIXES):
            group = ("repair buffers", "")
        elif ref.startswith(("TAPCELL", "FILLER", "DECAP")):
            group = ("tap and fill", "")
        else:
            group = ("unit logic", unit_of(name))
        groups[name] = group
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--runs", required=True, help="folder with RUN.vcd and RUN.log of each run")
    parser.add_argument("--scope", default="dcr_power_tb/bench/dut")
    parser.add_argument("--top", default="guymon_dcr")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reuse", action="store_true", help="read the STA logs of an earlier run in --out")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    with ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
        results = dict(zip(RUNS, pool.map(lambda run: measure(args, run), RUNS)))
    groups = classify(results[RUNS[0]][0])

    totals = {}
    counts = {}
    for name, group in groups.items():
        counts[group] = counts.get(group, 0) + 1
        for run in RUNS:
            power_w = results[run][1].get(name)
            if power_w is None:
                fail(f"{name} has no power in the {run} run")
            totals[(group, run)] = totals.get((group, run), 0.0) + power_w

    kinds = sorted({group[0] for group in groups.values()})
    with open(os.path.join(args.out, "split.txt"), "w") as report:
        report.write(f"{'group':24s} {'unit':14s} {'cells':>7s} " + " ".join(f"{run + '_mw':>12s}" for run in RUNS) + "\n")
        for kind in kinds:
            keys = sorted(group for group in counts if group[0] == kind)
            for group in keys + ([(kind, "(all)")] if len(keys) > 1 else []):
                members = keys if group[1] == "(all)" else [group]
                cells = sum(counts[member] for member in members)
                figures = [1000 * sum(totals[(member, run)] for member in members) for run in RUNS]
                report.write(f"{kind:24s} {group[1] or '-':14s} {cells:7d} " + " ".join(f"{figure:12.3f}" for figure in figures) + "\n")
        figures = [1000 * sum(value for (group, run_name), value in totals.items() if run_name == run) for run in RUNS]
        report.write(f"{'total':24s} {'-':14s} {len(groups):7d} " + " ".join(f"{figure:12.3f}" for figure in figures) + "\n")
    with open(os.path.join(args.out, "split.txt")) as report:
        sys.stdout.write(report.read())


if __name__ == "__main__":
    main()
