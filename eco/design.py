#!/usr/bin/env python3
"""Writes a design description whose RTL, bench and model come from the patched copy."""
import json
import sys

source_path, copy_dir = sys.argv[1], sys.argv[2]
copied = ("rtl/", "tb/", "model/")


def moved(path):
    return f"{copy_dir}/{path}" if path.startswith(copied) else path


design = json.load(open(source_path))
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
