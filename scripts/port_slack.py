#!/usr/bin/env python3
"""Port slack by group: the flow's final report beside sign-off's timing run."""

import fnmatch
import sys
from pathlib import Path

GROUPS = [
    ("pcs", "from", ["pcs_*"]),
    ("scan_dir", "from", ["scan_a*_in*", "scan_b*_in*"]),
    ("scan_dir", "to", ["scan_a*_out*", "scan_b*_out*"]),
    ("scan_top", "from", ["scan_top_in*"]),
    ("scan_top", "to", ["scan_top_out*"]),
    ("axis", "from", ["axis_tready"]),
    ("axis", "to", ["axis_t*"]),
    ("trig", "from", ["trig_in*"]),
    ("trig", "to", ["trig_out*"]),
    ("reg", "from", ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]),
    ("reg", "to", ["reg_ack", "reg_rdata*"]),
]


def signoff_slacks(folder, corner):
    """Worst setup and hold slack of each group at a corner, in ps."""
    path = Path(folder) / "timing" / "func" / corner / "sta.tsv"
    if not path.is_file():
        sys.exit(f"port_slack: no {path}")
    worst = {}
    rows = 0
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            sys.exit(f"port_slack: unreadable line in {path}: {line}")
        rows += 1
        check = "setup" if fields[1] == "max" else "hold"
        if "recovery" in fields[2] or "removal" in fields[2]:
            continue
        slack = float(fields[4]) * 1000
        end, start = fields[5], fields[6]
        for group, way, patterns in GROUPS:
            port = start if way == "from" else end
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
                key = (group, way, check)
                worst[key] = min(worst.get(key, slack), slack)
    if not rows:
        sys.exit(f"port_slack: no slack lines in {path}")
    return worst


def flow_slacks(path):
    """The flow's table: {(group, way): [SS setup, SS hold, FF setup, FF hold]}."""
    table = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("group"):
        sys.exit(f"port_slack: {path} is no port table")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"port_slack: unreadable line in {path}: {line}")
        table[(fields[0], fields[1])] = [None if value == "-" else float(value) for value in fields[2:]]
    return table


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: port_slack.py FLOW_PORT_TABLE SIGNOFF_FOLDER")
    flow = flow_slacks(sys.argv[1])
    signoff = {corner: signoff_slacks(sys.argv[2], corner) for corner in ("SS", "FF")}
    print(f"{'group':<10} {'way':<4} {'check':<10} {'flow':>8} {'sign-off':>9} {'diff':>7}")
    for group, way, _ in GROUPS:
        if (group, way) not in flow:
            sys.exit(f"port_slack: the flow's table has no {group} {way}")
        for index, (corner, check) in enumerate([("SS", "setup"), ("SS", "hold"), ("FF", "setup"), ("FF", "hold")]):
            ours = flow[(group, way)][index]
            theirs = signoff[corner].get((group, way, check))
            if ours is None or theirs is None:
                print(f"{group:<10} {way:<4} {corner + ' ' + check:<10} {'-' if ours is None else f'{ours:.1f}':>8} "
                      f"{'-' if theirs is None else f'{theirs:.1f}':>9}")
                continue
            print(f"{group:<10} {way:<4} {corner + ' ' + check:<10} {ours:8.1f} {theirs:9.1f} {ours - theirs:+7.1f}")


if __name__ == "__main__":
    main()
