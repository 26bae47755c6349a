#!/usr/bin/env python3
# ==============================================================================
#  design_copy.py                  design description of the patched copy
# ==============================================================================

import json
import sys

source, copy = sys.argv[1], sys.argv[2]
design = json.load(open(source))


def moved(path):
    if path.split("/")[0] in ("rtl", "model", "tb"):
        return "%s/%s" % (copy, path)
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
