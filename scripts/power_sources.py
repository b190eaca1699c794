#!/usr/bin/env python3
# Bump feed points on the M9 straps

import argparse
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUTPUT = ROOT / "signoff" / "dms_home.power.toml"
COMMAND = "python3 scripts/power_sources.py"

# die and notch, as the floorplan stage makes them
DIE_SIDE = 265.68
NOTCH_CORNER = 132.84
STRAP_BOTTOM = 0.261
STRAP_TOP = 265.419

# M9 straps of flow/pdn.tcl. The first strap of each pair is VSS, centred on the offset, as the
# straps of 2_pdn.odb show (VSS 1.2 to 2.8 um, VDD 11.2 to 12.8 um).
STRAP_LAYER = "M9"
STRAP_OFFSET = 2.0
STRAP_WIDTH = 1.6
STRAP_SPACING = 8.4
STRAP_PITCH = 20.0
RAILS = ("VSS", "VDD")

# The mesh stage adds straps between these, so that each rail has MESH_STRAPS in every pitch.
MESH_STRAPS = 3

# Straps near the notch stop below it. Take them as ending 1 um under the notch corner.
NOTCH_STRAP_END = NOTCH_CORNER - 1.0

# Micro-bumps on a 50 um grid, VDD and VSS alternating in both directions, with 16 um pads. The
# grid origin puts every pad midway between a VSS and a VDD grid strap, so that each pad covers
# whole straps of both rails, and keeps every pad clear of the notch edges.
BUMP_PITCH = 50.0
BUMP_ORIGIN = 17.0
PAD_SIZE = 16.0

# feed points along each covered strap, in um from the pad centre
POINT_OFFSETS = (-7.0, -5.0, -3.0, -1.0, 1.0, 3.0, 5.0, 7.0)


def fail(message):
    print(f"POWER SOURCES FAIL: {message}")
    sys.exit(1)


def check_settings():
    """Refuse to run when the grid settings no longer match the constants."""
    text = (ROOT / "flow" / "settings.tcl").read_text()
    for name, value in (("mesh_width", STRAP_WIDTH), ("mesh_spacing", STRAP_SPACING), ("mesh_pitch", STRAP_PITCH)):
        found = re.search(rf"^set {name} (\S+)$", text, re.MULTILINE)
        if not found:
            fail(f"flow/settings.tcl sets no {name}")
        if abs(float(found.group(1)) - value) > 1e-6:
            fail(f"flow/settings.tcl sets {name} {found.group(1)}, this script assumes {value}")
    found = re.search(r"^set mesh_straps (\S+)$", text, re.MULTILINE)
    if not found or int(found.group(1)) != MESH_STRAPS:
        fail(f"flow/settings.tcl must set mesh_straps {MESH_STRAPS}")
    pdn = (ROOT / "flow" / "pdn.tcl").read_text()
    if not re.search(rf"-layer {STRAP_LAYER} .*-offset {STRAP_OFFSET}\b", pdn):
        fail(f"flow/pdn.tcl does not place the {STRAP_LAYER} straps at offset {STRAP_OFFSET}")
    print("power sources: strap width, spacing, pitch and offset match flow/settings.tcl and flow/pdn.tcl")


def straps():
    """Each strap as (rail, left, right, bottom, top) in um."""
    grid = []
    pair = 0
    while STRAP_OFFSET + pair * STRAP_PITCH < DIE_SIDE:
        for position, rail in enumerate(RAILS):
            centre = STRAP_OFFSET + pair * STRAP_PITCH + position * (STRAP_WIDTH + STRAP_SPACING)
            if centre + STRAP_WIDTH / 2 > DIE_SIDE:
                continue
            top = STRAP_TOP if centre + STRAP_WIDTH / 2 < NOTCH_STRAP_END else NOTCH_STRAP_END
            grid.append((centre, rail, top))
        pair += 1

    # mesh straps, each as long as the shorter of the grid straps on its two sides
    step = STRAP_PITCH / (2 * MESH_STRAPS)
    found = []
    for centre, rail, top in grid:
        found.append((rail, centre - STRAP_WIDTH / 2, centre + STRAP_WIDTH / 2, STRAP_BOTTOM, top))
        for k in range(1, MESH_STRAPS):
            added = centre + 2 * k * step
            if added + STRAP_WIDTH / 2 > DIE_SIDE:
                continue
            sides = [t for c, _, t in grid if c < added][-1:] + [t for c, _, t in grid if c > added][:1]
            found.append((rail, added - STRAP_WIDTH / 2, added + STRAP_WIDTH / 2, STRAP_BOTTOM, min(sides)))
    return found


