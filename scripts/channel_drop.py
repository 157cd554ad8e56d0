#!/usr/bin/env python3
"""Channel grid drop comparison"""

import csv
import sys
from pathlib import Path

SUPPLY = {"VDD": 0.63, "VSS": 0.0}
NEAR_CHANNEL = (214.0, 242.0)


def pins(path):
    if not path.is_file():
        sys.exit(f"channel drop: FAIL: missing voltage file {path}")
    with open(path) as source:
        rows = {(row["Instance"], row["Terminal"], row["X location"], row["Y location"]): row
                for row in csv.DictReader(source)}
    if not rows:
        sys.exit(f"channel drop: FAIL: no pin in {path}")
    return rows


def main():
    reports = Path(sys.argv[1])
    print("| Current | Net | Worst before (mV, %) | Worst after (mV, %) | Near channel before / after (mV) | Largest change (mV) |")
    print("|---|---|---|---|---|---|")
    for case in ("cells", "partitions"):
        for net, supply in SUPPLY.items():
            before = pins(reports / f"drop_before_{case}_{net}.csv")
            after = pins(reports / f"drop_after_{case}_{net}.csv")
            if before.keys() != after.keys():
                sys.exit(f"channel drop: FAIL: the {case} {net} runs read different pins")

            def drop(row):
                return abs(supply - float(row["Voltage"])) * 1e3

            def worst(rows):
                row = max(rows.values(), key=drop)
                return f"{drop(row):.3f}, {drop(row) / 6.3:.3f}% at {row['Instance']} ({row['X location']}, {row['Y location']})"

            def near(rows):
                return max(drop(row) for row in rows.values() if NEAR_CHANNEL[0] <= float(row["X location"]) <= NEAR_CHANNEL[1])
            change = max(abs(float(after[key]["Voltage"]) - float(before[key]["Voltage"])) * 1e3 for key in before)
            print(f"| {case} | {net} | {worst(before)} | {worst(after)} | {near(before):.3f} / {near(after):.3f} | {change:.3f} |")


if __name__ == "__main__":
    main()
