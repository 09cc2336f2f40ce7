"""Bad case of the equivalence check: the netlist with one gate swapped.

The first two-input AND of the register port (instance names that begin with
u_regs.) whose inputs are two different nets becomes an OR of the same drive
and threshold voltage, so that the register port answers differently on some
access. The check of this netlist against the RTL must report a difference.

Usage: python3 swap_gate.py NETLIST BAD_NETLIST
"""

import re
import sys

# A cell instance: master, name, connections, up to the closing ");".
INSTANCE = re.compile(
    r"^  (AND2x2_ASAP7_75t_[A-Z]+) (\\u_regs\.\S+ ) \((.*?)\n  \);",
    re.MULTILINE | re.DOTALL,
)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main() -> int:
    source_path, bad_path = sys.argv[1], sys.argv[2]
    with open(source_path, encoding="ascii") as source:
        text = source.read()

    # first AND with two different input nets
    chosen = None
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        if pins.get("A") and pins.get("A") != pins.get("B"):
            chosen = match
            break
    if chosen is None:
        print("swap_gate: no two-input AND with two input nets in u_regs")
        return 1

    # same pins A, B, Y; only the master changes
    master = chosen.group(1)
    swapped = master.replace("AND2x2", "OR2x2")
    start = chosen.start(1)
    bad = text[:start] + swapped + text[start + len(master):]
    with open(bad_path, "w", encoding="ascii") as output:
        output.write(bad)
    print(f"swap_gate: {chosen.group(2).strip()} {master} -> {swapped} in {bad_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
