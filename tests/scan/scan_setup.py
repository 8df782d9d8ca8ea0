#!/usr/bin/env python3
"""Chain table and harness of a level's stitched netlist for the scan bench."""

import argparse
import re
import sys


def read_chains(path):
    chains = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if not fields:
                continue
            match = re.fullmatch(r"chain (\d+) clock (\S+) flops (\d+)(?: inversions (\d+))?", " ".join(fields))
            if not match:
                sys.exit(f"scan setup: {path}: cannot read '{line.strip()}'")
            bit, clock, flops, inversions = match.groups()
            # SDFH has only QN, so unless the report says otherwise a chain
            # inverts once a flop.
            flops = int(flops)
            inversions = flops if inversions is None else int(inversions)
            chains[int(bit)] = (clock, flops, inversions)
    if not chains:
        sys.exit(f"scan setup: {path} lists no chain")
    return chains


def read_ports(path, module):
    """Ports of one module of a netlist, as {name: (direction, width)}."""
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"scan setup: {path} has no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the level's own chain report")
    parser.add_argument("--partition", action="append", default=[], metavar="REPORT@BIT",
                        help="a partition copy's chain report and its first scan bit")
    parser.add_argument("--out", required=True, help="SystemVerilog file to write")
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.level)
    for name in ("scan_en", "test_mode", "scan_in", "scan_out"):
        if name not in ports:
            sys.exit(f"scan setup: {args.level} has no port {name}")
    width = ports["scan_in"][1]

    # chains by port bit
    table = {}
    sources = [(args.chains, 0)]
    for entry in args.partition:
        report, _, first = entry.rpartition("@")
        sources.append((report, int(first)))
    for report, first in sources:
        for bit, chain in read_chains(report).items():
            if first + bit in table:
                sys.exit(f"scan setup: scan bit {first + bit} has two chains")
            table[first + bit] = chain
    missing = [bit for bit in range(width) if bit not in table]
    extra = [bit for bit in table if bit >= width]
    if missing or extra:
        sys.exit(f"scan setup: scan bits without a chain {missing}, chains beyond the port {extra}")

    clocks = sorted({chain[0] for chain in table.values()})
    for clock in clocks:
        if clock not in ports or ports[clock][0] != "input":
            sys.exit(f"scan setup: chain clock {clock} is no input of {args.level}")

    # Every clock runs from the bench's shift clock. The other inputs stay
    # unknown, so that a chain which depends on any of them fails.
    connections = []
    for name, (direction, port_width) in sorted(ports.items()):
        if name in clocks:
            value = "shift_clock"
        elif name in ("scan_en", "test_mode"):
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = f"{port_width}'bx"
        else:
            value = ""
        connections.append(f"    .{name}({value})")

    lengths = ", ".join(str(table[bit][1]) for bit in range(width))
    inverting = ", ".join(str(table[bit][2] % 2) for bit in range(width))
    with open(args.out, "w") as out:
        out.write(f"""// Written by tests/scan/scan_setup.py from {args.chains}
package mfm_scan_chains_pkg;
  localparam string LEVEL = "{args.level}";
  localparam int CHAINS = {width};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTING [CHAINS] = '{{{inverting}}};
endpackage

module mfm_scan_dut (
  input  logic              shift_clock,
  input  logic [{width - 1}:0] scan_in,
  output logic [{width - 1}:0] scan_out
);

  {args.level} dut (
{(","+chr(10)).join(connections)}
  );

endmodule
""")
    print(f"scan setup: {args.level}, {width} chains of {min(c[1] for c in table.values())} to "
          f"{max(c[1] for c in table.values())} flops, clocks {' '.join(clocks)}")


if __name__ == "__main__":
    main()