def on_strap(rail, x, y, strap_list):
    return any(
        name == rail and left <= x <= right and bottom <= y <= top
        for name, left, right, bottom, top in strap_list
    )


def bumps():
    """Each bump whose pad lies inside the L, as (rail, x, y)."""
    found = []
    count = int((DIE_SIDE - BUMP_ORIGIN) // BUMP_PITCH) + 1
    half = PAD_SIZE / 2
    for column in range(count):
        for row in range(count):
            x = BUMP_ORIGIN + column * BUMP_PITCH
            y = BUMP_ORIGIN + row * BUMP_PITCH
            inside = half <= x <= DIE_SIDE - half and half <= y <= DIE_SIDE - half
            over_notch = x + half > NOTCH_CORNER and y + half > NOTCH_CORNER
            if inside and not over_notch:
                found.append(("VDD" if (column + row) % 2 == 0 else "VSS", x, y))
    return found


def feed_points(strap_list):
    points = {rail: [] for rail in RAILS}
    half = PAD_SIZE / 2
    for rail, x, y in bumps():
        covered = [
            (left + right) / 2
            for name, left, right, bottom, top in strap_list
            if name == rail and left >= x - half and right <= x + half
        ]
        if not covered:
            fail(f"the {rail} bump at ({x}, {y}) covers no whole {rail} strap")
        for centre in covered:
            for offset in POINT_OFFSETS:
                points[rail].append((centre, y + offset))
    return points


def check_points(points, strap_list, source):
    bad = [
        (rail, x, y)
        for rail, rail_points in points.items()
        for x, y in rail_points
        if not on_strap(rail, x, y, strap_list)
    ]
    for rail, x, y in bad[:10]:
        print(f"power sources: {rail} point ({x}, {y}) in {source} is not on a {rail} {STRAP_LAYER} strap")
    if bad:
        fail(f"{len(bad)} points of {source} are off their straps")


def write(points, path):
    lines = [
        f"# Generated by {COMMAND}; do not edit.",
        "",
        "# Feed points of the flip-chip micro-bumps on the M9 straps under each pad",
        "[power]",
    ]
    for rail in ("VDD", "VSS"):
        lines.append(f"sources.{rail} = [")
        lines.extend(f'  ["{STRAP_LAYER}", {x:.3f}, {y:.3f}],' for x, y in points[rail])
        lines.append("]")
    path.write_text("\n".join(lines) + "\n")


def read(path):
    try:
        sources = tomllib.loads(path.read_text())["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the sources of {path}: {error}")
    points = {rail: [] for rail in RAILS}
    for rail, entries in sources.items():
        if rail not in RAILS:
            fail(f"{path} feeds an unknown net {rail}")
        for entry in entries:
            if len(entry) != 3 or entry[0] != STRAP_LAYER:
                fail(f"{path} holds a point that is not on {STRAP_LAYER}: {entry}")
            points[rail].append((float(entry[1]), float(entry[2])))
    return points


def main():
    parser = argparse.ArgumentParser(description="Write or check the bump feed points of dms_home.")
    parser.add_argument("--check", type=Path, help="check the points of an existing file and write nothing")
    parser.add_argument("--out", type=Path, default=OUTPUT, help="file to write")
    arguments = parser.parse_args()

    check_settings()
    strap_list = straps()
    print(f"power sources: {len(strap_list)} {STRAP_LAYER} straps across {DIE_SIDE} um")

    # check a file
    if arguments.check:
        points = read(arguments.check)
        check_points(points, strap_list, arguments.check)
        print(f"POWER SOURCES PASS: {sum(map(len, points.values()))} points of {arguments.check} on their straps")
        return

    # place the bumps and their points
    bump_list = bumps()
    for rail in ("VDD", "VSS"):
        print(f"power sources: {sum(1 for bump in bump_list if bump[0] == rail)} {rail} bumps inside the L")
    points = feed_points(strap_list)
    check_points(points, strap_list, "the generated points")
    write(points, arguments.out)
    print(f"POWER SOURCES PASS: wrote {sum(map(len, points.values()))} points to {arguments.out}")


if __name__ == "__main__":
    main()
