#!/usr/bin/env python3
"""Design description of the patched copy, with its sources named from the project's root."""
import json
import sys

design_file, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_file))

# Point the sources, the bench and the model at the copy
design["files"] = [f"{prefix}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{prefix}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{prefix}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
print()
