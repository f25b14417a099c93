#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py    trace scan chains through a flat netlist
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 9
CELL = "sky130_fd_sc_hd__"

# Cells that a chain may pass through, with input, output and inversion
PASS_CELLS = [
    (re.compile(r"(clk)?buf_\d+$|bufbuf_\d+$|dlygate\w+$|dlymetal\w+$|clkdlybuf\w+$"), "A", "X", False),
    (re.compile(r"(clk)?inv_\d+$|clkinvlp_\d+$|bufinv_\d+$"), "A", "Y", True),
]
FLOP = re.compile(r"s?e?df\w*_\d+$")
SCAN_FLOP = re.compile(r"se?df\w*_\d+$")


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S")
    for match in pattern.finditer(text):
        yield match.group(0)


class Netlist:
    def __init__(self, path):
        self.cells = {}                          # instance -> cell
        self.pins = {}                           # instance -> {pin: net}
        self.loads = defaultdict(list)           # net -> [(instance, pin)]
        self.alias = {}                          # assign target -> source
        self.outputs = set()
        self.read(path)

    def read(self, path):
        stream = list(tokens(open(path).read()))
        modules = [index for index, token in enumerate(stream) if token == "module"]
        if len(modules) != 1:
            sys.exit(f"scan_chains: {path} holds {len(modules)} modules, a flat netlist has one")
        index = 0
        while index < len(stream):
            token = stream[index]
            if token in ("input", "output", "inout", "wire"):
                end = stream.index(";", index)
                declared = stream[index + 1:end]
                if token == "output":
                    self.outputs.update(declared_bits(declared))
                index = end + 1
            elif token == "assign":
                end = stream.index(";", index)
                statement = stream[index + 1:end]
                if len(statement) != 3 or statement[1] != "=":
                    sys.exit(f"scan_chains: unparsed assign: {' '.join(statement)}")
                self.alias[statement[0]] = statement[2]
                index = end + 1
            elif token in ("module", "endmodule"):
                index = stream.index(";", index) + 1 if token == "module" else index + 1
            elif index + 2 < len(stream) and stream[index + 2] == "(":
                cell, instance = token, stream[index + 1]
                end = stream.index(";", index)
                self.instance(cell, instance, stream[index + 3:end - 1])
                index = end + 1
            else:
                sys.exit(f"scan_chains: unparsed netlist text near: {' '.join(stream[index:index + 8])}")

    def instance(self, cell, instance, body):
        pins = {}
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                sys.exit(f"scan_chains: unparsed connection of {instance}: {' '.join(body[index:index + 6])}")
            pin = body[index + 1]
            close = body.index(")", index + 3)
            net = body[index + 3:close]
            if len(net) == 1:
                pins[pin] = net[0]
                self.loads[net[0]].append((instance, pin))
            elif net:
                # A bus pin of a macro, most significant bit first
                if net[0] != "{" or net[-1] != "}":
                    sys.exit(f"scan_chains: unparsed net of {instance}.{pin}: {' '.join(net)}")
                bits = [token for token in net[1:-1] if token != ","]
                for bit, name in enumerate(reversed(bits)):
                    pins[f"{pin}[{bit}]"] = name
                    self.loads[name].append((instance, f"{pin}[{bit}]"))
            index = close + 1
        self.cells[instance] = cell
        self.pins[instance] = pins

    def kind(self, instance):
        return self.cells[instance].removeprefix(CELL)


def declared_bits(declared):
    names = [token for token in declared if token not in (",", "[", "]", ":") and not token.isdigit()]
    if "[" in declared:
        high, low = int(declared[declared.index("[") + 1]), int(declared[declared.index(":") + 1])
        return {f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)}
    return set(names)


# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------

def successors(netlist, net, inverted):
    """Scan inputs and chain outputs that net reaches through buffers and inverters."""
    found = []
    names = {net} | {target for target, source in netlist.alias.items() if source == net}
    for name in names:
        if name.startswith("scan_out["):
            found.append(("port", name, inverted))
        for instance, pin in netlist.loads.get(name, []):
            kind = netlist.kind(instance)
            if SCAN_FLOP.match(kind) and pin == "SCD":
                found.append(("flop", instance, inverted))
                continue
            for pattern, in_pin, out_pin, inverts in PASS_CELLS:
                if pattern.match(kind) and pin == in_pin:
                    out_net = netlist.pins[instance].get(out_pin)
                    if out_net:
                        found += successors(netlist, out_net, inverted ^ inverts)
    return found


