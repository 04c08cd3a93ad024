#!/usr/bin/env python3
# Design description of the patched sources
#
# Usage: patched_design.py SOURCE_DIR            design.json for signoff, paths from the project's root
#        patched_design.py --files SOURCE_DIR    the RTL files, for synthesis

import json
import os
import sys

files_only = sys.argv[1] == "--files"
source_dir = sys.argv[-1].rstrip("/")
with open(os.path.join(source_dir, "design.json")) as handle:
    design = json.load(handle)

# Point the RTL, bench and model at the patched copy
design["files"] = [f"{source_dir}/{name}" for name in design["files"]]
if files_only:
    print(" ".join(design["files"]))
    sys.exit(0)
design["bench"]["files"] = [f"{source_dir}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{source_dir}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
print()
