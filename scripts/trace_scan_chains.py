#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys

CHAINS = 8
CONFIG_CHAIN = 7
CHAIN_CLOCKS = {chain: ("clk_cfg" if chain == CONFIG_CHAIN else "clk_smp") for chain in range(CHAINS)}
SYNC_FIRST_STAGE = re.compile(r"(^|\.)first$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def report(message):
    print(f"trace_scan_chains: {message}", flush=True)


def cell_directions(model_files):
    """Output pins of every cell, read from the kit's Verilog models."""
    outputs = {}
    for path in model_files:
        module = None
        for line in open(path, encoding="utf-8", errors="replace"):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs.setdefault(module, set())
                continue
            match = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^]]*\]\s*)?([^;]+);", line)
            if match and module:
                for name in match.group(1).split(","):
                    outputs[module].add(name.strip())
            if re.match(r"\s*endmodule", line):
                module = None
    return outputs


def net_name(tokens):
    """A connection as one net name, escaped names without their backslash."""
    if not tokens:
        return None
    text = "".join(token[1:] if token.startswith("\\") else token for token in tokens)
    return text


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.aliases = {}
        self.unknown = set()
        self.parse(path, outputs)

    def parse(self, path, outputs):
        text = open(path, encoding="utf-8", errors="replace").read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        statements = []
        current = []
        for token in TOKEN.findall(text):
            if token in (";", "endmodule"):
                statements.append(current)
                current = [token] if token == "endmodule" else []
            else:
                current.append(token)
        statements.append(current)
        modules = 0
        for statement in statements:
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                modules += 1
                if modules > 1:
                    raise SystemExit("trace_scan_chains: FAIL the netlist holds more than one module; give it flat")
            elif head in ("endmodule", "input", "output", "inout", "wire", "supply0", "supply1"):
                continue
            elif head == "assign":
                equal = statement.index("=")
                self.aliases[net_name(statement[1:equal])] = net_name(statement[equal + 1:])
            else:
                self.instance(statement, outputs)

    def instance(self, statement, outputs):
        cell = statement[0]
        index = 1
        if statement[index] == "#":
            depth = 0
            while True:
                index += 1
                if statement[index] == "(":
                    depth += 1
                elif statement[index] == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
        name = statement[index]
        pins = {}
        position = index + 2
        while position < len(statement):
            if statement[position] == ".":
                pin = statement[position + 1]
                start = position + 3
                end = start
                depth = 1
                while depth:
                    if statement[end] == "(":
                        depth += 1
                    elif statement[end] == ")":
                        depth -= 1
                    end += 1
                connection = statement[start:end - 1]
                if connection and connection[0] != "{":
                    pins[pin] = net_name(connection)
                position = end
            else:
                position += 1
        self.cells[name] = (cell, pins)
        if cell not in outputs:
            self.unknown.add(cell)
        cell_outputs = outputs.get(cell, set())
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in cell_outputs:
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in self.drivers and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def kind(cell):
    if re.match(r"sg13g2_(buf|clkbuf|dlygate|dlyb)\w*", cell):
        return "buffer"
    if re.match(r"sg13g2_(inv|clkinv)\w*", cell):
        return "inverter"
    if re.match(r"sg13g2_dl\w*", cell) and not cell.startswith("sg13g2_dly"):
        return "latch"
    if re.match(r"sg13g2_slgcp\w*|sg13g2_lgcp\w*", cell):
        return "clock_gate"
    return "other"


