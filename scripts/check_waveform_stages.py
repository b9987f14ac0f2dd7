#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_common as common

STAGES = 2
WIDTH = 128
FLOP = re.compile(r"sg13g2_s?df\w+$")
LOCKUP_LATCH = "sg13g2_dllrq_1"


def follow(netlist, net, inverted):
    """Register inputs, ports and other loads that a net reaches through buffers and inverters.

    Scan loads (SCD, lockup latches, scan_out) are dropped, because the chains
    join the stages in shift mode only, and so are antenna diodes.
    """
    ends = []
    for inst, pin in netlist.loads.get(net, []):
        if inst == "port":
            if not pin.startswith("scan_out["):
                ends.append(("port", pin, inverted))
            continue
        master = netlist.master(inst)
        if common.is_diode(master):
            continue
        if common.is_buffer(master) and pin == "A":
            ends += follow(netlist, netlist.pin(inst, "X"), inverted)
        elif common.is_inverter(master) and pin == "A":
            ends += follow(netlist, netlist.pin(inst, "Y"), not inverted)
        elif FLOP.match(master) and pin == "SCD" or master == LOCKUP_LATCH and pin == "D":
            continue
        elif FLOP.match(master) and pin == "D":
            ends.append(("flop", inst, inverted))
        else:
            ends.append(("other", f"{inst}/{pin} ({master})", inverted))
    return ends


def trace(netlist, port):
    """Registers from an input port to the output ports, or the reason it breaks off."""
    registers = []
    net, inverted = netlist.net(port), False
    while len(registers) <= STAGES + 1:
        ends = follow(netlist, net, inverted)
        others = [name for kind, name, _ in ends if kind == "other"]
        if others:
            return registers, None, f"logic on the path: {others[0]}"
        if len(ends) != 1:
            names = ", ".join(name for _, name, _ in ends) or "nothing"
            return registers, None, f"fans out to {names}"
        kind, name, inverted = ends[0]
        if kind == "port":
            return registers, (name, inverted), None
        registers.append(name)
        net = netlist.pin(name, "Q")
        if net is None:
            return registers, None, f"{name} has no Q"
    return registers, None, "more registers than expected"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="gate netlist, flat")
    args = parser.parse_args()

    def body():
        netlist = common.Netlist(args.netlist)
        pairs = [("wave_in_valid", "wave_out_valid")]
        pairs += [(f"wave_in_data[{bit}]", f"wave_out_data[{bit}]") for bit in range(WIDTH)]
        counts = collections.Counter()
        problems = []
        for source, target in pairs:
            if netlist.ports.get(source) != "input" or netlist.ports.get(target) != "output":
                raise common.CheckError(f"{source} or {target} is not a port of the netlist")
            registers, end, problem = trace(netlist, source)
            counts[len(registers)] += 1
            if problem is None and end[0] != target:
                problem = f"reaches {end[0]}"
            if problem is None and end[1]:
                problem = "arrives inverted"
            if problem is None and len(registers) != STAGES:
                problem = f"{len(registers)} registers"
            if problem:
                problems.append(f"{source}: {problem} after {len(registers)} registers ({', '.join(registers) or 'none'})")
        lines = problems + [
            "register count per bit: " + ", ".join(f"{count} for {bits} bits" for count, bits in sorted(counts.items())),
            f"{len(pairs) - len(problems)} of {len(pairs)} bits pass through exactly {STAGES} registers "
            "with only buffers and inverter pairs"]
        passed = not problems
        figure = "/".join(str(count) for count in sorted(counts))
        return [("waveform_stages", figure)], passed, lines

    common.run("waveform_stages", body)


if __name__ == "__main__":
    main()
