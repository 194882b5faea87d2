"""Write design.json for a patched copy of the design, with its paths in the copy."""
import json
import sys

source, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(path):
    if path.startswith(("rtl/", "tb/", "model/")):
        return f"{copy}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]] or [f"{copy}/tb"]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
