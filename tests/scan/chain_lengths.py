#!/usr/bin/env python3
"""Scan chains of a netlist: length, polarity and clock domain of each.

Usage: chain_lengths.py NETLIST CHAINS OUT_DIR

Each chain is traced from its scan_in port, from SI pin to QN pin of scan
flip-flops, through buffers and inverters, to its scan_out port. A reset
synchroniser's flop, which has no scan twin in the kit, shifts through the
scan mux in front of its D (an AO22 whose Y drives D): B2 of that mux is its
scan input. The script writes, in OUT_DIR:

  chains.txt           a table of the chains
  chain_length.memh    flip-flops of each chain, one hex word a line
  chain_polarity.memh  1 where scan_out gives the complement of scan_in

A net that the netlist writer joins to a port by an assign statement (a
repair buffer's net that drives scan_out) leads to that port.

Polarity counts the flops, which store the complement of SI, and the
inverters on the links. It exits 1 when a chain forks, loops, ends on another
chain's port or does not reach its own, when a scan flop is in no chain, or
when a plain flop has no scan mux.
"""

import re
import sys
from collections import defaultdict
from pathlib import Path

# Output pins of the kit's cells; every other pin is read.
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*$", re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\(\s*(\\\S+|[^()\s]*)\s*\)")


def read_netlist(path):
    """Cells of the netlist as {instance: (master, {pin: net})}, with the
    assign statements as {driven net: driving net} under the key None."""
    cells = {None: ("assign", {})}
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("assign"):
            match = ASSIGN.match(statement)
            if not match:
                raise ValueError(f"unparsed assign statement: {statement[:80]}")
            cells[None][1][match.group(1)] = match.group(2)
            continue
        if not statement or statement.startswith(("wire", "input", "output", "endmodule")):
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, pins = match.groups()
        cells[name] = (master, {pin: net for pin, net in PIN.findall(pins) if net})
    return cells


def is_scan_flop(master):
    return master.startswith(("SDFH", "SDFL"))


def is_plain_flop(master):
    return master.startswith("DFF")


def is_scan_mux(master):
    return master.startswith("AO22")


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


