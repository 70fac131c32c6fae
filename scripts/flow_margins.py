#!/usr/bin/env python3
"""Stage margins that the layout flow used"""

# The stock flow prints each setting as "NAME: value". The placement margin is the flow's setup slack margin,
# and the clock tree and global route margins are the project's own settings.

import sys

printed, out = sys.argv[1:3]
names = {"SETUP_SLACK_MARGIN": "setup_margin_place", "OCE_SETUP_MARGIN_CTS": "setup_margin_cts",
         "OCE_SETUP_MARGIN_GRT": "setup_margin_grt"}
found = {}
for line in open(printed):
    name, _, value = line.partition(":")
    if name.strip() in names:
        found[names[name.strip()]] = value.strip()
missing = [tcl for tcl in names.values() if not found.get(tcl)]
if missing:
    print(f"flow-margins: FAIL the flow settings give no {', '.join(missing)}")
    sys.exit(1)
for tcl, value in found.items():
    try:
        float(value)
    except ValueError:
        print(f"flow-margins: FAIL {tcl} is '{value}', not a number")
        sys.exit(1)
with open(out, "w") as channel:
    channel.write("# Stage setup margins in ps, read back from the layout flow's settings by scripts/flow_margins.py\n")
    for tcl in names.values():
        channel.write(f"set {tcl} {found[tcl]}\n")
print("flow-margins: " + ", ".join(f"{tcl} {found[tcl]} ps" for tcl in names.values()))
