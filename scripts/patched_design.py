#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# patched_design.py    Design description of a patched RTL copy
# ------------------------------------------------------------------------------

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description="Design description of a patched RTL copy")
    parser.add_argument("design", help="design description of rtl/")
    parser.add_argument("rtl", help="folder of the patched copy of rtl/")
    parser.add_argument("out", help="design description to write")
    parser.add_argument("--plusargs", default="", help="plusargs added to every bench run")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    design["files"] = [arguments.rtl.rstrip("/") + "/" + name[4:] if name.startswith("rtl/") else name
                       for name in design["files"]]

    extra = arguments.plusargs.split()
    if extra:
        runs = design["bench"]["plusargs"]
        design["bench"]["plusargs"] = [" ".join(run.split() + [word for word in extra if word not in run.split()])
                                       for run in runs]

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)


if __name__ == "__main__":
    main()
