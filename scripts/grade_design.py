#!/usr/bin/env python3
"""Design description of the 120 MHz grade, from release 1.1's: the grade's RTL, period and flow."""

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--release-src", required=True)
parser.add_argument("--grade-src", required=True)
parser.add_argument("--period", type=float, required=True)
parser.add_argument("--flow")
parser.add_argument("--sdc", required=True)
options = parser.parse_args()

design = json.load(open(options.design))
release = options.release_src.rstrip("/") + "/rtl/"
grade = options.grade_src.rstrip("/") + "/rtl/"


def regraded(path):
    if not path.startswith(release):
        raise SystemExit(f"{options.design}: {path} is not in {release}")
    return grade + path[len(release):]


design["files"] = [regraded(path) for path in design["files"]]
for clock in design["clocks"]:
    if clock["port"] == "clk":
        clock["period_ns"] = options.period
        clock["target_ns"] = options.period

# The bench is release 1.1's, run at the grade's period.
bench = design["bench"]
bench["plusargs"] = [f"{arguments} +period_ns={options.period:g}" for arguments in bench["plusargs"]]
if options.flow:
    design["flow"]["config"] = options.flow
design["flow"]["sdc"] = [options.sdc]
json.dump(design, sys.stdout, indent=2)
print()
