# design.json of a patched copy: sources and bench point into the copy, the rest stays at the root
import json
import os
import sys

if len(sys.argv) != 2:
    sys.exit("usage: fix_design.py COPY/design.json")

path = sys.argv[1]
copy = os.path.dirname(path)
with open(path) as stream:
    design = json.load(stream)


def moved(name):
    """The same file in the copy, which must exist there."""
    target = os.path.join(copy, name)
    if not os.path.exists(target):
        sys.exit(f"fix_design: {target} is not in the copy")
    return target


# Specification, constraints and the flow's configuration belong to the
# project and are not copied.
design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(name) for name in bench[key]]

with open(path + ".new", "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
os.replace(path + ".new", path)
