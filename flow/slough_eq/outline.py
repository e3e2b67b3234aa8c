#!/usr/bin/env python3
# ===========================================================================
# outline.py : top outline from partition size and own area
# ===========================================================================

import argparse
import math
import re
import sys
from pathlib import Path

# ---------------------------------------------------------------------------
# Plan figures
# ---------------------------------------------------------------------------

ASPECT = 7.0              # die width over height
PARTS = 8
CHANNEL_MIN = 6.0         # um between partitions
CHANNEL_MAX = 10.0
SOUTH_STRIP = 2.16        # 8 rows, output registers
NORTH_STRIP_MIN = 4.32    # 16 rows, input registers, tag fan-out, clock trunk
EAST_MARGIN_MIN = 3.0     # scan_out buffers and the tie cells of u_part7
COLUMN_UTIL = 0.54        # starting utilization, as in the partitions

ROW = 0.27                # asap7sc7p5t row height
CORE_MARGIN = 2 * ROW     # also ten sites
SITE = 0.054
PIN_GRID = 0.048          # M4 and M5 pitch: partition pins land on top tracks

COLUMN_MODULES = ["u_regs", "u_cfg_sync", "u_depth", "u_update",
                  "u_core_rst_sync", "u_apb_rst_sync"]

# A scan flop (SDFHx1) is one site wider than the flop it replaces.
SCAN_GROWTH_UM2 = 1.35 * ROW - 1.08 * ROW

# The 300 ps hold uncertainty of clk_apb takes about eleven HB4xp67 on
# every short clk_apb path after the tree. The first tree of the top added
# 10,083 of them, 1,029 um2, all in the column, where global routing then
# overflowed; most were on the configuration flops' own feedback paths. The
# register file now loads its fields through clock gates, so the short paths
# start at about 50 APB ports and a few control flops that the fields share,
# and at the 32 read-data paths. The figure below budgets those with room
# (an estimate, not yet measured).
APB_HOLD_UM2 = 250.0


