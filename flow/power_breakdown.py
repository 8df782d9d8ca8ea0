#!/usr/bin/env python3
"""Power of one level by group and by unit, and its clock gates' activity,
from a sign-off run's per-instance power, activity and final netlist."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

# units by instance name, first match wins
UNITS = {
    "mfm_tile": [
        ("SRAMs", r"u_(key|value|meta)_sram\."),
        ("tile FIFO", r"u_fifo\."),
        ("occupancy", r"u_occupancy\.|head_(known|slots)"),
        ("drain", r"u_drain\."),
        ("return", r"u_return\.|res_"),
        ("scheduler and credits", r"u_(move|drain)_credit\.|u_move_gate|move_|second_beat|drain_turn|req_credit|reset_n_q"),
        ("decide", r"u_decide\.|u_(read|decision|row_data)_gate|[rd]_[a-z_]+"),
    ],
    "mfm_ingress": [
        ("lanes", r"g_lane\[\d\]\.u_lane\."),
        ("bank queues", r"g_bank\[\d\]\.u_bank\."),
        ("rehash engine", r"u_rehash\."),
        ("map unit", r"u_map\."),
        ("descriptor and results", r"desc_|u_desc_gate|res_|credit|reset"),
    ],
    "mfm": [
        ("tiles", r"u_tile\d"),
        ("ingress", r"u_ingress"),
        ("spine", r"g_spine\[\d\]\.|u_request_credit\.|u_move_spine\.|u_drain_(start|done)\."),
        ("return FIFOs", r"u_return_router\."),
        ("move merge", r"u_move_merge\."),
        ("drain assembler", r"u_drain_assembler\."),
        ("stream slice", r"u_stream_slice\."),
        ("registers", r"u_regs\.|u_stream_counters\.|u_stream_hold_sync\."),
        ("reset", r"u_reset_sync\.|top_rst"),
    ],
}

CLOCK_PORTS = {"mfm_tile": ["clk"], "mfm_ingress": ["clk"], "mfm": ["clk", "fclk"]}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}
PASSIVE = re.compile(r"^(DECAP|FILLER|TAPCELL)")


def fail(message):
    print(f"FAIL power breakdown: {message}")
    sys.exit(1)


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), from a flat netlist."""
    text = path.read_text()
    body = text[text.index(");") + 2:]
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in statement.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("wire", "input", "output", "assign", "module", "endmodule", "inout"):
            continue
        name = name.lstrip("\\")
        instances[name] = (cell, {pin: net.strip().lstrip("\\") for pin, net in connection.findall(pins)})
    if not instances:
        fail(f"no instances read from {path}")
    return instances


