#!/usr/bin/env python3
"""Power of the final layout by group and unit"""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_defaults import scan  # noqa: E402

SAMPLE_PERIOD_S = 6.25e-9
UNITS = [f"channel {c}" for c in range(10)] + [
    "tree", "canceller", "lms", "register block", "memory test", "output", "reset", "test"]
UNIT_LABELS = {
    "tree": "beam-sum tree (u_tree)",
    "canceller": "canceller (u_canceller)",
    "lms": "error and LMS update (u_lms)",
    "register block": "register block (u_regs, weight RAM wrappers)",
    "memory test": "memory test (u_mbist, gen_channel[*].u_mbist)",
    "output": "output (u_output)",
    "reset": "reset synchronizers",
    "test": "scan outputs",
}
for channel in range(10):
    UNIT_LABELS[f"channel {channel}"] = f"channel {channel} (gen_channel[{channel}].u_channel)"


def fail(message):
    print(f"power_groups: FAIL {message}")
    sys.exit(1)


def milliwatts(values):
    return [value * 1e3 for value in values]


def read_table(path, columns):
    if not os.path.exists(path):
        fail(f"table {path} is missing")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != columns:
            fail(f"{path} has columns {header}, not {columns}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields")
            rows.append(fields)
    if not rows:
        fail(f"table {path} is empty")
    return rows


def read_power(path):
    table = {}
    totals = [0.0, 0.0, 0.0]
    for fields in read_table(path, ["instance", "cell", "internal_w", "switching_w", "leakage_w"]):
        values = [float(value) for value in fields[2:5]]
        table[fields[0]] = (fields[1], values)
        totals = [total + value for total, value in zip(totals, values)]
    return table, totals


def read_liberty(paths):
    directions = {}
    sequential = set()
    voltage = None
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        if voltage is None:
            match = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
            if match:
                voltage = float(match.group(1))
        for cell in scan(text.split("\n")):
            pins = directions.setdefault(cell["name"], {})
            for pin in cell["pins"]:
                direction = pin["attributes"].get("direction")
                if direction:
                    pins[re.sub(r"\[.*", "", pin["name"])] = direction
            if cell["sequential"]:
                sequential.add(cell["name"])
    if voltage is None:
        fail("no nom_voltage in the Liberty files")
    return directions, sequential, voltage


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token.strip()


