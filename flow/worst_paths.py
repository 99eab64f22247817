#!/usr/bin/env python3
"""Worst path of every clock in a routed seed's report, with its longest routes, for run records."""

import argparse
import json
import re
import sys


def clock_name(edge):
    return re.sub(r"^((posedge|negedge) )?(\$glbnet\$)?", "", edge).replace("$TRELLIS_IO_IN", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="report.json of each seed")
    parser.add_argument("--routes", type=int, default=2, help="longest routes to list per path")
    options = parser.parse_args()

    failed = False
    for path in options.reports:
        try:
            report = json.load(open(path))
            paths = report["critical_paths"]
            fmax = report["fmax"]
        except (OSError, ValueError, KeyError) as error:
            print(f"worst_paths: FAIL: cannot read {path}: {error}")
            failed = True
            continue
        print(f"{path}")
        for entry in paths:
            if entry["from"] != entry["to"] or "<async>" in entry["from"]:
                continue
            steps = entry["path"]
            if not steps:
                continue
            name = clock_name(entry["from"])
            achieved = next((v["achieved"] for k, v in fmax.items() if clock_name(k) == name), None)
            total = sum(step["delay"] for step in steps)
            routes = sorted((step for step in steps if step["type"] == "routing"), key=lambda s: -s["delay"])
            figure = f"{achieved:.2f} MHz" if achieved is not None else "no Fmax"
            print(f"  {name:14} {figure:>11} {total:6.2f} ns  {steps[0]['from']['cell']}")
            print(f"  {'':14} {'':>11} {'':9} -> {steps[-1]['to']['cell']}.{steps[-1]['to']['port']}")
            for step in routes[:options.routes]:
                print(f"  {'':14} {'':>11} {'':9}    route {step['delay']:.2f} ns  {step['net']}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
