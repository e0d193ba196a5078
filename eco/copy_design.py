"""Print a design file whose source, bench and model paths point into a patched copy."""
import json
import sys

design_path, copy_dir = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_path))


def moved(path):
    return f"{copy_dir}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench[key]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
