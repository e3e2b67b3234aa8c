#!/usr/bin/env python3
# ===========================================================================
# report.py : hand-off reports from sessions, checks and sign-off
# ===========================================================================

import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

LEVELS = ["eq_part", "slough_eq"]
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]


class ReportError(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise ReportError(f"missing or empty: {path}")
    return path.read_text(errors="replace")


def need(pattern, text, what, flags=re.MULTILINE):
    match = re.search(pattern, text, flags)
    if not match:
        raise ReportError(f"no {what}")
    return match


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.file_digest(handle, "sha256").hexdigest()


def strip_warnings(text):
    return "\n".join(line for line in text.splitlines()
                     if "STA-1212" not in line and "ORD-2056" not in line
                     and not re.match(r"^\s+\w+_ASAP7_75t_\w+$", line)
                     and not re.match(r"^\s+fake\w+$", line)).strip("\n")


def table(rows, header):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


# ---------------------------------------------------------------------------
# Inputs of one run
# ---------------------------------------------------------------------------

class Context:
    def __init__(self, args):
        self.handoff = args.handoff
        self.root = Path(os.path.abspath(Path.cwd()))
        self.results = {"eq_part": args.part_results, "slough_eq": args.top_results}
        self.signoff_dir = {"eq_part": args.part_signoff, "slough_eq": args.top_signoff}
        self.part_views = args.part_views
        self.signoff = {}
        for level in LEVELS:
            path = self.signoff_dir[level] / "report.json"
            try:
                report = json.loads(read(path))
            except json.JSONDecodeError as error:
                raise ReportError(f"{path} is not JSON: {error}")
            for key in ("verdict", "checks", "figures", "inputs"):
                if key not in report:
                    raise ReportError(f"{path} has no '{key}'")
            self.signoff[level] = report
        self.key = {}

    def relative(self, path):
        path = Path(os.path.abspath(path))
        return str(path.relative_to(self.root)) if path.is_relative_to(self.root) else str(path)

    def check(self, level, name):
        checks = self.signoff[level]["checks"]
        if name not in checks:
            raise ReportError(f"sign-off report of {level} has no check '{name}'")
        return checks[name]


# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

def judged(ctx, level, suffix, handed):
    """The sign-off input ending in suffix under this level's results, and whether it equals the file handed over."""
    inputs = ctx.signoff[level]["inputs"]
    matches = {path: digest for path, digest in inputs.items()
               if path.endswith(suffix) and f"/results/asap7/{level}/" in path}
    if not matches:
        return "not among the sign-off inputs", False
    path, digest = sorted(matches.items())[0]
    return path, digest == sha256(handed)


def spef_against_signoff(ctx, level):
    """Compare the handed-over SPEF with sign-off's own extraction, which
    writes '|' as its divider and so leaves the slashes in names bare."""
    theirs = ctx.signoff_dir[level] / "parasitics" / "SS.spef"
    if not theirs.is_file():
        return f"not compared, no {ctx.relative(theirs)}"
    mine = ctx.handoff / "spef" / f"{level}_SS.spef"
    with open(mine, errors="replace") as ours, open(theirs, errors="replace") as other:
        for number, (left, right) in enumerate(zip(ours, other), start=1):
            if left.startswith(("*DATE", "*DIVIDER")) and right[:6] == left[:6]:
                continue
            if left.replace("\\/", "/") != right:
                return f"DIFFER from sign-off's extraction {ctx.relative(theirs)} at line {number}"
        if ours.readline() or other.readline():
            return f"DIFFER in length from sign-off's extraction {ctx.relative(theirs)}"
    return f"the same values as sign-off's extraction {ctx.relative(theirs)}"


def signoff_report(ctx):
    lines = ["The sign-off command's verdict on each level, from its report.json, and how its inputs",
             "compare with the files handed over.", ""]
    for level in LEVELS:
        report = ctx.signoff[level]
        by_status = {}
        for name, check in report["checks"].items():
            by_status.setdefault(check.get("status", "unknown"), []).append(name)
        gds_path, gds_same = judged(ctx, level, "6_final.gds", ctx.handoff / "gds" / f"{level}.gds")
        verdict = report["verdict"]
        ctx.key[f"signoff_{level}"] = (f"{verdict}, " + ("on this GDS" if gds_same else "on another GDS"))
        lines.append(f"== {level}")
        lines.append(f"{'verdict':<34}{verdict} (signoff {report.get('version', '?')}, "
                     f"{ctx.relative(ctx.signoff_dir[level] / 'report.json')})")
        for status in ("pass", "fail", "open", "error", "n/a"):
            if status in by_status:
                lines.append(f"{status + ':':<34}{', '.join(by_status[status])}")
        lines.append(f"{'judged GDS':<34}{gds_path}: {'the GDS handed over' if gds_same else 'NOT the GDS handed over'}")
        for mode in MODES:
            key = f"constraints/{level}.{mode}.sdc"
            if key in report["inputs"]:
                same = report["inputs"][key] == sha256(ctx.handoff / "constraints" / f"{level}.{mode}.sdc")
                lines.append(f"{key:<34}{'the SDC handed over' if same else 'changed since the sign-off run'}")
            else:
                lines.append(f"{key:<34}not among the sign-off inputs")
        lines.append(f"{'parasitics':<34}{spef_against_signoff(ctx, level)}")
        if level == "slough_eq":
            for path, digest in sorted(report["inputs"].items()):
                name = Path(path).name
                if re.match(r"eq_part(_(SS|TT|FF)\.lib|\.lef)$", name):
                    handed = ctx.handoff / ("lef" if name.endswith(".lef") else "lib") / name
                    same = handed.is_file() and sha256(handed) == digest
                    lines.append(f"{'partition view':<34}{path}: "
                                 f"{'equals the one handed over' if same else 'DIFFERS from the one handed over'}")
        lines.append("")
        lines.append("Items that failed or are open:")
        found = False
        for name, check in report["checks"].items():
            for item in check.get("items", []):
                if item.get("status") not in ("pass", "n/a"):
                    found = True
                    text = item.get("text", "")
                    lines.append(f"  {item.get('status'):<6} {name}/{item.get('name')}: "
                                 f"{text[:240]}{'...' if len(text) > 240 else ''}")
        if not found:
            lines.append("  none")
        lines.append("")
        lines.append("Figures:")
        figures = report["figures"]
        for name in sorted(figures):
            value = figures[name]
            if isinstance(value, float):
                value = f"{value:.6g}"
            lines.append(f"  {name:<40} {value}")
        lines.append("")
    return lines


# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

FIGURES = ["setup_wns_ps", "setup_tns_ps", "setup_violators", "hold_wns_ps", "hold_tns_ps", "hold_violators"]


def timing_figures(ctx, level, corner, mode):
    path = ctx.handoff / "reports" / "timing" / f"{level}_{corner}_{mode}.rpt"
    text = read(path)
    values = {}
    for name in FIGURES:
        values[name] = float(need(rf"^{name}\s+(-?[\d.]+)\s*$", text, f"{name} in {path}").group(1))
    return values


def timing_report(ctx):
    lines = ["Worst slack in ps from one openroad session for each level, corner and mode, on the handed-over",
             "database and parasitics with the signed-off SDC. Sign-off's own setup and hold figures stand",
             "beside them. Paths are in timing/LEVEL_CORNER_MODE.rpt.", ""]
    rows = []
    differ = False
    worst = {level: {"setup": None, "hold": None} for level in LEVELS}
    for level in LEVELS:
        figures = ctx.signoff[level]["figures"]
        for mode in MODES:
            for corner in CORNERS:
                values = timing_figures(ctx, level, corner, mode)
                signed = []
                for side in ("setup", "hold"):
                    figure = figures.get(f"{side}_slack_{mode}_{corner}_ns")
                    value = figure.get("value") if isinstance(figure, dict) else figure
                    if isinstance(value, (int, float)):
                        flag = " *" if abs(value * 1000 - values[f"{side}_wns_ps"]) > 0.5 else ""
                        differ = differ or bool(flag)
                        signed.append(f"{value * 1000:.1f}{flag}")
                    else:
                        signed.append("-")
                    current = worst[level][side]
                    slack = values[f"{side}_wns_ps"]
                    if current is None or slack < current[0]:
                        worst[level][side] = (slack, corner, mode)
                rows.append([level, corner, mode,
                             f"{values['setup_wns_ps']:.1f}", f"{values['setup_tns_ps']:.1f}",
                             f"{values['setup_violators']:.0f}",
                             f"{values['hold_wns_ps']:.1f}", f"{values['hold_tns_ps']:.1f}",
                             f"{values['hold_violators']:.0f}", signed[0], signed[1]])
    lines += table(rows, ["level", "corner", "mode", "setup", "TNS", "ends", "hold", "TNS", "ends",
                          "sign-off setup", "sign-off hold"])
    if differ:
        lines += ["", "* More than 0.5 ps from this session's figure. Sign-off reads the kit's SEQ libraries with",
                  "the 'when' conditions of the clock gates' CLK to GCLK arcs removed, and these sessions read the",
                  "graded kit as the flow does. The two agree in func, where scan_en holds SE at 0, and can",
                  "differ in shift."]
    for level in LEVELS:
        for side in ("setup", "hold"):
            slack, corner, mode = worst[level][side]
            ctx.key[f"{side}_{level}"] = f"{slack:.1f} ps at {corner} in {mode}"
    lines += ["", "Insertion in ps from each clock pin of slough_eq to the mean arrival at its port registers",
              "in func, from the same sessions (mean_clock_arrival with the sign-off derates).", ""]
    rows = []
    for clock in ("clk_core", "clk_apb"):
        row = [clock]
        for corner in CORNERS:
            path = ctx.handoff / "reports" / "timing" / f"slough_eq_{corner}_func.rpt"
            row.append(need(rf"^{clock}_port_registers_ps\s+(-?[\d.]+)\s*$", read(path),
                            f"{clock} port-register insertion in {path}").group(1))
        rows.append(row)
    lines += table(rows, ["clock"] + CORNERS)
    return lines


# ---------------------------------------------------------------------------
# Power, IR drop, DRC and LVS from sign-off
# ---------------------------------------------------------------------------

def items_lines(check):
    lines = []
    for item in check.get("items", []):
        lines.append(f"  {item.get('status'):<6} {item.get('name')}: {item.get('text', '')}")
    for note in check.get("notes", []):
        lines.append(f"  note: {note}")
    return lines


def power_report(ctx):
    lines = []
    for level in LEVELS:
        check = ctx.signoff[level]["checks"].get("power")
        figures = (check or {}).get("figures", {})
        lines.append(f"== {level}")
        if check and "power_mw" in figures:
            lines.append(f"Source: sign-off's power check ({check.get('status')}), on the workload's activity.")
            for name in sorted(figures):
                value = figures[name].get("value") if isinstance(figures[name], dict) else figures[name]
                lines.append(f"  {name:<28} {value:.3f}" if isinstance(value, (int, float)) else f"  {name:<28} {value}")
            lines += items_lines(check)
            total = figures["power_mw"]
            total = total.get("value") if isinstance(total, dict) else total
            ctx.key[f"power_{level}"] = f"{total:.1f} mW on the workload (sign-off)"
        else:
            path = ctx.handoff / "logs" / f"power_{level}_vectorless.rpt"
            lines.append("Source: openroad report_power at TT in func with the tool's default activity, because "
                         "the sign-off report has no power figure. This is not the workload's power.")
            lines += ["  " + line for line in read(path).splitlines()]
            ctx.key[f"power_{level}"] = "no workload figure, see power.txt"
        lines.append("")
    return lines


def ir_report(ctx):
    lines = ["Static IR drop per rail from sign-off's ir check, at the workload's power.", ""]
    for level in LEVELS:
        check = ctx.check(level, "ir")
        drops = [item for item in check.get("items", []) if item.get("name", "").startswith("drop/")]
        if not drops:
            raise ReportError(f"sign-off ir check of {level} has no drop item")
        lines.append(f"== {level} ({check.get('status')})")
        lines += items_lines(check)
        for item in drops:
            rail = item["name"].split("/", 1)[1]
            log = ctx.signoff_dir[level] / "ir" / f"{rail}.log"
            block = re.search(r"^#+ IR report #+\n(.*?)^#+$", log.read_text(errors="replace"),
                              re.MULTILINE | re.DOTALL) if log.is_file() else None
            if block:
                lines.append(f"  {ctx.relative(log)}:")
                lines += ["    " + line for line in block.group(1).splitlines()]
        lines.append("")
        worst = max(float(need(r"(-?[\d.]+)\s*%", item["text"], f"drop in {item['text']}").group(1))
                    for item in drops)
        ctx.key[f"ir_{level}"] = f"{worst:.2f}% worst rail ({check.get('status')})"
    return lines


def drc_lvs_report(ctx):
    lines = ["DRC and LVS from sign-off's drc and lvs checks.", ""]
    for level in LEVELS:
        for name in ("drc", "lvs"):
            check = ctx.check(level, name)
            if not check.get("items"):
                raise ReportError(f"sign-off {name} check of {level} has no items")
            lines.append(f"== {level} {name} ({check.get('status')})")
            lines += items_lines(check)
            for figure, value in sorted(check.get("figures", {}).items()):
                value = value.get("value") if isinstance(value, dict) else value
                lines.append(f"  figure {figure} = {value}")
            lines.append("")
            ctx.key[f"{name}_{level}"] = check.get("status")
    return lines


# ---------------------------------------------------------------------------
# Own checks, run on the handed-over data
# ---------------------------------------------------------------------------

def check_log(ctx, name):
    text = read(ctx.handoff / "checks" / f"{name}.log")
    status = read(ctx.handoff / "checks" / f"{name}.status").strip()
    return strip_warnings(text), status


def clock_report(ctx):
    lines = ["Clock pin slew at every corner and mode and the trunk layers' share of the clock wire above",
             "the leaf level, from flow/common/clock_check.tcl on each handed-over database.", ""]
    rows = []
    for level in LEVELS:
        worst = (0.0, "")
        shares = set()
        for corner in CORNERS:
            for mode in MODES:
                name = f"clock_check_{level}_{corner}_{mode}"
                text, status = check_log(ctx, name)
                slew = need(r"^clock pins (\d+), worst ([\d.]+) ps at (\S*), limit ([\d.]+) ps", text,
                            f"clock slew line in {name}.log")
                over = need(r"^== result clock_slew (\d+)", text, f"clock slew result in {name}.log")
                share = need(r"^nets above the leaf level (\d+), on (\S+) ([\d.]+)%, target ([\d.]+)%", text,
                             f"trunk share line in {name}.log")
                rows.append([level, corner, mode, slew.group(1), slew.group(2), slew.group(4), over.group(1),
                             slew.group(3), f"{share.group(3)}% on {share.group(2)}", status])
                if float(slew.group(2)) > worst[0]:
                    worst = (float(slew.group(2)), f"{corner} {mode}")
                shares.add(f"{share.group(3)}% on {share.group(2)} (target {share.group(4)}%)")
        ctx.key[f"clock_slew_{level}"] = f"{worst[0]:.1f} ps worst, at {worst[1]}"
        ctx.key[f"trunk_{level}"] = ", ".join(sorted(shares))
    lines += table(rows, ["level", "corner", "mode", "pins", "worst ps", "limit", "over", "at", "trunk share",
                          "check"])
    for level in LEVELS:
        text, status = check_log(ctx, f"clock_check_{level}_SS_func")
        layers = need(r"^== check trunk_share\n(.*?)^nets above", text, f"layer table of {level}",
                      re.MULTILINE | re.DOTALL)
        lines += ["", f"Clock wire above the leaf level of {level}, by layer:"]
        lines += ["  " + line for line in layers.group(1).splitlines()]
    return lines


def hier_skew_report(ctx):
    flat, flat_status = check_log(ctx, "flat_timing_SS_func")
    verdict = need(r"^flat_timing SS func: (PASS|FAIL).*$", flat, "verdict in flat_timing_SS_func.log")
    text, status = check_log(ctx, "hier_skew")
    skew = need(r"^hier_skew: (PASS|FAIL).*$", text, "verdict in hier_skew.log")
    pairs = re.findall(r"^(top to partition|partition to top|partition to partition)\s+\d+\s+([+-][\d.]+)",
                       text, re.MULTILINE)
    if pairs:
        worst = max(pairs, key=lambda pair: abs(float(pair[1])))
        ctx.key["skew"] = f"{worst[1]} ps worst ({worst[0]}), {skew.group(0)}"
    else:
        ctx.key["skew"] = skew.group(0)
    lines = ["Clock insertion and skew through the hierarchy at SS in func, from scripts/hier_skew.tcl on the",
             "clock arrivals of a flat session (scripts/flat_timing.tcl) over the handed-over netlists and",
             "parasitics of both levels.", "",
             f"Flat session: {verdict.group(0)}", ""]
    return lines + text.splitlines()


def verdict_logs(ctx, prefix, title):
    lines = [title, ""]
    for level in LEVELS:
        text, status = check_log(ctx, f"{prefix}_{level}")
        verdict = need(rf"^{prefix} {level}: (PASS|FAIL).*$", text, f"verdict in {prefix}_{level}.log")
        lines += text.splitlines() + [""]
        ctx.key[f"{prefix}_{level}"] = verdict.group(0).split(": ", 1)[1]
    return lines


def floorplan_report(ctx):
    lines = verdict_logs(ctx, "floorplan_figures", "Utilization and channel widths from scripts/floorplan_figures.tcl.")
    text, status = check_log(ctx, "floorplan_figures_slough_eq")
    widths = [float(width) for width in re.findall(r"^u_part\d+ - u_part\d+\s+([\d.]+)", text, re.MULTILINE)]
    if widths:
        ctx.key["channels"] = f"{max(widths):.3f} um widest of {len(widths)}"
    return lines


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

def scan_chains(ctx, level):
    text = read(ctx.handoff / "logs" / f"scan_{level}.tsv")
    rows = [line.split("\t") for line in text.splitlines()[1:] if line.strip()]
    if not rows:
        raise ReportError(f"no scan chain of {level}")
    chains = {}
    for row in rows:
        if len(row) != 6:
            raise ReportError(f"malformed scan chain row of {level}: {row}")
        scan_in, scan_out, clocks, flops, inversions, blocks = row
        chains[scan_in] = {"out": scan_out, "clocks": clocks, "flops": int(flops),
                           "inversions": int(inversions), "blocks": [b for b in blocks.split(",") if b]}
    return chains


def scan_report(ctx):
    part = scan_chains(ctx, "eq_part")
    top = scan_chains(ctx, "slough_eq")
    for scan_in, chain in part.items():
        expected = scan_in.replace("scan_in", "scan_out")
        if chain["out"] != expected:
            raise ReportError(f"partition chain from {scan_in} ends at {chain['out']}, not {expected}")
    lines = ["Scan chains traced on the handed-over databases, from each scan input port through buffers and",
             "inverters to the next SI pin, partition scan input or scan output. Every flop inverts (SDFH has",
             "QN only). A top chain's length adds the partition chain of the same index in every partition",
             "that it passes.", ""]
    rows = []
    for scan_in, chain in part.items():
        rows.append(["eq_part", scan_in, chain["out"], chain["clocks"], chain["flops"], "-", chain["flops"],
                     "yes" if chain["inversions"] % 2 else "no"])
    for scan_in, chain in top.items():
        length = chain["flops"]
        inversions = chain["inversions"]
        for block in chain["blocks"]:
            instance, pin = block.split(":", 1)
            if pin not in part:
                raise ReportError(f"top chain {scan_in} passes {block}, which has no partition chain")
            length += part[pin]["flops"]
            inversions += part[pin]["inversions"]
        passed = f"{len(chain['blocks'])} partitions" if chain["blocks"] else "-"
        rows.append(["slough_eq", scan_in, chain["out"], chain["clocks"], chain["flops"], passed, length,
                     "yes" if inversions % 2 else "no"])
    lines += table(rows, ["level", "scan in", "scan out", "clock", "own flops", "passes", "length", "inverting"])
    lines.append("")
    for level in LEVELS:
        log = read(ctx.handoff / "logs" / f"export_{level}.log")
        lines.append(f"{level}: " + need(r"^== scan (.*)$", log, f"scan count in export_{level}.log").group(1))
    ctx.key["scan"] = f"{len(part)} partition chains, {len(top)} top chains"
    return lines


# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

def views_report(ctx):
    lines = ["Liberty views: one openroad session for each level and corner (scripts/handoff/views.tcl), with",
             "that corner's libraries and derates alone and no driving cell on any port. Clock insertion in",
             "ps: the clock tree path that write_timing_model gave, the latency that report_clock_latency",
             "measures with each hardened block's own tree and without derates, and the value written.", ""]
    rows = []
    for level in LEVELS:
        for corner in CORNERS:
            log = read(ctx.handoff / "logs" / f"views_{level}_{corner}.log")
            found = re.findall(r"^== insertion (\S+) (\S+) (\S+) model (\S+) measured (\S+) written (\S+)",
                               log, re.MULTILINE)
            if not found:
                raise ReportError(f"no clock insertion in views_{level}_{corner}.log")
            for port, kind, edge, model, measured, written in found:
                rows.append([level, corner, port, kind.replace("_clock_tree_path", ""), edge, model, measured,
                             written])
    lines += table(rows, ["level", "corner", "clock", "path", "edge", "model", "measured", "written"])
    lines.append("")
    for level in LEVELS:
        log = read(ctx.handoff / "logs" / f"views_{level}_SS.log")
        ports = need(r"^== ports (\d+)", log, f"port count in views_{level}_SS.log").group(1)
        constant = need(r"^== constant (.*)$", log, "constant ports").group(1).strip() or "none"
        unread = need(r"^== unread (.*)$", log, "unread ports").group(1).strip() or "none"
        lines.append(f"{level}: {ports} signal ports. Without arcs, as the mode holds them constant: {constant}. "
                     f"Without arcs, as nothing reads them: {unread}.")
    for level in LEVELS:
        text = read(ctx.handoff / "lib" / f"{level}_SS.lib")
        supplies = re.findall(r'^\s*pin\("(VDD|VSS)"\)', text, re.MULTILINE)
        if supplies:
            lines.append(f"{level}: the supply pins {', '.join(supplies)} stand in the Liberty as input pins without "
                         f"arcs, since write_timing_model writes no pg_pin groups.")
    lines.append("")

    lines.append("Abstracts (write_abstract_lef -bloat_occupied_layers on the routed database):")
    for level in LEVELS:
        log = read(ctx.handoff / "logs" / f"export_{level}.log")
        for match in re.finditer(r"^== lef (supply|obstruction|signal_pins) (.*)$", log, re.MULTILINE):
            text = match.group(2).replace("{", "").replace("}", "").replace("LAYER ", "")
            lines.append(f"  {level:<10} {match.group(1):<12} {text}")
        if "== lef supply" not in log:
            raise ReportError(f"no supply pins reported in export_{level}.log")
    lines.append("")

    lines.append(f"Partition views against those the top was built with ({ctx.relative(ctx.part_views)}):")
    for name in [f"eq_part_{corner}.lib" for corner in CORNERS] + ["eq_part.lef"]:
        handed = ctx.handoff / ("lef" if name.endswith(".lef") else "lib") / name
        other = ctx.part_views / name
        if not other.is_file():
            state = "no such file there"
        elif sha256(handed) == sha256(other):
            state = "identical"
        else:
            state = "DIFFERS"
        lines.append(f"  {name:<16} {state}")
        ctx.key.setdefault("part_views", set()).add(state)
    return lines


# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

CONTENTS = [
    ("gds/", "GDS of eq_part, and of slough_eq with the eight partitions merged"),
    ("netlist/LEVEL.v", "final netlist, fill, decap and tap cells left out; the top names eq_part as a module"),
    ("netlist/LEVEL.pg.v", "netlist with VDD and VSS on every instance, every cell kept, for the chip's LVS"),
    ("lef/", "abstracts with pins, supply pins and obstructions"),
    ("lib/LEVEL_CORNER.lib", "timing views at SS, TT and FF, func mode"),
    ("spef/LEVEL_CORNER.spef", "parasitics at SS, TT and FF"),
    ("constraints/LEVEL.MODE.sdc", "the SDC of each mode as signed off, with constraints/common/grade.sdc"),
    ("constraints/resolved/", "the same SDC written back by each timing session, port budgets resolved"),
    ("scripts/grade.py", "the grade script, which applies the grade's transition limits to a kit's Liberty"),
    ("reports/", "the reports listed above"),
    ("checks/", "logs of the project's own checks, run on the handed-over data"),
    ("logs/", "logs of every session of the hand-off"),
]


def summary_report(ctx):
    key = ctx.key
    lines = ["slough-eq hand-off", ""]
    lines.append("Databases handed over:")
    for level in LEVELS:
        lines.append(f"  {level:<10} {ctx.relative(ctx.results[level])}")
    lines.append("")
    rows = []
    for level in LEVELS:
        rows.append([level, "sign-off verdict", key[f"signoff_{level}"]])
        rows.append([level, "worst setup slack", key[f"setup_{level}"]])
        rows.append([level, "worst hold slack", key[f"hold_{level}"]])
        rows.append([level, "power", key[f"power_{level}"]])
        rows.append([level, "static IR drop", key[f"ir_{level}"]])
        rows.append([level, "DRC, LVS (sign-off)", f"{key[f'drc_{level}']}, {key[f'lvs_{level}']}"])
        rows.append([level, "clock pin slew", key[f"clock_slew_{level}"]])
        rows.append([level, "clock trunk layers", key[f"trunk_{level}"]])
        rows.append([level, "SLVT share", key[f"slvt_share_{level}"]])
        rows.append([level, "floorplan figures", key[f"floorplan_figures_{level}"]])
    rows.append(["both", "skew through the hierarchy", key["skew"]])
    rows.append(["both", "channels between partitions", key.get("channels", "-")])
    rows.append(["both", "scan chains", key["scan"]])
    rows.append(["both", "partition views against the top's", ", ".join(sorted(key["part_views"]))])
    lines.append("Results, with the report that gives each:")
    lines += table(rows, ["level", "figure", "result"])
    lines.append("")
    lines.append("Reports: signoff.txt, timing.txt (and timing/), power.txt, ir.txt, drc_lvs.txt, clock.txt,")
    lines.append("hier_skew.txt, slvt.txt, floorplan.txt, cells_LEVEL.txt, scan_chains.txt, views.txt, gds.txt.")
    lines.append("")
    lines.append("Contents of the hand-off (MANIFEST.tsv lists every file with its hash and source):")
    lines += table([[path, text] for path, text in CONTENTS], ["path", "contents"])
    return lines


# ---------------------------------------------------------------------------
# Entry
# ---------------------------------------------------------------------------

def write(ctx, name, lines):
    path = ctx.handoff / "reports" / name
    path.parent.mkdir(parents=True, exist_ok=True)
    text = "\n".join(lines).rstrip() + "\n"
    if not text.strip():
        raise ReportError(f"{name} came out empty")
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="hand-off reports")
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--part-results", type=Path, required=True)
    parser.add_argument("--top-results", type=Path, required=True)
    parser.add_argument("--part-signoff", type=Path, required=True)
    parser.add_argument("--top-signoff", type=Path, required=True)
    parser.add_argument("--part-views", type=Path, required=True)
    args = parser.parse_args()
    try:
        ctx = Context(args)
        reports = [
            ("signoff.txt", signoff_report),
            ("timing.txt", timing_report),
            ("power.txt", power_report),
            ("ir.txt", ir_report),
            ("drc_lvs.txt", drc_lvs_report),
            ("clock.txt", clock_report),
            ("hier_skew.txt", hier_skew_report),
            ("slvt.txt", lambda ctx: verdict_logs(ctx, "slvt_share", "SLVT share of each level's standard cells "
                                                  "from scripts/slvt_share.tcl.")),
            ("floorplan.txt", floorplan_report),
            ("scan_chains.txt", scan_report),
            ("views.txt", views_report),
        ]
        for name, build in reports:
            write(ctx, name, build(ctx))
        write(ctx, "summary.txt", summary_report(ctx))
    except (ReportError, OSError, KeyError) as error:
        print(f"report: FAIL, {error}", file=sys.stderr)
        return 1
    print((args.handoff / "reports" / "summary.txt").read_text())
    return 0


if __name__ == "__main__":
    sys.exit(main())