def read_activity(path):
    """Net or pin name -> (toggles per second, share of time high)."""
    activity = {}
    line_pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    lines = path.read_text().splitlines()
    # the table, then the loop that applies it
    tail = next((index for index, line in enumerate(lines) if line.startswith("foreach ")), len(lines))
    for line in lines[:tail]:
        match = line_pattern.match(line)
        if not match:
            fail(f"unparsed activity line: {line[:80]}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_power(path):
    rows = {}
    with path.open() as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected columns in {path}: {header}")
        for line in file:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            rows[name] = (cell, float(internal) + float(switching), float(leakage), float(total))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--run", required=True, help="the level's sign-off folder")
    parser.add_argument("--json", help="write the tables here as well")
    options = parser.parse_args()
    run = Path(options.run)

    for needed in ("power/instances.tsv", "activity/activity.tcl", "layout/final.v", "report.json"):
        if not (run / needed).is_file():
            fail(f"{run / needed} is missing")
    power = read_power(run / "power/instances.tsv")
    activity = read_activity(run / "activity/activity.tcl")
    instances = read_netlist(run / "layout/final.v")
    report = json.loads((run / "report.json").read_text())
    power_mw = report.get("figures", {}).get("power_mw")
    if power_mw is None:
        fail("the run's report has no power_mw figure")

    # net -> driver and loads
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    def is_register(cell):
        return cell.startswith(("SDFH", "DFF", "SDFL", "DHL", "DLL"))

    def is_gate(cell):
        return cell.startswith("ICG")

    # the clock tree: everything between a clock port and a clock pin
    clock_cells = set()
    gate_registers = collections.Counter()
    free_registers = 0
    macro_clock_pins = {}
    for port in CLOCK_PORTS[options.level]:
        stack = [(port, None)]
        seen = set()
        while stack:
            net, gate = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                cell = instances[name][0]
                if is_register(cell) and pin == "CLK":
                    if gate:
                        gate_registers[gate] += 1
                    else:
                        free_registers += 1
                elif is_gate(cell) and pin == "CLK":
                    clock_cells.add(name)
                    stack.append((instances[name][1]["GCLK"], name))
                elif cell.startswith(("BUF", "INV", "CKINV", "HB")) and pin == "A":
                    clock_cells.add(name)
                    output = instances[name][1].get("Y")
                    if output:
                        stack.append((output, gate))
                elif cell.startswith("fakeram"):
                    macro_clock_pins[name] = gate

    # unit of each instance: by its own name, else by the named cells that
    # it drives, else by those that drive it
    patterns = [(unit, re.compile(pattern)) for unit, pattern in UNITS[options.level]]

    def named_unit(name):
        for unit, pattern in patterns:
            if pattern.match(name):
                return unit
        return None

    unit_of = {name: named_unit(name) for name in instances}

    def traced_unit(name, forward):
        frontier = [name]
        seen = {name}
        for _ in range(12):
            found = collections.Counter()
            following = []
            for current in frontier:
                pins = instances[current][1]
                if forward:
                    nets = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
                    neighbours = [load for net in nets for load, _ in loads.get(net, [])]
                else:
                    nets = [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
                    neighbours = [drivers[net] for net in nets if net in drivers]
                for neighbour in neighbours:
                    if neighbour in seen:
                        continue
                    seen.add(neighbour)
                    if unit_of.get(neighbour):
                        found[unit_of[neighbour]] += 1
                    else:
                        following.append(neighbour)
            if found:
                return found.most_common(1)[0][0]
            frontier = following
        return None

    for name in instances:
        if unit_of[name] is None and not PASSIVE.match(instances[name][0]):
            unit_of[name] = traced_unit(name, True) or traced_unit(name, False) or "other"

    # groups and units
    groups = collections.defaultdict(float)
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    leakage = 0.0
    total = 0.0
    unmatched = 0
    for name, (cell, dynamic, leak, whole) in power.items():
        total += whole
        leakage += leak
        if name not in instances:
            if whole > 0:
                unmatched += 1
            continue
        if cell.startswith("fakeram") or cell in ("mfm_tile", "mfm_ingress"):
            group = "SRAMs" if cell.startswith("fakeram") else "partitions"
        elif name in clock_cells:
            group = "clock tree"
        elif is_register(cell):
            group = "registers"
        else:
            group = "combinational"
        groups[group] += dynamic
        unit = unit_of.get(name) or "other"
        units[unit][group] += dynamic
        units[unit]["leakage"] += leak
    if unmatched:
        fail(f"{unmatched} instances with power are not in the netlist")

    print(f"power breakdown: {options.level}, {run}")
    print(f"total {total * 1e3:.2f} mW from instances, sign-off power_mw {power_mw:.2f}")
    print()
    print("group           dynamic mW")
    for group in ("SRAMs", "partitions", "clock tree", "registers", "combinational"):
        if group in groups:
            print(f"{group:<15} {groups[group] * 1e3:10.3f}")
    print(f"{'leakage':<15} {leakage * 1e3:10.3f}")
    print()
    print("unit                     SRAMs  clock tree  registers  combinational  leakage   total mW")
    for unit in sorted(units, key=lambda unit: -sum(units[unit].values())):
        row = units[unit]
        print(f"{unit:<22} {(row['SRAMs'] + row['partitions']) * 1e3:7.3f} {row['clock tree'] * 1e3:11.3f} "
              f"{row['registers'] * 1e3:10.3f} {row['combinational'] * 1e3:14.3f} {row['leakage'] * 1e3:8.3f} "
              f"{sum(row.values()) * 1e3:10.3f}")

    # activity of the clock gates and the SRAMs
    def toggles(pin):
        if pin not in activity:
            fail(f"no activity for {pin}")
        return activity[pin][0]

    print()
    print("SRAM                           chip enable  clock pin")
    clock_rate = toggles(CLOCK_PORTS[options.level][0])
    for name in sorted(macro_clock_pins):
        enable = activity.get(f"{name}.ce_in")
        if enable is None:
            fail(f"no activity for {name}.ce_in")
        print(f"{name:<30} {enable[1] * 100:10.1f}% {toggles(f'{name}.clk') / clock_rate * 100:9.1f}%")

    gated = sum(gate_registers.values())
    print()
    print("clock gate                                        enabled  registers  macros")
    gate_macros = collections.Counter(gate for gate in macro_clock_pins.values() if gate)
    for name in sorted(set(gate_registers) | set(gate_macros)):
        share = toggles(f"{name}.GCLK") / toggles(f"{name}.CLK")
        print(f"{name:<48} {share * 100:7.1f}% {gate_registers[name]:10d} {gate_macros[name]:7d}")
    registers = gated + free_registers
    print()
    if registers:
        print(f"registers behind a gate: {gated} of {registers} ({gated / registers * 100:.1f}%)")

    if options.json:
        Path(options.json).write_text(json.dumps({
            "level": options.level, "power_mw": power_mw, "leakage_mw": leakage * 1e3,
            "groups_mw": {group: value * 1e3 for group, value in groups.items()},
            "units_mw": {unit: {group: value * 1e3 for group, value in row.items()} for unit, row in units.items()},
            "registers": registers, "gated_registers": gated}, indent=1))


if __name__ == "__main__":
    main()
