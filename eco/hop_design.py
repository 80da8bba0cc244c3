import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))


def moved(path):
    full = os.path.join(args.prefix, path)
    if not os.path.exists(full):
        sys.exit(f"hop design: {full} is missing")
    return full


# Paths count from the project's root, where sign-off and the bench run.
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
