#!/usr/bin/env python3

import argparse
import collections
import pathlib
import re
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
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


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
                master = {"size": (0.0, 0.0), "block": False, "outputs": set(), "inputs": set()}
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


def check_scan(design, masters, config, report):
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

    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    chains = int(config.get("SCAN_CHAINS", "0"))
    clocks = config.get("SCAN_CLOCKS", "").split()
    report.check("scan flops present", bool(scan_flops), f"{len(scan_flops)} flops")
    stitched = set()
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
        while net is not None and len(members) <= len(scan_flops):
            sinks = scan_sinks(net)
            if len(sinks) != 1:
                problems.append(f"chain {index} forks or stops after {len(members)} flops")
                break
            component, pin = sinks[0]
            if component == "PIN":
                end = pin
                break
            members.append(component)
            net = pin_net.get((component, "QN"))
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
            continue
        chain_clocks = {clock_port(member) for member in members}
        if len(chain_clocks) != 1 or not chain_clocks <= set(clocks):
            problems.append(f"chain {index} mixes clocks {sorted(str(clock) for clock in chain_clocks)}")
        taps = [member for member in members if re.search(r"(^|[./])u_tap[./]", member)]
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
    left_out = sorted(scan_flops - stitched)
    report.check("every scan flop in a chain", not left_out, f"{len(left_out)} left out" + (f", first {left_out[0]}" if left_out else ""))
    uneven = [f"{clock} {min(sizes)}..{max(sizes)}" for clock, sizes in lengths.items() if max(sizes) - min(sizes) > 1]
    report.check("chains of a clock balanced", not uneven,
                 "; ".join(uneven) if uneven else ", ".join(f"{clock} {len(sizes)} x {min(sizes)}" for clock, sizes in lengths.items()))


def main():
    parser = argparse.ArgumentParser(description="Holds the floorplan and the placed design to the floorplan and scan targets.")
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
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
    else:
        check_scan(placed, masters, config, report)
    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
