#!/usr/bin/env python3

import argparse
import collections
import fnmatch
import math
import os
import pathlib
import re
import subprocess
import sys
import tomllib

PIN_SIDES = {
    "west": ["ing_*", "fp_*"],
    "east": ["desc_*", "idx_*"],
    "north": ["thru_in_*"],
    "south": ["thru_out_*", "ahb_*", "clk", "rst_n", "hclk", "hresetn", "tck", "tms", "tdi", "tdo",
              "trst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"],
}
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
MACRO_ORIENTS = {"N", "FN"}
ASPECT_TOLERANCE = 0.01
OUTLINE_TOLERANCE = 0.001
UTILISATION_BAND = 0.02
MIN_ROW_LENGTH = 14.0
FILLER_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
TAP_REGISTER = re.compile(r"(^|[./])u_tap[./]")
RESET_SYNCHRONISER = re.compile(r"(^|[./])u_(reset|release)_sync[./]")

# SPARE CELLS
SPARE_LIST = "spare_cells.txt"
SPARE_LIST_HEADER = ["cluster", "instance", "master", "x_um", "y_um"]
SPARE_CELL = re.compile(r"^(spare_([cp])\d{2,3})_(\w+)$")
SPARE_FLAVOUR = "_ASAP7_75t_L"
SPARE_KINDS = {
    "inv2_0": "INVx2", "inv2_1": "INVx2", "nand2_0": "NAND2x1", "nand2_1": "NAND2x1",
    "nor2_0": "NOR2x1", "nor2_1": "NOR2x1", "aoi22": "AOI22x1", "oai22": "OAI22x1", "xor2": "XOR2x1",
    "buf4": "BUFx4f", "delay": "HB1xp67", "sdff": "SDFHx1", "dffasr": "DFFASRHQNx1",
    "tiehi": "TIEHIx1", "tielo": "TIELOx1",
}
SPARE_TIES = {"tiehi": ("H", "high"), "tielo": ("L", "low")}
TIED_HIGH = {"SETN", "RESETN"}
TIED_LOW = {"D", "SI", "SE", "CLK"}
LIST_TOLERANCE = 0.005

# METAL REVISION
REVISION_BITS = 4
REVISION_ROWS = 0.27
REVISION_GAP = 2.0


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


INCLUDE_DIRECTORY = "$(dir $(lastword $(MAKEFILE_LIST)))"


