#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

DROP = re.compile(r"^([0-9.]+) %.*?([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)")


def read_level(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise ValueError(f"no sign-off report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ValueError(f"cannot read {path}: {error}")
    if "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}):
        raise ValueError(f"sign-off's IR check did not run in {path}")
    check = report["checks"]["ir"]
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise ValueError(f"{path} gives no ir_drop_pct")
    drops = {}
    for item in check.get("items", []):
        match = DROP.match(item.get("text", ""))
        if item.get("name", "").startswith("drop/") and match:
            drops[item["name"][5:]] = (float(match.group(1)), float(match.group(2)), match.group(3),
                                       float(match.group(4)), float(match.group(5)))
    for net in ("VDD", "VSS"):
        if net not in drops:
            raise ValueError(f"{path} gives no drop on {net}")
    period = report.get("figures", {}).get("period_clk_ns")
    for item in report["checks"].get("power", {}).get("items", []):
        match = re.search(r"signs it off at ([0-9.]+) ns", item.get("text", ""))
        if period is None and item.get("name") == "period/clk" and match:
            period = float(match.group(1))
    return report.get("name", folder), period, check.get("status"), figure, drops


# FAULTS
# Three copies of a real level: no report, a report cut short, and a report whose VDD drop
# stands at 1.9%, over the share but under sign-off's own limit, with its check passed.
def plant(source, target):
    with open(os.path.join(source, "report.json")) as handle:
        text = handle.read()
    folders = {fault: os.path.join(target, fault) for fault in ("missing", "cut", "over_share")}
    for folder in folders.values():
        os.makedirs(folder, exist_ok=True)
    missing = os.path.join(folders["missing"], "report.json")
    if os.path.exists(missing):
        os.remove(missing)
    with open(os.path.join(folders["cut"], "report.json"), "w") as handle:
        handle.write(text[:len(text) // 2])

    report = json.loads(text)
    check = report["checks"]["ir"]
    check["status"] = "pass"
    for item in check["items"]:
        if item["name"] == "drop/VDD":
            item["status"] = "pass"
            item["text"] = DROP.sub(lambda match: f"1.9000 % (at most 2), 13.3 mV at {match.group(3)} "
                                    f"({match.group(4)}, {match.group(5)})", item["text"])
    report["figures"]["ir_drop_pct"] = 1.9
    report["figures"]["ir_drop_mv"] = 13.3
    with open(os.path.join(folders["over_share"], "report.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    return list(folders.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", help="sign-off output folders, each with its report.json")
    parser.add_argument("--share", type=float, required=True, help="VDD share of the supply, percent")
    parser.add_argument("--plant", metavar="DIR", help="write faulty copies of the first level into DIR and check those")
    options = parser.parse_args()

    levels = plant(options.levels[0], options.plant) if options.plant else options.levels
    failures = 0
    for folder in levels:
        try:
            name, period, status, figure, drops = read_level(folder)
        except ValueError as error:
            print(f"FAIL sign-off {folder}: {error}")
            failures += 1
            continue
        grade = f"{1000 / period:.0f} MHz" if period else "grade unknown"
        problems = []
        if status != "pass":
            problems.append(f"sign-off's IR check is {status}")
        if drops["VDD"][0] > options.share:
            problems.append(f"VDD above the share of {options.share} %")
        verdict = "FAIL" if problems else "PASS"
        failures += bool(problems)
        for net in ("VDD", "VSS"):
            percent, millivolts, where, x, y = drops[net]
            print(f"{verdict} sign-off {name} ({grade}) {net} {percent:.2f} % {millivolts:.2f} mV at {where} ({x}, {y})")
        print(f"{verdict} sign-off {name} ({grade}) ir_drop_pct {figure:.2f} %, check {status}, "
              f"VDD share {options.share} %{': ' + '; '.join(problems) if problems else ''} ({folder})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
