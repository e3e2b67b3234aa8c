#!/usr/bin/env python3
# ===========================================================================
# fourstate.py : Icarus four-state reset simulation of slough_eq
# ===========================================================================

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TIMEOUT_S = 1800
VERDICT_PASS = "FOURSTATE PASS"


def fail(reason):
    print(f"FOURSTATE FAIL: {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, default=ROOT, help="project tree to simulate")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "fourstate")
    args = parser.parse_args()
    root = args.root.resolve()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Tools and sources
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    design = json.loads((root / "design.json").read_text())
    sources = [root / name for name in design["files"]]
    sources += sorted((root / "models").glob("*.v"))
    sources += [root / "tests" / "fourstate" / "ICGx1_ASAP7_75t_L.v",
                root / "tests" / "fourstate" / "fourstate_tb.sv"]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing or len(sources) < len(design["files"]) + 3:
        fail(f"missing sources {missing or 'models/*.v'}")

    # Build
    image = out / "fourstate.vvp"
    build_log = out / "build.log"
    command = ["iverilog", "-g2012", "-s", "fourstate_tb", "-o", str(image)] + [str(p) for p in sources]
    with build_log.open("w") as log:
        result = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not image.is_file():
        print(build_log.read_text()[-3000:])
        fail(f"iverilog exited with {result.returncode}, see {build_log}")

    # Simulate
    run_log = out / "run.log"
    try:
        with run_log.open("w") as log:
            result = subprocess.run(["vvp", "-n", str(image)], cwd=root, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"simulation still running after {TIMEOUT_S} s, see {run_log}")
    lines = [line.rstrip() for line in run_log.read_text().splitlines() if line.strip()]
    for line in lines:
        print(line)

    # Verdict
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}")
    acted = next((index for index, line in enumerate(lines) if line.startswith("reset acted")), None)
    if acted is None:
        fail("the testbench never reached the end of reset")

    # RTL assertions count only once the reset has acted, because before
    # that their conditions are X and Icarus takes the failing branch.
    errors = [line for line in lines[acted:] if "ERROR" in line or "Assertion" in line]
    if errors:
        fail(f"{len(errors)} assertion or error messages after reset, first: {errors[0]}")
    verdicts = [line for line in lines if line.startswith("FOURSTATE")]
    if verdicts != [VERDICT_PASS]:
        fail(f"testbench printed {verdicts[-1]!r}" if verdicts else "no verdict printed")
    print(VERDICT_PASS)


if __name__ == "__main__":
    main()
