#!/usr/bin/env python3
# ===========================================================================
# grade.py : applies the grade's transition caps to kit Liberty
# ===========================================================================

import argparse
import gzip
import hashlib
import json
import re
import sys
from pathlib import Path

# ---------------------------------------------------------------------------
# Grade limits
# ---------------------------------------------------------------------------

GRADE_DATA_PS = 90.0
GRADE_CLOCK_PS = 60.0

MACROS = ["fakeram7_128x64", "fakeregfile_128x64", "fakeregfile_32x46"]
FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
CORNERS = ["SS", "TT", "FF"]

CLOCK_FLAGS = ("clock", "clock_gate_clock_pin", "clock_gate_out_pin")
PIN_GROUPS = ("pin", "bus", "bundle")

GROUP_RE = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTR_RE = re.compile(r"^(\s*)(\w+)\s*:\s*([^;]*);")
UNIT_RE = re.compile(r'time_unit\s*:\s*"1(ps|ns)"')


class GradeError(Exception):
    pass


def fail(message):
    print(f"grade.py: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Liberty scanning
# ---------------------------------------------------------------------------

def strip_comments(line, in_comment):
    """Return the line without /* */ comments and the open-comment state."""
    out = []
    index = 0
    while index < len(line):
        if in_comment:
            end = line.find("*/", index)
            if end < 0:
                return "".join(out), True
            index = end + 2
            in_comment = False
        else:
            start = line.find("/*", index)
            if start < 0:
                out.append(line[index:])
                break
            out.append(line[index:start])
            index = start + 2
            in_comment = True
    return "".join(out), in_comment


def format_value(value, unit):
    if unit == "ps":
        return f"{value:g}"
    return f"{value / 1000.0:.3f}"


def new_frame(kind, number):
    return {"kind": kind, "line": number, "clock": False, "limits": []}


def grade_text(text, data_ps, clock_ps, name):
    """Tighten every max_transition in one library; return text and counts."""
    lines = text.split("\n")
    match = UNIT_RE.search(text)
    if not match:
        raise GradeError(f"{name}: no time_unit of 1ps or 1ns")
    unit = match.group(1)
    scale = 1.0 if unit == "ps" else 1000.0

    replace = {}
    insert = {}
    counts = {"tightened": 0, "added": 0, "kept": 0}
    stack = []
    seen_default = False
    in_comment = False

    for number, raw in enumerate(lines):
        line, in_comment = strip_comments(raw, in_comment)
        group = GROUP_RE.match(line)
        attr = ATTR_RE.match(line)
        opens = line.count("{")
        closes = line.count("}")

        if attr and stack:
            key = attr.group(2)
            value = attr.group(3).strip().strip('"')
            if key in CLOCK_FLAGS and value == "true":
                stack[-1]["clock"] = True
            if key in ("max_transition", "default_max_transition"):
                stack[-1]["limits"].append((number, attr.group(1), key, float(value)))

        if group:
            stack.append(new_frame(group.group(1), number))
            opens -= 1
        for _ in range(opens):
            stack.append(new_frame("", number))

        for _ in range(closes):
            if not stack:
                raise GradeError(f"{name}:{number + 1}: unbalanced braces")
            frame = stack.pop()
            if frame["kind"] not in PIN_GROUPS + ("library",):
                continue
            cap_ps = clock_ps if frame["clock"] else data_ps
            for line_number, indent, key, old in frame["limits"]:
                seen_default |= key == "default_max_transition"
                new_ps = min(old * scale, cap_ps)
                counts["tightened" if new_ps < old * scale else "kept"] += 1
                replace[line_number] = f"{indent}{key} : {format_value(new_ps, unit)};"
            # A clock pin without its own limit would fall back to the
            # library default, which is the data cap.
            if frame["kind"] in PIN_GROUPS and frame["clock"] and not frame["limits"]:
                indent = re.match(r"^(\s*)", lines[frame["line"]]).group(1) + "  "
                insert[frame["line"]] = f"{indent}max_transition : {format_value(cap_ps, unit)};"
                counts["added"] += 1

    if stack:
        raise GradeError(f"{name}: {len(stack)} groups left open")
    if not seen_default:
        raise GradeError(f"{name}: no default_max_transition")

    out = []
    for number, raw in enumerate(lines):
        out.append(replace.get(number, raw))
        if number in insert:
            out.append(insert[number])
    return "\n".join(out), counts


# ---------------------------------------------------------------------------
# Limits check on the written copy
# ---------------------------------------------------------------------------

def limits_of(text):
    scale = 1.0 if UNIT_RE.search(text).group(1) == "ps" else 1000.0
    values = []
    for match in re.finditer(r"(?:default_)?max_transition\s*:\s*([0-9.eE+-]+)", text):
        values.append(float(match.group(1)) * scale)
    return values


def verify(source_text, graded_text, data_ps, name):
    before = limits_of(source_text)
    after = limits_of(graded_text)
    if len(after) < len(before):
        raise GradeError(f"{name}: {len(before) - len(after)} limits lost")
    if max(after) > data_ps + 1e-6:
        raise GradeError(f"{name}: a limit of {max(after):g} ps is left above {data_ps:g} ps")


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def read_liberty(path):
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    return data.decode("utf-8")


def write_liberty(path, text):
    data = text.encode("utf-8")
    if path.suffix == ".gz":
        data = gzip.compress(data, mtime=0)
    path.write_bytes(data)


def select_files(lib_dir, vts):
    files = []
    for vt in vts:
        for family in FAMILIES:
            for corner in CORNERS:
                found = sorted(lib_dir.glob(f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_*.lib*"))
                found = [path for path in found if "_FAKE" not in path.name]
                if not found:
                    raise GradeError(f"no {family} {vt} {corner} Liberty in {lib_dir}")
                files.extend(found)
    for macro in MACROS:
        path = lib_dir / f"{macro}.lib"
        if not path.is_file():
            raise GradeError(f"missing {path}")
        files.append(path)
    return files


def main():
    parser = argparse.ArgumentParser(description="Grade a run-time copy of the ASAP7 Liberty.")
    parser.add_argument("--kit", required=True, help="installed platform folder")
    parser.add_argument("--out", required=True, help="folder of the graded copy")
    parser.add_argument("--vt", nargs="+", default=["LVT", "SLVT"])
    parser.add_argument("--data-ps", type=float, default=GRADE_DATA_PS)
    parser.add_argument("--clock-ps", type=float, default=GRADE_CLOCK_PS)
    args = parser.parse_args()

    if args.data_ps > GRADE_DATA_PS:
        fail(f"a data cap of {args.data_ps:g} ps would loosen the grade's {GRADE_DATA_PS:g} ps")
    if args.clock_ps > GRADE_CLOCK_PS:
        fail(f"a clock cap of {args.clock_ps:g} ps would loosen the grade's {GRADE_CLOCK_PS:g} ps")
    if args.clock_ps > args.data_ps:
        fail("the clock cap must not exceed the data cap")
    if args.data_ps <= 0 or args.clock_ps <= 0:
        fail("caps must be positive")

    lib_dir = Path(args.kit) / "lib" / "NLDM"
    out_dir = Path(args.out) / "lib" / "NLDM"
    if not lib_dir.is_dir():
        fail(f"no Liberty folder {lib_dir}")
    out_dir.mkdir(parents=True, exist_ok=True)

    manifest = {"data_ps": args.data_ps, "clock_ps": args.clock_ps, "files": {}}
    try:
        for path in select_files(lib_dir, args.vt):
            source = read_liberty(path)
            graded, counts = grade_text(source, args.data_ps, args.clock_ps, path.name)
            verify(source, graded, args.data_ps, path.name)
            write_liberty(out_dir / path.name, graded)
            manifest["files"][path.name] = {
                "source_sha256": hashlib.sha256(source.encode()).hexdigest(),
                **counts,
            }
            print(f"{path.name:52s} tightened {counts['tightened']:4d}  "
                  f"clock pins added {counts['added']:3d}  kept {counts['kept']:3d}")
    except GradeError as error:
        fail(str(error))

    (Path(args.out) / "grade.json").write_text(json.dumps(manifest, indent=2, sort_keys=True) + "\n")
    print(f"graded {len(manifest['files'])} Liberty files into {out_dir}")


if __name__ == "__main__":
    main()
