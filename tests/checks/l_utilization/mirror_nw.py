#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# mirror_nw.py    North-west copies of the L utilization cases
# ------------------------------------------------------------------------------
# python3 mirror_nw.py   (in this folder) writes good_l_nw.def and
# bad_notch_cell_nw.def from good_l.def: the notch blockage and the rows beside
# it move to the north-west corner, and the macros move east clear of it.

import re

WIDTH = 160000
NOTCH = (0, 49950, 53350, 100000)
ROW_START = 1080 + -(-(NOTCH[2] - 1080) // 54) * 54
MACROS = {"u_wrow.u_ram.u_macro": 121750, "u_state.u_ram_ul0.u_macro": 86750, "u_state.u_ram_ur0.u_macro": 68280}


def mirror(text, name):
    text = re.sub(r"^# good_l\.def .*$", f"# {name}    North-west L with its rows cut at the notch (from mirror_nw.py)",
                  text, count=1, flags=re.M)

    def row(match):
        y = int(match.group(2))
        if y + 270 <= NOTCH[1]:
            return match.group(0)
        sites = (WIDTH - 1132 - ROW_START) // 54 + 1
        return f"ROW {match.group(1)} asap7sc7p5t {ROW_START} {y} {match.group(3)} DO {sites} BY 1 STEP 54 0 ;"

    text = re.sub(r"^ROW (\S+) asap7sc7p5t \d+ (\d+) (\w+) DO \d+ BY 1 STEP 54 0 ;$", row, text, flags=re.M)
    for macro, x in MACROS.items():
        text = re.sub(rf"(- {re.escape(macro)} \S+ \+ FIXED \( )\d+", rf"\g<1>{x}", text)
    return text.replace("- PLACEMENT RECT ( 106650 49950 ) ( 160000 100000 ) ;",
                        "- PLACEMENT RECT ( %d %d ) ( %d %d ) ;" % NOTCH)


good = mirror(open("good_l.def").read(), "good_l_nw.def")
open("good_l_nw.def", "w").write(good)
bad = good.replace("good_l_nw.def    North-west L with its rows cut at the notch",
                   "bad_notch_cell_nw.def    North-west L with one inverter in the notch")
bad = bad.replace("COMPONENTS 32 ;", "COMPONENTS 33 ;").replace(
    "END COMPONENTS", "    - u_stray INVx1_ASAP7_75t_L + PLACED ( 20000 80000 ) N ;\nEND COMPONENTS")
open("bad_notch_cell_nw.def", "w").write(bad)
