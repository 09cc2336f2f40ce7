#!/usr/bin/env python3
"""Checks that the hand-off views of the dmt block agree.

Usage:
  handoff_check.py wrapper NETLIST OUT.v
      Writes a wrapper module dmt_top whose ports are the block's, with the
      block inside, for timing the Liberty model alone.
  handoff_check.py ports LEF NETLIST SS.lib FF.lib
      The same port bits, with the same directions, in the LEF abstract, the
      routed netlist and both Liberty models; supply pins in the LEF and the
      models only.
  handoff_check.py timing TOLERANCE_PS TOLERANCE_PCT BLOCK.txt MODEL.txt [...]
      Pairs of slack tables (scripts/port_slacks.tcl) of the routed block and
      its model at a corner: every port timed on one side is timed on the
      other, and each setup and hold slack agrees within TOLERANCE_PS plus
      TOLERANCE_PCT of the clock period.

Each prints one line a verdict and exits 1 on any failure. A file that is
missing, empty or unread fails.
"""
import re
import sys

PERIOD_PS = 952.0  # the core clock, against which the percentage counts
SUPPLIES = {"VDD", "VSS"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not text.strip():
        fail(f"{path} is empty")
    return text


def bits(name, first, last):
    """Member names of a bus, whichever way its range runs."""
    return [f"{name}[{i}]" for i in range(min(first, last), max(first, last) + 1)]


# ---------------------------------------------------------------- readers

def netlist_ports(path, module="dmt"):
    """{bit: direction} of the module's ports in a Verilog netlist."""
    text = read(path)
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not start:
        fail(f"{path}: no module {module}")
    body = text[start.end():text.find("endmodule", start.end())]
    ports = {}
    for direction, rng, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            if rng:
                high, low = (int(v) for v in re.findall(r"\d+", rng))
                for bit in bits(name, high, low):
                    ports[bit] = direction
            else:
                ports[name] = direction
    if not ports:
        fail(f"{path}: module {module} has no ports")
    return ports


def lef_ports(path):
    """{bit: (direction, use)} of the LEF macro's pins."""
    text = read(path)
    ports = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        ports[name] = ((direction.group(1).lower() if direction else "?"),
                       (use.group(1).upper() if use else "SIGNAL"))
    if not ports:
        fail(f"{path}: no PIN")
    return ports


def liberty_ports(path):
    """{bit: direction} of the Liberty cell's pins, bus members expanded."""
    text = read(path)
    buses = {}
    for name, body in re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        frm = re.search(r"bit_from\s*:\s*(\d+)", body)
        to = re.search(r"bit_to\s*:\s*(\d+)", body)
        if frm and to:
            buses[name] = (int(frm.group(1)), int(to.group(1)))
    ports = {}
    for kind, name, body_start in ((m.group(1), m.group(2), m.end())
                                   for m in re.finditer(r'\b(pin|bus|pg_pin)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text)):
        if kind == "bus":
            head = text[body_start:body_start + 400]
            bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?', head)
            direction = re.search(r"direction\s*:\s*(\w+)", head)
            if not bus_type or bus_type.group(1) not in buses:
                fail(f"{path}: bus {name} without a known bus_type")
            frm, to = buses[bus_type.group(1)]
            for bit in bits(name, frm, to):
                ports.setdefault(bit, direction.group(1) if direction else "?")
        elif kind == "pin":
            head = text[body_start:body_start + 200]
            direction = re.search(r"direction\s*:\s*(\w+)", head)
            ports[name] = direction.group(1) if direction else "?"
        else:
            ports[name] = "supply"
    if not ports:
        fail(f"{path}: no pin")
    return ports


# ---------------------------------------------------------------- steps

def wrapper(netlist, out):
    ports = netlist_ports(netlist)
    groups = {}
    for bit, direction in ports.items():
        match = re.match(r"(\w+)\[(\d+)\]$", bit)
        base, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        entry = groups.setdefault(base, [direction, []])
        if index is not None:
            entry[1].append(index)
    lines = ["// Generated by scripts/handoff_check.py wrapper: the dmt block's ports",
             "// around its timing model, for the hand-off check. Not committed.",
             f"module dmt_top ({', '.join(groups)});"]
    for base, (direction, indices) in groups.items():
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        lines.append(f"  {direction} {width}{base};")
    connections = ",\n    ".join(f".{base}({base})" for base in groups)
    lines.append(f"  dmt u_dmt (\n    {connections});")
    lines.append("endmodule")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrapper: {len(ports)} port bits in {len(groups)} ports, {out}")


def ports(lef, netlist, lib_ss, lib_ff):
    views = {
        "netlist": netlist_ports(netlist),
        "lef": {b: d for b, (d, use) in lef_ports(lef).items() if use == "SIGNAL"},
        "lib_ss": {b: d for b, d in liberty_ports(lib_ss).items() if b not in SUPPLIES and d != "supply"},
        "lib_ff": {b: d for b, d in liberty_ports(lib_ff).items() if b not in SUPPLIES and d != "supply"},
    }
    supplies = {b for b, (d, use) in lef_ports(lef).items() if use in ("POWER", "GROUND")}
    failed = 0
    reference = views["netlist"]
    for name, view in views.items():
        missing = sorted(set(reference) - set(view))
        extra = sorted(set(view) - set(reference))
        turned = sorted(b for b in set(view) & set(reference) if view[b] != reference[b])
        ok = not missing and not extra and not turned
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} ports_{name:<8} {len(view)} port bits; "
              f"missing {len(missing)} {missing[:4]}, extra {len(extra)} {extra[:4]}, "
              f"other direction {len(turned)} {turned[:4]}")
    ok = supplies == SUPPLIES
    failed += not ok
    print(f"{'PASS' if ok else 'FAIL'} supply_pins     LEF supply pins {sorted(supplies)}, expected {sorted(SUPPLIES)}")
    print(f"{4 + 1 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def slack_table(path):
    rows = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            fail(f"{path}:{number}: unparsed line '{line}'")
        port, direction, setup, hold = fields
        try:
            rows[port] = (direction, None if setup == "-" else float(setup), None if hold == "-" else float(hold))
        except ValueError:
            fail(f"{path}:{number}: unparsed line '{line}'")
    if not rows:
        fail(f"{path}: no port rows")
    return rows


def timing(tolerance_ps, tolerance_pct, pairs):
    if not pairs or len(pairs) % 2:
        fail("timing: give pairs of block and model tables")
    limit = tolerance_ps + tolerance_pct / 100.0 * PERIOD_PS
    failed = 0
    total = 0
    for block_path, model_path in zip(pairs[0::2], pairs[1::2]):
        block, model = slack_table(block_path), slack_table(model_path)
        corner = re.search(r"_(ss|ff)\b", block_path)
        corner = corner.group(1) if corner else block_path
        if set(block) != set(model):
            failed += 1
            total += 1
            print(f"FAIL ports_timed_{corner} the tables list other ports: "
                  f"{sorted(set(block) ^ set(model))[:6]}")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            only_block = sorted(p for p in block if block[p][index] is not None and model[p][index] is None)
            only_model = sorted(p for p in block if block[p][index] is None and model[p][index] is not None)
            both = [p for p in block if block[p][index] is not None and model[p][index] is not None]
            worst = max(both, key=lambda p: abs(block[p][index] - model[p][index]), default=None)
            spread = abs(block[worst][index] - model[worst][index]) if worst else 0.0
            ok = not only_block and not only_model and spread <= limit and bool(both)
            failed += not ok
            total += 1
            detail = (f"{len(both)} ports; largest difference {spread:.2f} ps at {worst} "
                      f"(block {block[worst][index]:.2f}, model {model[worst][index]:.2f})" if worst
                      else "no port timed on both sides")
            print(f"{'PASS' if ok else 'FAIL'} {check}_{corner:<4} {detail}, within {limit:.2f} ps; "
                  f"timed only on the block {len(only_block)} {only_block[:4]}, "
                  f"only in the model {len(only_model)} {only_model[:4]}")
    print(f"{total - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    step, args = sys.argv[1], sys.argv[2:]
    if step == "wrapper" and len(args) == 2:
        wrapper(*args)
    elif step == "ports" and len(args) == 4:
        ports(*args)
    elif step == "timing" and len(args) >= 4:
        timing(float(args[0]), float(args[1]), args[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
