#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[^\s]")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
INVERTER = re.compile(r"sg13g2_inv_\d+$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
AND2 = re.compile(r"sg13g2_and2_\d+$")


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def verilog_name(net):
    return net if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net) else f"\\{net} "


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        self.cells = {}       # instance to master
        self.pins = {}        # instance to {pin: (net, start, end)}
        self.loads = {}       # net to [(instance, pin)]
        self.drivers = {}     # net to (instance, pin)
        self.parse()

    def parse(self):
        tokens = [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(self.text)]
        position = 0
        while position < len(tokens):
            word = tokens[position][0]
            if word in ("module", "input", "output", "inout", "wire", "assign"):
                while tokens[position][0] != ";":
                    position += 1
                position += 1
                continue
            if word == "endmodule":
                break
            master = word
            instance = net_name(tokens[position + 1][0])
            position += 3
            connections = {}
            while tokens[position][0] != ")":
                if tokens[position][0] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1][0]
                position += 3
                depth = 0
                first = position
                while depth or tokens[position][0] != ")":
                    depth += {"{": 1, "}": -1}.get(tokens[position][0], 0)
                    position += 1
                if position == first + 1:
                    connections[pin] = (net_name(tokens[first][0]), tokens[first][1], tokens[first][2])
                elif position == first:
                    connections[pin] = (None, tokens[first][1], tokens[first][1])
                position += 1
            position += 2
            self.cells[instance] = master
            self.pins[instance] = connections
            for pin, (net, _, _) in connections.items():
                if net is None:
                    continue
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def net(self, instance, pin):
        return self.pins[instance].get(pin, (None, 0, 0))[0]

    def pad_of(self, port):
        for instance, master in self.cells.items():
            if master.startswith("sg13g2_IOPad") and self.net(instance, "pad") == port:
                return instance
        raise SystemExit(f"error: no pad on port {port}")

    def is_scan_flop(self, instance):
        pins = self.pins[instance]
        if "SCD" not in pins or pins["SCE"][0] is None:
            return False
        driver = self.drivers.get(pins["SCE"][0])
        return not (driver and self.cells[driver[0]] == "sg13g2_tielo")

    # Pins reached through buffers, inverters and extra cells, with inversions
    def through_buffers(self, net, extra=None):
        reached = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                master = self.cells[instance]
                if BUFFER.match(master) or (extra and extra.match(master)):
                    stack.append((self.net(instance, "X"), inversions))
                elif INVERTER.match(master):
                    stack.append((self.net(instance, "Y"), inversions + 1))
                else:
                    reached.append((instance, pin, inversions))
        return reached

    def source_register(self, port):
        net = self.net(self.pad_of(port), "c2p")
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                raise SystemExit(f"error: nothing drives {port}")
            instance, pin = driver
            master = self.cells[instance]
            if BUFFER.match(master):
                net = self.net(instance, "A")
            elif "RESET_B" in self.pins[instance]:
                return instance
            else:
                raise SystemExit(f"error: {port} is driven by {master} {instance}, not by a register")

    # Copy with connections replaced, edits as (start, end, text)
    def write(self, path, edits):
        pieces = []
        last = 0
        for start, end, text in sorted(edits):
            pieces.append(self.text[last:start])
            pieces.append(text)
            last = end
        pieces.append(self.text[last:])
        with open(path, "w") as output:
            output.write("".join(pieces))


# CHAIN TRACE

def trace_chains(netlist, count):
    chains = []
    for chain in range(count):
        source = netlist.net(netlist.pad_of(f"scan_in[{chain}]"), "p2c")
        exit_pad = netlist.pad_of(f"scan_out[{chain}]")
        flops = []
        visited = set()
        inversions = 0
        while True:
            links = [(instance, hops) for instance, pin, hops in netlist.through_buffers(source) if pin == "SCD"]
            if len(links) > 1:
                names = ", ".join(instance for instance, _ in links)
                raise SystemExit(f"error: chain {chain} forks after {len(flops)} flops into {names}")
            if not links:
                break
            instance, hops = links[0]
            if instance in visited:
                raise SystemExit(f"error: chain {chain} loops back to {instance}")
            flops.append(instance)
            visited.add(instance)
            inversions += hops
            source = netlist.net(instance, "Q")
        ends = [(instance, hops) for instance, pin, hops in netlist.through_buffers(source, AND2)
                if instance == exit_pad]
        if not ends:
            raise SystemExit(f"error: chain {chain} ends after {len(flops)} flops at a net that does not reach scan_out[{chain}]")
        chains.append((flops, (inversions + ends[0][1]) % 2))
    return chains


