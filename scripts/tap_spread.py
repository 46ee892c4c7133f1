#!/usr/bin/env python3
# ============================================================================
# tap_spread.py : spread of the top clock tree's tap arrivals
# ============================================================================

import csv
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REPORT = os.environ.get(
    "ILM_TAP_REPORT",
    os.path.join(ROOT, "build/flow/pilica_ilm/reports/asap7/pilica_ilm/base/htree_taps_routed.csv"))
SPREAD_LIMIT_PS = float(os.environ.get("ILM_TAP_SPREAD_PS", "20"))

PARTITION_TAPS = ("u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_expansion")
CORNERS = {"ss": "slow", "slow": "slow", "ff": "fast", "fast": "fast"}


class TapError(Exception):
    pass


def read_taps(path):
    """{corner: {tap: arrival_ps}} from a tap,corner,arrival_ps file."""
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise TapError(f"cannot read {path}: {error.strerror}")
    arrivals = {}
    with stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if [field.strip() for field in header or []] != ["tap", "corner", "arrival_ps"]:
            raise TapError(f"{path} does not start with the header tap,corner,arrival_ps")
        for number, row in enumerate(rows, 2):
            if not row or not "".join(row).strip():
                continue
            if len(row) != 3:
                raise TapError(f"{path} line {number} has {len(row)} fields, not 3")
            tap, corner, arrival = (field.strip() for field in row)
            if corner.lower() not in CORNERS:
                raise TapError(f"{path} line {number}: corner {corner!r} is neither SS nor FF")
            try:
                value = float(arrival)
            except ValueError:
                raise TapError(f"{path} line {number}: arrival {arrival!r} is not a number")
            taps = arrivals.setdefault(CORNERS[corner.lower()], {})
            if tap in taps:
                raise TapError(f"{path} line {number}: tap {tap} is given twice at {corner}")
            taps[tap] = value
    return arrivals


def owner(tap):
    """The partition that a tap feeds, or None for a local tap of the top."""
    found = [name for name in PARTITION_TAPS if re.search(rf"(?<![A-Za-z0-9]){name}(?![A-Za-z0-9])", tap)]
    return found[0] if found else None


def judge(arrivals):
    problems, lines = [], []
    for corner in ("slow", "fast"):
        taps = arrivals.get(corner, {})
        if not taps:
            problems.append(f"no tap arrival at the {corner} corner")
            continue
        fed = [owner(tap) for tap in taps]
        missing = [name for name in PARTITION_TAPS if name not in fed]
        doubled = sorted({name for name in fed if name and fed.count(name) > 1})
        local = fed.count(None)
        if missing:
            problems.append(f"{corner}: no tap for {', '.join(missing)}")
        if doubled:
            problems.append(f"{corner}: more than one tap for {', '.join(doubled)}")
        if local == 0:
            problems.append(f"{corner}: no local tap of the top")
        earliest = min(taps, key=taps.get)
        latest = max(taps, key=taps.get)
        spread = taps[latest] - taps[earliest]
        lines.append(f"{corner}: {len(taps)} taps ({len(taps) - local} partition, {local} local), "
                     f"arrival {taps[earliest]:.1f} ({earliest}) to {taps[latest]:.1f} ps ({latest}), "
                     f"spread {spread:.1f} ps")
        if spread > SPREAD_LIMIT_PS:
            problems.append(f"{corner}: spread {spread:.1f} ps over {SPREAD_LIMIT_PS:g} ps")
    if set(arrivals.get("slow", {})) != set(arrivals.get("fast", {})):
        problems.append("the taps differ between the corners")
    return problems, lines


def main():
    try:
        problems, lines = judge(read_taps(REPORT))
    except TapError as error:
        print(f"FAIL tap spread: {error}")
        return 1
    for line in lines:
        print(f"tap spread {line}")
    if problems:
        print(f"FAIL tap spread {REPORT}: {'; '.join(problems)}")
        return 1
    print(f"PASS tap spread {REPORT}: limit {SPREAD_LIMIT_PS:g} ps at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
