#!/usr/bin/env python3
"""Rewrite a design description so that its sources, bench and data come from a patched copy."""

import json
import sys

design_file, root = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_file))


def moved(path):
    return f"{root}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench.get(key, [])]
# The bench reads the copy's own vectors.
bench["plusargs"] = [f"{arguments} +cases={root}/tests/cases" for arguments in bench["plusargs"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
