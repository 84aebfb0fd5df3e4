# ------------------------------------------------------------------------------
# damage_def.py    Damaged copy of a placed DEF for the floorplan checker
# ------------------------------------------------------------------------------
# python3 tests/floorplan/damage_def.py PLACED.def BAD.def [ne|nw]
#
# The copy has a port on the north edge, a port on the notch's vertical inner
# edge, a state RAM turned by 180 degrees, a standard cell in the notch and a
# register bank flop whose clock is tied like a spare flop's, each of which
# the checker must report. The third argument names the notch's corner
# (default ne).

import re
import sys

source, target = sys.argv[1], sys.argv[2]
corner = sys.argv[3] if len(sys.argv) > 3 else "ne"
if corner not in ("ne", "nw"):
    sys.exit("damage_def: the notch corners are ne and nw, not %s" % corner)
text = open(source).read()

die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
die_width, die_height = int(die.group(3)), int(die.group(4))

# Port to the north edge
text, count_pin = re.subn(r"(- cost_valid \+ NET cost_valid.*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \) )\w+",
                          lambda m: "%s%d %d%sS" % (m.group(1), die_width // 2, die_height, m.group(4)),
                          text, count=1, flags=re.S)

# Port onto the notch's vertical inner edge, half way up the notch
notch_x = 2 * die_width // 3 if corner == "ne" else (die_width + 2) // 3
text, count_edge = re.subn(r"(- cost_first \+ NET cost_first.*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \) )",
                           lambda m: "%s%d %d%s" % (m.group(1), notch_x, 3 * die_height // 4, m.group(4)),
                           text, count=1, flags=re.S)

# State RAM turned by 180 degrees
text, count_macro = re.subn(r"(- u_state\.u_ram_ul0\.u_macro fakeram_256x128 \+ \w+ \( \d+ \d+ \) )\w+",
                            r"\1S", text, count=1)

# A buffer or inverter into the notch
text, count_cell = re.subn(r"(\n\s*- \S+ (?:INV|BUF)\w+ \+ PLACED \( )\d+ \d+( \) )",
                           lambda m: "%s%d %d%s" % (m.group(1), die_width - 20000 if corner == "ne" else 20000,
                                                    die_height - 20000, m.group(2)),
                           text, count=1)

# A register bank flop's clock pin onto the tie net of spare group 0
clock_pin = re.search(r"\( (u_regs\.\S+) CLK \)", text)
count_clock = 0
if clock_pin:
    text = text.replace(clock_pin.group(0), "", 1)
    text, count_clock = re.subn(r"(\n\s*- spare_g000_low )", r"\1%s " % clock_pin.group(0).replace("\\", "\\\\"),
                                text, count=1)

counts = (count_pin, count_edge, count_macro, count_cell, count_clock)
if counts != (1, 1, 1, 1, 1):
    sys.exit("damage_def: could not damage %s (pin %d, notch edge pin %d, macro %d, cell %d, clock %d)"
             % ((source,) + counts))
open(target, "w").write(text)
print("damaged copy %s: cost_valid on the north edge, cost_first on the %s notch's inner edge, u_state.u_ram_ul0 "
      "turned, one cell in the notch, the clock of %s tied" % (target, corner, clock_pin.group(1)))
