#!/usr/bin/env python3
# Design file of the ECO's copy, with source paths from the project's root

import json
import sys

design_file, tree = sys.argv[1], sys.argv[2].rstrip("/")
copied = ("rtl/", "tb/", "model/")


def moved(path):
    if path.startswith(copied) or path == "tb":
        return f"{tree}/{path}"
    return path


design = json.load(open(design_file))
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