class Netlist:
    def __init__(self, cells):
        # Nets joined by assign statements: each driving net leads to the
        # nets that it drives.
        assigns = cells.pop(None, ("assign", {}))[1]
        self.cells = cells
        self.joined = defaultdict(list)
        for driven, driving in assigns.items():
            self.joined[driving].append(driven)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        # Plain flops behind a scan mux, by mux.
        self.muxed = {}
        for name, (master, pins) in cells.items():
            if is_scan_mux(master) and "Y" in pins:
                for load, pin in self.loads.get(pins["Y"], []):
                    if pin == "D" and is_plain_flop(self.cells[load][0]):
                        self.muxed[name] = load

    def chain_ends(self, net, scan_in_port):
        """SI pins and scan_out ports that net reaches through buffers and
        inverters, each with the inversions on the way."""
        ends = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out[") and current != scan_in_port:
                ends.append(("port", current, inversions))
            for driven in self.joined.get(current, []):
                pending.append((driven, inversions))
            for name, pin in self.loads.get(current, []):
                master = self.cells[name][0]
                if is_scan_flop(master) and pin == "SI":
                    ends.append(("flop", name, inversions))
                elif pin == "B2" and name in self.muxed:
                    ends.append(("flop", self.muxed[name], inversions))
                elif is_buffer(master) and pin == "A":
                    pending.append((self.cells[name][1]["Y"], inversions))
                elif is_inverter(master) and pin == "A":
                    pending.append((self.cells[name][1]["Y"], inversions + 1))
        return ends

    def clock_root(self, name):
        """The port behind a flop's clock pin, through clock gates, buffers and
        inverters, and the clock gates on the way as (gate, test enable source)."""
        net = self.cells[name][1]["CLK"]
        gates = []
        for _ in range(16):
            if net not in self.driver:
                return net, gates
            source, _pin = self.driver[net]
            master, pins = self.cells[source]
            if master.startswith("ICG"):
                gates.append((source, self.enable_root(pins["SE"])))
                net = pins["CLK"]
            elif is_buffer(master) or is_inverter(master):
                net = pins["A"]
            else:
                return f"{source} ({master})", gates
        return net, gates

    def enable_root(self, net):
        """Where a clock gate's test enable comes from: a port or a tie cell.
        The scan_en tree's spine chains about 50 buffers, so the walk allows
        128 before it gives up."""
        for _ in range(128):
            if net not in self.driver:
                return net
            source, _pin = self.driver[net]
            master, pins = self.cells[source]
            if is_buffer(master):
                net = pins["A"]
            elif master.startswith("TIELO"):
                return "tied low"
            elif master.startswith("TIEHI"):
                return "tied high"
            else:
                return f"{source} ({master})"
        return net


def trace_chain(netlist, index):
    """Flops of chain index in shift order and the inverters between them."""
    port_in = f"scan_in[{index}]"
    port_out = f"scan_out[{index}]"
    flops = []
    inverters = 0
    visited = set()
    net = port_in
    while True:
        ends = netlist.chain_ends(net, port_in)
        if len(ends) != 1:
            found = ", ".join(end[1] for end in ends) or "nothing"
            raise ValueError(f"chain {index}: after {len(flops)} flops the link reaches {found}")
        kind, name, link_inversions = ends[0]
        inverters += link_inversions
        if kind == "port":
            if name != port_out:
                raise ValueError(f"chain {index}: ends on {name}, not {port_out}")
            return flops, inverters
        if name in visited:
            raise ValueError(f"chain {index}: loops at {name}")
        visited.add(name)
        flops.append(name)
        net = netlist.cells[name][1]["QN"]


def main():
    netlist_path, chain_count, out_dir = sys.argv[1], int(sys.argv[2]), Path(sys.argv[3])
    out_dir.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(read_netlist(netlist_path))

    scan_flops = {name for name, (master, _pins) in netlist.cells.items() if is_scan_flop(master)}
    scan_flops |= set(netlist.muxed.values())
    chained = set()
    faults = []
    rows = []
    lengths = []
    polarities = []
    for index in range(chain_count):
        try:
            flops, inverters = trace_chain(netlist, index)
        except ValueError as fault:
            faults.append(str(fault))
            lengths.append(0)
            polarities.append(0)
            continue
        chained.update(flops)

        # Domain, and flops whose clock gate does not open on scan_en.
        domains = set()
        closed = 0
        for flop in flops:
            root, gates = netlist.clock_root(flop)
            domains.add(root)
            if any(source != "scan_en" for _gate, source in gates):
                closed += 1
        domain = ",".join(sorted(domains))
        if len(domains) != 1:
            faults.append(f"chain {index}: flops of several clocks ({domain})")

        polarity = (len(flops) + inverters) % 2
        lengths.append(len(flops))
        polarities.append(polarity)
        rows.append((index, domain, len(flops), inverters, polarity, closed, flops[0], flops[-1]))

    unchained = sorted(scan_flops - chained)
    if unchained:
        faults.append(f"{len(unchained)} scan flops in no chain, first {unchained[0]}")
    unmuxed = sorted(name for name, (master, _pins) in netlist.cells.items()
                     if is_plain_flop(master) and name not in scan_flops)
    if unmuxed:
        faults.append(f"{len(unmuxed)} plain flops without a scan mux, first {unmuxed[0]}")

    # Table and the bench's expectations.
    lines = [f"{'chain':>5} {'clock':<5} {'flops':>5} {'inverters':>9} {'polarity':>8} {'gate shut':>9}  first / last"]
    for index, domain, length, inverters, polarity, closed, first, last in rows:
        lines.append(f"{index:>5} {domain:<5} {length:>5} {inverters:>9} {polarity:>8} {closed:>9}  {first} / {last}")
    lines.append(f"scan flops {len(scan_flops)} ({len(netlist.muxed)} behind a scan mux), chained {len(chained)}, "
                 f"longest chain {max(lengths)}")
    gated_closed = sum(row[5] for row in rows)
    lines.append(f"chained flops behind a clock gate whose test enable is not scan_en: {gated_closed}")
    lines.extend(f"FAULT: {fault}" for fault in faults)
    (out_dir / "chains.txt").write_text("\n".join(lines) + "\n")
    (out_dir / "chain_length.memh").write_text("".join(f"{length:04x}\n" for length in lengths))
    (out_dir / "chain_polarity.memh").write_text("".join(f"{polarity:x}\n" for polarity in polarities))
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
