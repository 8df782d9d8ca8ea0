#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""
import argparse
import fnmatch
import os
import re
import sys

# The specification's figures and the floorplan's rules for each level.
TARGETS = {
    "mfm_tile": {
        "utilization": 54.0,
        "aspect_ratio": 1.5,
        "signal_layers": "M2-M6",
        "clock_layers": "M5-M6",
        "grid_top_layer": "M6",
        "pin_edges": [("*", "N")],
        # key and metadata SRAMs face each other; the value SRAM faces the
        # back of the key SRAM across its pin channel
        "sram_faces": [("*key*", "*meta*"), ("*meta*", "*key*"), ("*value*", "*key*")],
        "sram_channel": ("*value*", "*key*", 1.0, 8.0),
        "spare_groups": 12,
        "spare_distance": 25.0,
    },
    "mfm_ingress": {
        "utilization": 52.0,
        "signal_layers": "M2-M6",
        "clock_layers": "M5-M6",
        "grid_top_layer": "M6",
        "pin_edges": [("lane*", "W"), ("desc_*", "W"), ("*", "E")],
        "spare_groups": 30,
        "spare_distance": 25.0,
    },
    "mfm": {
        "signal_layers": "M2-M7",
        "grid_top_layer": "M9",
        "pin_edges": [("lane*", "W"), ("desc_*", "W"), ("m_axis_*", "E"), ("ahb_*", "S"),
                      ("clk", "NW"), ("fclk", "NW"), ("*", "any")],
        "spare_groups": 25,
        "spare_distance": 35.0,
    },
}
CHAIN_LIMIT = 1000
HALO_LEAST = 1.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

# a spare group's cells by role, as the spare stage makes them
SPARE_KINDS = {
    "flop": "SDFH", "inv0": "INV", "inv1": "INV", "nand0": "NAND2", "nand1": "NAND2",
    "nor0": "NOR2", "nor1": "NOR2", "select": "AO22", "buffer": "BUF", "delay": "HB", "one": "TIEHI", "zero": "TIELO",
}
SPARE_INPUTS = {"inv0": "A", "inv1": "A", "nand0": "A B", "nand1": "A B", "nor0": "A B", "nor1": "A B",
                "select": "A1 A2 B1 B2", "buffer": "A", "delay": "A"}
# cells that count as registers and gates for the spares' reach
NOT_LOGIC = ("BUF", "INV", "CKINV", "HB", "TIE", "TAP", "FILL", "DECAP", "fakeram", "mfm_")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_macros(paths):
    """Sizes of cells, and for blocks the side of their signal pins in R0."""
    sizes, pin_sides = {}, {}
    for path in paths:
        name, in_pin, xs, block = None, None, [], False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, xs, block = words[1], [], False
            elif words[0] == "CLASS" and name and in_pin is None:
                block = words[1] == "BLOCK"
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and name:
                in_pin = words[1]
            elif words[0] == "USE" and in_pin and words[1] in ("POWER", "GROUND"):
                in_pin = None
            elif words[0] == "RECT" and in_pin and block:
                xs.append(float(words[1]))
            elif words[0] == "END" and len(words) > 1 and words[1] == in_pin:
                in_pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name and xs and name in sizes:
                width = sizes[name][0]
                pin_sides[name] = "W" if max(xs) < width / 2 else "E"
                name = None
    return sizes, pin_sides


