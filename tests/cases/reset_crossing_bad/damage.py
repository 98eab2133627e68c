#!/usr/bin/env python3
"""Damaged copies of a netlist of the top for the reset-crossing check.

Use: damage.py KIND INPUT.v OUTPUT.v REGISTER [OTHER]
  move-reset     REGISTER's reset pin on the net of OTHER's reset pin
  reset-as-data  REGISTER's D pin on the net of OTHER's reset pin
  unknown-kind   REGISTER made a latch (sg13g2_dllrq_1), a sequential cell the check does not know
  unknown-pin    REGISTER given a Q_N pin, which its cell does not have
  data-clock     REGISTER clocked from OTHER's output, a clock that traces to no clock port
  cut            the netlist cut off inside REGISTER's instance
REGISTER and OTHER are register names as in the RTL (u_apb_slave.waiting).
"""
import re
import sys


def instance(text, register):
    """The span of a register's instance, named with or without the synthesis suffix."""
    name = re.escape(register)
    pattern = re.compile(r"^[ \t]*(sg13g2_\w+)[ \t]+\\?" + name + r"(\$\S*)?[ \t]+\((.*?)\);", re.MULTILINE | re.DOTALL)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"damage: register {register} found {len(found)} times")
    return found[0]


def pin(block, name):
    match = re.search(r"\.\s*" + name + r"\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", block)
    if match is None:
        sys.exit(f"damage: no pin {name} in {block[:60]!r}")
    return match


if len(sys.argv) not in (5, 6):
    sys.exit(__doc__)
kind, source, target, register = sys.argv[1:5]
other = sys.argv[5] if len(sys.argv) == 6 else None
text = open(source).read()
found = instance(text, register)
block = found.group(0)

if kind in ("move-reset", "reset-as-data", "data-clock"):
    if other is None:
        sys.exit(__doc__)
    donor = instance(text, other).group(0)
    wanted = pin(donor, "Q" if kind == "data-clock" else "RESET_B").group(1).strip()
    replaced = pin(block, {"move-reset": "RESET_B", "reset-as-data": "D", "data-clock": "CLK"}[kind])
    changed = block[:replaced.start(1)] + wanted + (" " if wanted.startswith("\\") else "") + block[replaced.end(1):]
elif kind == "unknown-kind":
    changed = block.replace(found.group(1), "sg13g2_dllrq_1", 1)
    clock = pin(changed, "CLK")
    changed = changed[:clock.start()] + ".GATE_N(" + clock.group(1) + ")" + changed[clock.end():]
    changed = re.sub(r",?\s*\.\s*(SCD|SCE)\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", "", changed)
elif kind == "unknown-pin":
    output = pin(block, "Q")
    changed = block[:output.end()] + ",\n    .Q_N()" + block[output.end():]
elif kind == "cut":
    cut = found.start() + len(block) // 2
    open(target, "w").write(text[:cut])
    print(f"cut {source} inside {register}")
    sys.exit(0)
else:
    sys.exit(__doc__)

open(target, "w").write(text[:found.start()] + changed + text[found.end():])
print(f"{kind} {register}:")
print(changed)
