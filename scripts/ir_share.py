#!/usr/bin/env python3
# ============================================================================
# ir_share.py : static IR drop shares of partitions and top
# ============================================================================

import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIGNOFF_DIR = os.environ.get("ILM_SIGNOFF_DIR", os.path.join(ROOT, "build/signoff"))
TOTAL_LIMIT_PCT = float(os.environ.get("ILM_IR_TOTAL_PCT", "2.5"))

PARTITIONS = ("ilm_slice", "ilm_expansion")
TOP = "pilica_ilm"


class ShareError(Exception):
    pass


def share_of(level):
    """The level's drop limit, from its locked limits file."""
    path = os.path.join(ROOT, "signoff", f"{level}.limits.toml")
    try:
        with open(path, "rb") as stream:
            limits = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ShareError(f"cannot read {path}: {error}")
    value = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise ShareError(f"{path} gives no [limits] ir_drop_pct")
    return float(value)


def drops_of(level):
    """(worst drop, {rail: drop}) in percent of the supply, from the level's signoff report."""
    path = os.path.join(SIGNOFF_DIR, level, "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise ShareError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ShareError(f"{path} is not JSON: {error}")
    if report.get("name") != level:
        raise ShareError(f"{path} is the report of {report.get('name')!r}, not {level}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise ShareError(f"{path} holds no ir check (verdict {report.get('verdict')})")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise ShareError(f"{path} gives no figure ir_drop_pct (ir check {check.get('status')})")

    # Items drop/NET carry each rail's worst drop, printed to five digits
    rails = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        found = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if not found:
            raise ShareError(f"{path}: item {name} gives no drop: {item.get('text')!r}")
        rails[name[len("drop/"):]] = float(found.group(1))
    if not rails:
        raise ShareError(f"{path}: the ir check has no drop/NET item")
    if abs(max(rails.values()) - figure) > max(1e-4, 1e-3 * abs(figure)):
        raise ShareError(f"{path}: worst rail {max(rails.values()):g}% differs from ir_drop_pct {figure:g}%")
    return float(figure), rails, check.get("status")


def main():
    problems, rows = [], []
    try:
        figures = {level: (share_of(level),) + drops_of(level) for level in PARTITIONS + (TOP,)}
    except ShareError as error:
        print(f"FAIL ir share: {error}")
        return 1

    for level, (share, worst, rails, status) in figures.items():
        rows.append(f"{level:<14} {worst:7.3f}%  share {share:4.2f}%  signoff ir {status}  "
                    + ", ".join(f"{rail} {value:.3f}%" for rail, value in sorted(rails.items())))
        if worst > share:
            problems.append(f"{level} drops {worst:.3f}%, over its share of {share:g}%")

    names = [set(figures[level][2]) for level in figures]
    if any(rails != names[0] for rails in names):
        problems.append("the levels report different rails: "
                        + "; ".join(f"{level} {sorted(figures[level][2])}" for level in figures))
    for rail in sorted(set.intersection(*names)):
        partition = max(PARTITIONS, key=lambda level: figures[level][2][rail])
        total = figures[partition][2][rail] + figures[TOP][2][rail]
        rows.append(f"{rail:<14} {total:7.3f}%  {partition} {figures[partition][2][rail]:.3f}% "
                    f"+ {TOP} {figures[TOP][2][rail]:.3f}%, limit {TOTAL_LIMIT_PCT:g}%")
        if total > TOTAL_LIMIT_PCT:
            problems.append(f"{rail} drops {total:.3f}% through {partition} and the top, over {TOTAL_LIMIT_PCT:g}%")

    for row in rows:
        print(f"ir share {row}")
    if problems:
        print(f"FAIL ir share: {'; '.join(problems)}")
        return 1
    print(f"PASS ir share: every level within its share, every rail within {TOTAL_LIMIT_PCT:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
