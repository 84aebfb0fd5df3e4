# ------------------------------------------------------------------------------
# damage_def.py    Damaged copy of a placed DEF for the floorplan checker
# ------------------------------------------------------------------------------
# python3 tests/floorplan/damage_def.py PLACED.def BAD.def
#
# The copy has a port on the north edge, a state RAM turned by 180 degrees, a
# standard cell in the notch and a register bank flop whose clock is tied like
# a spare flop's, each of which the checker must report.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
die_width, die_height = int(die.group(3)), int(die.group(4))

# Port to the north edge
text, count_pin = re.subn(r"(- cost_valid \+ NET cost_valid.*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \) )\w+",
                          lambda m: "%s%d %d%sS" % (m.group(1), die_width // 2, die_height, m.group(4)),
                          text, count=1, flags=re.S)

# State RAM turned by 180 degrees
text, count_macro = re.subn(r"(- u_state\.u_ram_ul0\.u_macro fakeram_256x128 \+ \w+ \( \d+ \d+ \) )\w+",
                            r"\1S", text, count=1)

# A buffer or inverter into the notch
text, count_cell = re.subn(r"(\n\s*- \S+ (?:INV|BUF)\w+ \+ PLACED \( )\d+ \d+( \) )",
                           lambda m: "%s%d %d%s" % (m.group(1), die_width - 20000, die_height - 20000, m.group(2)),
                           text, count=1)

# A register bank flop's clock pin onto the tie net of spare group 0
clock_pin = re.search(r"\( (u_regs\.\S+) CLK \)", text)
count_clock = 0
if clock_pin:
    text = text.replace(clock_pin.group(0), "", 1)
    text, count_clock = re.subn(r"(\n\s*- spare_g000_low )", r"\1%s " % clock_pin.group(0).replace("\\", "\\\\"),
                                text, count=1)

counts = (count_pin, count_macro, count_cell, count_clock)
if counts != (1, 1, 1, 1):
    sys.exit("damage_def: could not damage %s (pin %d, macro %d, cell %d, clock %d)" % ((source,) + counts))
open(target, "w").write(text)
print("damaged copy %s: cost_valid on the north edge, u_state.u_ram_ul0 turned, one cell in the notch, "
      "the clock of %s tied" % (target, clock_pin.group(1)))
