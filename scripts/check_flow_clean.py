#!/usr/bin/env python3
# ===========================================================================
# check_flow_clean.py : flow gate at global placement
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

CHECKS = ["sdc", "constrained", "macros", "supply"]
MODES = ["func", "shift"]

WARNING_RE = re.compile(r"\[WARNING (STA|ORD|ODB)-\d+\]|^Warning: ", re.M)
UNMATCHED_RE = re.compile(r"not found|no valid objects", re.I)
END_RE = re.compile(r"^== done\s*$", re.M)


def blocks(text):
    """Yield (name, body, count) for every '== check' ... '== result' block."""
    pattern = re.compile(r"^== check (\w+)[^\n]*\n(.*?)^== result (\w+) (\d+)\s*$", re.M | re.S)
    for match in pattern.finditer(text):
        if match.group(1) != match.group(3):
            raise ValueError(f"block {match.group(1)} closed as {match.group(3)}")
        yield match.group(1), match.group(2), int(match.group(4))


def check_log(path, failures):
    if not path.is_file():
        failures.append(f"{path.name}: missing")
        return
    text = path.read_text(errors="replace")
    if not END_RE.search(text):
        failures.append(f"{path.name}: the run did not finish")
    if re.search(r"^\[ERROR |^Error: |Signal \d+ received", text, re.M):
        failures.append(f"{path.name}: the run reported an error")

    found = {}
    try:
        for name, body, count in blocks(text):
            found[name] = (body, count)
    except ValueError as error:
        failures.append(f"{path.name}: {error}")
        return

    for name in CHECKS:
        if name not in found:
            failures.append(f"{path.name}: check '{name}' missing")
            continue
        body, count = found[name]
        lines = [line for line in body.splitlines() if line.strip()]
        if name == "sdc":
            warnings = [line for line in lines if WARNING_RE.search(line)]
            unmatched = [line for line in warnings if UNMATCHED_RE.search(line)]
            for line in unmatched:
                failures.append(f"{path.name}: constraint matches nothing: {line.strip()}")
            for line in warnings:
                if line not in unmatched:
                    failures.append(f"{path.name}: warning while reading the SDC: {line.strip()}")
        elif name == "constrained":
            for line in lines:
                if WARNING_RE.search(line) or line.startswith("Warning"):
                    failures.append(f"{path.name}: {line.strip()}")
        if count:
            failures.append(f"{path.name}: check '{name}' counts {count}")
            for line in lines[:10]:
                failures.append(f"    {line.strip()}")


def check_flow_logs(log_dir, failures):
    """Warnings of the flow's own SDC reads and macro and tap stages."""
    for stem in ["1_synth", "2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell",
                 "2_4_floorplan_pdn", "3_3_place_gp"]:
        path = log_dir / f"{stem}.log"
        if not path.is_file():
            failures.append(f"{stem}.log: missing")
            continue
        text = path.read_text(errors="replace")
        for line in text.splitlines():
            if re.search(r"\[WARNING STA-\d+\]", line) and UNMATCHED_RE.search(line):
                failures.append(f"{stem}.log: constraint matches nothing: {line.strip()}")
            if re.search(r"\[ERROR ", line):
                failures.append(f"{stem}.log: {line.strip()}")


def main():
    parser = argparse.ArgumentParser(description="Fail the flow on an unclean global placement.")
    parser.add_argument("--logs", required=True, help="ORFS log folder of the level")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    log_dir = Path(args.logs)
    failures = []
    if not log_dir.is_dir():
        failures.append(f"no log folder {log_dir}")
    else:
        check_flow_logs(log_dir, failures)
        for mode in MODES:
            check_log(log_dir / f"3_9_gp_checks_{mode}.log", failures)

    if failures:
        print(f"check_flow_clean: {args.level}: FAIL")
        for line in failures:
            print(f"  {line}")
        sys.exit(1)
    print(f"check_flow_clean: {args.level}: PASS ({', '.join(CHECKS)} in {', '.join(MODES)})")


if __name__ == "__main__":
    main()
