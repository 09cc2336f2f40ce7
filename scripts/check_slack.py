#!/usr/bin/env python3
"""Holds a flow stage's figures to their limits. Negative slack, router markers
and wiring faults fail unless signoff/pending lists the figure's key, and a
figure of the stage that is absent from its log or not a number always fails.

Usage: check_slack.py placed|routed STAGE_LOG [PENDING_FILE]
"""

import re
import sys

# figure: (unit, pending key, least allowed value or None for a count that must be 0)
STAGES = {
    "placed": {
        "setup_worst_slack_ps": ("ps", "placed_setup_slack", 0.0),
    },
    "routed": {
        "setup_worst_slack_ss_ps": ("ps", "routed_setup_slack", 0.0),
        "hold_worst_slack_ff_ps": ("ps", "routed_hold_slack", 0.0),
        "hold_worst_slack_ss_ps": ("ps", "routed_hold_slack", 0.0),
        "drc_markers": ("count", "routed_drc_markers", None),
        "wiring_faults": ("count", "routed_wiring_faults", None),
    },
}

NUMBER = re.compile(r"-?[0-9]+(\.[0-9]+)?")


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


# Value of one FIGURE line, or the reason it has none. The flow prints an
# empty value when the timer's report gives no slack, so the line is then
# "FIGURE name unit".
def figure_value(fields, unit):
    if fields[2:] == [unit]:
        return None, "has no value"
    if len(fields) != 4:
        return None, f"has the line '{' '.join(fields)}'"
    if fields[3] != unit:
        return None, f"is given in {fields[3]}, not {unit}"
    if not NUMBER.fullmatch(fields[2]):
        return None, f"is '{fields[2]}', not a number"
    return float(fields[2]), None


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in STAGES:
        print("usage: check_slack.py placed|routed STAGE_LOG [PENDING_FILE]")
        return 2
    figures = STAGES[sys.argv[1]]
    log = sys.argv[2]
    pending = pending_keys(sys.argv[3] if len(sys.argv) > 3 else "signoff/pending")
    try:
        text = open(log)
    except OSError as error:
        print(f"check_slack: FAIL, {error}")
        return 1

    failed = False
    seen = set()
    with text:
        for line in text:
            fields = line.split()
            if len(fields) < 2 or fields[0] != "FIGURE" or fields[1] not in figures:
                continue
            figure = fields[1]
            unit, key, least = figures[figure]
            seen.add(figure)
            value, problem = figure_value(fields, unit)
            if problem:
                print(f"check_slack: FAIL, {figure} {problem} in {log}")
                failed = True
                continue
            bad = value < least if least is not None else value > 0
            if bad and key not in pending:
                print(f"check_slack: FAIL, {figure} {value:g} and no pending row {key}")
                failed = True
            elif bad:
                print(f"check_slack: {figure} {value:g}, listed in pending as {key}")
            else:
                print(f"check_slack: {figure} {value:g}")

    # A pending row never stands in for a figure that the stage did not print.
    for figure in figures:
        if figure not in seen:
            print(f"check_slack: FAIL, {log} has no FIGURE line {figure}")
            failed = True
    if failed:
        return 1
    print("check_slack: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