def fail(message):
    print(f"outline.py: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def ceil_to(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def floor_to(value, grid):
    return math.floor(round(value / grid, 6)) * grid


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def partition_size(lef_path):
    text = lef_path.read_text()
    match = re.search(r"MACRO\s+eq_part\b.*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        fail(f"no SIZE of MACRO eq_part in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def module_areas(stat_path):
    """Own area of the top, area of each instance below it with its
    submodules, and the flop count of the whole top."""
    text = stat_path.read_text()
    local = re.findall(r"Chip area for module '\\\S+?\$slough_eq\.(\S+)': ([\d.]+)", text)
    top = re.search(r"=== slough_eq ===(.*?)Chip area for module", text, re.S)
    hierarchy = text.split("=== design hierarchy ===", 1)[-1]
    flops = re.findall(r"^\s+(\d+)\s+[\d.Ee+-]+\s+DFFHQNx\d_ASAP7_75t_\w+\s*$", hierarchy, re.M)
    if not local or not top or not flops:
        fail(f"cannot read module areas and flops from {stat_path}")
    areas = {}
    for path, area in local:
        instance = path.split(".", 1)[0]
        areas[instance] = areas.get(instance, 0.0) + float(area)

    # The partitions count in the top module's own cells, at their Liberty
    # area, and are left out.
    top_cells = re.findall(r"^\s+\d+\s+([\d.]+)\s+(\w+)\s*$", top.group(1), re.M)
    own = sum(float(area) for area, cell in top_cells if cell != "eq_part") + sum(areas.values())
    return own, areas, sum(int(count) for count in flops)


# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--stat", type=Path, required=True)
    parser.add_argument("--mk", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    part_width, part_height = partition_size(args.lef)
    top_area, areas, flops = module_areas(args.stat)
    missing = [name for name in COLUMN_MODULES if name not in areas]
    if missing:
        fail(f"modules missing from the synthesis report: {', '.join(missing)}")

    # The column holds nearly every flop, so it takes the whole scan growth,
    # and the clk_apb hold cells.
    column_cells = sum(areas[name] for name in COLUMN_MODULES) + flops * SCAN_GROWTH_UM2 + APB_HOLD_UM2

    # Partition origins stay on the pin grid, so the channel is the smallest
    # width of at least 6 um that keeps the pitch on that grid.
    pitch = ceil_to(part_width + CHANNEL_MIN, PIN_GRID)
    channel = pitch - part_width
    if channel > CHANNEL_MAX:
        fail(f"channel of {channel:.3f} um exceeds {CHANNEL_MAX} um")
    row_width = PARTS * part_width + (PARTS - 1) * channel

    # The height grows from the minimum north strip, one row at a time,
    # until 7 x height leaves a column wide enough for its cells.
    north = NORTH_STRIP_MIN
    while True:
        height = SOUTH_STRIP + part_height + north
        width = ASPECT * height
        column = floor_to(width - row_width - EAST_MARGIN_MIN, PIN_GRID)
        if column * height * COLUMN_UTIL >= column_cells:
            break
        north += ROW
    east = width - column - row_width

    for value, grid, name in ((height, ROW, "height"), (width, SITE, "width"),
                              (SOUTH_STRIP, PIN_GRID, "partition y")):
        if abs(value / grid - round(value / grid)) > 1e-6:
            fail(f"{name} {value:.4f} um is off its {grid} um grid")

    strip_area = (north + SOUTH_STRIP) * (row_width + east)
    channel_area = (PARTS - 1) * channel * part_height
    other_cells = top_area - sum(areas[name] for name in COLUMN_MODULES)

    # -----------------------------------------------------------------------
    # Results
    # -----------------------------------------------------------------------

    # The core keeps two rows from the die edge all round, so that the rails
    # and their vias stay inside the die and only the M9 straps become
    # supply pins.
    args.mk.write_text(
        "# outline.py output, from {} and {}\n".format(args.lef.name, args.stat.name)
        + f"export DIE_AREA        = 0 0 {width:.3f} {height:.3f}\n"
        + f"export CORE_AREA       = {CORE_MARGIN:.3f} {CORE_MARGIN:.3f} "
        + f"{width - CORE_MARGIN:.3f} {height - CORE_MARGIN:.3f}\n"
        + f"export EQ_PART_X0      = {column:.3f}\n"
        + f"export EQ_PART_Y       = {SOUTH_STRIP:.3f}\n"
        + f"export EQ_PART_PITCH   = {pitch:.3f}\n"
        + f"export EQ_CHANNEL      = {channel:.3f}\n"
        + f"export EQ_NORTH_STRIP  = {north:.3f}\n")

    lines = [
        ("partition (LEF)", f"{part_width:.3f} x {part_height:.3f} um"),
        ("channel", f"{channel:.3f} um (pitch {pitch:.3f} um)"),
        ("row of partitions", f"{row_width:.3f} um"),
        ("south strip", f"{SOUTH_STRIP:.3f} um"),
        ("north strip", f"{north:.3f} um"),
        ("die", f"{width:.3f} x {height:.3f} um ({width / height:.3f} : 1)"),
        ("west column", f"{column:.3f} um"),
        ("east margin", f"{east:.3f} um"),
        ("column cells (synthesis, scan, hold)", f"{column_cells:.1f} um2"),
        ("column utilization", f"{column_cells / (column * height):.3f}"),
        ("other own cells (synthesis)", f"{other_cells:.1f} um2"),
        ("strip and channel area", f"{strip_area + channel_area:.1f} um2"),
        ("flops swapped for scan", f"{flops}"),
    ]
    width_label = max(len(label) for label, _ in lines)
    args.report.write_text("".join(f"{label:<{width_label}}  {value}\n" for label, value in lines))
    sys.stdout.write(args.report.read_text())


if __name__ == "__main__":
    main()
