#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
MACROS_PER_ROW = 5
TAP_WIDTH = 0.46
TAP_SPACING = 28.0


def up(value, step):
    return math.ceil(round(value / step, 6)) * step


def down(value, step):
    return math.floor(round(value / step, 6)) * step


def macro_size(lef):
    found = re.search(rf"MACRO {MACRO}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text(), re.S)
    if not found:
        sys.exit(f"floorplan: no SIZE for {MACRO} in {lef}")
    return float(found.group(1)), float(found.group(2))


def synthesized_cell_area(stat, macro_area):
    text = stat.read_text()
    areas = re.findall(r"Chip area for (?:top )?module '\\?salida_vdsp':\s+([\d.]+)", text)
    counts = re.findall(rf"^\s*(\d+)\s+(?:\S+\s+)?{MACRO}\s*$", text, re.M)
    if not areas or not counts:
        sys.exit(f"floorplan: no top-level area or SRAM count in {stat}")
    return float(areas[-1]) - int(counts[-1]) * macro_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, type=pathlib.Path)
    parser.add_argument("--stat", type=pathlib.Path)
    parser.add_argument("--cell-area", type=float, help="standard-cell area in um2, in place of the synthesized one")
    parser.add_argument("--utilization", type=float, default=0.45)
    parser.add_argument("--aspect", type=float, default=1.5)
    parser.add_argument("--channel", type=float, default=20.0)
    parser.add_argument("--ring", type=float, default=10.0)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    macro_width, macro_height = macro_size(args.lef)
    macro_area = 2 * MACROS_PER_ROW * macro_width * macro_height
    if args.cell_area:
        cells, source = args.cell_area, "given"
    elif args.stat:
        cells, source = synthesized_cell_area(args.stat, macro_width * macro_height), f"synthesized ({args.stat.name})"
    else:
        sys.exit("floorplan: give --stat or --cell-area")

    # Core origin on the site grid in x and on the row grid in y. A row is four met3 pitches
    # high, so every row's reserved track then lies 1.02 um above its lower rail.
    origin_x = up(args.ring, SITE_WIDTH)
    origin_y = up(args.ring, ROW_HEIGHT)

    # Outline that the macro rows need: the core is exactly as wide as one row.
    row_width = MACROS_PER_ROW * macro_width + (MACROS_PER_ROW - 1) * args.channel
    rows_core_width = up(row_width, SITE_WIDTH)
    rows_die_width = rows_core_width + 2 * origin_x
    rows_core_height = down(rows_die_width / args.aspect - 2 * origin_y, ROW_HEIGHT)

    # Outline at the target utilization: cells, macros and taps over the core. Taps take
    # TAP_WIDTH every TAP_SPACING along the rows outside the macros.
    tap_share = TAP_WIDTH / TAP_SPACING
    needed = (cells + macro_area * (1 - tap_share)) / (args.utilization - tap_share)
    # (w - 2x)(w / aspect - 2y) = needed, solved for the die width w
    a = 1 / args.aspect
    b = -(2 * origin_y + 2 * origin_x / args.aspect)
    c = 4 * origin_x * origin_y - needed
    util_die_width = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    util_core_width = up(util_die_width - 2 * origin_x, SITE_WIDTH)
    util_core_height = up(util_die_width / args.aspect - 2 * origin_y, ROW_HEIGHT)

    if util_core_width * util_core_height > rows_core_width * rows_core_height:
        core_width, core_height, chosen = util_core_width, util_core_height, "utilization"
    else:
        core_width, core_height, chosen = rows_core_width, rows_core_height, "macro rows"
    die_width = core_width + 2 * origin_x
    die_height = core_height + 2 * origin_y
    band = core_height - 2 * macro_height
    taps = (core_width * core_height - macro_area) * tap_share
    utilization = (cells + macro_area + taps) / (core_width * core_height)

    report = [
        f"standard cells {cells / 1e6:.4f} mm2 ({source}), macros {macro_area / 1e6:.4f} mm2",
        f"macro-row outline: core {rows_core_width:.2f} x {rows_core_height:.2f} um = {rows_core_width * rows_core_height / 1e6:.4f} mm2",
        f"{args.utilization:.0%} outline: core {util_core_width:.2f} x {util_core_height:.2f} um = {util_core_width * util_core_height / 1e6:.4f} mm2",
        f"chosen: {chosen}; die {die_width:.2f} x {die_height:.2f} um (aspect {die_width / die_height:.4f}),"
        f" core origin ({origin_x:.2f}, {origin_y:.2f}), {round(core_height / ROW_HEIGHT)} rows, band {band:.2f} um",
        f"estimated utilization {utilization:.1%} with {taps / 1e6:.4f} mm2 of taps",
    ]
    if core_width < row_width:
        sys.exit("floorplan: the core is narrower than a macro row")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"# {line}" for line in report]
    lines.append(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}")
    lines.append(f"export CORE_AREA = {origin_x:.2f} {origin_y:.2f} {origin_x + core_width:.2f} {origin_y + core_height:.2f}")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(f"floorplan: {line}" for line in report))


if __name__ == "__main__":
    main()
