#!/usr/bin/env python3
"""Write the swept cells into the except list of the ECO's [frozen] table.

Usage: frozen_except.py REPORT CONFIG

REPORT is reports/eco_netlist.txt of the netlist stage, whose lines
'removed NAME...' and 'registers NAME...' list the released cells that the
ECO removed and the registers that it added to the clock tree. The list in
CONFIG's except entry is replaced by those names, and the script fails if
the entry is missing.
"""
import re
import sys

report_path, config_path = sys.argv[1:3]
removed = []
registers = []
with open(report_path) as report:
    for line in report:
        words = line.split()
        if words and words[0] == "removed":
            removed = words[1:]
        if words and words[0] == "registers":
            registers = [word.strip("{}").replace("\\", "") for word in words[1:]]
names = sorted(removed) + sorted(registers)
text = open(config_path).read()
entry = "except = [" + ", ".join('"%s"' % name for name in names) + "]"
text, count = re.subn(r"^except = \[.*\]$", entry, text, flags=re.M)
if count != 1:
    sys.exit("frozen_except: no single except entry in " + config_path)
open(config_path, "w").write(text)
print("frozen_except: %d removed cells and %d added registers listed in %s" % (len(removed), len(registers), config_path))
