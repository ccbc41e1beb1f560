#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

STANDARD_GROUPS = ("sequential_power_mw", "combinational_power_mw", "clock_power_mw")
DROP = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)")


def commit():
    result = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"], capture_output=True, text=True)
    return result.stdout.strip() or "unknown"


def summary(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise ValueError(f"{path} not found")
    report = json.loads(path.read_text())
    checks = report["checks"]
    for name in ("power", "ir"):
        if name not in checks:
            raise ValueError(f"{path} has no {name} check")
    figures = {name: figure["value"] for name, figure in checks["power"]["figures"].items()}
    missing = [name for name in STANDARD_GROUPS + ("macro_power_mw", "power_mw", "workload_ns") if name not in figures]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")

    rails = []
    for item in checks["ir"]["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = DROP.match(item["text"])
        if not match:
            raise ValueError(f"{path}: unread drop item '{item['text']}'")
        percent, limit, millivolts, instance, x, y = match.groups()
        rails.append((item["name"][5:], float(percent), float(limit), float(millivolts), instance, x, y, item["status"]))
    if not rails:
        raise ValueError(f"{path} gives no drop per rail")

    layout = next((digest[:12] for name, digest in report["inputs"].items() if name.endswith(".def")), "unknown")
    total = figures["power_mw"]
    return {
        "verdict": report["verdict"],
        "power": checks["power"]["status"],
        "ir": checks["ir"]["status"],
        "window_ns": figures["workload_ns"],
        "groups": {name[:-9]: figures[name] for name in STANDARD_GROUPS + ("macro_power_mw",)},
        "standard_mw": sum(figures[name] for name in STANDARD_GROUPS),
        "macro_mw": figures["macro_power_mw"],
        "total_mw": total,
        "rails": rails,
        "layout": layout,
        "seconds": sum(checks[name].get("seconds", 0) for name in ("power", "ir")),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="--out folders of the power and drop runs, one per workload")
    args = parser.parse_args()

    results, errors = {}, []
    for folder in args.runs:
        try:
            results[folder] = summary(folder)
        except (ValueError, KeyError, json.JSONDecodeError) as error:
            errors.append(str(error))

    print(f"power-ir: commit {commit()}")
    print(f"{'run':36s} {'window_ns':>9s} {'cells_mw':>9s} {'macros_mw':>9s} {'total_mw':>9s}  drop per rail")
    for folder, result in results.items():
        drops = ", ".join(f"{rail} {percent:.2f}% ({millivolts:.1f} mV, limit {limit}%)"
                          for rail, percent, limit, millivolts, *_ in result["rails"])
        print(f"{Path(folder).name:36s} {result['window_ns']:9.1f} {result['standard_mw']:9.2f} {result['macro_mw']:9.2f} "
              f"{result['total_mw']:9.2f}  {drops}")
    for folder, result in results.items():
        print(f"\n{Path(folder).name}: {result['verdict']}, power {result['power']}, ir {result['ir']}, "
              f"layout DEF sha256 {result['layout']}, checks {result['seconds']:.0f} s")
        print("  " + ", ".join(f"{group} {value:.2f} mW" for group, value in result["groups"].items()))
        for rail, percent, limit, millivolts, instance, x, y, status in result["rails"]:
            print(f"  {rail} {percent:.3f}% {millivolts:.1f} mV ({status}), peak at {instance} ({x}, {y})")

    for error in errors:
        print(f"power-ir: FAIL {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
