#!/usr/bin/env python3
"""Holds a flow stage's worst slack to zero: reads the stage's FIGURE lines from
its log and fails on negative setup (or hold) slack that signoff/pending does not
list under the key placed_setup_slack (placed_hold_slack). A log without the
figure fails too.

Usage: check_slack.py STAGE_LOG [PENDING_FILE]
"""

import re
import sys

FIGURES = {
    "setup_worst_slack_ps": "placed_setup_slack",
    "hold_worst_slack_ps": "placed_hold_slack",
}


def pending_keys(path):
    keys = set()
    try:
        with open(path) as pending:
            for line in pending:
                fields = line.split()
                if fields and not line.startswith("#"):
                    keys.add(fields[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    if len(sys.argv) < 2:
        print("usage: check_slack.py STAGE_LOG [PENDING_FILE]")
        return 2
    log = sys.argv[1]
    pending = pending_keys(sys.argv[2] if len(sys.argv) > 2 else "signoff/pending")
    found = {}
    try:
        text = open(log)
    except OSError as error:
        print(f"check_slack: FAIL, {error}")
        return 1
    with text:
        for line in text:
            match = re.match(r"^FIGURE\s+(\S+)\s+(-?[0-9.]+)\s+ps", line)
            if match and match.group(1) in FIGURES:
                found[match.group(1)] = float(match.group(2))
    if "setup_worst_slack_ps" not in found:
        print(f"check_slack: FAIL, {log} gives no setup_worst_slack_ps")
        return 1
    failed = False
    for figure, slack in found.items():
        key = FIGURES[figure]
        if slack < 0 and key not in pending:
            print(f"check_slack: FAIL, {figure} {slack} ps and no pending row {key}")
            failed = True
        elif slack < 0:
            print(f"check_slack: {figure} {slack} ps, listed in pending as {key}")
        else:
            print(f"check_slack: {figure} {slack} ps")
    if failed:
        return 1
    print("check_slack: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
