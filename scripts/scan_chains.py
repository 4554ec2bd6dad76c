#!/usr/bin/env python3
# ============================================================================
# scan_chains.py   Trace scan chains of a netlist for the shift testbench
# ============================================================================
import re
import sys

CHAINS = 8
REPEATER = re.compile(r"^(BUF|CKINV|HB|INV)")
INVERTER = re.compile(r"^(CKINV|INV)")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    cells = {}
    loads = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        alias = re.match(r"assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)$", statement)
        if alias:
            aliases[alias.group(1).replace(" ", "")] = alias.group(2).replace(" ", "")
            continue
        header = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, flags=re.S)
        if not header or header.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        cell, instance, body = header.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            pins[pin] = net.strip()
        cells[instance] = (cell, pins)
    for instance, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in output_pins(cell):
                loads.setdefault(net, []).append((instance, pin))
    return cells, loads, aliases


def output_pins(cell):
    if cell.startswith("SDF") or cell.startswith("DFF"):
        return ("QN", "Q")
    if cell.startswith("DLL") or cell.startswith("DHL"):
        return ("Q",)
    if cell.startswith("fakeregfile"):
        return ("rdata_out",)
    return ("Y", "GCLK", "CON", "SN", "H", "L")


def next_element(net, cells, loads, ports):
    """Scan inputs reached from a net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        net, inversions = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in ports:
            found.append(("port", ports[net], inversions))
        for instance, pin in loads.get(net, []):
            cell, pins = cells[instance]
            if cell.startswith("SDF") and pin == "SI":
                found.append(("flop", instance, inversions))
            elif cell.startswith("DLL") and pin == "D":
                found.append(("latch", instance, inversions))
            elif REPEATER.match(cell):
                output = pins.get("Y")
                if output:
                    pending.append((output, inversions + bool(INVERTER.match(cell))))
    return found


def main():
    netlist, arguments_path = sys.argv[1], sys.argv[2]
    cells, loads, aliases = read_netlist(netlist)

    # Port nets carry the port's name
    ports = {}
    for chain in range(CHAINS):
        name = "scan_out[%d]" % chain
        ports[name] = chain
        for alias, target in aliases.items():
            if alias == name:
                ports[target] = chain

    failures = []
    arguments = []
    on_chain = set()
    print("%-6s %7s %8s %11s  %s" % ("chain", "flops", "lockups", "inversions", "last element"))
    for chain in range(CHAINS):
        net = "scan_in[%d]" % chain
        flops = latches = inversions = 0
        last = net
        while True:
            found = next_element(net, cells, loads, ports)
            elements = [item for item in found if item[0] != "port" or item[1] == chain]
            if len(elements) != 1:
                failures.append("chain %d: %d scan inputs after %s" % (chain, len(elements), last))
                break
            kind, name, extra = elements[0]
            inversions += extra
            if kind == "port":
                break
            if name in on_chain:
                failures.append("chain %d: %s is reached twice" % (chain, name))
                break
            on_chain.add(name)
            cell, pins = cells[name]
            if kind == "flop":
                flops += 1
                inversions += 1
                net = pins.get("QN")
            else:
                latches += 1
                net = pins.get("Q")
            last = name
        print("%-6d %7d %8d %11d  %s" % (chain, flops, latches, inversions, last.lstrip("\\")))
        arguments.append("+length%d=%d +invert%d=%d" % (chain, flops, chain, inversions % 2))

    scan_flops = [name for name, (cell, pins) in cells.items() if cell.startswith("SDF")]
    missing = [name for name in scan_flops if name not in on_chain]
    print("scan flops %d, on a chain %d" % (len(scan_flops), len(scan_flops) - len(missing)))
    if missing:
        failures.append("%d scan flops on no chain, first %s" % (len(missing), missing[0]))

    for failure in failures:
        print("FAIL " + failure)
    with open(arguments_path, "w") as handle:
        handle.write(" ".join(arguments) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
