"""TopMetal2 spacing of wide lines (the kit's TM2.bR) on a DEF: straps, rings, taps and wires."""

import os
import sys

import klayout.db as db

# Kit rule TM2.bR, in um
SPACING = 5.0
WIDE = 5.0
PARALLEL_RUN = 50.0


def fail(text):
    print(f"FAIL  topmetal2: {text}")


def main():
    if len(sys.argv) != 2:
        fail("cannot run: usage topmetal2_spacing.py DEF")
        return 1
    def_file = sys.argv[1]
    kit_root = os.environ.get("PDK_ROOT", "")
    tech_lef = os.path.join(kit_root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
    if not os.path.isfile(def_file):
        fail(f"cannot run: no layout {def_file}")
        return 1
    if not os.path.isfile(tech_lef):
        fail(f"cannot run: no technology LEF {tech_lef}")
        return 1

    # Only the level's own shapes: cells and macros come in as empty outlines
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    options.lefdef_config.lef_files = [tech_lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_cell_outlines = False
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    try:
        layout.read(def_file, options)
    except RuntimeError as error:
        fail(f"cannot run: {def_file} not read: {error}")
        return 1
    top = layout.top_cell()
    if top is None:
        fail(f"cannot run: {def_file} holds no design")
        return 1

    # Wires, special wires, vias and pins on TopMetal2; blockages are not metal
    metal = db.Region()
    kinds = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = info.name or ""
        if name.split(".")[0] != "TopMetal2" or name.endswith((".BLK", ".LABEL", ".OBS")):
            continue
        shapes = db.Region(top.begin_shapes_rec(index))
        kinds[name] = shapes.count()
        metal += shapes
    metal.merge()
    if metal.is_empty():
        fail(f"cannot run: {def_file} has no TopMetal2 shape")
        return 1

    # Wide parts: what survives shrinking by half the width limit and growing back
    microns = 1.0 / layout.dbu
    half_wide = int(round(WIDE / 2 * microns))
    wide = metal.sized(-half_wide).sized(half_wide) & metal
    wide.merge()

    # Any TopMetal2 closer than the spacing to a wide part, facing it over more than the run.
    # Shielding is off, since the wide parts lie inside the metal they are measured against and
    # would hide their neighbours; a pair seen from both sides is counted once.
    spacing = int(round(SPACING * microns))
    run = int(round(PARALLEL_RUN * microns)) + 1
    found = wide.separation_check(metal, spacing, False, db.Region.Projection, None, run, None, False)
    found += wide.notch_check(spacing, False, db.Region.Projection, None, run, None, False)
    unique = {}
    for pair in found.each():
        unique.setdefault(str(pair.bbox()), pair)
    pairs = db.EdgePairs(list(unique.values()))

    # Closest approach to a wide part over such a run, as a figure
    nearby = wide.separation_check(metal, 10 * spacing, False, db.Region.Projection, None, run, None, False)
    nearby += wide.notch_check(10 * spacing, False, db.Region.Projection, None, run, None, False)
    closest = min((pair.distance() for pair in nearby.each() if pair.distance() > 0), default=None)

    print(f"TopMetal2 of {def_file}")
    for name in sorted(kinds):
        print(f"      {name:32s} {kinds[name]} shapes")
    print(f"      {'merged_shapes':32s} {metal.count()}")
    print(f"      {'wide_parts':32s} {wide.count()}")
    if closest is None:
        print(f"      {'closest_to_wide_um':32s} over {10 * SPACING:.1f}")
    else:
        print(f"      {'closest_to_wide_um':32s} {closest / microns:.2f}")
    print(f"      {'violations':32s} {pairs.count()}")

    for pair in sorted(unique.values(), key=lambda item: (item.bbox().left, item.bbox().bottom)):
        box = pair.bbox()
        first = pair.first
        second = pair.second
        gap = pair.distance() / microns
        overlap_x = min(max(first.p1.x, first.p2.x), max(second.p1.x, second.p2.x)) - \
            max(min(first.p1.x, first.p2.x), min(second.p1.x, second.p2.x))
        overlap_y = min(max(first.p1.y, first.p2.y), max(second.p1.y, second.p2.y)) - \
            max(min(first.p1.y, first.p2.y), min(second.p1.y, second.p2.y))
        length = max(overlap_x, overlap_y) / microns
        fail(f"{gap:.2f} um apart over {length:.2f} um at "
             f"({box.left / microns:.2f}, {box.bottom / microns:.2f}) to ({box.right / microns:.2f}, {box.top / microns:.2f})")
    if pairs.count():
        print(f"topmetal2 spacing: {pairs.count()} violations of {SPACING} um beside lines wider than {WIDE} um")
        return 1
    print(f"PASS  topmetal2: no TopMetal2 within {SPACING} um of a line wider than {WIDE} um over more than {PARALLEL_RUN} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
