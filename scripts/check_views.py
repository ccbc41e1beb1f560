#!/usr/bin/env python3

import argparse
import pathlib
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
EDGES = ("rise", "fall")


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


def read_figures(path):
    """Figures of one read-back session; a missing file gives none."""
    values = {}
    if pathlib.Path(path).is_file():
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words:
                values[words[0]] = words[1:]
    return values


def number(values, key):
    try:
        return float(values[key][0])
    except (KeyError, IndexError, ValueError):
        return None


def latest(values, port):
    """Later of the two late clock-to-output edges."""
    edges = [number(values, f"port/{port}/max/{edge}") for edge in EDGES]
    return None if None in edges else max(edges)


def main():
    parser = argparse.ArgumentParser(description="Judges the read-back of the hand-off views and compares "
                                                 "the timing models with the block.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--dir", required=True, help="folder of the read-back figures")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest model-to-block difference, ps")
    parser.add_argument("--table", help="file for the comparison table")
    arguments = parser.parse_args()

    report = Report()
    folder = pathlib.Path(arguments.dir)
    models = {corner: read_figures(folder / f"model_{corner}.txt") for corner in arguments.corners}
    blocks = {corner: read_figures(folder / f"block_{corner}.txt") for corner in arguments.corners}
    gds = read_figures(folder / "gds.txt")
    first = models[arguments.corners[0]]

    # NETLIST
    ports = number(first, "netlist/ports") or number(blocks[arguments.corners[0]], "netlist/ports")
    report.check("netlist ports read", bool(ports), f"{ports:.0f}" if ports else "not read")
    for corner in arguments.corners:
        instances = number(blocks[corner], "netlist/instances")
        report.check(f"netlist linked at {corner}", bool(instances), f"{instances:.0f} instances" if instances else "not linked")

    # ABSTRACT
    pins = number(first, "lef/signal_pins")
    report.check("LEF signal pins match the netlist ports", pins is not None and pins == ports,
                 f"{pins:.0f} pins" if pins is not None else "not read")
    for key, description in (("lef/ports_without_pin", "netlist ports without a LEF pin"),
                             ("lef/pins_off_edge", "LEF pins off the block edge")):
        count = number(first, key)
        report.check(description, count == 0, "not read" if count is None else f"{count:.0f}")
    for net in ("VDD", "VSS"):
        layers = {key.split("/")[3]: number(first, key) for key in first if key.startswith(f"lef/supply/{net}/")}
        shapes = ", ".join(f"{count:.0f} on {layer}" for layer, count in sorted(layers.items()))
        report.check(f"{net} pins on the strap layers", sorted(layers) == SUPPLY_LAYERS, shapes or "no shapes")
    obstructions = first.get("lef/obstructions", ["none"])[0].split(",")
    report.check("LEF obstructions on the signal layers only", obstructions == SIGNAL_LAYERS, ",".join(obstructions))
    edges = {key[len("lef/edge/"):]: int(number(first, key)) for key in first if key.startswith("lef/edge/")}
    print("pins by edge and layer: " + ", ".join(f"{key} {count}" for key, count in sorted(edges.items())))

    # GDS
    tops = gds.get("gds/top_cells", [])
    report.check("GDS has one top cell named after the block", tops == [arguments.top], " ".join(tops) or "not read")
    layers = number(gds, "gds/layers")
    report.check("GDS layers", bool(layers), "not read" if layers is None else f"{layers:.0f}")
    size = first.get("lef/size")
    box = gds.get("gds/bbox")
    same = bool(size and box) and abs(float(box[2]) - float(box[0]) - float(size[0])) < 0.001 \
        and abs(float(box[3]) - float(box[1]) - float(size[1])) < 0.001
    report.check("GDS bounding box equals the LEF size", same,
                 f"{' '.join(box)} against {' x '.join(size)}" if box and size else "not read")

    # TIMING MODELS AND PARASITICS
    arc_counts = {}
    for corner in arguments.corners:
        model, block = models[corner], blocks[corner]
        counts = tuple(number(model, f"lib/arcs/{role}") for role in ("setup", "hold", "Reg_Clk_to_Q"))
        arc_counts[corner] = counts
        report.check(f"Liberty at {corner} has setup, hold and clock-to-output arcs", all(counts),
                     " ".join("none" if count is None else f"{count:.0f}" for count in counts))
        pins = number(model, "wrapper/instance_pins")
        report.check(f"wrapper instance at {corner} has every port", pins is not None and pins == ports,
                     "not linked" if pins is None else f"{pins:.0f} pins")
        loaded, unloaded = number(block, "spef/unannotated_with_loads"), number(block, "spef/unannotated")
        report.check(f"SPEF at {corner} annotates every loaded net", loaded == 0,
                     "not read" if loaded is None or unloaded is None else
                     f"{loaded:.0f} loaded drivers unannotated, {unloaded - loaded:.0f} drivers without loads")
    report.check("Liberty arcs alike at every corner", len(set(arc_counts.values())) == 1)

    # A fast model written in a session that also loads the slow corner takes the slow clock-to-output.
    if {"slow", "fast"} <= set(arguments.corners):
        for port in arguments.ports:
            if first.get(f"port/{port}/direction") != ["output"]:
                continue
            slow, fast = (latest(models[corner], port) for corner in ("slow", "fast"))
            report.check(f"model clock-to-output of {port} shorter at fast than at slow",
                         slow is not None and fast is not None and fast < slow,
                         "not timed" if slow is None or fast is None else f"{slow:.1f} ps against {fast:.1f} ps")

    # COMPARISON
    rows = []
    for corner in arguments.corners:
        for port in arguments.ports:
            direction = (models[corner].get(f"port/{port}/direction") or blocks[corner].get(f"port/{port}/direction", ["?"]))[0]
            for delay in ("max", "min"):
                if direction == "input":
                    quantity = "setup" if delay == "max" else "hold"
                else:
                    quantity = "clock to output, " + ("late" if delay == "max" else "early")
                for edge in EDGES:
                    key = f"port/{port}/{delay}/{edge}"
                    model, block = number(models[corner], key), number(blocks[corner], key)
                    name = f"{quantity} of {port}, {edge}, at {corner}"
                    if model is None or block is None:
                        report.check(name, False, f"not timed (model {' '.join(models[corner].get(key, ['missing']))}, "
                                                  f"block {' '.join(blocks[corner].get(key, ['missing']))})")
                        continue
                    difference = model - block
                    rows.append((CORNER_NAMES.get(corner, corner), port, quantity, edge, model, block, difference))
                    report.check(f"{name} within {arguments.tolerance:g} ps", abs(difference) <= arguments.tolerance,
                                 f"model {model:.1f} ps, block {block:.1f} ps")
    table = ["corner  port                  figure                     edge  model (ps)  block (ps)  difference (ps)"]
    table += [f"{corner:<7} {port:<21} {quantity:<26} {edge:<4} {model:>10.1f}  {block:>10.1f}  {difference:>+15.1f}"
              for corner, port, quantity, edge, model, block, difference in rows]
    if rows:
        worst = max(rows, key=lambda row: abs(row[-1]))
        table.append(f"{len(rows)} figures compared, largest difference {worst[-1]:+.1f} ps "
                     f"({worst[2]} of {worst[1]}, {worst[3]}, at {worst[0]})")
    if arguments.table:
        pathlib.Path(arguments.table).write_text("\n".join(table) + "\n")
    else:
        print("\n".join(table))
    if rows:
        print(table[-1])

    print(f"check_views: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
