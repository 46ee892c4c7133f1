#!/usr/bin/env python3
# =============================================================================
# sim_cells.py : ASAP7 cell models prepared for Icarus
# =============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
STDCELL = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
SOURCES = ["asap7sc7p5t_AO_RVT_TT_201020.v",
           "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
           "asap7sc7p5t_OA_RVT_TT_201020.v",
           "asap7sc7p5t_SEQ_RVT_TT_220101.v",
           "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
           "empty.v"]
FLAVORS = ["R", "L", "SL"]

# Every cell is zero-delay except the register outputs. With no delay at
# all, a flop behind a clock gate or a clock buffer would sample its
# neighbour's new value in the same time step.
CLOCK_TO_Q_NS = 0.010

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)
PRIMITIVE = re.compile(r"^`ifdef\s+_udp_def_(\w+)_\s*$.*?^`endif\s*$", re.S | re.M)
TIMING = re.compile(r"^\s*// Timing\b.*?(?=^endmodule)", re.S | re.M)
DELAYED = re.compile(r"^\s*wire\s+(delayed_[^;]*);", re.M)
INPUTS = re.compile(r"^\s*input\s+([^;]*);", re.M)
OUTPUT_BUF = re.compile(r"^(\s*)buf\s*\(", re.M)


def prepare(text):
    """Module text without its timing part, the delayed inputs tied to the pins."""
    text = TIMING.sub("", text)
    inputs = {name.strip() for match in INPUTS.finditer(text) for name in match.group(1).split(",")}
    assigns = []
    for match in DELAYED.finditer(text):
        for name in match.group(1).split(","):
            name = name.strip()
            if name[len("delayed_"):] in inputs:
                assigns.append("\tassign %s = %s;" % (name, name[len("delayed_"):]))
    if assigns:
        text = text.replace("endmodule", "\n".join(assigns) + "\nendmodule")
    if re.search(r"\baltos_(dff|latch)\w*\s+\(", text) and "GCLK" not in text:
        text = OUTPUT_BUF.sub(r"\1buf #(%.3f) (" % CLOCK_TO_Q_NS, text)
    return text


def build():
    primitives = {}
    modules = {}
    for name in SOURCES:
        path = STDCELL / name
        if not path.is_file():
            raise SystemExit("sim_cells: %s is missing" % path)
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), prepare(match.group(0)))
    if "SDFHx1" not in modules or "ICGx1" not in modules:
        raise SystemExit("sim_cells: no SDFH or ICG model under %s" % STDCELL)

    lines = ["`timescale 1ns/1ps", ""]
    lines += list(primitives.values())
    for base, text in sorted(modules.items()):
        for flavor in FLAVORS:
            lines.append(text.replace(base + "_ASAP7_75t_R", base + "_ASAP7_75t_" + flavor, 1))
            lines.append("")
    return "\n".join(lines) + "\n", len(modules)


def main():
    parser = argparse.ArgumentParser(description="Write the ASAP7 cell models for Icarus.")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()
    text, count = build()
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print("sim_cells: %d cells in %d flavors written to %s" % (count, len(FLAVORS), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
