#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through a DEF's netlist
# ============================================================================
"""Usage: scan_chains.py DEF

Traces each chain from its scan_in port, through buffers and inverters, to
a flop's SI pin or a lockup latch's D pin, and from the flop's QN or the
latch's Q on, until it reaches a scan_out port. Measures, against the
specification (sections 8.3 and 12):

- 12 chains, each from scan_in[k] to scan_out[k];
- every scan flop in exactly one chain;
- lengths within 5% of each other: (longest - shortest) / longest;
- no chain ending on a synchroniser's first stage (a flop named stage1);
- an even number of inverters between the flops of a chain (repairs add
  inverter pairs), so that each flop inverts once, as the flush test expects;
- scan_en reaching every scan flop's SE pin through a tree of buffers,
  without inversion, no net of it driving more than 64 pins.

Exits 1 on a miss, 2 on missing input."""

import re
import sys

from layout import Design, InputError, run

CHAIN_COUNT = 12
BALANCE_PCT = 5.0
SCAN_ENABLE_FANOUT = 64

SCAN_FLOP = re.compile(r"^SDF[HL]x")
LOCKUP = re.compile(r"^(DLL|DHL)x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FIRST_STAGE = re.compile(r"\.stage1(\\\[|\[|\$|$)")


class Netlist:
    def __init__(self, design):
        self.design = design
        self.masters = {name: entry[0] for name, entry in design.components.items()}
        self.pins = design.pin_connections()

    def master(self, instance):
        return self.masters.get(instance, "")

    def output_net(self, instance, pin):
        net = self.pins.get(instance, {}).get(pin)
        if net is None:
            raise InputError(f"{instance} ({self.master(instance)}) has no net on {pin}")
        return net

    def chain_loads(self, net):
        """The chain pins that a net reaches through buffers and inverters:
        (kind, instance or port, inversions). Other loads are left out."""
        found = []
        front = [(net, 0)]
        seen = set()
        while front:
            current, inversions = front.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.design.nets.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inversions))
                    continue
                master = self.master(instance)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif LOCKUP.match(master) and pin == "D":
                    found.append(("latch", instance, inversions))
                elif BUFFER.match(master) and pin == "A":
                    front.append((self.output_net(instance, "Y"), inversions))
                elif INVERTER.match(master) and pin == "A":
                    front.append((self.output_net(instance, "Y"), inversions + 1))
        return found


def trace(netlist, chain):
    """Flops of one chain in shift order, its lockup latches, its end port
    and the inversions of the buffers and inverters on its way."""
    port = f"scan_in[{chain}]"
    if port not in netlist.design.pins:
        raise InputError(f"no port {port}")
    net = netlist.design.pins[port]["net"]
    flops, latches, inversions = [], [], 0
    visited = set()
    while True:
        loads = netlist.chain_loads(net)
        if len(loads) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _ in loads) or "nothing"
            where = flops[-1] if flops else port
            return flops, latches, None, inversions, f"after {where} the chain reaches {names}"
        kind, name, extra = loads[0]
        inversions += extra
        if kind == "port":
            return flops, latches, name, inversions, None
        if name in visited:
            return flops, latches, None, inversions, f"the chain loops at {name}"
        visited.add(name)
        if kind == "flop":
            flops.append(name)
            net = netlist.output_net(name, "QN")
        else:
            latches.append(name)
            net = netlist.output_net(name, "Q")


def scan_enable_tree(netlist):
    """SE pins reached from scan_en with an even number of inversions, SE
    pins reached otherwise, and the largest fanout of the tree's nets."""
    port = netlist.design.pins.get("scan_en")
    if port is None or port["net"] is None:
        raise InputError("no port scan_en")
    reached, inverted = set(), set()
    widest = 0
    front = [(port["net"], 0)]
    seen = set()
    while front:
        net, inversions = front.pop()
        if net in seen:
            continue
        seen.add(net)
        connections = netlist.design.nets.get(net, [])
        widest = max(widest, sum(1 for instance, _ in connections if instance != "PIN"))
        for instance, pin in connections:
            master = netlist.master(instance)
            if instance == "PIN":
                continue
            if SCAN_FLOP.match(master) and pin == "SE":
                (inverted if inversions % 2 else reached).add(instance)
            elif BUFFER.match(master) and pin == "A":
                front.append((netlist.output_net(instance, "Y"), inversions))
            elif INVERTER.match(master) and pin == "A":
                front.append((netlist.output_net(instance, "Y"), inversions + 1))
    return reached, inverted, widest


def main():
    if len(sys.argv) != 2:
        raise InputError("usage: scan_chains.py DEF")
    design = Design(sys.argv[1])
    netlist = Netlist(design)
    scan_flops = {name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)}
    if not scan_flops:
        raise InputError(f"no scan flop in {design.path}")

    misses = []
    lengths = []
    covered = {}
    print(f"scan_chains: {design.path}")
    print("scan_chains: chain length lockups inversions end")
    for chain in range(CHAIN_COUNT):
        flops, latches, end, inversions, fault = trace(netlist, chain)
        lengths.append(len(flops))
        for flop in flops:
            covered[flop] = covered.get(flop, 0) + 1
        print(f"scan_chains: {chain:5d} {len(flops):6d} {len(latches):7d} {inversions:10d} {end or '-'}")
        if fault:
            misses.append(f"chain {chain}: {fault}")
            continue
        if end != f"scan_out[{chain}]":
            misses.append(f"chain {chain} ends at {end}, not at scan_out[{chain}]")
        if flops and FIRST_STAGE.search(flops[-1]):
            misses.append(f"chain {chain} ends on a synchroniser's first stage {flops[-1]}")
        if inversions % 2:
            misses.append(f"chain {chain} has an odd number ({inversions}) of inverters between its flops")

    doubled = [name for name, count in covered.items() if count > 1]
    missing = scan_flops - set(covered)
    if doubled:
        misses.append(f"{len(doubled)} flops in more than one chain, the first {doubled[0]}")
    if missing:
        misses.append(f"{len(missing)} scan flops in no chain, the first {sorted(missing)[0]}")

    longest, shortest = max(lengths), min(lengths)
    spread = 100.0 * (longest - shortest) / longest if longest else 100.0
    balanced = spread <= BALANCE_PCT
    if not balanced:
        misses.append(f"lengths spread {spread:.2f} %")
    print(f"scan_chains: {CHAIN_COUNT} chains, {sum(lengths)} of {len(scan_flops)} scan flops, "
          f"lengths {shortest} to {longest}, spread {spread:.2f} % "
          f"(limit {BALANCE_PCT:.0f} %, {'pass' if balanced else 'MISS'})")

    reached, inverted, widest = scan_enable_tree(netlist)
    unreached = scan_flops - reached - inverted
    print(f"scan_chains: scan_en reaches {len(reached)} SE pins, {len(inverted)} inverted, "
          f"{len(unreached)} not at all; widest net of its tree {widest} pins (limit {SCAN_ENABLE_FANOUT})")
    if inverted or unreached:
        misses.append(f"scan_en misses {len(unreached)} SE pins and inverts {len(inverted)}")
    if widest > SCAN_ENABLE_FANOUT:
        misses.append(f"a net of the scan_en tree drives {widest} pins")

    for miss in misses:
        print(f"scan_chains: MISS: {miss}")
    print(f"scan_chains: {'every check passes' if not misses else f'{len(misses)} misses'}")
    return 1 if misses else 0


if __name__ == "__main__":
    run(main)
