#!/usr/bin/env python3
"""Holds a flow stage's figures to their limits: reads the FIGURE lines of the
stage's log and fails on negative slack, router markers or wiring faults that
signoff/pending does not list under the figure's key. A log that gives none of
the figures fails too.

Usage: check_slack.py STAGE_LOG [PENDING_FILE]
"""

import re
import sys

# figure: (pending key, least allowed value)
LIMITS = {
    "setup_worst_slack_ps": ("placed_setup_slack", 0.0),
    "setup_worst_slack_ss_ps": ("routed_setup_slack", 0.0),
    "hold_worst_slack_ff_ps": ("routed_hold_slack", 0.0),
    "hold_worst_slack_ss_ps": ("routed_hold_slack", 0.0),
    "drc_markers": ("routed_drc_markers", None),
    "wiring_faults": ("routed_wiring_faults", None),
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
            match = re.match(r"^FIGURE\s+(\S+)\s+(-?[0-9.]+)\s+(ps|count)", line)
            if match and match.group(1) in LIMITS:
                found[match.group(1)] = float(match.group(2))
    if not found:
        print(f"check_slack: FAIL, {log} gives none of {', '.join(LIMITS)}")
        return 1
    failed = False
    for figure, value in found.items():
        key, least = LIMITS[figure]
        bad = value < least if least is not None else value > 0
        if bad and key not in pending:
            print(f"check_slack: FAIL, {figure} {value:g} and no pending row {key}")
            failed = True
        elif bad:
            print(f"check_slack: {figure} {value:g}, listed in pending as {key}")
        else:
            print(f"check_slack: {figure} {value:g}")
    if failed:
        return 1
    print("check_slack: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