def read_config(path, values=None):
    """Settings of a flow configuration, with each file that it includes read where it is included."""
    values = {} if values is None else values
    path = pathlib.Path(path)
    for line in path.read_text().splitlines():
        include = re.match(r"^(-?)include\s+(.+?)\s*$", line)
        if include:
            name = include.group(2).replace(INCLUDE_DIRECTORY, f"{path.parent}/")
            if "$" in name:
                raise ValueError(f"{path}: the include of {name} cannot be followed")
            if include.group(1) and not pathlib.Path(name).exists():
                continue
            read_config(name, values)
            continue
        match = re.match(r"^(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*([:?]?)=\s*(.*?)\s*$", line)
        if match and not (match.group(2) == "?" and match.group(1) in values):
            values[match.group(1)] = match.group(3)
    return values


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def read_lefs(lef_dir):
    """Sizes, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in sorted(pathlib.Path(lef_dir).glob("*.lef")):
        master = None
        pin = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": (0.0, 0.0), "block": False, "outputs": set(), "inputs": set(), "supplies": set()}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and len(words) > 1:
                master["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                (master["outputs"] if words[1] == "OUTPUT" else master["inputs"]).add(pin)
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                master["supplies"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def statements(text):
    """Splits a DEF section into statements ended by ';'."""
    current = []
    for token in text.split():
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)


def read_def(path):
    text = pathlib.Path(path).read_text()
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "special_layers": collections.defaultdict(set), "blockages": [], "net_layers": collections.defaultdict(set)}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["units"] = int(units.group(1)) if units else 1000
    scale = 1.0 / design["units"]
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if die:
        design["die"] = tuple(int(value) * scale for value in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x * scale, y * scale, (x + count * step) * scale))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for words in statements(section("COMPONENTS")):
        if words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "location": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                component["status"] = word
                component["location"] = (int(words[index + 2]) * scale, int(words[index + 3]) * scale)
                component["orient"] = words[index + 5]
        design["components"][words[1]] = component

    for words in statements(section("PINS")):
        if words[0] != "-":
            continue
        pin = {"layer": None, "direction": None, "location": None, "use": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                pin["location"] = (int(words[index + 2]) * scale, int(words[index + 3]) * scale)
        design["pins"][words[1]] = pin

    for words in statements(section("NETS")):
        if words[0] != "-":
            continue
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][words[1]] = connections
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                design["net_layers"][words[1]].add(words[position + 1])

    for words in statements(section("SPECIALNETS")):
        if words[0] != "-":
            continue
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 1 < len(words):
                design["special_layers"][words[1]].add(words[position + 1])

    for words in statements(section("BLOCKAGES")):
        if words[:2] != ["-", "PLACEMENT"]:
            continue
        soft = "+ SOFT" in " ".join(words)
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        if len(numbers) >= 4:
            design["blockages"].append((soft, tuple(value * scale for value in numbers[-4:])))
    return design


def outline(config, name):
    values = config.get(name, "").split()
    try:
        box = tuple(float(value) for value in values)
    except ValueError:
        return None
    return box if len(box) == 4 else None


def same_box(first, second):
    return all(abs(a - b) <= OUTLINE_TOLERANCE for a, b in zip(first, second))


def box_text(box):
    return f"({box[0]:.3f} {box[1]:.3f}) to ({box[2]:.3f} {box[3]:.3f}) um"


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def side_of(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def pin_group(name):
    for side, patterns in PIN_SIDES.items():
        for pattern in patterns:
            if re.fullmatch(pattern.replace("*", ".*"), name):
                return side
    return None


def check_floorplan(design, masters, config, limits, report):
    die = design["die"]
    report.check("die area present", die is not None)
    if die is None:
        return
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(config.get("FLOORPLAN_ASPECT", "0"))
    report.check("die aspect", width > height and abs(width / height - aspect) <= ASPECT_TOLERANCE,
                 f"{width:.3f} x {height:.3f} um, {width / height:.3f} against {aspect}")
    frozen_die = outline(config, "DIE_AREA")
    report.check("die of the frozen outline", frozen_die is not None and same_box(die, frozen_die),
                 f"{box_text(die)} against {box_text(frozen_die) if frozen_die else 'no DIE_AREA'}")

    area = width * height
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    for goal in goals:
        report.check("die area goal", "max" in goal and area <= goal["max"],
                     f"{area:,.0f} um2 against at most {goal['max']:,} um2" if "max" in goal else "goal without a maximum")
    if not goals:
        print(f"NOTE die area {area:,.0f} um2: the limits set no die_area_um2 goal, so the outline is held "
              f"to DIE_AREA and the starting utilisation only")

    missing = sorted({component["master"] for component in design["components"].values()} - set(masters))
    report.check("every master has a LEF", not missing, ", ".join(missing[:5]))
    if missing or not design["rows"]:
        report.check("rows present", bool(design["rows"]))
        return

    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + 0.27)
    frozen_core = outline(config, "CORE_AREA")
    report.check("core of the frozen outline", frozen_core is not None and same_box(core, frozen_core),
                 f"rows span {box_text(core)} against {box_text(frozen_core) if frozen_core else 'no CORE_AREA'}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                for c in design["components"].values() if not FILLER_MASTERS.match(c["master"]))
    target = float(config.get("FLOORPLAN_UTILIZATION", "0"))
    utilisation = cells / core_area
    report.check("starting utilisation", abs(utilisation - target) <= UTILISATION_BAND + 1e-9,
                 f"{100 * utilisation:.2f}% against {100 * target:.0f}%, band "
                 f"{100 * (target - UTILISATION_BAND):.0f}% to {100 * (target + UTILISATION_BAND):.0f}%")

    macros = {name: c for name, c in design["components"].items() if masters[c["master"]]["block"]}
    bad_orient = [f"{name} {c['orient']}" for name, c in macros.items() if c["orient"] not in MACRO_ORIENTS]
    report.check("macro orientation R0 or MY", macros and not bad_orient, "; ".join(bad_orient[:5]))
    unfixed = [name for name, c in macros.items() if c["status"] != "FIXED"]
    report.check("macros fixed", not unfixed, "; ".join(unfixed[:5]))
    outside = [name for name, c in macros.items() if c["location"] is None
               or not (core[0] - 1e-6 <= box_of(c, masters)[0] and box_of(c, masters)[2] <= core[2] + 1e-6
                       and core[1] - 1e-6 <= box_of(c, masters)[1] and box_of(c, masters)[3] <= core[3] + 1e-6)]
    report.check("macros inside the core", not outside, "; ".join(outside[:5]))

    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))
    crowded = []
    for name, component in macros.items() if not outside else []:
        x1, y1, x2, y2 = box_of(component, masters)
        keep_out = (x1 - halo_x + 1e-6, y1 - halo_y + 1e-6, x2 + halo_x - 1e-6, y2 + halo_y - 1e-6)
        for row in design["rows"]:
            if overlaps(keep_out, (row[0], row[1], row[2], row[1] + 0.27)):
                crowded.append(name)
                break
    report.check("rows keep the macro halo", not crowded, "; ".join(crowded[:5]))
    short = [row for row in design["rows"] if row[2] - row[0] < MIN_ROW_LENGTH - 1e-6]
    report.check("no row piece too short for a tap", not short, f"{len(short)} pieces under {MIN_ROW_LENGTH} um")

    soft = [box for is_soft, box in design["blockages"] if is_soft]
    unguarded = []
    for name, component in macros.items() if not outside else []:
        x1, y1, x2, y2 = box_of(component, masters)
        touching = [box for box in soft
                    if (abs(box[1] - y2) < 1e-3 or abs(box[3] - y1) < 1e-3) and box[0] < x2 and x1 < box[2]
                    or (abs(box[2] - x1) < 1e-3 or abs(box[0] - x2) < 1e-3) and box[1] < y2 and y1 < box[3]]
        if not touching:
            unguarded.append(name)
    report.check("hold-buffer keep-out beside each macro", not unguarded, "; ".join(unguarded[:5]))

    wrong_side = []
    wrong_layer = []
    ungrouped = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        side = pin_group(base)
        if side is None:
            ungrouped.append(name)
            continue
        if pin["location"] is None or side_of(pin["location"], die) != side:
            wrong_side.append(f"{name} not {side}")
        elif pin["layer"] != EDGE_LAYERS[side]:
            wrong_layer.append(f"{name} on {pin['layer']}")
    report.check("pin sides", not wrong_side and not ungrouped, "; ".join((wrong_side + ungrouped)[:5]))
    report.check("pin layers", not wrong_layer, "; ".join(wrong_layer[:5]))
    bus = [pin["location"][0] for name, pin in design["pins"].items()
           if name.startswith(("thru_in", "thru_out")) and pin["location"]]
    third = (die[0] + width / 3, die[0] + 2 * width / 3)
    report.check("through bus over the middle third", bus and third[0] <= min(bus) and max(bus) <= third[1],
                 f"x {min(bus):.3f} to {max(bus):.3f} um, third {third[0]:.3f} to {third[1]:.3f} um" if bus else "no bus pins")


def check_layers(design, config, limits, report):
    top = limits.get("routing", {}).get("top_layer")
    supply_top = limits.get("routing", {}).get("top_supply_layer")
    report.check("signal top layer of the flow", config.get("MAX_ROUTING_LAYER") == top,
                 f"{config.get('MAX_ROUTING_LAYER')} against {top}")
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["use"] not in ("POWER", "GROUND") and layer_number(pin["layer"] or "") > layer_number(top)]
    report.check("signal pins at or below the top layer", not high_pins, "; ".join(high_pins[:5]))
    high_nets = [name for name, layers in design["net_layers"].items()
                 if any(layer_number(layer) > layer_number(top) for layer in layers)]
    report.check("signal wires at or below the top layer", not high_nets, "; ".join(high_nets[:5]))
    supply_layers = set().union(*design["special_layers"].values()) if design["special_layers"] else set()
    upper = {layer for layer in supply_layers if layer_number(layer) > layer_number(top)}
    report.check("power mesh above the signal layers",
                 upper and max(layer_number(layer) for layer in upper) == layer_number(supply_top),
                 f"supply layers {' '.join(sorted(supply_layers))}")


def check_scan(design, masters, config, report, spares=frozenset(), breakdown=False):
    """Traces the chains and returns the chain of each flop met and every net that a chain uses."""
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for component, pin in connections:
            pin_net[(component, pin)] = net

    def driver(net):
        for component, pin in nets.get(net, []):
            if component == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif pin in masters[components[component]["master"]]["outputs"]:
                return (component, pin)
        return None

    def clock_port(component):
        net = pin_net.get((component, "CLK"))
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((source[0], "CLK"))
            elif PASS_THROUGH.match(master):
                net = pin_net.get((source[0], "A"))
            else:
                return None
        return None

    def data_source(component):
        net = pin_net.get((component, "D"))
        for _ in range(16):
            source = driver(net) if net else None
            if source is None or source[0] == "PIN":
                return None
            master = components[source[0]]["master"]
            if PASS_THROUGH.match(master):
                net = pin_net.get((source[0], "A"))
            elif "CLK" in masters[master]["inputs"]:
                return source[0]
            else:
                return None
        return None

    chain_nets = set()

    def scan_sinks(net):
        """Scan inputs and output ports that a net reaches through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            chain_nets.add(current)
            for component, pin in nets.get(current, []):
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((component, pin))
                elif pin in masters[components[component]["master"]]["inputs"] \
                        and PASS_THROUGH.match(components[component]["master"]):
                    output = pin_net.get((component, "Y"))
                    if output:
                        pending.append(output)
        return found

    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH") and name not in spares}
    chains = int(config.get("SCAN_CHAINS", "0"))
    clocks = config.get("SCAN_CLOCKS", "").split()
    report.check("scan flops present", bool(scan_flops), f"{len(scan_flops)} flops")
    stitched = set()
    chain_of = {}
    lengths = collections.defaultdict(list)
    problems = []
    for index in range(chains):
        start = f"scan_in[{index}]"
        if start not in design["pins"]:
            problems.append(f"no port {start}")
            continue
        net = pin_net.get(("PIN", start))
        members = []
        end = None
        while net is not None and len(members) <= len(components):
            sinks = scan_sinks(net)
            if len(sinks) != 1:
                problems.append(f"chain {index} forks or stops after {len(members)} flops")
                break
            component, pin = sinks[0]
            if component == "PIN":
                end = pin
                break
            members.append(component)
            chain_of.setdefault(component, index)
            net = pin_net.get((component, "QN"))
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
            continue
        chain_clocks = {clock_port(member) for member in members}
        if len(chain_clocks) != 1 or not chain_clocks <= set(clocks):
            problems.append(f"chain {index} mixes clocks {sorted(str(clock) for clock in chain_clocks)}")
        taps = [member for member in members if TAP_REGISTER.search(member)]
        if taps:
            problems.append(f"chain {index} holds TAP flop {taps[0]}")
        source = data_source(members[-1]) if members else None
        if source is not None and clock_port(source) != clock_port(members[-1]):
            problems.append(f"chain {index} ends on the synchroniser stage {members[-1]}")
        stitched.update(members)
        if len(chain_clocks) == 1:
            lengths[next(iter(chain_clocks))].append(len(members))
    report.check("scan chains stitched port to port", not problems, "; ".join(problems[:5]))
    report.check("scan chain count", chains > 0 and sum(len(value) for value in lengths.values()) == chains,
                 f"{sum(len(value) for value in lengths.values())} clean of {chains}")
    # Every flop counts, not only the scan flops. The TAP's flops and the reset synchronisers stay out by
    # design, and the listed spares are tied off.
    flops = {name for name, c in components.items() if SEQUENTIAL.match(c["master"])}
    tap_flops = {name for name in flops - stitched if TAP_REGISTER.search(name)}
    synchronisers = {name for name in flops - stitched - tap_flops if RESET_SYNCHRONISER.search(name)}
    spare_flops = (flops - stitched - tap_flops - synchronisers) & set(spares)
    left_out = sorted(flops - stitched - tap_flops - synchronisers - spare_flops)
    detail = f"{len(left_out)} left out" + (f", first {left_out[0]}" if left_out else "")
    if breakdown:
        detail += (f" ({len(flops)} flops, {len(flops & stitched)} in chains, {len(tap_flops)} TAP, "
                   f"{len(synchronisers)} reset synchroniser, {len(spare_flops)} spare)")
    report.check("every scan flop in a chain", not left_out, detail)
    uneven = [f"{clock} {min(sizes)}..{max(sizes)}" for clock, sizes in lengths.items() if max(sizes) - min(sizes) > 1]
    report.check("chains of a clock balanced", not uneven,
                 "; ".join(uneven) if uneven else ", ".join(f"{clock} {len(sizes)} x {min(sizes)}" for clock, sizes in lengths.items()))
    return {"members": chain_of, "nets": chain_nets}


