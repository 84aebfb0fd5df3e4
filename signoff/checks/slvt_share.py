#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# slvt_share.py    Share of SLVT standard cells
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import re
from collections import Counter

import readers
from readers import CheckError

NAME = "slvt_share"

KIT_CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<vt>L|R|SL|SRAM)$")
PHYSICAL = ("FILLER*", "DECAP*", "TAPCELL*")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def arguments():
    parser = argparse.ArgumentParser(
        description="Share of SLVT cells (names ending in _SL) among the standard cells of a netlist "
                    "or DEF. Fill, decap and tap cells and macros are not counted.",
        usage="slvt_share.py (--netlist FILE [--top NAME] | --def FILE) [--max PCT] [--macro GLOB]")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", action="append", help="structural Verilog (repeatable)")
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    parser.add_argument("--top", default="orpharion_sga")
    parser.add_argument("--max", type=float, default=28.0, help="largest share in percent (default 28)")
    parser.add_argument("--macro", action="append", default=None,
                        help="master names that are macros, glob (default fakeram*)")
    return parser.parse_args()


# Spare cells count like any other standard cell; they are only listed apart
def masters_of(options):
    if options.def_file:
        design = readers.read_def(options.def_file, wanted=("COMPONENTS",))
        instances = [(component["name"], component["master"]) for component in design["components"]]
        source = options.def_file
    else:
        modules = readers.read_verilog(options.netlist)
        netlist = readers.Netlist(modules, options.top, {})
        instances = [(path.rsplit("/", 1)[-1], cell) for path, cell, _ in netlist.leaves]
        source = ", ".join(options.netlist)
    spares = Counter(master for name, master in instances if readers.SPARE.match(name.lstrip("\\")))
    return Counter(master for _, master in instances), spares, source


def check(options):
    macros = options.macro or ["fakeram*"]
    masters, spares, source = masters_of(options)
    if not masters:
        raise CheckError(f"{source} holds no instance")

    by_vt = Counter()
    physical = Counter()
    macro_count = 0
    strange = []
    for master, count in masters.items():
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in macros):
            macro_count += count
            continue
        match = KIT_CELL.match(master)
        if match is None:
            strange.append(master)
            continue
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in PHYSICAL):
            physical[match.group("base").rstrip("x0123456789pb")] += count
            continue
        by_vt[match.group("vt")] += count
    if strange:
        raise CheckError(f"masters that are neither kit cells nor macros: {', '.join(sorted(strange)[:8])}")

    total = sum(by_vt.values())
    if total == 0:
        raise CheckError(f"{source} holds no standard cell")
    share = 100.0 * by_vt["SL"] / total

    print(f"source         {source}")
    print(f"standard cells {total}")
    for vt in ("L", "R", "SL", "SRAM"):
        if by_vt[vt]:
            print(f"  {VT_NAMES[vt]:<12} {by_vt[vt]:>8}  {100.0 * by_vt[vt] / total:6.2f}%")
    spare_vt = Counter()
    for master, count in spares.items():
        match = KIT_CELL.match(master)
        spare_vt[VT_NAMES.get(match.group("vt"), "other") if match else "other"] += count
    listing = ", ".join(f"{vt} {count}" for vt, count in sorted(spare_vt.items())) or "none"
    print(f"spare cells    {sum(spares.values())}  (counted above: {listing})")
    aside = ", ".join(f"{name} {count}" for name, count in sorted(physical.items())) or "none"
    print(f"not counted    macros {macro_count}; fill, decap and tap: {aside}")
    readers.figure("slvt_share_pct", f"{share:.2f}")
    readers.figure("standard_cells", total)
    readers.figure("spare_cells", sum(spares.values()))
    if share > options.max:
        return f"{share:.2f}% of {total} standard cells are SLVT, at most {options.max:g}% allowed"
    return None


def main():
    options = arguments()
    return readers.run_check(NAME, lambda: check(options))


if __name__ == "__main__":
    readers.main_guard(main)
