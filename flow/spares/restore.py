#!/usr/bin/env python3
"""Writes a routed DEF in which every net keeps its wiring from before the spare route, but the
tie nets and the nets listed as released, which take the spare route's wiring.

Use: restore.py ROUTED.def BEFORE.def RELEASED.txt OUTPUT.def
ROUTED.def is the layout after the spare route, BEFORE.def the same layout before it (tie nets
unrouted), RELEASED.txt one net name a line (the tie nets among them). Names are compared without
the DEF's escapes. Prints the count of nets restored and released.
"""
import re
import sys


def nets_section(text, path):
    start = re.search(r"^NETS\s+\d+\s*;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not start or not end:
        sys.exit("restore: no NETS section in " + path)
    return start.end(), end.start()


def statements(body, path):
    """Net name and full statement text, in order."""
    result = []
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", body, re.M | re.S):
        result.append((match.group(1).replace("\\", ""), match.group(0)))
    if not result:
        sys.exit("restore: no nets in " + path)
    return result


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    routed_path, before_path, released_path, output_path = sys.argv[1:]
    routed = open(routed_path).read()
    before = open(before_path).read()
    released = set(line.strip().replace("\\", "") for line in open(released_path) if line.strip())

    r_start, r_end = nets_section(routed, routed_path)
    b_start, b_end = nets_section(before, before_path)
    before_nets = dict(statements(before[b_start:b_end], before_path))
    routed_nets = statements(routed[r_start:r_end], routed_path)

    restored = 0
    kept = 0
    new = 0
    pieces = []
    for name, text in routed_nets:
        if name not in before_nets:
            new += 1
            pieces.append(text)
        elif name in released:
            kept += 1
            pieces.append(text)
        else:
            if before_nets[name] != text:
                restored += 1
            pieces.append(before_nets[name])
    missing = set(before_nets) - set(name for name, _ in routed_nets)
    if missing:
        sys.exit("restore: %d nets of %s are not in %s, such as %s" % (len(missing), before_path, routed_path, sorted(missing)[0]))
    unknown = released - set(name for name, _ in routed_nets)
    if unknown:
        sys.exit("restore: released nets not in the layout: %s" % sorted(unknown)[0])
    with open(output_path, "w") as output:
        output.write(routed[:r_start] + "\n" + "\n".join(pieces) + "\n" + routed[r_end:])
    print("new %d released %d restored %d" % (new, kept, restored))


if __name__ == "__main__":
    main()