def read_spare_list(path):
    """Cluster, master and location of each spare in the spare script's list."""
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split() != SPARE_LIST_HEADER:
        raise ValueError(f"{path}: the first line is not '{' '.join(SPARE_LIST_HEADER)}'")
    spares = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words:
            continue
        try:
            cluster, instance, master, x, y = words
            location = (float(x), float(y))
        except ValueError:
            raise ValueError(f"{path} line {number}: cannot read '{line.strip()}'") from None
        if instance in spares:
            raise ValueError(f"{path} line {number}: {instance} listed twice")
        spares[instance] = {"cluster": cluster, "master": master, "location": location}
    return spares


def default_spare_list(placed):
    folder = pathlib.Path(placed).parent
    for candidate in (folder / SPARE_LIST, folder.parent / "place" / SPARE_LIST):
        if candidate.exists():
            return candidate
    return None


def barred_cells(config_path):
    """DONT_USE_CELLS as make expands it from the flow configuration."""
    # A parent make passes its command-line variables down through MAKEFLAGS, so they are dropped.
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "GNUMAKEFLAGS")}
    result = subprocess.run(["make", "--no-print-directory", "-s", "-r", "-R", "-f", str(config_path), "-f", "-", "barred-cells"],
                            input="$(info BARRED $(DONT_USE_CELLS))\nbarred-cells:\n\t@:\n",
                            capture_output=True, text=True, env=environment, timeout=60)
    lines = [line for line in result.stdout.splitlines() if line.startswith("BARRED")]
    if result.returncode != 0 or len(lines) != 1:
        raise ValueError(f"make could not expand DONT_USE_CELLS of {config_path}: "
                         f"{(result.stderr.strip().splitlines() or ['no output'])[-1]}")
    patterns = lines[0].split()[1:]
    if not patterns:
        raise ValueError(f"DONT_USE_CELLS of {config_path} is empty")
    return patterns


