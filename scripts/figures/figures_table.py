#!/usr/bin/env python3
# ============================================================================
# figures_table.py : figure checks and their results table
# ============================================================================

import argparse
import json
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--layout", help="FIGURE lines of layout_figures.tcl")
parser.add_argument("--power-full", help="FIGURE lines of the full-load window")
parser.add_argument("--power-idle", help="FIGURE lines of the parked window")
parser.add_argument("--top-report", help="sign-off report.json of the top")
parser.add_argument("--slice-report", help="sign-off report.json of the slice")
parser.add_argument("--top-instances", help="sign-off power/instances.tsv of the top")
parser.add_argument("--slice-instances", help="sign-off power/instances.tsv of the slice")
parser.add_argument("--only", default="utilization,die,slvt,idle_power,ir")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# ============================================================================
# Limits
# ============================================================================

SLVT_LIMIT_PCT       = 35.0
IDLE_LIMIT_PCT       = 15.0
DIE_ASPECT           = 2.0
DIE_ASPECT_TOLERANCE = 0.01

# Macro powers of the specification, which are estimates
limits = {}
for level in ("top", "slice"):
    with open(f"signoff/thp_{level}.limits.toml", "rb") as source:
        limits[level] = tomllib.load(source)
macro_mw = {}
for level in limits.values():
    macro_mw.update(level.get("power", {}).get("macro_mw", {}))

rows = []


def row(figure, value, limit, verdict, note=""):
    rows.append((figure, value, limit, verdict, note))


class Missing(Exception):
    pass


