#!/usr/bin/env python3
"""Rewrite one level's rows of runs/signoff.csv from a sign-off run's report.

    python3 scripts/signoff_figures.py build/signoff/LEVEL/report.json runs/signoff.csv

Only the figures that the sign-off command records are taken; a figure of
the file that the report lacks stops the script.
"""
import csv
import json
import sys

report = json.load(open(sys.argv[1]))
level = report["name"]
recorded = {}
for check in report["checks"].values():
    for name, figure in check.get("figures", {}).items():
        if figure.get("recorded"):
            recorded[name] = figure["value"]
rows = list(csv.reader(open(sys.argv[2])))
out = [rows[0]]
for name, figure, value in rows[1:]:
    if name == level:
        if figure not in recorded:
            sys.exit(f"{figure} of {level} is not in {sys.argv[1]}")
        number = float(recorded[figure])
        value = str(int(number)) if number == int(number) else str(round(number, 6))
    out.append([name, figure, value])
with open(sys.argv[2], "w", newline="") as handle:
    csv.writer(handle, lineterminator="\n").writerows(out)