def read_netlist(path, directions):
    if not os.path.exists(path):
        fail(f"netlist {path} is missing")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    cells = {}
    drives = defaultdict(list)
    reads = defaultdict(list)
    loads = defaultdict(list)
    output_ports = set()
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for statement in text.split(";"):
        statement = statement.strip()
        declaration = re.match(r"output\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            high, low, name = declaration.groups()
            if high is None:
                output_ports.add(name)
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    output_ports.add(f"{name}[{bit}]")
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance or instance.group(1) not in directions:
            continue
        cell, name, body = instance.groups()
        name = net_name(name)
        cells[name] = cell
        for pin, value in connection.findall(body):
            direction = directions[cell].get(pin)
            if direction is None:
                fail(f"{cell} has no pin {pin} in the Liberty files ({name})")
            tokens = value[1:-1].split(",") if value.startswith("{") else [value]
            for token in tokens:
                if not token.strip() or "'" in token:
                    continue
                net = net_name(token)
                if direction == "output":
                    drives[name].append(net)
                else:
                    reads[name].append((pin, net))
                    loads[net].append(name)
    return cells, drives, reads, loads, output_ports


def register_class(name):
    """Name of a register without its bit and the synthesis suffix."""
    base = re.sub(r"\$.*", "", name)
    return re.sub(r"\[\d+\]", "[*]", base)


def unit_of(name):
    match = re.match(r"gen_channel\[(\d+)\]\.(u_channel|u_weight_ram|u_mbist)\.", name)
    if match:
        return {"u_channel": f"channel {match.group(1)}", "u_weight_ram": "register block",
                "u_mbist": "memory test"}[match.group(2)]
    for prefix, unit in (("u_tree.", "tree"), ("u_canceller.", "canceller"), ("u_lms.", "lms"),
                         ("u_regs.", "register block"), ("u_mbist.", "memory test"), ("u_output.", "output"),
                         ("u_reset_", "reset")):
        if name.startswith(prefix):
            return unit
    return None


def port_unit(port):
    if port.startswith("dem_"):
        return "output", "port " + re.sub(r"\[\d+\]", "[*]", port)
    if port.startswith("cfg_"):
        return "register block", "port " + re.sub(r"\[\d+\]", "[*]", port)
    return "test", "port " + re.sub(r"\[\d+\]", "[*]", port)


def kind_of(name, cell, sequential, clock_cells):
    if cell.startswith("RM_"):
        return "sram"
    if name in clock_cells:
        return "clock"
    if name.startswith("spare_"):
        return "spare"
    if re.match(r"sg13g2_(fill|decap|antenna|tie)", cell):
        return "physical"
    if cell in sequential:
        return "register"
    if name.startswith("port_buffer"):
        return "port buffer"
    if re.match(r"(rebuffer|fanout|load_slew)\d", name):
        return "repair buffer"
    if re.match(r"(sram_)?hold\d", name):
        return "hold buffer"
    return "logic"


def attribute(cells, kinds, drives, loads, output_ports):
    """Give each cell outside the clock tree the unit and stage of the endpoints of its cone."""
    endpoints = []
    for name, kind in kinds.items():
        if kind in ("register", "sram") or (kind == "clock" and cells[name] == "sg13g2_slgcp_1"):
            unit = unit_of(name)
            if unit is None:
                fail(f"no unit for the register {name}")
            endpoints.append((UNITS.index(unit), register_class(name), name))
    for port in output_ports:
        unit, label = port_unit(port)
        endpoints.append((UNITS.index(unit), label, "port:" + port))
    endpoints.sort()
    index = {name: position for position, (_, _, name) in enumerate(endpoints)}

    unit_ranges = {}
    class_ranges = {}
    for position, (unit, label, _) in enumerate(endpoints):
        start, count = unit_ranges.get(unit, (position, 0))
        unit_ranges[unit] = (start, count + 1)
        start, count = class_ranges.get((unit, label), (position, 0))
        class_ranges[(unit, label)] = (start, count + 1)

    movable = {"logic", "port buffer", "repair buffer", "hold buffer"}
    cone = {}
    for first in (name for name, kind in kinds.items() if kind in movable):
        if first in cone:
            continue
        stack = [(first, False)]
        while stack:
            name, expanded = stack.pop()
            if name in cone:
                continue
            followers = []
            bits = 0
            for net in drives.get(name, ()):
                if net in output_ports:
                    bits |= 1 << index["port:" + net]
                for load in loads.get(net, ()):
                    if load in index:
                        bits |= 1 << index[load]
                    elif kinds.get(load) in movable:
                        followers.append(load)
            if not expanded:
                waiting = [load for load in followers if load not in cone]
                if waiting:
                    stack.append((name, True))
                    stack.extend((load, False) for load in waiting)
                    continue
            for load in followers:
                bits |= cone.get(load, 0)
            cone[name] = bits

    result = {}
    shared = 0
    for name, bits in cone.items():
        counts = {}
        for unit, (start, count) in unit_ranges.items():
            reached = ((bits >> start) & ((1 << count) - 1)).bit_count()
            if reached:
                counts[unit] = reached
        if not counts:
            result[name] = ("none", "none")
            continue
        if len(counts) > 1:
            shared += 1
        unit = max(counts, key=lambda key: (counts[key], -key))
        best = None
        for (class_unit, label), (start, count) in class_ranges.items():
            if class_unit != unit:
                continue
            reached = ((bits >> start) & ((1 << count) - 1)).bit_count()
            if best is None or reached > best[0]:
                best = (reached, label)
        result[name] = (UNITS[unit], best[1])
    return result, shared, len(endpoints)


def add(row, values):
    for position in range(3):
        row[position] += values[position]


def format_row(label, values, width=52):
    internal, switching, leakage = milliwatts(values)
    return f"{label:<{width}} {internal:9.3f} {switching:9.3f} {leakage:9.4f} {internal + switching + leakage:9.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    # Read the tables
    power, totals = read_power(os.path.join(args.tables, "instances_signoff.tsv"))
    clock_pass, _ = read_power(os.path.join(args.tables, "instances_signoff_clock.tsv"))
    kit, kit_totals = read_power(os.path.join(args.tables, "instances_kit.tsv"))
    kit_clock, _ = read_power(os.path.join(args.tables, "instances_kit_clock.tsv"))
    nets = read_table(os.path.join(args.tables, "nets_signoff.tsv"),
                      ["net", "driver", "driver_cell", "fanout", "capacitance_pf", "wire_pf", "pin_pf",
                       "density_per_s", "duty"])
    clock_rows = read_table(os.path.join(args.tables, "clock_network_signoff.tsv"),
                            ["net", "clock", "level", "driver", "driver_cell", "sinks"])
    if not os.path.exists(args.report):
        fail(f"sign-off report {args.report} is missing")
    with open(args.report) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures:
        fail(f"no power_mw in {args.report}")
    for path in (args.tables,):
        print(f"power_groups: tables read from {path}")

    directions, sequential, voltage = read_liberty(args.liberty)
    cells, drives, reads, loads, output_ports = read_netlist(args.netlist, directions)
    print(f"power_groups: {len(cells)} cells in the netlist, {len(power)} in the power table, supply {voltage} V")
    missing = [name for name, (cell, _) in power.items() if name not in cells and not re.match(r"sg13g2_(fill|decap)", cell)]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")
    for name in cells:
        if name not in power:
            fail(f"{name} of the netlist has no power")
    if any(set(table) != set(power) for table in (clock_pass, kit, kit_clock)):
        fail("the four power tables do not list the same instances")

    # Classify every instance
    clock_cells = {}
    clock_nets = {}
    for net, clock, level, driver, driver_cell, sinks in clock_rows:
        clock_nets[net] = (clock, int(level), int(sinks))
        if driver_cell != "port":
            clock_cells[driver] = (clock, int(level), driver_cell)
    register_clock = {}
    for name, pins in reads.items():
        for pin, net in pins:
            if net in clock_nets and pin in ("CLK", "A_CLK"):
                register_clock[name] = clock_nets[net][0]
    kinds = {name: kind_of(name, cell, sequential, clock_cells) for name, (cell, _) in power.items()}
    for name, kind in kinds.items():
        if kind == "register" and name not in register_clock and not name.startswith("spare_"):
            fail(f"register {name} has no traced clock")

    units, shared, endpoint_count = attribute(cells, kinds, drives, loads, output_ports)
    print(f"power_groups: {endpoint_count} endpoints, {len(units)} cells attributed by their cones")

    # Net switching from capacitance and activity
    net_power = {}
    driver_of = {}
    for net, driver, driver_cell, fanout, capacitance, wire, pin, density, duty in nets:
        switching = 0.5 * float(capacitance) * 1e-12 * voltage ** 2 * float(density)
        net_power[net] = (driver, driver_cell, int(fanout), float(capacitance), float(wire), float(pin),
                          float(density), switching)
        if driver:
            driver_of[driver] = net
    instance_switching = sum(values[1] for _, values in power.values())
    driven_switching = sum(entry[7] for entry in net_power.values() if entry[1] not in ("port", ""))
    port_switching = sum(entry[7] for entry in net_power.values() if entry[1] == "port")

    # Build the groups
    rows = {}
    order = []

    def group(label):
        if label not in rows:
            rows[label] = [0.0, 0.0, 0.0]
            order.append(label)
        return rows[label]

    register_units = defaultdict(lambda: {"count": 0, "clock": 0.0, "data": [0.0, 0.0, 0.0], "holding": 0,
                                          "holding_clock": 0.0, "kit_clock": 0.0})
    stages = defaultdict(lambda: {"registers": 0, "register_power": 0.0, "logic": 0, "logic_power": 0.0,
                                  "buffers": 0, "buffer_power": 0.0})
    register_classes = defaultdict(lambda: {"count": 0, "clock": 0.0, "data": [0.0, 0.0, 0.0], "holding": 0,
                                            "kit_clock": 0.0, "toggles": 0.0})
    logic_classes = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    unit_totals = defaultdict(lambda: [0.0, 0.0, 0.0])
    buffer_units = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    hold_kinds = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    cell_kinds = defaultdict(lambda: [0, 0.0])
    clock_detail = defaultdict(lambda: [0.0, 0.0, 0.0, 0])

    for label in ("clk_smp clock buffers", "clk_smp clock gates", "clk_smp clock nets",
                  "clk_cfg clock buffers", "clk_cfg clock nets",
                  "register clock pins, clk_smp", "register clock pins, clk_cfg", "SRAM clock pins"):
        group("clock:" + label)
    for unit in UNITS:
        group("register:" + unit)
    for unit in UNITS:
        group("logic:" + unit)
    group("logic:none")
    for label in ("SRAMs, less their clock pins", "port buffers", "repair buffers", "hold buffers",
                  "spare cells", "tie, antenna and fill cells"):
        group("other:" + label)

    for name, (cell, values) in power.items():
        kind = kinds[name]
        cell_kinds[cell][0] += 1
        cell_kinds[cell][1] += values[0]
        if kind == "clock":
            clock, level, _ = clock_cells[name]
            gate = cell == "sg13g2_slgcp_1"
            add(group(f"clock:{clock} clock {'gates' if gate else 'buffers'}"), [values[0], 0.0, values[2]])
            add(group(f"clock:{clock} clock nets"), [0.0, values[1], 0.0])
            detail = clock_detail[(clock, "gate" if gate else "buffer", level)]
            detail[0] += values[0]
            detail[1] += values[1]
            detail[2] += values[2]
            detail[3] += 1
        elif kind == "register":
            clock_part = clock_pass[name][1][0]
            data = [values[0] - clock_part, values[1], values[2]]
            if name.startswith("spare_"):
                add(group("other:spare cells"), values)
                continue
            clock = register_clock[name]
            add(group(f"clock:register clock pins, {clock}"), [clock_part, 0.0, 0.0])
            unit = unit_of(name)
            add(group("register:" + unit), data)
            add(unit_totals[unit], values)
            q_net = driver_of.get(name + "/Q")
            holding = q_net is not None and net_power[q_net][6] == 0.0
            entry = register_units[unit]
            entry["count"] += 1
            entry["clock"] += clock_part
            add(entry["data"], data)
            entry["holding"] += holding
            entry["holding_clock"] += clock_part if holding else 0.0
            entry["kit_clock"] += kit_clock[name][1][0]
            stage = stages[(unit, register_class(name))]
            stage["registers"] += 1
            stage["register_power"] += sum(values)
            entry = register_classes[register_class(name)]
            entry["count"] += 1
            entry["clock"] += clock_part
            add(entry["data"], data)
            entry["holding"] += holding
            entry["kit_clock"] += kit_clock[name][1][0]
            entry["toggles"] += net_power[q_net][6] * SAMPLE_PERIOD_S if q_net else 0.0
        elif kind == "sram":
            clock_part = clock_pass[name][1][0]
            add(group("clock:SRAM clock pins"), [clock_part, 0.0, 0.0])
            add(group("other:SRAMs, less their clock pins"), [values[0] - clock_part, values[1], values[2]])
            add(unit_totals["register block"], values)
        elif kind == "spare":
            add(group("other:spare cells"), values)
        elif kind == "physical":
            add(group("other:tie, antenna and fill cells"), values)
        else:
            unit, stage = units.get(name, ("none", "none"))
            entry = stages[(unit, stage)]
            if kind == "logic":
                entry["logic"] += 1
                entry["logic_power"] += sum(values)
            else:
                entry["buffers"] += 1
                entry["buffer_power"] += sum(values)
            if kind == "logic":
                add(group("logic:" + unit), values)
                entry = logic_classes[(unit, stage)]
                add(entry, values)
                entry[3] += 1
            else:
                add(group(f"other:{kind}s"), values)
                entry = buffer_units[(kind, unit)]
                add(entry, values)
                entry[3] += 1
                if kind == "hold buffer":
                    entry = hold_kinds[("SRAM input delay cells" if name.startswith("sram_hold") else "hold repair")
                                       + f" ({cell})"]
                    add(entry, values)
                    entry[3] += 1
            if unit != "none":
                add(unit_totals[unit], values)

    # Check the groups against the table
    group_sum = [sum(row[position] for row in rows.values()) for position in range(3)]
    for position, label in enumerate(("internal", "switching", "leakage")):
        if abs(group_sum[position] - totals[position]) > 1e-9 * max(1.0, abs(totals[position])) + 1e-12:
            fail(f"the groups' {label} power {group_sum[position] * 1e3:.6f} mW is not the table's "
                 f"{totals[position] * 1e3:.6f} mW")
    total_mw = sum(totals) * 1e3
    signoff_mw = figures["power_mw"]

    # Report
    header = f"{'group':<52} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}"
    say("Power by group (mW), typical corner, the workload's activity")
    say(header)
    sections = (("clock", "Clock network"), ("register", "Registers, data-driven part"),
                ("logic", "Combinational logic by unit"), ("other", "Other"))
    for key, title in sections:
        say(title)
        section_sum = [0.0, 0.0, 0.0]
        channel_sum = [0.0, 0.0, 0.0]
        for label in order:
            if not label.startswith(key + ":"):
                continue
            name = label.split(":", 1)[1]
            add(section_sum, rows[label])
            if name.startswith("channel "):
                add(channel_sum, rows[label])
            say(format_row("  " + UNIT_LABELS.get(name, name), rows[label]))
            if name == "channel 9":
                say(format_row("  channels 0 to 9", channel_sum))
        say(format_row(f"  {title.lower()}, sum", section_sum))
    say(format_row("Total", totals))
    say()
    say("Reconciliation")
    say(f"  groups summed      {sum(group_sum) * 1e3:10.3f} mW")
    say(f"  this breakdown     {total_mw:10.3f} mW (internal {totals[0] * 1e3:.3f}, switching {totals[1] * 1e3:.3f}, leakage {totals[2] * 1e3:.4f})")
    say(f"  sign-off power_mw  {signoff_mw:10.3f} mW (internal {figures.get('internal_power_mw', float('nan')):.3f}, "
        f"switching {figures.get('switching_power_mw', float('nan')):.3f}, leakage {figures.get('leakage_power_mw', float('nan')):.4f})")
    difference = total_mw - signoff_mw
    say(f"  difference         {difference:+10.3f} mW ({100 * difference / signoff_mw:+.3f}%)")
    say(f"  kit Liberty as the layout tool reads it: {sum(kit_totals) * 1e3:.3f} mW ({sum(kit_totals) * 1e3 - signoff_mw:+.3f} mW)")
    say(f"  net switching: {driven_switching * 1e3:.3f} mW on nets that cells drive, against {instance_switching * 1e3:.3f} mW in the "
        f"instance table; {port_switching * 1e3:.3f} mW on nets that input ports drive, which no figure counts")
    if abs(difference) > 0.001 * signoff_mw:
        fail(f"the breakdown's total is {difference:+.3f} mW from the sign-off's power_mw, over 0.1%")
    if abs(driven_switching - instance_switching) > 0.001 * instance_switching:
        fail("the nets' switching power does not match the instances' switching power")

    say()
    say("Accounting of the kit's default internal power, by kind of cell (mW)")
    say(f"  {'kind':<24} {'sign-off rule':>13} {'kit rule':>10} {'difference':>10}")
    by_kind = defaultdict(lambda: [0.0, 0.0])
    for name, (cell, values) in power.items():
        by_kind[kinds[name]][0] += sum(values)
        by_kind[kinds[name]][1] += sum(kit[name][1])
    for kind, (signoff_value, kit_value) in sorted(by_kind.items(), key=lambda item: -(item[1][0] - item[1][1])):
        say(f"  {kind:<24} {signoff_value * 1e3:13.3f} {kit_value * 1e3:10.3f} {(signoff_value - kit_value) * 1e3:10.3f}")

    say()
    say("Registers by unit (mW): clock pins from the clock-only pass, data part the rest")
    say(f"  {'unit':<46} {'count':>6} {'clock pin':>9} {'data int':>9} {'Q switch':>9} {'total':>9} {'clock %':>7} {'holding':>8} {'hold clk':>9} {'kit clk':>8}")
    all_registers = {"count": 0, "clock": 0.0, "data": [0.0, 0.0, 0.0], "holding": 0, "holding_clock": 0.0,
                     "kit_clock": 0.0}
    for unit in UNITS:
        entry = register_units.get(unit)
        if not entry:
            continue
        total = entry["clock"] + sum(entry["data"])
        say(f"  {UNIT_LABELS[unit]:<46} {entry['count']:6d} {entry['clock'] * 1e3:9.3f} {entry['data'][0] * 1e3:9.3f} "
            f"{entry['data'][1] * 1e3:9.3f} {total * 1e3:9.3f} {100 * entry['clock'] / total:7.1f} {entry['holding']:8d} "
            f"{entry['holding_clock'] * 1e3:9.3f} {entry['kit_clock'] * 1e3:8.3f}")
        all_registers["count"] += entry["count"]
        all_registers["kit_clock"] += entry["kit_clock"]
        all_registers["clock"] += entry["clock"]
        add(all_registers["data"], entry["data"])
        all_registers["holding"] += entry["holding"]
        all_registers["holding_clock"] += entry["holding_clock"]
    total = all_registers["clock"] + sum(all_registers["data"])
    say(f"  {'all registers':<46} {all_registers['count']:6d} {all_registers['clock'] * 1e3:9.3f} "
        f"{all_registers['data'][0] * 1e3:9.3f} {all_registers['data'][1] * 1e3:9.3f} {total * 1e3:9.3f} "
        f"{100 * all_registers['clock'] / total:7.1f} {all_registers['holding']:8d} {all_registers['holding_clock'] * 1e3:9.3f} "
        f"{all_registers['kit_clock'] * 1e3:8.3f}")
    say("  (holding: registers whose output never toggled in the workload window; hold clk: their clock-pin power;")
    say("  kit clk: the clock-pin power with the kit's default internal power as the layout tool reads it)")

    say()
    say("Pipeline stages: each register group with the logic and buffers whose cones end mostly at it (mW)")
    say(f"  {'unit':<16} {'register group':<46} {'regs':>5} {'power':>8} {'logic':>6} {'power':>8} {'bufs':>5} {'power':>8} {'total':>8}")
    for (unit, label), entry in sorted(stages.items(), key=lambda item: (UNITS.index(item[0][0]) if item[0][0] in UNITS else 99, item[0][1])):
        if unit not in ("tree", "canceller", "lms", "output", "channel 0", "register block"):
            continue
        total = entry["register_power"] + entry["logic_power"] + entry["buffer_power"]
        say(f"  {unit:<16} {label:<46} {entry['registers']:5d} {entry['register_power'] * 1e3:8.3f} {entry['logic']:6d} "
            f"{entry['logic_power'] * 1e3:8.3f} {entry['buffers']:5d} {entry['buffer_power'] * 1e3:8.3f} {total * 1e3:8.3f}")

    say()
    say("Register groups (mW), largest first; toggles: the outputs' mean toggles a sample period")
    say(f"  {'register':<52} {'count':>6} {'clock pin':>9} {'data int':>9} {'Q switch':>9} {'total':>9} {'holding':>8} {'kit clk':>8} {'toggles':>8}")
    ranked = sorted(register_classes.items(), key=lambda item: -(item[1]["clock"] + sum(item[1]["data"])))
    for label, entry in ranked:
        total = entry["clock"] + sum(entry["data"])
        say(f"  {label:<52} {entry['count']:6d} {entry['clock'] * 1e3:9.3f} {entry['data'][0] * 1e3:9.3f} "
            f"{entry['data'][1] * 1e3:9.3f} {total * 1e3:9.3f} {entry['holding']:8d} {entry['kit_clock'] * 1e3:8.3f} {entry['toggles'] / entry['count']:8.3f}")

    say()
    say("Combinational logic by unit and by the register group that most of its cone reaches (mW)")
    say(f"  {'unit':<16} {'reaches':<46} {'cells':>6} {'internal':>9} {'switching':>9} {'total':>9}")
    for (unit, stage), values in sorted(logic_classes.items(), key=lambda item: (UNITS.index(item[0][0]) if item[0][0] in UNITS else 99, -sum(item[1][:3]))):
        if unit.startswith("channel ") and unit != "channel 0":
            continue
        say(f"  {unit:<16} {stage:<46} {values[3]:6d} {values[0] * 1e3:9.3f} {values[1] * 1e3:9.3f} {sum(values[:3]) * 1e3:9.3f}")
    say("  (channels 1 to 9 split as channel 0 does; their totals are in the group table)")
    say(f"  cells whose cone reaches more than one unit: {shared} of {len(units)}")

    say()
    say("Port, repair and hold buffers by unit (mW)")
    say(f"  {'kind':<14} {'unit':<46} {'cells':>6} {'total':>9}")
    for (kind, unit), values in sorted(buffer_units.items(), key=lambda item: (item[0][0], -sum(item[1][:3]))):
        say(f"  {kind:<14} {UNIT_LABELS.get(unit, unit):<46} {values[3]:6d} {sum(values[:3]) * 1e3:9.3f}")
    kind_totals = defaultdict(lambda: [0, 0.0])
    for (kind, unit), values in buffer_units.items():
        kind_totals[kind][0] += values[3]
        kind_totals[kind][1] += sum(values[:3])
    for kind, (count, value) in sorted(kind_totals.items()):
        say(f"  {kind + ', all units':<61} {count:6d} {value * 1e3:9.3f}")
    say("Hold buffers")
    for label, values in sorted(hold_kinds.items()):
        say(f"  {label:<58} {values[3]:6d} {sum(values[:3]) * 1e3:9.3f}")

    say()
    say("Units whole: registers, logic and buffers (mW; SRAMs with the register block)")
    for unit in UNITS:
        if unit in unit_totals:
            values = unit_totals[unit]
            say(format_row("  " + UNIT_LABELS[unit], values))

    say()
    say("Clock tree by clock, kind and level (mW; switching is that of the nets each level drives)")
    say(f"  {'clock':<8} {'kind':<7} {'level':>5} {'cells':>6} {'internal':>9} {'switching':>9}")
    for (clock, kind, level), values in sorted(clock_detail.items()):
        say(f"  {clock:<8} {kind:<7} {level:5d} {values[3]:6d} {values[0] * 1e3:9.3f} {values[1] * 1e3:9.3f}")
    for clock in ("clk_smp", "clk_cfg"):
        wire = sum(0.5 * entry[4] * 1e-12 * voltage ** 2 * entry[6] for net, entry in net_power.items()
                   if net in clock_nets and clock_nets[net][0] == clock and entry[1] != "port")
        pin = sum(0.5 * entry[5] * 1e-12 * voltage ** 2 * entry[6] for net, entry in net_power.items()
                  if net in clock_nets and clock_nets[net][0] == clock and entry[1] != "port")
        levels = max(level for net, (owner, level, _) in clock_nets.items() if owner == clock)
        buffers = sum(1 for name, (owner, _, cell) in clock_cells.items() if owner == clock and cell != "sg13g2_slgcp_1")
        sinks = sum(sinks for owner, _, sinks in clock_nets.values() if owner == clock)
        by_level = defaultdict(int)
        for owner, level, count in clock_nets.values():
            if owner == clock and count:
                by_level[level] += count
        say(f"  {clock} leaf pins by the level of the net that reaches them: "
            + ", ".join(f"{level}: {count}" for level, count in sorted(by_level.items())))
        say(f"  {clock}: {buffers} buffers, nets down to level {levels}, {sinks} leaf pins; net switching "
            f"{(wire + pin) * 1e3:.3f} mW, of it wire {wire * 1e3:.3f} mW and pin load {pin * 1e3:.3f} mW")

    say()
    say("Twenty nets of the largest switching power")
    say(f"  {'net':<44} {'driver cell':<18} {'fanout':>6} {'cap pF':>8} {'toggles/cycle':>13} {'mW':>7}  unit")
    driven = sorted(((entry[7], net) for net, entry in net_power.items() if entry[1] not in ("port", "")), reverse=True)
    data_nets = [item for item in driven if item[1] not in clock_nets]
    for title, ranked in (("all nets", driven), ("data nets, the clock tree aside", data_nets)):
        say(f"  {title}")
        for switching, net in ranked[:20]:
            driver, driver_cell, fanout, capacitance, _, _, density, _ = net_power[net]
            owner = driver.rsplit("/", 1)[0]
            if net in clock_nets:
                unit = "clock " + clock_nets[net][0]
            elif kinds.get(owner) == "register":
                unit = UNIT_LABELS.get(unit_of(owner), "spare")
            elif kinds.get(owner) == "sram":
                unit = "SRAM"
            else:
                unit = units.get(owner, (kinds.get(owner, "?"),))[0]
            say(f"  {net[:44]:<44} {driver_cell:<18} {fanout:6d} {capacitance:8.4f} {density * SAMPLE_PERIOD_S:13.3f} "
                f"{switching * 1e3:7.4f}  {unit}")

    say()
    say("Cell kinds of the largest internal power")
    for cell, (count, internal) in sorted(cell_kinds.items(), key=lambda item: -item[1][1])[:15]:
        say(f"  {cell:<36} {count:7d} {internal * 1e3:9.3f} mW")

    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"power_groups: summary written to {args.summary}")
    print("power_groups: PASS")


if __name__ == "__main__":
    main()