def check_spares(design, masters, config, config_path, listed, list_problem, list_source, chains, report):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
    spares = {name: c for name, c in components.items() if name.startswith("spare_")}

    # LIST OF SPARES
    if list_problem:
        report.check("list of spares", False, list_problem)
    else:
        problems = []
        for name in sorted(set(spares) | set(listed)):
            entry = listed.get(name)
            component = spares.get(name)
            if entry is None:
                problems.append(f"{name} not listed")
            elif component is None:
                problems.append(f"{name} listed but not placed")
            elif entry["master"] != component["master"]:
                problems.append(f"{name} listed as {entry['master']}, placed as {component['master']}")
            elif not name.startswith(entry["cluster"] + "_"):
                problems.append(f"{name} listed in cluster {entry['cluster']}")
            elif component["location"] is None or max(abs(a - b) for a, b in zip(entry["location"], component["location"])) > LIST_TOLERANCE:
                problems.append(f"{name} listed at {entry['location']}, placed at {component['location']}")
        report.check("list of spares", not problems, "; ".join(problems[:5]) if problems else f"{len(listed)} cells in {list_source}, as placed")

    # CLUSTERS
    clusters = collections.defaultdict(dict)
    kind_of = {}
    wrong = []
    for name, component in sorted(spares.items()):
        match = SPARE_CELL.match(name)
        if not match or match.group(3) not in SPARE_KINDS:
            wrong.append(f"{name} is no spare kind")
            continue
        clusters[match.group(1)][match.group(3)] = name
        kind_of[name] = (match.group(1), match.group(3))
        if component["master"] != SPARE_KINDS[match.group(3)] + SPARE_FLAVOUR:
            wrong.append(f"{name} is {component['master']}")
    for cluster, kinds in sorted(clusters.items()):
        missing = [kind for kind in SPARE_KINDS if kind not in kinds]
        if missing:
            wrong.append(f"{cluster} lacks {' '.join(missing)}")
    if not spares:
        report.check("spare clusters", False, "no spare cells in the placed design")
        return
    lattice = sum(1 for cluster in clusters if cluster.startswith("spare_c"))
    counts = collections.Counter(component["master"] for component in spares.values())
    masters_in_order = list(dict.fromkeys(kind + SPARE_FLAVOUR for kind in SPARE_KINDS.values()))
    summary = (f"{lattice} lattice and {len(clusters) - lattice} channel clusters of {len(SPARE_KINDS)} cells, "
               + ", ".join(f"{counts[master]} {master.removesuffix(SPARE_FLAVOUR)}" for master in masters_in_order))
    report.check("spare clusters", not wrong, "; ".join(wrong[:5]) if wrong else summary)

    try:
        barred = barred_cells(config_path)
    except (OSError, ValueError, subprocess.SubprocessError) as error:
        report.check("spare masters allowed by the flow", False, str(error))
    else:
        hits = [f"{master} by {pattern}" for master in sorted(counts) for pattern in barred if fnmatch.fnmatchcase(master, pattern)]
        report.check("spare masters allowed by the flow", not hits,
                     "; ".join(hits[:5]) if hits else f"{len(counts)} masters against {len(barred)} patterns of DONT_USE_CELLS")

    loose = [f"{name} {component['status']}" for name, component in sorted(spares.items()) if component["status"] != "FIXED"]
    report.check("spares fixed", not loose, "; ".join(loose[:5]) if loose else f"{len(spares)} cells")

    # TIES
    untied = []
    open_outputs = []
    inputs = outputs = 0
    for name, component in sorted(spares.items()):
        cluster, kind = kind_of.get(name, (None, None))
        master = masters[component["master"]]
        for pin in sorted(master["inputs"] - master["supplies"]):
            net = pin_net.get((name, pin))
            if pin in TIED_HIGH:
                allowed = {f"{cluster}_high"}
            elif pin in TIED_LOW:
                allowed = {f"{cluster}_low"}
            else:
                allowed = {f"{cluster}_high", f"{cluster}_low"}
            inputs += 1
            if net not in allowed:
                untied.append(f"{name} {pin} {'open' if net is None else 'on ' + net}")
        for pin in sorted(master["outputs"]) if kind not in SPARE_TIES else []:
            outputs += 1
            if (name, pin) in pin_net:
                open_outputs.append(f"{name} {pin} on {pin_net[(name, pin)]}")
    report.check("spare inputs on their cluster's tie nets", not untied, "; ".join(untied[:5]) if untied else f"{inputs} pins")
    report.check("spare outputs open", not open_outputs, "; ".join(open_outputs[:5]) if open_outputs else f"{outputs} pins")

    tie_problems = []
    for cluster, kinds in sorted(clusters.items()):
        for kind, (pin, level) in SPARE_TIES.items():
            net = f"{cluster}_{level}"
            if net not in nets:
                tie_problems.append(f"no net {net}")
                continue
            drivers = [(component, driven) for component, driven in nets[net] if component != "PIN"
                       and driven in masters[components[component]["master"]]["outputs"]]
            if drivers != [(kinds.get(kind), pin)]:
                tie_problems.append(f"{net} driven by {' '.join(f'{c}/{p}' for c, p in drivers) or 'nothing'}")
            strangers = [component for component, _ in nets[net] if not component.startswith(cluster + "_")]
            if strangers:
                tie_problems.append(f"{net} reaches {strangers[0]}")
    report.check("spare tie nets driven by their own tie cells", not tie_problems,
                 "; ".join(tie_problems[:5]) if tie_problems else f"{2 * len(clusters)} nets")

    # SCAN AND CLOCKS
    chained = [f"{name} in chain {chains['members'][name]}" for name in sorted(spares) if name in chains["members"]]
    chained += sorted({f"{component} {pin} on {net}" for net in chains["nets"] for component, pin in nets.get(net, [])
                       if component in spares and component not in chains["members"]})
    spare_flops = sorted(name for name, component in spares.items() if SEQUENTIAL.match(component["master"]))
    report.check("no spare in a scan chain", not chained, "; ".join(chained[:5]) if chained else f"{len(spare_flops)} spare flops")
    clocked = [f"{name} CLK {'open' if pin_net.get((name, 'CLK')) is None else 'on ' + pin_net[(name, 'CLK')]}"
               for name in spare_flops if pin_net.get((name, "CLK")) != f"{kind_of.get(name, ('', ''))[0]}_low"]
    report.check("no spare on a clock net", not clocked, "; ".join(clocked[:5]) if clocked else "every spare CLK on its low tie")

    # REACH
    # Each cell is held to the nearest cluster centre, found among the buckets next to its own. A cell
    # with none within one bucket is measured against every centre.
    try:
        reach = float(config.get("SPARE_REACH", ""))
    except ValueError:
        report.check("spare reach", False, "no SPARE_REACH in the flow configuration")
        return
    centres = {}
    for cluster, kinds in clusters.items():
        boxes = [box_of(components[name], masters) for name in kinds.values() if components[name]["location"]]
        if boxes:
            centres[cluster] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    bucket = max(reach, 1.0)
    buckets = collections.defaultdict(list)
    for cluster, (x, y) in centres.items():
        buckets[(int(x // bucket), int(y // bucket))].append((cluster, x, y))
    worst = (-1.0, None, None, None)
    unplaced = []
    for name, component in components.items():
        if name in spares or FILLER_MASTERS.match(component["master"]) or masters[component["master"]]["block"]:
            continue
        if component["location"] is None:
            unplaced.append(name)
            continue
        x1, y1, x2, y2 = box_of(component, masters)
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        column, row = int(x // bucket), int(y // bucket)
        near = [entry for dx in (-1, 0, 1) for dy in (-1, 0, 1) for entry in buckets.get((column + dx, row + dy), [])]
        distance, cluster = min(((math.hypot(cx - x, cy - y), cluster) for cluster, cx, cy in near), default=(math.inf, None))
        if distance > bucket:
            distance, cluster = min(((math.hypot(cx - x, cy - y), cluster) for cluster, (cx, cy) in centres.items()),
                                    default=(math.inf, None))
        if distance > worst[0]:
            worst = (distance, name, (x, y), cluster)
    if unplaced or worst[1] is None:
        report.check("spare reach", False, f"{len(unplaced)} cells unplaced, first {unplaced[0]}" if unplaced else "no placed cells")
    else:
        distance, name, (x, y), cluster = worst
        report.check("spare reach", distance <= reach,
                     f"worst {distance:.2f} um from {name} (centre {x:.3f} {y:.3f} um) to {cluster}, against at most {reach:g} um")


def check_revision(design, masters, report):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for component, pin in connections:
            pin_net[(component, pin)] = net

    # The generate blocks may come out of synthesis as g_bit[N], g_bit\[N\] or g_bit_N_.
    pairs = collections.defaultdict(lambda: {"high": [], "low": []})
    strays = []
    for name, component in sorted(components.items()):
        if "u_metal_revision" not in name:
            continue
        bit = re.search(r"g_bit\D{0,4}?(\d+)", name)
        role = {"TIEHIx1": "high", "TIELOx1": "low"}.get(component["master"].split("_")[0])
        named = re.search(r"u_(high|low)\b", name)
        if bit is None or role is None or (named and named.group(1) != role):
            strays.append(f"{name} {component['master']}")
        else:
            pairs[int(bit.group(1))][role].append(name)
    wrong = [f"bit {bit} has {len(roles['high'])} TIEHIx1 and {len(roles['low'])} TIELOx1"
             for bit, roles in sorted(pairs.items()) if len(roles["high"]) != 1 or len(roles["low"]) != 1]
    wrong += [f"bit {bit} missing" for bit in range(REVISION_BITS) if bit not in pairs]
    wrong += [f"bit {bit} beyond {REVISION_BITS} bits" for bit in sorted(pairs) if bit >= REVISION_BITS]
    report.check("metal revision pairs", not strays and not wrong, "; ".join((strays + wrong)[:5])
                 if strays or wrong else f"{REVISION_BITS} bits of one TIEHIx1 and one TIELOx1 in u_metal_revision")

    complete = {bit: (components[roles["high"][0]], components[roles["low"][0]], roles["high"][0], roles["low"][0])
                for bit, roles in sorted(pairs.items()) if len(roles["high"]) == 1 and len(roles["low"]) == 1}
    placement = []
    for bit, (high, low, high_name, low_name) in complete.items():
        placement += [f"{name} {component['status']}" for name, component in ((high_name, high), (low_name, low))
                      if component["status"] != "FIXED"]
        if high["location"] is None or low["location"] is None:
            continue
        first, second = box_of(high, masters), box_of(low, masters)
        rise = abs(first[1] - second[1])
        gap = max(first[0], second[0]) - min(first[2], second[2])
        if rise > REVISION_ROWS + 1e-6 or gap > REVISION_GAP + 1e-6:
            placement.append(f"bit {bit} cells {max(gap, 0.0):.3f} um apart and {rise:.2f} um in y")
    report.check("metal revision pairs fixed side by side", bool(complete) and not placement,
                 "; ".join(placement[:5]) if placement else
                 f"{len(complete)} pairs in the same or next row, at most {REVISION_GAP:g} um apart" if complete else "no complete pair")

    def loads(net, driver):
        for component, pin in nets.get(net, []):
            if (component, pin) == driver:
                continue
            if component == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    return True
            elif pin in masters[components[component]["master"]]["inputs"]:
                return True
        return False

    # Synthesis leaves the unused output on a net of its own with no other pin, which is as open as no net.
    value = {}
    outputs = []
    stubs = 0
    for bit, (_, _, high_name, low_name) in complete.items():
        ends = {"H": (high_name, "H"), "L": (low_name, "L")}
        loaded = [pin for pin, end in ends.items() if end in pin_net and loads(pin_net[end], end)]
        opened = [pin for pin, end in ends.items() if end not in pin_net or len(nets[pin_net[end]]) == 1]
        if len(loaded) == 1 and len(opened) == 1:
            value[bit] = 1 if loaded == ["H"] else 0
            stubs += ends[opened[0]] in pin_net
        else:
            state = ", ".join(f"{pin} {'loaded' if pin in loaded else 'open' if pin in opened else 'on ' + pin_net[end]}"
                              for pin, end in ends.items())
            outputs.append(f"bit {bit} {state}")
    whole = sorted(value) == list(range(REVISION_BITS))
    report.check("metal revision outputs", whole and not outputs, "; ".join(outputs[:5]) if outputs else
                 f"{REVISION_BITS}'b{''.join(str(value[bit]) for bit in reversed(range(REVISION_BITS)))}, "
                 f"{stubs} open outputs on a net of their own" if whole else
                 f"only bits {' '.join(str(bit) for bit in sorted(value))} read" if value else "no bit read")


def main():
    parser = argparse.ArgumentParser(description="Holds the floorplan and the placed design to the floorplan and scan targets.")
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--spares", help=f"list of spare cells, by default {SPARE_LIST} beside the placed DEF "
                                         f"or in the place folder beside its own")
    arguments = parser.parse_args()

    report = Report()
    try:
        config = read_config(arguments.config)
        limits = tomllib.loads(pathlib.Path(arguments.limits).read_text())
        masters = read_lefs(arguments.lef_dir)
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        report.check("inputs readable", False, str(error))
        print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
        return 1

    check_floorplan(floorplan, masters, config, limits, report)
    check_layers(placed, config, limits, report)
    missing = sorted({c["master"] for c in placed["components"].values()} - set(masters))
    if missing:
        report.check("every placed master has a LEF", False, ", ".join(missing[:5]))
    elif config.get("SPARE_LATTICE_PITCH"):
        list_source = pathlib.Path(arguments.spares) if arguments.spares else default_spare_list(arguments.placed)
        listed, list_problem = {}, None
        try:
            if list_source is None:
                list_problem = f"no {SPARE_LIST} beside the placed DEF or in the place folder beside its own"
            else:
                listed = read_spare_list(list_source)
        except OSError as error:
            list_problem = f"cannot read {list_source}: {error.strerror}"
        except ValueError as error:
            list_problem = str(error)
        chains = check_scan(placed, masters, config, report, spares=set(listed), breakdown=True)
        check_spares(placed, masters, config, arguments.config, listed, list_problem, list_source, chains, report)
        check_revision(placed, masters, report)
    else:
        check_scan(placed, masters, config, report)
        found = sorted(name for name in placed["components"] if name.startswith("spare_"))
        if found:
            report.check("no spare cells where none are expected", False, f"{len(found)} found, first {found[0]}")
        else:
            print("NOTE no spare cells expected and none found")
    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
