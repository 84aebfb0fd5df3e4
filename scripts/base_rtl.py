#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# base_rtl.py    RTL copy of an earlier release for its base build
# ------------------------------------------------------------------------------

import argparse
import filecmp
import json
import os
import shutil
import subprocess
import sys
import tempfile


def main():
    parser = argparse.ArgumentParser(description="RTL copy of an earlier release for its base build")
    parser.add_argument("design", help="design description of the RTL of record")
    parser.add_argument("patch", help="patch that turns the RTL of record into the release's")
    parser.add_argument("out", help="build folder that gets rtl/ and design.json")
    arguments = parser.parse_args()

    # Files are rewritten only when their content changes, so that the
    # copy made at each make call leaves the stages' stamps alone
    os.makedirs(os.path.join(arguments.out, "rtl"), exist_ok=True)
    with tempfile.TemporaryDirectory() as scratch:
        shutil.copytree("rtl", os.path.join(scratch, "rtl"))
        with open(arguments.patch) as handle:
            result = subprocess.run(["patch", "--quiet", "--batch", "-p1", "-d", scratch], stdin=handle)
        if result.returncode != 0:
            sys.exit("FAIL %s does not apply to rtl/" % arguments.patch)
        for name in sorted(os.listdir(os.path.join(scratch, "rtl"))):
            source = os.path.join(scratch, "rtl", name)
            target = os.path.join(arguments.out, "rtl", name)
            if not os.path.exists(target) or not filecmp.cmp(source, target, shallow=False):
                shutil.copyfile(source, target)

    with open(arguments.design) as handle:
        design = json.load(handle)
    prefix = os.path.join(arguments.out, "rtl") + "/"
    design["files"] = [prefix + name[4:] if name.startswith("rtl/") else name for name in design["files"]]
    text = json.dumps(design, indent=2) + "\n"
    target = os.path.join(arguments.out, "design.json")
    if not os.path.exists(target) or open(target).read() != text:
        with open(target, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
