#!/usr/bin/env python3
"""Bad input of the flat-timing check's parasitic count: a copy of a SPEF file without the
parasitics of one net (the thousandth *D_NET, a net driven by a cell inside the block).

Use: drop_net.py INPUT.spef OUTPUT.spef
"""
import sys

if len(sys.argv) != 3:
    sys.exit(__doc__)
text = open(sys.argv[1]).read()
position = -1
for _ in range(1000):
    position = text.find("*D_NET", position + 1)
    if position < 0:
        sys.exit("drop_net: fewer than 1000 nets in " + sys.argv[1])
end = text.find("*END", position)
if end < 0:
    sys.exit("drop_net: net without *END in " + sys.argv[1])
with open(sys.argv[2], "w") as output:
    output.write(text[:position] + text[end + 4:])
print("dropped " + text[position:text.find("\n", position)])
