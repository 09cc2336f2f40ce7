#!/usr/bin/env python3
"""A bad netlist for the scan flush: two chain links swapped.

Usage: break_chain.py NETLIST OUT_NETLIST CHAIN_A POSITION_A CHAIN_B POSITION_B

The flop at POSITION_A of CHAIN_A and the flop at POSITION_B of CHAIN_B (from
0, in shift order) trade the nets at their SI pins. Each chain's head then
runs on into the other's tail, so both chains end at the wrong scan_out with
the wrong length, and a flush must fail on both. The netlist is otherwise
copied as it is.
"""

import re
import sys
from pathlib import Path

from chain_lengths import Netlist, read_netlist, trace_chain


def set_scan_input(text, flop, net):
    """text with the SI pin of instance flop on net."""
    match = re.search(r"\n\s*SDF\w+\s+" + re.escape(flop) + " ", text)
    if not match:
        raise ValueError(f"{flop}: no such scan flop")
    start = match.start()
    end = text.index(";", start)
    statement = text[start:end]
    changed, count = re.subn(r"\.SI\((\\\S+ |[^()\s]+)\)", lambda _match: f".SI({net})", statement)
    if count != 1:
        raise ValueError(f"{flop}: {count} SI pins")
    return text[:start] + changed + text[end:]


def main():
    netlist_path, out_path = sys.argv[1], sys.argv[2]
    chain_a, position_a, chain_b, position_b = (int(word) for word in sys.argv[3:7])
    netlist = Netlist(read_netlist(netlist_path))

    flop_a = trace_chain(netlist, chain_a)[0][position_a]
    flop_b = trace_chain(netlist, chain_b)[0][position_b]
    net_a = netlist.cells[flop_a][1]["SI"]
    net_b = netlist.cells[flop_b][1]["SI"]

    # Escaped names keep the space that ends them.
    net_a_text = net_a + " " if net_a.startswith("\\") else net_a
    net_b_text = net_b + " " if net_b.startswith("\\") else net_b

    text = Path(netlist_path).read_text()
    text = set_scan_input(text, flop_a, net_b_text)
    text = set_scan_input(text, flop_b, net_a_text)
    Path(out_path).write_text(text)
    print(f"swapped SI of chain {chain_a} flop {position_a} ({flop_a}) "
          f"and chain {chain_b} flop {position_b} ({flop_b})")


if __name__ == "__main__":
    main()
