#!/usr/bin/env python3
# Bump feed points on the M9 straps

import argparse
import csv
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUTPUT = ROOT / "signoff" / "dms_home.power.toml"
COMMAND = "python3 scripts/power_sources.py"

# die and notch, as the floorplan stage makes them
DIE_SIDE = 274.32
NOTCH_CORNER = 141.48
STRAP_BOTTOM = 0.261
STRAP_TOP = DIE_SIDE - STRAP_BOTTOM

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

    # mesh straps, full height when they lie wholly left of the notch
    step = STRAP_PITCH / (2 * MESH_STRAPS)
    found = []
    for centre, rail, top in grid:
        found.append((rail, centre - STRAP_WIDTH / 2, centre + STRAP_WIDTH / 2, STRAP_BOTTOM, top))
        for k in range(1, MESH_STRAPS):
            added = centre + 2 * k * step
            if added + STRAP_WIDTH / 2 > DIE_SIDE:
                continue
            top = STRAP_TOP if added + STRAP_WIDTH / 2 <= NOTCH_CORNER else NOTCH_STRAP_END
            found.append((rail, added - STRAP_WIDTH / 2, added + STRAP_WIDTH / 2, STRAP_BOTTOM, top))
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


# drop map: pixels per um, and the drop in mV at the top of the colour scale
MAP_SCALE = 2
MAP_FULL_MV = 35.0
MAP_MARGIN = 16
MAP_BAR = 20
RAMP = ((0, 0, 150), (0, 150, 255), (0, 190, 0), (255, 220, 0), (210, 0, 0))


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    low = min(int(fraction), len(RAMP) - 2)
    part = fraction - low
    return tuple(round(a + (b - a) * part) for a, b in zip(RAMP[low], RAMP[low + 1]))


def read_drops(folder, rail):
    """Worst drop in mV on each square micron, from sign-off's voltage file and log of a rail."""
    log = folder / f"{rail}.log"
    try:
        found = re.search(r"Supply voltage\s*:\s*(\S+) V", log.read_text())
    except OSError as error:
        fail(f"cannot read {log}: {error}")
    if not found:
        fail(f"{log} states no supply voltage")
    supply = float(found.group(1))
    drops = {}
    path = folder / f"{rail}.voltage.csv"
    try:
        with path.open() as stream:
            for row in csv.DictReader(stream):
                volts = float(row["Voltage"])
                drop = (supply - volts if rail == "VDD" else volts) * 1000.0
                square = (int(float(row["X location"])), int(float(row["Y location"])))
                drops[square] = max(drop, drops.get(square, 0.0))
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not drops:
        fail(f"{path} holds no pin voltages")
    return drops


def draw_map(folder, png):
    """Draw each rail's drop side by side, with the rail's bump pads, and a colour bar below."""
    side = int(DIE_SIDE) + 1
    panel = side * MAP_SCALE
    width = 3 * MAP_MARGIN + 2 * panel
    height = 3 * MAP_MARGIN + panel + MAP_BAR
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def put(x, y, rgb):
        if 0 <= x < width and 0 <= y < height:
            pixels[y][x] = rgb

    for index, rail in enumerate(("VDD", "VSS")):
        drops = read_drops(folder, rail)
        left = MAP_MARGIN + index * (panel + MAP_MARGIN)
        top = MAP_MARGIN
        worst = max(drops, key=drops.get)
        print(f"power sources: {rail} map, worst {drops[worst]:.1f} mV at {worst[0]}, {worst[1]} um")
        for ux in range(side):
            for uy in range(side):
                in_notch = ux >= NOTCH_CORNER and uy >= NOTCH_CORNER
                rgb = (90, 90, 90) if in_notch else (205, 205, 205)
                if (ux, uy) in drops:
                    rgb = colour(drops[(ux, uy)] / MAP_FULL_MV)
                for dx in range(MAP_SCALE):
                    for dy in range(MAP_SCALE):
                        put(left + ux * MAP_SCALE + dx, top + (side - 1 - uy) * MAP_SCALE + dy, rgb)

        # outline the rail's bump pads and cross the worst point
        half = PAD_SIZE / 2
        for name, bx, by in bumps():
            if name != rail:
                continue
            x0, x1 = round((bx - half) * MAP_SCALE), round((bx + half) * MAP_SCALE)
            y0, y1 = round((side - by - half) * MAP_SCALE), round((side - by + half) * MAP_SCALE)
            for x in range(x0, x1 + 1):
                put(left + x, top + y0, (0, 0, 0))
                put(left + x, top + y1, (0, 0, 0))
            for y in range(y0, y1 + 1):
                put(left + x0, top + y, (0, 0, 0))
                put(left + x1, top + y, (0, 0, 0))
        cx = left + worst[0] * MAP_SCALE
        cy = top + (side - 1 - worst[1]) * MAP_SCALE
        for d in range(-8, 9):
            put(cx + d, cy, (0, 0, 0))
            put(cx, cy + d, (0, 0, 0))

    # colour bar from 0 to MAP_FULL_MV, with a tick every 5 mV
    bar_top = 2 * MAP_MARGIN + panel
    bar_width = width - 2 * MAP_MARGIN
    for x in range(bar_width):
        rgb = colour(x / (bar_width - 1))
        for y in range(MAP_BAR):
            put(MAP_MARGIN + x, bar_top + y, rgb)
    ticks = int(MAP_FULL_MV // 5)
    for tick in range(ticks + 1):
        x = MAP_MARGIN + round(tick * 5 / MAP_FULL_MV * (bar_width - 1))
        for y in range(bar_top - 6, bar_top + MAP_BAR + 6):
            put(x, y, (0, 0, 0))

    # write the PNG
    raw = b"".join(b"\x00" + bytes(channel for rgb in row for channel in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    comment = f"Comment\0Generated by {COMMAND} --map from sign-off's ir output".encode()
    png.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", comment)
                    + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    print(f"POWER SOURCES PASS: wrote the drop map of {folder} to {png}, {png.stat().st_size} bytes")


def main():
    parser = argparse.ArgumentParser(description="Write or check the bump feed points of dms_home, or draw a drop map.")
    parser.add_argument("--check", type=Path, help="check the points of an existing file and write nothing")
    parser.add_argument("--out", type=Path, default=OUTPUT, help="file to write")
    parser.add_argument("--map", type=Path, help="draw the drop map from this sign-off ir folder and write nothing else")
    parser.add_argument("--png", type=Path, default=ROOT / "runs" / "ir_map.png", help="picture for --map")
    arguments = parser.parse_args()

    # draw the drop map of a sign-off run
    if arguments.map:
        draw_map(arguments.map, arguments.png)
        return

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