def trace(netlist, chain):
    """(flops, inversion, fault or None) of one chain."""
    flops = []
    seen = set()
    net, inverted = f"scan_in[{chain}]", False
    while True:
        found = successors(netlist, net, inverted)
        if len(found) != 1:
            where = f"after {flops[-1]}" if flops else f"from scan_in[{chain}]"
            what = "reaches no scan input or chain output" if not found else \
                "forks to " + ", ".join(name for _, name, _ in found[:4])
            return flops, inverted, f"{where} the chain {what}"
        kind, name, inverted = found[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return flops, inverted, f"the chain ends at {name}"
            return flops, inverted, None
        if name in seen:
            return flops, inverted, f"the chain loops at {name}"
        seen.add(name)
        flops.append(name)
        net = netlist.pins[name].get("Q")
        if net is None:
            return flops, inverted, f"{name} has no Q connection"


# ---------------------------------------------------------------------------
# Faults for the failing demonstration
# ---------------------------------------------------------------------------

def plant(path, output, flop, pin, net):
    text = open(path).read()
    start = re.search(rf"^ *\S+ +{re.escape(flop)} *\(", text, flags=re.M).start()
    end = text.index(";", start)
    statement, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"scan_chains: {pin} of {flop} not found")
    text = text[:start] + statement + text[end:]
    if not net.startswith("1'b"):
        text = text.replace("\n wire ", f"\n wire {net};\n wire ", 1)
    open(output, "w").write(text)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="write the chain lengths for the shift bench here")
    parser.add_argument("--report", help="chain report of the flow, whose lengths must match")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="open the scan input of the middle flop of CHAIN")
    parser.add_argument("--enable", type=int, metavar="CHAIN", help="tie off the scan enable of the middle flop of CHAIN")
    parser.add_argument("--output", help="netlist with the planted fault")
    options = parser.parse_args()

    netlist = Netlist(options.netlist)
    results = [trace(netlist, chain) for chain in range(CHAINS)]

    if options.cut is not None or options.enable is not None:
        chain = options.cut if options.cut is not None else options.enable
        flops, _, fault = results[chain]
        if fault or not flops:
            sys.exit(f"scan_chains: chain {chain} is not whole, so no fault is planted")
        flop = flops[len(flops) // 2]
        if options.cut is not None:
            plant(options.netlist, options.output, flop, "SCD", "scan_cut_open")
            print(f"scan_chains: scan input of {flop} (flop {len(flops) // 2} of chain {chain}) left open")
        else:
            plant(options.netlist, options.output, flop, "SCE", "1'b0")
            print(f"scan_chains: scan enable of {flop} (flop {len(flops) // 2} of chain {chain}) tied low")
        return 0

    # Every flop must sit on a chain
    on_chain = {flop for flops, _, _ in results for flop in flops}
    all_flops = [instance for instance in netlist.cells if FLOP.match(netlist.kind(instance))]
    off_chain = sorted(set(all_flops) - on_chain)

    # Lengths that the flow reported, one row a chain under a heading
    reported = {}
    if options.report:
        for line in open(options.report).read().splitlines()[1:]:
            fields = line.split()
            if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
                sys.exit(f"scan_chains: unparsed line in {options.report}: {line}")
            reported[int(fields[0])] = int(fields[2])
        if sorted(reported) != list(range(CHAINS)):
            sys.exit(f"scan_chains: {options.report} does not list chains 0 to {CHAINS - 1}")

    # A chain that can't be traced is still shifted at its reported length
    print(f"{'chain':<6} {'flops':>6} {'inverted':>9}  {'first':<44} last")
    plusargs = []
    mismatches = 0
    for chain, (flops, inverted, fault) in enumerate(results):
        if fault:
            print(f"{chain:<6} {'-':>6} {'-':>9}  TRACE FAIL: {fault} ({len(flops)} flops traced)")
            plusargs += [f"+length{chain}={reported.get(chain, 0)}", f"+invert{chain}=0"]
            continue
        first, last = (flops[0], flops[-1]) if flops else ("-", "-")
        print(f"{chain:<6} {len(flops):>6} {'yes' if inverted else 'no':>9}  {first:<44} {last}")
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={int(inverted)}"]
        if reported and reported[chain] != len(flops):
            print(f"scan_chains: TRACE FAIL: chain {chain} has {len(flops)} flops, the report {reported[chain]}")
            mismatches += 1
    print(f"scan_chains: {len(on_chain)} of {len(all_flops)} flip-flops on chains")
    for flop in off_chain[:20]:
        print(f"scan_chains: off chain: {flop} ({netlist.kind(flop)})")

    if options.plusargs:
        open(options.plusargs, "w").write("\n".join(plusargs) + "\n")
    whole = all(fault is None and flops for flops, _, fault in results)
    return 0 if whole and not off_chain and not mismatches else 1


if __name__ == "__main__":
    sys.exit(main())
