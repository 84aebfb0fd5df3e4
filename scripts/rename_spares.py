#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# rename_spares.py    Register names on the spare flops of a metal revision
# ------------------------------------------------------------------------------
"""usage: rename_spares.py REWIRING.log NETLIST.v

Gives each spare flop that the rewiring put to use the name of the register
that it stands for, in a copy of the netlist made for the equivalence proof,
so that the checker pairs it with the RTL's register. The layout keeps the
spare's own name."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    log_path, netlist_path = sys.argv[1:]
    names = {}
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r"^METAL (\S+) \((\S+)\) is (spare_\S+?),", line)
            if match and re.match(r"(DFF|SDF)", match.group(2)):
                names[match.group(3)] = match.group(1)
    if not names:
        sys.exit("FAIL %s names no spare flop in use" % log_path)
    with open(netlist_path) as handle:
        text = handle.read()
    for spare, register in names.items():
        pattern = re.compile(r"(\n\s*\S+\s+)%s(\s*\()" % re.escape(spare))
        text, count = pattern.subn(lambda match: "%s\\%s %s" % (match.group(1), register, match.group(2)), text)
        if count != 1:
            sys.exit("FAIL spare %s found %d times in %s" % (spare, count, netlist_path))
        print("%s is %s" % (spare, register))
    with open(netlist_path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
