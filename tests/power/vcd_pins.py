#!/usr/bin/env python3
"""Pin activity file for OpenSTA from the bench's net traces"""

import argparse
import json
import re
import sys

NETLIST_SCOPE = ["idle_power_top", "tb", "dut", "netlist"]
END_OF_HEADER = b"$enddefinitions $end"


def sta_name(name):
    # OpenSTA escapes brackets, dividers and backslashes inside an escaped Verilog name
    return re.sub(r"([\[\]/\\])", r"\\\1", name)


def read_header(path):
    with open(path, "rb") as vcd:
        data = vcd.read(1 << 20)
        while END_OF_HEADER not in data:
            more = vcd.read(1 << 20)
            if not more:
                sys.exit(f"vcd_pins: {path} has no $enddefinitions")
            data += more
    end = data.index(END_OF_HEADER) + len(END_OF_HEADER)
    return data[:end].decode(), end


def time_unit_ns(header):
    match = re.search(r"\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end", header)
    if not match:
        sys.exit("vcd_pins: no timescale in the trace")
    return int(match.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[match.group(2)]


def time_span(path, offset):
    with open(path, "rb") as vcd:
        vcd.seek(offset)
        head = vcd.read(1 << 16)
        vcd.seek(0, 2)
        size = vcd.tell()
        vcd.seek(max(offset, size - (1 << 16)))
        tail = vcd.read()
    first = re.search(rb"^#(\d+)", head, re.M)
    last = re.findall(rb"^#(\d+)", tail, re.M)
    if not first or not last:
        sys.exit(f"vcd_pins: {path} holds no time step")
    return int(first.group(1)), int(last[-1])


def traced_nets(header):
    scope = []
    nets = {}
    for line in header.splitlines():
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "$scope":
            scope.append(tokens[2])
        elif tokens[0] == "$upscope":
            scope.pop()
        elif tokens[0] == "$var" and scope == NETLIST_SCOPE and tokens[2] == "1":
            nets[tokens[4]] = tokens[3]
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist-json", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("traces", nargs="+", help="one window's traces, in time order")
    args = parser.parse_args()

    # Find the nets and cells of the netlist
    with open(args.netlist_json) as handle:
        modules = json.load(handle)["modules"]
    if len(modules) != 1:
        sys.exit(f"vcd_pins: expected one module in {args.netlist_json}, found {len(modules)}")
    module = next(iter(modules.values()))

    # Map each traced net bit to its trace code
    header, _ = read_header(args.traces[0])
    nets = traced_nets(header)
    code_of_bit = {}
    for name, net in module["netnames"].items():
        if name in nets:
            for bit in net["bits"]:
                if isinstance(bit, int):
                    code_of_bit[bit] = nets[name]
    print(f"vcd_pins: {len(nets)} traced nets, {len(code_of_bit)} net bits matched in the netlist")

    # Declare every cell pin on a traced net under its instance
    lines = [f"$scope module {name} $end" for name in NETLIST_SCOPE]
    pins = 0
    missed = 0
    for cell_name, cell in module["cells"].items():
        declared = []
        for port, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                pin = port if len(bits) == 1 else f"{port}[{index}]"
                code = code_of_bit.get(bit)
                if code is None:
                    missed += 1
                    continue
                declared.append(f"$var wire 1 {code} {pin} $end")
        if declared:
            lines.append(f"$scope module {sta_name(cell_name)} $end")
            lines.extend(declared)
            lines.append("$upscope $end")
            pins += len(declared)
    lines.extend("$upscope $end" for _ in NETLIST_SCOPE)
    print(f"vcd_pins: {pins} cell pins declared, {missed} on no traced net (constants, open pins, port buses)")
    if pins == 0:
        sys.exit("vcd_pins: no cell pin matched a traced net")

    # Check that the traces cover the window without a gap
    unit = time_unit_ns(header)
    expected = args.from_ns
    for path in args.traces:
        trace_header, offset = read_header(path)
        if traced_nets(trace_header) != nets or time_unit_ns(trace_header) != unit:
            sys.exit(f"vcd_pins: {path} traces other nets or units than {args.traces[0]}")
        first, last = time_span(path, offset)
        if abs(first * unit - expected) > 1.0:
            sys.exit(f"vcd_pins: {path} starts at {first * unit:.1f} ns, expected {expected:.1f} ns")
        expected = last * unit
    if abs(expected - args.to_ns) > 1.0:
        sys.exit(f"vcd_pins: the traces end at {expected:.1f} ns, expected {args.to_ns:.1f} ns")
    print(f"vcd_pins: {len(args.traces)} trace(s) cover {args.from_ns:.0f} to {args.to_ns:.0f} ns")

    # Write the new header, then each trace's changes in turn
    start = header.rindex("$enddefinitions")
    with open(args.out, "wb") as out:
        out.write(b"$comment generated by tests/power/vcd_pins.py $end\n")
        # Real variables (the SRAM models' time stamps, the bench's times) are left out:
        # OpenSTA's VCD reader stops on a real with a fraction ("Error: stoll"), and power
        # reads only the wires
        kept = [line for line in header[:start].splitlines() if not re.match(r"\s*\$var\s+real\s", line)]
        out.write(("\n".join(kept) + "\n").encode())
        out.write(("\n".join(lines) + "\n").encode())
        out.write(header[start:].encode() + b"\n")
        dropped = 0
        for path in args.traces:
            _, offset = read_header(path)
            with open(path, "rb") as trace:
                trace.seek(offset)
                rest = b""
                while True:
                    block = trace.read(1 << 24)
                    if not block:
                        break
                    block = rest + block
                    cut = block.rfind(b"\n") + 1
                    block, rest = block[:cut], block[cut:]
                    changes = block.split(b"\n")
                    wires = [change for change in changes if not change.startswith((b"r", b"R"))]
                    dropped += len(changes) - len(wires)
                    out.write(b"\n".join(wires))
                if rest and not rest.startswith((b"r", b"R")):
                    out.write(rest)
            print(f"vcd_pins: appended {path}")
        print(f"vcd_pins: {dropped} changes of real variables left out")


if __name__ == "__main__":
    main()