def stitch_report(path):
    lengths = {}
    pattern = re.compile(r"chain (\d+): (\d+) flops, (\S+) to (\S+)")
    try:
        log = open(path)
    except OSError as error:
        raise SystemExit(f"error: no stitch log to compare with: {error}")
    with log:
        for line in log:
            match = pattern.match(line.strip())
            if match:
                lengths[int(match.group(1))] = (int(match.group(2)), match.group(3).replace("\\", ""), match.group(4).replace("\\", ""))
    return lengths


def trace(arguments):
    netlist = Netlist(arguments.netlist)
    chains = trace_chains(netlist, arguments.chains)
    problems = []

    chained = set()
    for flops, _ in chains:
        chained.update(flops)
    loose = sorted(instance for instance in netlist.cells if netlist.is_scan_flop(instance) and instance not in chained)
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")

    lengths = [len(flops) for flops, _ in chains]
    if max(lengths) - min(lengths) > 1:
        problems.append(f"chains differ by {max(lengths) - min(lengths)} flops")

    logged = stitch_report(arguments.stitch_log)
    for chain, (flops, inverted) in enumerate(chains):
        print(f"chain {chain}: {len(flops)} flops{', inverted' if inverted else ''}, {flops[0]} to {flops[-1]}")
        if chain not in logged:
            problems.append(f"chain {chain} missing from {arguments.stitch_log}")
        elif logged[chain][0] != len(flops):
            problems.append(f"chain {chain} is {len(flops)} flops in the netlist and {logged[chain][0]} in {arguments.stitch_log}")
        elif logged[chain][1:] != (flops[0], flops[-1]):
            problems.append(f"chain {chain} runs from {logged[chain][1]} to {logged[chain][2]} in {arguments.stitch_log}, so the log belongs to another netlist")

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as output:
            for chain, (flops, inverted) in enumerate(chains):
                output.write(f"+chain{chain}_length={len(flops)}\n+chain{chain}_inverted={inverted}\n")

    for problem in problems:
        print(f"error: {problem}")
    print(f"trace: {len(chains)} chains, {sum(lengths)} flops, {len(problems)} problems")
    return 1 if problems else 0


# FAULTS

def break_chain(arguments):
    netlist = Netlist(arguments.netlist)
    flops, _ = trace_chains(netlist, arguments.chains)[arguments.chain]
    middle = len(flops) // 2
    start, end = netlist.pins[flops[middle]]["SCD"][1:]
    skipped = netlist.net(flops[middle - 2], "Q")
    netlist.write(arguments.output, [(start, end, verilog_name(skipped))])
    print(f"chain {arguments.chain}: SCD of {flops[middle]} now takes Q of {flops[middle - 2]}, skipping {flops[middle - 1]}")
    return 0


def tie_reset(arguments):
    netlist = Netlist(arguments.netlist)
    register = netlist.source_register(arguments.port)
    start, end = netlist.pins[register]["RESET_B"][1:]
    netlist.write(arguments.output, [(start, end, "1'b1")])
    print(f"{arguments.port}: RESET_B of {register} tied high")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("trace")
    command.add_argument("netlist")
    command.add_argument("--chains", type=int, default=4)
    command.add_argument("--stitch-log", required=True)
    command.add_argument("--plusargs")
    command.set_defaults(run=trace)

    command = commands.add_parser("break-chain")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--chains", type=int, default=4)
    command.add_argument("--chain", type=int, default=2)
    command.set_defaults(run=break_chain)

    command = commands.add_parser("tie-reset")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--port", default="bit_clk")
    command.set_defaults(run=tie_reset)

    arguments = parser.parse_args()
    sys.exit(arguments.run(arguments))


if __name__ == "__main__":
    main()
