#!/usr/bin/env python3
# Spare cells with an output joined and an input untied
import re
import sys

if len(sys.argv) != 3:
    print("usage: spare_joined.py ROUTED_DEF OUT_DEF")
    sys.exit(2)
text = open(sys.argv[1]).read()

# Untie the first input on a tie net: drop its connection from the net.
tie = re.search(r"^\s*- (spare_c\d+_tie_low)(.*?);", text, re.S | re.M)
if not tie:
    print("spare_joined: no tie net of a spare cluster in the DEF")
    sys.exit(2)
untied = next((item for item in re.finditer(r"\( (spare_c\d+_[a-z0-9]+_\d+) (\S+) \)", tie.group(2))
               if "_tie" not in item.group(1)), None)
if not untied:
    print("spare_joined: the tie net has no spare input")
    sys.exit(2)
start = tie.start(2) + untied.start()
text = text[:start] + text[start + len(untied.group(0)):]
print(f"spare_joined: untied {untied.group(1)}/{untied.group(2)} from {tie.group(1)}")

# Join the output of the first NAND2 spare to the first net of another cell.
spare = re.search(r"^\s*- (spare_c\d+_nand2_\d+) ", text, re.M)
other = re.search(r"^\s*- (\S+)(\s*\( (?!PIN)(?!spare_)\S+ \S+ \))", text[text.index("\nNETS "):], re.M)
if not spare or not other:
    print("spare_joined: no NAND2 spare or no net to join it to")
    sys.exit(2)
where = text.index("\nNETS ") + other.end(2)
text = text[:where] + f" ( {spare.group(1)} Y )" + text[where:]
print(f"spare_joined: joined {spare.group(1)}/Y to net {other.group(1)}")
open(sys.argv[2], "w").write(text)
