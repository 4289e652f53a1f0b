#!/usr/bin/env python3
"""Write the design description of a patched copy of the sources."""
import json
import sys

USAGE = "eco_design: FAIL, usage: eco_design.py [--rtl-of-release-1.1] DESIGN_JSON SOURCE_FOLDER"


def main():
    arguments = sys.argv[1:]
    old_rtl = "--rtl-of-release-1.1" in arguments
    if old_rtl:
        arguments.remove("--rtl-of-release-1.1")
    if len(arguments) != 2:
        sys.exit(USAGE)
    source, folder = arguments[0], arguments[1].rstrip("/")
    design = json.load(open(source))

    # Point the RTL, the bench and the model at the copy
    # With --rtl-of-release-1.1 the RTL stays the repository's own, so that the copy's bench runs on it.
    if old_rtl:
        print(f"eco_design: release 1.1 RTL with the bench, model and vectors of {folder}", file=sys.stderr)
    else:
        design["files"] = [f"{folder}/{name}" for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [f"{folder}/{name}" for name in bench["files"]]
    bench["data"] = [f"{folder}/{name}" for name in bench["data"]]
    design["model"] = f"{folder}/{design['model']}"

    # Read the vectors of the copy
    plusargs = []
    for line in bench["plusargs"]:
        plusargs.append(f"{line} +cases={folder}/tests/cases" if line == "+test=vectors" else line)
    if plusargs == bench["plusargs"]:
        sys.exit("eco_design: FAIL, the bench has no +test=vectors run to point at the copy's vectors")
    bench["plusargs"] = plusargs
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
