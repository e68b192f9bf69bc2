#!/usr/bin/env python3
import re
import sys

# The first SRAM is turned by 90 degrees.
if len(sys.argv) != 3:
    sys.exit("usage: turn_macro.py IN.def OUT.def")
with open(sys.argv[1]) as source:
    text = source.read()
turned, count = re.subn(r"(- \S+ RM_IHPSG13_2P_256x32_c2_bm_bist \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )(\S+)",
                        lambda found: found.group(1) + "E", text, count=1)
if count != 1:
    sys.exit("turn_macro: no SRAM found")
with open(sys.argv[2], "w") as target:
    target.write(turned)
