import json
import os
import sys


# Paths of files that the copy holds move to the copy, relative to the project root; the
# others (specification, flow, constraints) stay where they are.
def moved(path, copy, root):
    if os.path.exists(os.path.join(copy, path)):
        return os.path.relpath(os.path.join(copy, path), root)
    return path


def main(copy, root, target):
    with open(os.path.join(copy, "designs/latency_monitor.json")) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, copy, root) for path in design["files"]]
    design["inc"] = [moved(path, copy, root) for path in design["inc"]]
    design["model"] = moved(design["model"], copy, root)
    for key in ("files", "inc", "data"):
        design["bench"][key] = [moved(path, copy, root) for path in design["bench"][key]]

    missing = [path for path in design["files"] + design["bench"]["files"] if not path.startswith(os.path.relpath(copy, root))]
    if missing:
        raise SystemExit(f"not in the patched copy: {' '.join(missing)}")

    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: eco_design.py COPY ROOT TARGET")
    main(*sys.argv[1:])
