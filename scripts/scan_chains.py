# SCAN CHAINS
# Each chain of a level's gate netlist is traced from its scan_in bit through
# SI and QN of each scan flop, through any buffer or inverter between them,
# and at the top through a partition instance from its scan_in[j] to its
# scan_out[j], to its scan_out bit. One line a chain; with --header, the
# shift bench's declarations of the level's ports and of each chain's length
# and inversion.
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
BUFFERS = ("BUF", "HB", "INV")


def name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def module_text(netlist, module):
    found = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(module), netlist, re.S | re.M)
    if not found:
        sys.exit("no module %s in the netlist" % module)
    return found.group(1)


def ports(body):
    found = []
    for direction, _, msb, lsb, names in PORT.findall(body):
        for port in names.split(","):
            width = int(msb) - int(lsb) + 1 if msb else 0
            found.append((direction, port.strip(), width))
    return found


def bits(net_text, width):
    """The nets of a connection, keyed by bit index; a concatenation lists the MSB first."""
    if net_text.startswith("{"):
        parts = [name(part) for part in net_text[1:-1].split(",")]
        return {len(parts) - 1 - i: part for i, part in enumerate(parts)}
    if width:
        return {i: "%s[%d]" % (name(net_text), i) for i in range(width)}
    return {0: name(net_text)}


def parse(body, widths):
    """instance -> (cell, {pin: net}) and net -> [(instance, pin)]."""
    cells = {}
    loads = {}
    for cell, inst, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "module", "assign"):
            continue
        inst = name(inst)
        connections = {}
        for pin, net_text in CONNECTION.findall(pins):
            if not net_text.strip():
                continue
            for index, net in bits(net_text.strip(), widths.get((cell, pin), 0)).items():
                bit_pin = "%s[%d]" % (pin, index) if (cell, pin) in widths else pin
                connections[bit_pin] = net
                loads.setdefault(net, []).append((inst, bit_pin))
        cells[inst] = (cell, connections)
    # An assignment joins two nets as a buffer would.
    for index, (target, source) in enumerate(ASSIGN.findall(body)):
        cells["assign %d" % index] = ("BUF assign", {"A": name(source), "Y": name(target)})
        loads.setdefault(name(source), []).append(("assign %d" % index, "A"))
    return cells, loads


def onward(cells, loads, net, end, partition_chains):
    """The stages that a net reaches through buffers and inverters: (net after
    the stage, flops, inversions). Repair may put buffers between two stages,
    and the function may load a flop's output with its own; only branches
    that reach a scan input or the chain's port count."""
    found = []
    frontier = [(net, 0)]
    visited = set()
    while frontier:
        net, inversions = frontier.pop()
        if net in visited:
            continue
        visited.add(net)
        if net == end:
            found.append((net, 0, inversions))
            continue
        for inst, pin in loads.get(net, []):
            cell, connections = cells[inst]
            if cell.startswith("SDFH") and pin == "SI":
                found.append((connections.get("QN"), 1, inversions + 1))
            elif cell in partition_chains and pin.startswith("scan_in["):
                index = int(pin[8:-1])
                length, inverted = partition_chains[cell][index]
                found.append((connections.get("scan_out[%d]" % index), length, inversions + inverted))
            elif cell.startswith(BUFFERS) and pin == "A" and connections.get("Y"):
                frontier.append((connections["Y"], inversions + cell.startswith("INV")))
    return found


def trace(cells, loads, chain, partition_chains):
    """(flops, inversions, problem) of one chain."""
    net = "scan_in[%d]" % chain
    end = "scan_out[%d]" % chain
    flops = 0
    inversions = 0
    seen = set()
    while net != end:
        if net in seen:
            return flops, inversions, "loops at net %s" % net
        seen.add(net)
        stages = onward(cells, loads, net, end, partition_chains)
        if len(stages) != 1:
            return flops, inversions, "%d onward stages at net %s" % (len(stages), net)
        net, length, inverted = stages[0]
        if net is None:
            return flops, inversions, "a stage output is unconnected"
        flops += length
        inversions += inverted
    return flops, inversions, ""


def chains_of(netlist, module, partition_chains):
    body = module_text(netlist, module)
    level_ports = ports(body)
    widths = {}
    for cell, info in partition_chains.items():
        for (direction, port, width) in info["ports"]:
            if width:
                widths[(cell, port)] = width
    cells, loads = parse(body, widths)
    count = max((w for d, p, w in level_ports if p == "scan_in"), default=0)
    found = {}
    for chain in range(count):
        found[chain] = trace(cells, loads, chain, {c: i["chains"] for c, i in partition_chains.items()})
    return level_ports, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("--partition", nargs=2, metavar=("NETLIST", "MODULE"))
    parser.add_argument("--header")
    args = parser.parse_args()

    partition_chains = {}
    if args.partition:
        text = open(args.partition[0]).read()
        level_ports, found = chains_of(text, args.partition[1], {})
        for chain, (flops, inversions, problem) in found.items():
            if problem:
                sys.exit("partition chain %d %s" % (chain, problem))
        partition_chains[args.partition[1]] = {
            "ports": level_ports,
            "chains": {c: (f, i % 2) for c, (f, i, _) in found.items()}}

    level_ports, found = chains_of(open(args.netlist).read(), args.module, partition_chains)
    failed = not found
    for chain, (flops, inversions, problem) in found.items():
        if problem:
            failed = True
            print("CHAIN %d BROKEN after %d flops: %s" % (chain, flops, problem))
        else:
            print("CHAIN %d: %d flops, %s" % (chain, flops, "inverted" if inversions % 2 else "not inverted"))
    if failed:
        return 1

    if args.header:
        with open(args.header, "w") as header:
            for direction, port, width in level_ports:
                vector = "[%d:0] " % (width - 1) if width else ""
                if direction == "output":
                    header.write("wire %s%s;\n" % (vector, port))
                elif port.startswith("clk_"):
                    header.write("wire %s = shift_clock;\n" % port)
                elif port == "scan_in":
                    header.write("logic %s%s;\n" % (vector, port))
                elif port in ("scan_en", "test_mode") or port.endswith(("rst_core_n", "hresetn")):
                    header.write("wire %s = 1'b1;\n" % port)
                else:
                    header.write("wire %s%s = '0;\n" % (vector, port))
            header.write("localparam int CHAINS = %d;\n" % len(found))
            header.write("function automatic int length_of(int chain);\n  case (chain)\n")
            for chain in sorted(found):
                header.write("    %d: return %d;\n" % (chain, found[chain][0]))
            header.write("    default: return -1;\n  endcase\nendfunction\n")
            header.write("localparam bit [CHAINS-1:0] INVERTED = %d'b%s;\n" % (
                len(found), "".join(str(found[c][1] % 2) for c in sorted(found, reverse=True))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
