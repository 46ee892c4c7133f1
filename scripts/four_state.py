#!/usr/bin/env python3
# =============================================================================
# four_state.py : Icarus four-state simulation of the top RTL
# =============================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import sim_cells                                                   # noqa: E402

BENCH = ROOT / "tb" / "pilica_ilm_four_state_tb.sv"
BENCH_TOP = "pilica_ilm_four_state_tb"
MODELS = sorted((ROOT / "tb" / "models").glob("*.v"))

# Icarus 13 cannot select a bit of a function result. The shift keeps the
# value of ecc_column(i)[j] and touches nothing else.
FUNCTION_SELECT = re.compile(r"ecc_column\(([^()]*)\)\[(\w+)\]")


def fail(text):
    print("FOUR-STATE FAIL: " + text)
    sys.exit(1)


def copy_rtl(files, source, target):
    target.mkdir(parents=True)
    copies = []
    for name in files:
        path = source / Path(name).name if source else ROOT / name
        if not path.is_file():
            fail("%s is missing" % path)
        text, count = FUNCTION_SELECT.subn(r"1'(ecc_column(\1) >> \2)", path.read_text())
        copy = target / path.name
        copy.write_text(text)
        if count:
            print("%s: %d function selects rewritten for Icarus" % (path.name, count))
        copies.append(copy)
    return copies


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run([str(part) for part in command], cwd=ROOT,
                                stdout=stream, stderr=subprocess.STDOUT)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the top RTL.")
    parser.add_argument("--rtl", type=Path, help="folder holding the RTL files (default: design.json)")
    parser.add_argument("--out", type=Path, default=Path("build/verif/four_state"))
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail("%s is not on PATH" % tool)

    out = ROOT / args.out
    if out.exists():
        shutil.rmtree(out)
    design = json.loads((ROOT / "design.json").read_text())
    sources = copy_rtl(design["files"], ROOT / args.rtl if args.rtl else None, out / "rtl")

    cells = out / "asap7_cells.v"
    text, _ = sim_cells.build()
    cells.write_text(text)

    # Compile
    image = out / "four_state.vvp"
    compile_log = out / "compile.log"
    command = ["iverilog", "-g2012", "-s", BENCH_TOP, "-o", image, BENCH] + sources + MODELS + [cells]
    if run(command, compile_log) != 0:
        print(compile_log.read_text()[-4000:])
        fail("iverilog could not build the bench, see %s" % compile_log)

    # Simulate
    sim_log = out / "sim.log"
    code = run(["vvp", "-n", image], sim_log)
    text = sim_log.read_text()
    print(text, end="")
    if code != 0:
        fail("vvp ended with code %d" % code)
    passed = any(line.startswith("FOUR-STATE PASS") for line in text.splitlines())
    if "FOUR-STATE FAIL" in text or not passed:
        fail("see %s" % sim_log if passed or "FOUR-STATE FAIL" in text else "no verdict in %s" % sim_log)
    return 0


if __name__ == "__main__":
    sys.exit(main())