def read_figures(path, what):
    if not path:
        raise Missing(f"no {what} given")
    try:
        text = open(path).read()
    except OSError as error:
        raise Missing(f"{what}: {error}")
    figures = {}
    for line in text.splitlines():
        if line.startswith("FAIL "):
            raise Missing(f"{what}: {line[5:]}")
        match = re.fullmatch(r"FIGURE (\S+) (\S+)", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
        elif line.strip():
            raise Missing(f"{what}: unread line '{line.strip()}'")
    if not figures:
        raise Missing(f"{what}: no figure in {path}")
    return figures


def need(figures, name, what):
    if name not in figures:
        raise Missing(f"{what}: no figure {name}")
    return figures[name]


def read_report(path, what):
    if not path:
        raise Missing(f"no {what} given")
    try:
        with open(path) as source:
            return json.load(source)
    except (OSError, ValueError) as error:
        raise Missing(f"{what}: {error}")


checks = arguments.only.split(",")

# ============================================================================
# Slice utilization and top die
# ============================================================================

if "utilization" in checks:
    try:
        layout = read_figures(arguments.layout, "layout figures")
        cells = need(layout, "slice_utilization_pct", "layout figures")
        with_macros = need(layout, "slice_utilization_with_macros_pct", "layout figures")
        row("slice utilization", f"{cells:.1f}% cells, {with_macros:.1f}% with macros",
            "reported (54% at the floorplan)", "PASS",
            "logic cells over the core; fill, decap and taps left out")
    except Missing as error:
        row("slice utilization", "--", "reported", "FAIL", str(error))

if "die" in checks:
    try:
        layout = read_figures(arguments.layout, "layout figures")
        area = need(layout, "top_die_area_um2", "layout figures")
        width = need(layout, "top_die_width_um", "layout figures")
        height = need(layout, "top_die_height_um", "layout figures")
        aspect = width / height
        verdict = "PASS" if abs(aspect - DIE_ASPECT) <= DIE_ASPECT * DIE_ASPECT_TOLERANCE else "FAIL"
        row("top die area", f"{area:,.0f} um2 ({width:.2f} x {height:.2f} um, {aspect:.3f}:1)",
            "2:1 within 1%", verdict)
    except Missing as error:
        row("top die area", "--", "2:1 within 1%", "FAIL", str(error))

# ============================================================================
# SLVT share
# ============================================================================

if "slvt" in checks:
    try:
        layout = read_figures(arguments.layout, "layout figures")
        share = need(layout, "lane_slvt_pct", "layout figures")
        cells = need(layout, "lane_cells", "layout figures")
        slvt = need(layout, "lane_slvt_cells", "layout figures")
        with_physical = need(layout, "lane_slvt_with_physical_pct", "layout figures")
        verdict = "PASS" if share <= SLVT_LIMIT_PCT else "FAIL"
        row("SLVT share", f"{share:.2f}% ({slvt:,.0f} of {cells:,.0f})", f"at most {SLVT_LIMIT_PCT:.0f}%",
            verdict, f"top and four slices, placed logic cells; {with_physical:.2f}% with fill, decap, taps")
    except Missing as error:
        row("SLVT share", "--", f"at most {SLVT_LIMIT_PCT:.0f}%", "FAIL", str(error))

# ============================================================================
# Idle standard-cell power
# ============================================================================

if "idle_power" in checks:
    try:
        full = read_figures(arguments.power_full, "full-load power")
        idle = read_figures(arguments.power_idle, "parked power")
        full_mw = need(full, "full_cell_power_mw", "full-load power")
        idle_mw = need(idle, "idle_cell_power_mw", "parked power")
        if full_mw <= 0.0:
            raise Missing(f"full-load cell power is {full_mw} mW")
        share = 100.0 * idle_mw / full_mw
        verdict = "PASS" if share <= IDLE_LIMIT_PCT else "FAIL"
        row("idle cell power", f"{share:.2f}% ({idle_mw:.3f} of {full_mw:.3f} mW)",
            f"at most {IDLE_LIMIT_PCT:.0f}%", verdict, "standard cells of top and slices, macros excluded")
    except Missing as error:
        row("idle cell power", "--", f"at most {IDLE_LIMIT_PCT:.0f}%", "FAIL", str(error))

# ============================================================================
# Static IR drop
# ============================================================================


def sram_power(path, what):
    """SRAM power of one level in mW: each macro's Liberty power from
    sign-off's instance table plus the specification's estimate, and the
    number of slices that the level holds."""
    if not path:
        raise Missing(f"no {what} given")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Missing(f"{what}: {error}")
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"] or "total_w" not in lines[0].split("\t"):
        raise Missing(f"{what}: {path} is not an instance power table")
    total = lines[0].split("\t").index("total_w")
    power_mw = 0.0
    slices = 0
    for line in lines[1:]:
        fields = line.split("\t")
        if fields[1].startswith("fake"):
            if fields[1] not in macro_mw:
                raise Missing(f"{what}: no estimate for {fields[1]} in the limits")
            power_mw += 1000.0 * float(fields[total]) + macro_mw[fields[1]]
        elif fields[1] == "thp_slice":
            slices += 1
    return power_mw, slices


def figure_value(figures, name):
    value = figures.get(name)
    if isinstance(value, dict):
        value = value.get("value")
    return None if value is None else float(value)


def ir_rails(report, what):
    """Drop of each rail from the ir check's items drop/RAIL, whose text
    reads like '2.589 % (at most 0.4), 18.1 mV at INSTANCE (X, Y)'."""
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise Missing(f"{what}: no ir check in report.json")
    rails = {}
    for item in check.get("items", []):
        if not str(item.get("name", "")).startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        text = item.get("text", "")
        match = re.match(r"\s*(-?[0-9.]+)\s*%.*?(-?[0-9.]+)\s*mV", text)
        if not match:
            raise Missing(f"{what}: no drop in % and mV for rail {rail} ('{text}')")
        rails[rail] = (float(match.group(1)), float(match.group(2)), item.get("status"))
    if not rails:
        raise Missing(f"{what}: the ir check has no rail")
    return check.get("status"), rails


def figure_of(report, name, what):
    value = figure_value(report.get("figures", {}), name)
    if value is None:
        raise Missing(f"{what}: no figure {name} in report.json")
    return value


# Every SRAM's power is an estimate: the kit's fake views give part of it
# and the specification's figures the rest. The static drop is linear in the
# currents, so to first order the SRAMs' share of a level's power is the
# share of its drop that rests on estimates.
if "ir" in checks:
    sram_mw = {}
    for level in ("slice", "top"):
        what = f"{level} sign-off"
        limit = limits[level]["limits"]["ir_drop_pct"]
        try:
            report = read_report(getattr(arguments, f"{level}_report"), what)
            status, rails = ir_rails(report, what)
            power_mw = figure_of(report, "power_mw", what)
            own_mw, slices = sram_power(getattr(arguments, f"{level}_instances"), f"{level} instance power")
            if level == "top":
                if slices != 4 or "slice" not in sram_mw:
                    raise Missing(f"top: {slices} slices in its instance table, and the slice's SRAM power is needed")
                own_mw += slices * sram_mw["slice"]
            sram_mw[level] = own_mw
            share = 100.0 * own_mw / power_mw
            for rail, (percent, millivolts, rail_status) in sorted(rails.items()):
                verdict = "PASS" if str(rail_status).lower() == "pass" else "FAIL"
                row(f"static IR {level} {rail}", f"{percent:.3f}% ({millivolts:.2f} mV)", f"{limit}%",
                    verdict, f"sign-off ir {rail_status}; estimate: {share:.0f}% of the drop rests on "
                    f"SRAM power ({own_mw:.1f} of {power_mw:.1f} mW)")
        except Missing as error:
            row(f"static IR {level}", "--", f"{limit}%", "FAIL", str(error))

# Lane drop at 1.25 times full-load power
# The drop is linear in the currents, and a slice sits under the top's grid,
# so each rail's drop for the lane is the two levels' drops added, scaled
# to 1.25 times the workload's full-load power.
LANE_SCALE = 1.25
LANE_LIMIT = 3.0
if "ir" in checks:
    try:
        lane = {}
        for level in ("slice", "top"):
            what = f"{level} sign-off"
            status, rails = ir_rails(read_report(getattr(arguments, f"{level}_report"), what), what)
            for rail, (percent, millivolts, rail_status) in rails.items():
                lane.setdefault(rail, {})[level] = percent
        for rail, levels in sorted(lane.items()):
            if set(levels) != {"slice", "top"}:
                raise Missing(f"rail {rail} has a drop at only {', '.join(sorted(levels))}")
            percent = LANE_SCALE * (levels["slice"] + levels["top"])
            row(f"static IR lane {rail}", f"{percent:.3f}% at {LANE_SCALE} x full load", f"{LANE_LIMIT}%",
                "PASS" if percent <= LANE_LIMIT else "FAIL",
                f"{LANE_SCALE} x ({levels['top']:.3f}% top + {levels['slice']:.3f}% slice); estimate, SRAM power as above")
    except Missing as error:
        row("static IR lane", "--", f"{LANE_LIMIT}%", "FAIL", str(error))

# ============================================================================
# Table
# ============================================================================

widths = [max(len(str(entry[column])) for entry in rows + [("Figure", "Value", "Limit", "Result", "Note")])
          for column in range(5)]
lines = []
for entry in [("Figure", "Value", "Limit", "Result", "Note")] + rows:
    lines.append("  ".join(str(entry[column]).ljust(widths[column]) for column in range(5)).rstrip())
    if entry[0] == "Figure":
        lines.append("  ".join("-" * width for width in widths))
with open(arguments.out, "w") as output:
    output.write("\n".join(lines) + "\n")
print("\n".join(lines))
failed = [entry for entry in rows if entry[3] != "PASS"]
for entry in rows:
    print(f"{entry[3]} {entry[0]}")
sys.exit(1 if failed else 0)
