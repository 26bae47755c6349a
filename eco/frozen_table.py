#!/usr/bin/env python3
# ==============================================================================
#  frozen_table.py                 frozen table of release 1.1 from the patch
# ==============================================================================

import argparse

parser = argparse.ArgumentParser(description="writes the [frozen] table of the ECO's sign-off")
parser.add_argument("report", help="report of eco/netlist_patch.py")
parser.add_argument("--start", required=True)
args = parser.parse_args()

removed = []
with open(args.report) as handle:
    section = False
    for line in handle:
        if line.startswith("cells removed"):
            section = True
            continue
        if section:
            if not line.startswith("  "):
                break
            removed.append(line.split()[0])

print("# ------------------------------------------------------------------------------")
print("#  cmt_eco.frozen.toml             what release 1.1 keeps of release 1.0")
print("# ------------------------------------------------------------------------------")
print()
print("# Written by eco/frozen_table.py from the netlist patch's report (make eco-frozen)")
print()
print("[frozen]")
print('start  = "%s"' % args.start)
print('keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]')
print('reason = "the routed gates that the netlist patch removes drive nothing once the changed registers '
      'take their new logic; no other release cell moves or goes"')
print("except = [")
for index in range(0, len(removed), 6):
    print("  " + ", ".join('"%s"' % name for name in removed[index:index + 6]) + ",")
print("]")
