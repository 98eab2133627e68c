#!/usr/bin/env python3
"""A net's routed wiring from a DEF, less the branch that reached a pin the net has lost.

Use: trim.py DEF NET X1 Y1 X2 Y2 [X1 Y1 X2 Y2 ...] > ELEMENTS

Each box (database units) is a lost pin's shape on Metal1. The branch starts at the Via1 inside the
box and runs, element by element, while the point it has reached touches no other wire or via of
the net; it ends at the first point where the net branches. It never takes a Via1 down to another
pin. The rest of the wiring is printed, one element a line, for the change stage to write back:

    segment LAYER X1 Y1 X2 Y2
    via LAYER X Y VIA
    patch LAYER X Y DX1 DY1 DX2 DY2

followed by a line "removed N LAYERS" with the count of elements taken off and the layers they were on
(a via counts on both its layers). A net that the DEF lacks, has no
plain routed wiring, or whose wiring holds anything other than default-width segments, vias and
patches, a box with no Via1 in it, or a branch that does not end at a branching point stops the
script.
"""

import re
import sys


def net_statement(text, name):
    start = re.search(r"^NETS\s+\d+\s*;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not start or not end:
        sys.exit("trim: no NETS section")
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", text[start.end():end.start()], re.M | re.S):
        if match.group(1).replace("\\", "") == name:
            return match.group(2)
    sys.exit(f"trim: no net {name}")


def via_layers(via, layer):
    match = re.match(r"^[Vv]ia(\d)", via)
    if not match:
        sys.exit(f"trim: via {via} of unknown layers")
    low = f"Metal{match.group(1)}"
    high = f"Metal{int(match.group(1)) + 1}"
    if layer not in (low, high):
        sys.exit(f"trim: via {via} on {layer}")
    return low, high


def elements(statement):
    """Segments, vias and patches of a net's plain routed wiring."""
    if "+ ROUTED" not in statement:
        sys.exit("trim: the net has no routed wiring")
    routing = statement[statement.index("+ ROUTED") + len("+ ROUTED"):]
    if re.search(r"\+\s*(SHAPE|NONDEFAULTRULE|FIXED|COVER)|\b(TAPER|TAPERRULE|STYLE|MASK|VIRTUAL)\b", routing):
        sys.exit("trim: the net's wiring is not plain routed wiring")
    routing = re.split(r"\+\s*(?:USE|WEIGHT|SOURCE|PROPERTY)\b", routing)[0]
    result = []
    for path in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)", path)
        if not tokens:
            continue
        layer = tokens[0][6]
        if not layer.startswith("Metal"):
            sys.exit(f"trim: path on {layer!r}")
        point = None
        for x, y, r1, r2, r3, r4, word in tokens[1:]:
            if x:
                new = (int(x) if x != "*" else point[0], int(y) if y != "*" else point[1])
                if point is not None:
                    result.append(("segment", layer, point, new))
                point = new
            elif r1:
                result.append(("patch", layer, point, (int(r1), int(r2), int(r3), int(r4))))
            elif word:
                low, high = via_layers(word, layer)
                result.append(("via", layer, point, word, low, high))
                layer = high if layer == low else low
            else:
                sys.exit("trim: cannot parse " + path)
    return result


def touches(element, node):
    layer, x, y = node
    kind = element[0]
    if kind == "segment":
        _, seg_layer, (x1, y1), (x2, y2) = element
        return seg_layer == layer and min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) \
            and (x1 == x2 == x or y1 == y2 == y)
    if kind == "via":
        _, _, (vx, vy), _, low, high = element
        return (vx, vy) == (x, y) and layer in (low, high)
    return False


def other_end(element, node):
    layer, x, y = node
    if element[0] == "segment":
        _, seg_layer, first, second = element
        if (x, y) == first:
            return (seg_layer, *second)
        if (x, y) == second:
            return (seg_layer, *first)
        return None
    _, _, point, _, low, high = element
    return (high if layer == low else low, *point)


def main():
    if len(sys.argv) < 7 or (len(sys.argv) - 3) % 4:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    name = sys.argv[2]
    boxes = [tuple(map(int, sys.argv[i:i + 4])) for i in range(3, len(sys.argv), 4)]
    wiring = elements(net_statement(text, name))
    removed = set()
    for x1, y1, x2, y2 in boxes:
        starts = [i for i, e in enumerate(wiring) if e[0] == "via" and e[4] == "Metal1"
                  and x1 <= e[2][0] <= x2 and y1 <= e[2][1] <= y2 and i not in removed]
        if len(starts) != 1:
            sys.exit(f"trim: {len(starts)} Via1 of {name} in the lost pin's box {x1} {y1} {x2} {y2}, 1 expected")
        node = ("Metal1", *wiring[starts[0]][2])
        ended = False
        while True:
            around = [i for i, e in enumerate(wiring) if i not in removed and e[0] != "patch" and touches(e, node)]
            if len(around) != 1:
                ended = len(around) > 1
                break
            index = around[0]
            element = wiring[index]
            following = other_end(element, node)
            if following is None:
                ended = True
                break
            if element[0] == "via" and element[4] == "Metal1" and node[0] == "Metal2":
                sys.exit(f"trim: the branch of {name} runs into another pin at {node[1]} {node[2]}")
            removed.add(index)
            node = following
        if not ended:
            sys.exit(f"trim: the branch of {name} ends at {node} without reaching a branching point")
    # Patches at points that no longer have any wire or via of their layer
    for i, element in enumerate(wiring):
        if element[0] == "patch" and i not in removed:
            node = (element[1], *element[2])
            if not any(j not in removed and wiring[j][0] != "patch" and touches(wiring[j], node) for j in range(len(wiring))):
                removed.add(i)
    for i, element in enumerate(wiring):
        if i in removed:
            continue
        if element[0] == "segment":
            print("segment", element[1], *element[2], *element[3])
        elif element[0] == "via":
            print("via", element[1], *element[2], element[3])
        else:
            print("patch", element[1], *element[2], *element[3])
    layers = sorted(set(wiring[i][1] for i in removed) | set(wiring[i][5] for i in removed if wiring[i][0] == "via"))
    print("removed", len(removed), ",".join(layers))


if __name__ == "__main__":
    main()
