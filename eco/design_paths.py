import json
import sys

# The copy's design file, with every source named from the project's root.
path, folder = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(path))


def moved(name):
    return f"{folder}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
design["spec"] = None if design["spec"] is None else design["spec"]
design["model"] = moved(design["model"])
print(json.dumps(design, indent=2))