def through_buffers(netlist, net):
    """Follow a net back through buffers; returns (net, inverted)."""
    inverted = 0
    if net is None:
        return None, inverted
    for _ in range(1000):
        net = netlist.resolve(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return net, inverted
        cell, pins = netlist.cells[driver[0]]
        what = kind(cell)
        if what == "buffer":
            net = pins.get("A")
        elif what == "inverter":
            net = pins.get("A")
            inverted ^= 1
        else:
            return net, inverted
    return net, inverted


def clock_port(netlist, net):
    """Follow a clock pin back through buffers and clock gates to its port."""
    for _ in range(1000):
        net, _inverted = through_buffers(netlist, net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return net
        cell, pins = netlist.cells[driver[0]]
        if kind(cell) != "clock_gate":
            return f"{driver[0]} ({cell})"
        net = pins.get("CLK")
    return net


def register_name(instance):
    name = instance[1:] if instance.startswith("\\") else instance
    return name.split("$")[0]


def trace(netlist):
    """Walk every chain back from scan_out to scan_in."""
    chains = {}
    problems = []
    for chain in range(CHAINS):
        port_in = f"scan_in[{chain}]"
        net, inverted = through_buffers(netlist, f"scan_out[{chain}]")
        elements = []
        visited = set()
        ok = False
        for _ in range(len(netlist.cells) + 1):
            if net == port_in:
                ok = True
                break
            driver = netlist.drivers.get(net)
            if driver is None:
                problems.append(f"chain {chain}: net {net} has no driver on the way back to {port_in}")
                break
            name, pin = driver
            cell, pins = netlist.cells[name]
            if "SCD" in pins:
                if pin not in ("Q", "Q_N"):
                    problems.append(f"chain {chain}: {name} ({cell}) drives the chain from pin {pin}")
                    break
                if name in visited:
                    problems.append(f"chain {chain}: loops back to {name}")
                    break
                visited.add(name)
                inverted ^= pin == "Q_N"
                elements.append((name, cell, pins, inverted))
                net = pins.get("SCD")
            elif kind(cell) == "latch":
                net = pins.get("D")
            elif kind(cell) == "other" and re.match(r"sg13g2_and2", cell):
                others = [pins.get(side) for side in ("A", "B")]
                gated = [side for side in others if through_buffers(netlist, side)[0] == "test_mode"]
                if len(gated) != 1:
                    problems.append(f"chain {chain}: {name} ({cell}) is an AND gate not qualified by test_mode")
                    break
                net = others[1] if gated[0] == others[0] else others[0]
            else:
                problems.append(f"chain {chain}: net {net} is driven by {name} ({cell}), neither a buffer nor a scan flop")
                break
            net, flip = through_buffers(netlist, net)
            inverted ^= flip
        if not ok:
            chains[chain] = None
            continue

        # count positions from scan_in, and each flop's polarity from there
        # Each element holds the inversions from its own state to scan_out, so its
        # polarity from scan_in is that of the whole chain against it.
        elements.reverse()
        total = inverted
        flops = []
        for position, (name, cell, pins, after) in enumerate(elements, start=1):
            flops.append({"position": position, "instance": name, "cell": cell, "pins": pins, "inverted": total ^ after})
        chains[chain] = {"flops": flops, "inverted": total}
    return chains, problems


def check(netlist, chains, problems):
    """Structural rules of the chains."""
    scan_flops = {name for name, (cell, pins) in netlist.cells.items() if "SCD" in pins}
    chained = {}
    for chain, entry in chains.items():
        if entry is None:
            continue
        flops = entry["flops"]
        if not flops:
            problems.append(f"chain {chain}: empty, scan_in[{chain}] reaches scan_out[{chain}] directly")
            continue
        for flop in flops:
            name = flop["instance"]
            if name in chained:
                problems.append(f"chain {chain}: {name} is also in chain {chained[name]}")
            chained[name] = chain
            enable, _ = through_buffers(netlist, flop["pins"].get("SCE"))
            if enable != "scan_en":
                problems.append(f"chain {chain}: {name} has its scan enable on {enable}, not scan_en")
            clock = clock_port(netlist, flop["pins"].get("CLK"))
            if clock != CHAIN_CLOCKS[chain]:
                problems.append(f"chain {chain}: {name} is clocked from {clock}, not {CHAIN_CLOCKS[chain]}")
        if SYNC_FIRST_STAGE.search(register_name(flops[-1]["instance"])):
            problems.append(f"chain {chain}: ends on the synchronizer first stage {flops[-1]['instance']}")
    left_out = sorted(scan_flops - set(chained))
    for name in left_out[:20]:
        problems.append(f"scan flop {name} is in no chain")
    if len(left_out) > 20:
        problems.append(f"{len(left_out) - 20} more scan flops are in no chain")
    plain = [name for name, (cell, pins) in netlist.cells.items()
             if re.match(r"sg13g2_(dfrbp|dfrbpq|sdf|sdfrbp|dlh|dll)\w*", cell) and name not in scan_flops]
    return len(scan_flops), len(plain)


def read_reference(path):
    """Chain file of the stitching step: chain, position, instance last on each line."""
    reference = {}
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        chain, position, instance = fields[0], fields[1], fields[-1]
        reference.setdefault(int(chain), []).append((int(position), instance.lstrip("\\")))
    return {chain: [name for _, name in sorted(entries)] for chain, entries in reference.items()}


def sv_name(instance):
    return instance + " " if instance.startswith("\\") else instance


def reorder(chains, reference):
    """Take the stitching step's order where it lists the same flops."""
    ordered = {}
    for chain, entry in chains.items():
        by_name = {flop["instance"].lstrip("\\"): flop for flop in entry["flops"]}
        names = reference.get(chain, [])
        if sorted(names) != sorted(by_name):
            ordered[chain] = entry
            continue
        flops = [dict(by_name[name], position=position) for position, name in enumerate(names, start=1)]
        ordered[chain] = {"flops": flops, "inverted": entry["inverted"]}
    return ordered


def write_outputs(chains, chain_file, include_file, netlist_path):
    with open(chain_file, "w") as out:
        out.write(f"# scan chains traced from {netlist_path}\n")
        out.write("# chain position inverted instance, positions counted from scan_in\n")
        for chain, entry in chains.items():
            for flop in entry["flops"]:
                out.write(f"{chain} {flop['position']} {flop['inverted']} {flop['instance']}\n")
    with open(include_file, "w") as out:
        out.write(f"// generated by scripts/trace_scan_chains.py from {netlist_path}\n\n")
        lengths = ", ".join(str(len(chains[chain]["flops"])) for chain in range(CHAINS))
        inverted = ", ".join(str(chains[chain]["inverted"]) for chain in range(CHAINS))
        out.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{lengths}}};\n")
        out.write(f"localparam bit CHAIN_INVERTED [{CHAINS}] = '{{{inverted}}};\n\n")
        out.write("task automatic check_contents(input int shifted [CHAINS]);\n")
        for chain in range(CHAINS):
            for flop in chains[chain]["flops"]:
                out.write(f"  check_flop({chain}, {flop['position']}, 1'b{flop['inverted']}, shifted[{chain}], "
                          f"dut.{sv_name(flop['instance'])}.Q, \"{flop['instance'].lstrip(chr(92))}\");\n")
        out.write("endtask\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--cells", action="append", required=True, help="Verilog models of the cells")
    parser.add_argument("--chains", required=True, help="chain file to write")
    parser.add_argument("--include", required=True, help="testbench include to write")
    parser.add_argument("--reference", help="chain file of the stitching step to compare with")
    arguments = parser.parse_args()

    report(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, cell_directions(arguments.cells))
    report(f"{len(netlist.cells)} cells")
    if netlist.unknown:
        report(f"no model for {', '.join(sorted(netlist.unknown))}, so their pins are taken as inputs")

    # trace and judge
    chains, problems = trace(netlist)
    scan_count, plain_count = check(netlist, chains, problems)
    for chain in range(CHAINS):
        entry = chains[chain]
        if entry is not None:
            report(f"chain {chain} ({CHAIN_CLOCKS[chain]}): {len(entry['flops'])} flops"
                   f"{', inverting' if entry['inverted'] else ''}")
    report(f"{scan_count} scan flops, {plain_count} other flops and latches")

    # compare with the stitching step's own list
    reference = None
    if arguments.reference:
        reference = read_reference(arguments.reference)
        for chain in range(CHAINS):
            entry = chains[chain]
            if entry is None:
                continue
            traced = [flop["instance"].lstrip("\\") for flop in entry["flops"]]
            expected = reference.get(chain, [])
            if traced != expected:
                where = next((i for i, (a, b) in enumerate(zip(traced, expected)) if a != b),
                             min(len(traced), len(expected)))
                problems.append(f"chain {chain}: differs from {arguments.reference} at position {where + 1} "
                                f"({len(traced)} flops traced, {len(expected)} listed)")
        report(f"compared with {arguments.reference}")

    # write the chains for the shift test, in the stitching step's order where given
    # They are written whenever every chain could be traced, also with faults found,
    # so that the shift test can show where the flops stand against that order.
    if all(entry is not None for entry in chains.values()):
        if reference:
            chains = reorder(chains, reference)
        write_outputs(chains, arguments.chains, arguments.include, arguments.netlist)
        report(f"wrote {arguments.chains} and {arguments.include}")
    if problems:
        for problem in problems[:40]:
            report(f"FAIL {problem}")
        report(f"FAIL {len(problems)} problems")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