def read_def(path):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / dbu, y / dbu, (x + count * step) / dbu))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        status = re.search(r"\+ (PLACED|FIXED|COVER)", rest)
        components[name] = {
            "master": master,
            "x": int(place.group(1)) / dbu if place else None,
            "y": int(place.group(2)) / dbu if place else None,
            "orient": place.group(3) if place else None,
            "status": status.group(1) if status else "UNPLACED",
        }
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
        name, _, rest = match.groups()
        if "+ SPECIAL" in rest:
            continue
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / dbu if place else None,
            "y": int(place.group(2)) / dbu if place else None,
        }
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+)(.*?);", section, re.S):
        name, rest = match.groups()
        connections = re.findall(r"\( (\S+) (\S+) \)", rest)
        wire_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", rest))
        nets[name] = {"pins": [(inst.replace("\\", ""), pin) for inst, pin in connections],
                      "layers": wire_layers}
    special_layers = set()
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", special.group(1)))
    components = {name.replace("\\", ""): value for name, value in components.items()}
    return die, rows, components, pins, nets, special_layers


def layer_range(text):
    low, high = text.split("-")
    return LAYERS.index(low), LAYERS.index(high)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings")
    parser.add_argument("--report")
    args = parser.parse_args()

    target = TARGETS[args.level]
    settings = read_settings(args.settings or f"flow/{args.level}/setup.tcl")
    faults = []
    notes = []

    # flow settings
    for key in ("signal_layers", "clock_layers", "grid_top_layer", "aspect_ratio"):
        if key in target and settings.get(key) != str(target[key]):
            faults.append(f"setting {key} is {settings.get(key)}, the target is {target[key]}")
    if "utilization" in target and float(settings.get("core_utilization", 0)) != target["utilization"]:
        faults.append(f"setting core_utilization is {settings.get('core_utilization')}, the target is {target['utilization']}")
    if float(settings.get("scan_chain_limit", 0)) > CHAIN_LIMIT:
        faults.append(f"setting scan_chain_limit is {settings.get('scan_chain_limit')}, over {CHAIN_LIMIT}")
    halo = float(settings.get("macro_halo", 0))
    if "sram_faces" in target and halo < HALO_LEAST:
        faults.append(f"setting macro_halo is {halo} um, under {HALO_LEAST} um")

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in os.listdir(platform) if name.endswith(".lef")]
    sizes, pin_sides = read_lef_macros(lefs)
    die, rows, components, pins, nets, special_layers = read_def(args.def_file)
    margin = float(settings.get("core_margin", 0))
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # utilization: cells, taps and macros over the core
    macros, cells, used = {}, {}, 0.0
    for name, component in components.items():
        if component["x"] is None:
            faults.append(f"instance {name} is not placed")
            continue
        width, height = sizes.get(component["master"], (0.0, 0.0))
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        used += width * height
        if component["master"] in pin_sides:
            macros[name] = dict(component, box=box)
        else:
            cells[name] = box
    utilization = 100.0 * used / core_area
    notes.append(f"utilization {utilization:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core")
    if "utilization" in target and not target["utilization"] - 1.0 <= utilization <= target["utilization"] + 10.0:
        faults.append(f"utilization {utilization:.1f}% is outside {target['utilization']}% to {target['utilization'] + 10}%")

    # keep-outs: no row and no cell within the halo of a macro
    for name, macro in macros.items():
        x0, y0, x1, y1 = macro["box"]
        keep = (x0 - halo + 0.001, y0 - halo + 0.001, x1 + halo - 0.001, y1 + halo - 0.001)
        for row_x0, row_y, row_x1 in rows:
            if row_x0 < keep[2] and keep[0] < row_x1 and row_y < keep[3] and keep[1] < row_y + 0.27:
                faults.append(f"a row at y {row_y:.3f} reaches into the keep-out of {name}")
                break
        for cell, (c0, d0, c1, d1) in cells.items():
            if c0 < keep[2] and keep[0] < c1 and d0 < keep[3] and keep[1] < d1:
                faults.append(f"cell {cell} lies in the keep-out of {name}")
                break
        if macro["status"] not in ("FIXED", "COVER"):
            faults.append(f"macro {name} is {macro['status']}, not fixed")

    # macro orientation: each SRAM's pin edge faces the SRAM named after it
    def find(pattern):
        found = [name for name in macros if fnmatch.fnmatchcase(name, pattern)]
        if len(found) != 1:
            faults.append(f"{len(found)} macros match {pattern}, expected one")
            return None
        return macros[found[0]]

    def pin_edge(macro):
        side = pin_sides[macro["master"]]
        flips = {"N": side, "FN": "E" if side == "W" else "W", "S": "E" if side == "W" else "W", "FS": side}
        return flips.get(macro["orient"])

    for pattern, other_pattern in target.get("sram_faces", []):
        macro, other = find(pattern), find(other_pattern)
        if not macro or not other:
            continue
        edge = pin_edge(macro)
        toward = "E" if other["box"][0] >= macro["box"][2] else "W" if other["box"][2] <= macro["box"][0] else None
        if edge is None or edge != toward:
            faults.append(f"macro {pattern} ({macro['orient']}) has its pins on the {edge} edge, not toward {other_pattern}")
    if "sram_channel" in target:
        west, east, least, most = target["sram_channel"]
        west, east = find(west), find(east)
        if west and east:
            gap = east["box"][0] - west["box"][2]
            notes.append(f"SRAM pin channel {gap:.2f} um")
            if not least <= gap <= most:
                faults.append(f"the SRAM pin channel is {gap:.2f} um, outside {least} to {most} um")

    # pin sides and layers
    low, high = layer_range(target["signal_layers"])
    for name, pin in pins.items():
        if pin["x"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        if pin["layer"] not in LAYERS or not low <= LAYERS.index(pin["layer"]) <= high:
            faults.append(f"pin {name} is on {pin['layer']}, outside {target['signal_layers']}")
        edges = {"W": abs(pin["x"] - die[0]) < 0.5, "E": abs(pin["x"] - die[2]) < 0.5,
                 "S": abs(pin["y"] - die[1]) < 0.5, "N": abs(pin["y"] - die[3]) < 0.5}
        for pattern, edge in target["pin_edges"]:
            if fnmatch.fnmatchcase(name, pattern):
                if edge == "NW":
                    good = (edges["N"] and pin["x"] < die[2] / 3) or (edges["W"] and pin["y"] > 2 * die[3] / 3)
                else:
                    good = edge == "any" or edges[edge]
                if not good:
                    faults.append(f"pin {name} at ({pin['x']:.2f}, {pin['y']:.2f}) is not on the {edge} edge")
                break

    # wires and grid within their layers
    for name, net in nets.items():
        for layer in net["layers"]:
            if LAYERS.index(layer) > high:
                faults.append(f"net {name} is routed on {layer}, above {target['signal_layers']}")
                break
    for layer in special_layers:
        if LAYERS.index(layer) > LAYERS.index(target["grid_top_layer"]):
            faults.append(f"the power grid uses {layer}, above {target['grid_top_layer']}")

    # scan chains, traced from each scan_in port through buffers and flops
    def net_of(inst, pin):
        return pin_nets.get((inst, pin))

    pin_nets = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            pin_nets[(inst, pin)] = name

    def clock_root(net, depth=0):
        if net is None or depth > 32:
            return None
        for inst, pin in nets[net]["pins"]:
            if inst == "PIN":
                return pin
        for inst, pin in nets[net]["pins"]:
            if pin in OUTPUT_PINS and inst in components:
                source = "CLK" if net_of(inst, "CLK") else "A"
                return clock_root(net_of(inst, source), depth + 1)
        return None

    flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    chained = set()
    chains = []
    def next_flop(net):
        """The unchained scan flop whose SI the net reaches, through buffers and inverters
        (the repair's rebuffers may be clock inverters or hold buffers)."""
        queue, seen = [net], set()
        while queue:
            current = queue.pop(0)
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in nets[current]["pins"]:
                if inst in flops and pin == "SI" and inst not in chained:
                    return inst
            for inst, pin in nets[current]["pins"]:
                if inst in components and pin == "A" and components[inst]["master"].startswith(("BUF", "INV", "CKINV", "HB")):
                    queue.append(net_of(inst, "Y"))
        return None

    for port in sorted(p for p in pins if p.startswith("scan_in")):
        flop, length, roots = next_flop(net_of("PIN", port)), 0, set()
        while flop:
            chained.add(flop)
            length += 1
            roots.add(clock_root(net_of(flop, "CLK")))
            flop = next_flop(net_of(flop, "QN"))
        chains.append((port, length, roots))
        if length > CHAIN_LIMIT:
            faults.append(f"chain {port} holds {length} flops, over {CHAIN_LIMIT}")
        if len(roots) > 1:
            faults.append(f"chain {port} crosses clock domains {sorted(map(str, roots))}")
    unchained = flops - chained
    if unchained:
        faults.append(f"{len(unchained)} scan flops are on no chain, such as {sorted(unchained)[0]}")
    notes.append("chains " + ", ".join(f"{port} {length}" for port, length, _ in chains))

    # spare groups: complete, fixed, tied, clear of the pin edges' room, and
    # within reach of every register and gate
    def driver(net):
        for inst, pin in nets[net]["pins"] if net else []:
            if inst == "PIN" or (pin in OUTPUT_PINS and inst in components):
                return inst, pin
        return None, None

    def from_port(net, port):
        """The net carries the port's value through the repair's buffers and inverter pairs."""
        inverted = False
        for _ in range(64):
            inst, pin = driver(net)
            if inst == "PIN":
                return pin == port and not inverted
            if not inst or not components[inst]["master"].startswith(("BUF", "INV")):
                return False
            inverted ^= components[inst]["master"].startswith("INV")
            net = net_of(inst, "A")
        return False

    groups = {}
    for name in components:
        match = re.match(r"spare_(\d+)_(\w+)$", name)
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = name
    room = float(settings.get("spare_edge_room", 0))
    edges_with_pins = {edge for pin in pins.values() if pin["x"] is not None
                       for edge, on in (("W", abs(pin["x"] - die[0]) < 0.5), ("E", abs(pin["x"] - die[2]) < 0.5),
                                        ("S", abs(pin["y"] - die[1]) < 0.5), ("N", abs(pin["y"] - die[3]) < 0.5)) if on}
    # the spare clock gates: each opened by scan_en and closed by a spare flop
    gates = sorted(name for name in components if re.match(r"spare_gate_\d+$", name))
    gated_clocks = {net_of(gate, "GCLK") for gate in gates} - {None}
    spare_flops = {members.get("flop") for members in groups.values()}
    if groups and not gates:
        faults.append("the spare flops have no clock gate (spare_gate_*)")
    def from_spare_flop(net):
        """The net carries a spare flop's QN through the repair's buffers and inverter pairs."""
        inverted = False
        for _ in range(64):
            inst, pin = driver(net)
            if inst in spare_flops and pin == "QN":
                return not inverted
            if not inst or inst == "PIN" or not components[inst]["master"].startswith(("BUF", "INV")):
                return False
            inverted ^= components[inst]["master"].startswith("INV")
            net = net_of(inst, "A")
        return False

    for gate in gates:
        if not components[gate]["master"].startswith("ICG") or components[gate]["status"] != "FIXED":
            faults.append(f"{gate} is not a fixed clock gate")
        if not from_spare_flop(net_of(gate, "ENA")):
            faults.append(f"{gate}'s enable is not a spare flop's QN")
        if not from_port(net_of(gate, "SE"), "scan_en"):
            faults.append(f"{gate} does not open in scan shift")
        if clock_root(net_of(gate, "CLK")) is None:
            faults.append(f"{gate} has no clock")
    centres = []
    for number, members in sorted(groups.items()):
        label = f"spare group {number}"
        missing = [kind for kind in SPARE_KINDS if kind not in members]
        if missing:
            faults.append(f"{label} lacks its {', '.join(missing)}")
            continue
        wrong = [kind for kind, prefix in SPARE_KINDS.items() if not components[members[kind]]["master"].startswith(prefix)]
        if wrong:
            faults.append(f"{label} has the wrong cell for its {', '.join(wrong)}")
            continue
        unfixed = [kind for kind in SPARE_KINDS if components[members[kind]]["status"] != "FIXED"]
        if unfixed:
            faults.append(f"{label} is not fixed in place ({', '.join(unfixed)})")
        zero, one = net_of(members["zero"], "L"), net_of(members["one"], "H")
        untied = [f"{kind}/{pin}" for kind, inputs in SPARE_INPUTS.items() for pin in inputs.split()
                  if zero is None or net_of(members[kind], pin) != zero]
        flop = members["flop"]
        if zero is None:
            untied.append("zero/L")
        if one is None or net_of(flop, "D") != one:
            untied.append("flop/D")
        if net_of(flop, "CLK") not in gated_clocks:
            untied.append("flop/CLK")
        if not from_port(net_of(flop, "SE"), "scan_en"):
            untied.append("flop/SE")
        if untied:
            faults.append(f"{label} is not tied as the spare stage ties it: {', '.join(sorted(untied))}")
        boxes = [cells[members[kind]] for kind in SPARE_KINDS if members[kind] in cells]
        if len(boxes) != len(SPARE_KINDS):
            continue
        x0, y0 = min(b[0] for b in boxes), min(b[1] for b in boxes)
        x1, y1 = max(b[2] for b in boxes), max(b[3] for b in boxes)
        near = {"W": x0 < core[0] + room, "E": x1 > core[2] - room, "S": y0 < core[1] + room, "N": y1 > core[3] - room}
        inside = sorted(edge for edge in edges_with_pins if near[edge])
        if inside:
            faults.append(f"{label} lies in the port buffers' room along the {', '.join(inside)} edge")
        if not missing and not untied and not unfixed:
            centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
    if "spare_groups" in target:
        notes.append(f"spare groups {len(centres)} complete of {len(groups)}")
        if len(centres) < target["spare_groups"]:
            faults.append(f"{len(centres)} complete spare groups, fewer than {target['spare_groups']}")
        spare_names = {name for members in groups.values() for name in members.values()}
        worst, worst_cell = 0.0, None
        if centres:
            for name, (c0, d0, c1, d1) in cells.items():
                if name in spare_names or components[name]["master"].startswith(NOT_LOGIC):
                    continue
                x, y = (c0 + c1) / 2, (d0 + d1) / 2
                distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
                if distance > worst:
                    worst, worst_cell = distance, name
            notes.append(f"spare reach {worst:.1f} um at most ({worst_cell})")

            # every register's distance from its nearest spare flop
            spare_flop_places = [((cells[f][0] + cells[f][2]) / 2, (cells[f][1] + cells[f][3]) / 2)
                                 for f in spare_flops if f in cells]
            distances = sorted(
                min(abs((c0 + c1) / 2 - x) + abs((d0 + d1) / 2 - y) for x, y in spare_flop_places)
                for name, (c0, d0, c1, d1) in cells.items()
                if name in flops and name not in spare_names)
            if distances:
                notes.append(f"registers to the nearest spare flop: median {distances[len(distances) // 2]:.1f} um, "
                             f"90% within {distances[int(0.9 * len(distances))]:.1f} um, worst {distances[-1]:.1f} um "
                             f"({len(distances)} registers)")
        if worst_cell and worst > target["spare_distance"]:
            faults.append(f"{worst_cell} is {worst:.1f} um from the nearest spare group, over {target['spare_distance']} um")

    lines = [f"floorplan check of {args.level}: {args.def_file}"] + notes
    lines += [f"fault: {fault}" for fault in faults]
    lines.append(f"{len(faults)} faults")
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:60]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
