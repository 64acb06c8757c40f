#!/usr/bin/env python3
"""Write the shift-mode reference of a level from its committed chain order.

The reference is what the scan chain description view promises the
tester: with test_mode and scan_en high and both reset ports high, every
scan flop of chain n loads its predecessor on the rising edge of the
chain's shift clock, scan_clk(n / 2) (the first flop loads scan_in[n]),
through the inversions that the view lists, and scan_out[n] carries the
last flop. It has no lockup latches, since no chain crosses a group, and
no clock muxes or clock gates: the proof has to show the netlist's group
muxes on the scan clocks and its clock gates open while scan_en is high.

Its flops are the kit's plain flop with the reset pin tied off, each named
as the scan flop it stands for, so that the checker pairs them by name and
a flop out of order shows as a difference. Both tops show the netlist's
inputs and scan_out alone, since the reference has no functional outputs.

The memories are on no chain, and in shift their inputs carry whatever
the shifted flops hold. A copy of the netlist is written with each memory
cut out and its outputs made inputs of the top (free in every cycle), so
that the proof compares no memory pins and still lets the memories' data
reach whatever it reaches in the netlist.

Files written:
  --reference    module TOP with an instance "dut" of TOP_chains
  --wrapper      module TOP with an instance "dut" of the netlist's top
  --netlist-out  the netlist with the memories cut out
  --swapped      with --swap: the two flops' instance names, one a line

--swap CHAIN:I:J exchanges the flops at positions I and J (counted from 1,
as in the view) of one chain before the reference is written: the bad
case, which the proof must reject.
"""

import argparse
import os
import re
import sys

GENERATOR = "tests/shift_reference.py"

# The kit's plain flop, the cell that synthesis maps every register to.
FLOP = "sg13g2_dfrbpq_1"
SCAN_CLOCKS = ("scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3")


def fail(message):
    sys.exit(f"shift_reference: {message}")


# CHAIN ORDER
def read_chains(path):
    """Return the chains of the view, each a dict with its number, group,
    shift clock, ports, out_inverted and cells (position, parity, cell
    type, instance name)."""
    chains = []
    header = {}
    current = None
    in_cells = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            words = text.split()
            if not text.startswith(" "):
                in_cells = False
                if words[0] in ("chains", "cells") and len(words) == 2 and words[1].isdigit():
                    header[words[0]] = int(words[1])
                elif words[0] == "chain" and len(words) == 2 and words[1].isdigit():
                    current = {"number": int(words[1]), "cells": []}
                    chains.append(current)
                else:
                    fail(f"{path}:{number}: unknown line {text!r}")
                continue
            if current is None:
                fail(f"{path}:{number}: {text!r} before the first chain")
            if in_cells:
                if len(words) != 4 or not words[0].isdigit() or words[1] not in ("0", "1"):
                    fail(f"{path}:{number}: a cell line needs position, parity, cell and name: {text!r}")
                current["cells"].append((int(words[0]), int(words[1]), words[2], words[3]))
            elif words == ["cells"]:
                in_cells = True
            elif len(words) == 2:
                current[words[0]] = words[1]
            else:
                fail(f"{path}:{number}: unknown chain field {text!r}")

    if header.get("chains") != len(chains) or not chains:
        fail(f"{path}: the header gives {header.get('chains')} chains, the file lists {len(chains)}")
    total = 0
    seen = {}
    for index, chain in enumerate(chains):
        n = chain["number"]
        if n != index:
            fail(f"{path}: chain {n} stands at place {index}")
        for field in ("group", "shift_clock", "scan_in", "scan_out", "length", "out_inverted"):
            if field not in chain:
                fail(f"{path}: chain {n} has no {field}")
        cells = chain["cells"]
        if not cells or chain["length"] != str(len(cells)):
            fail(f"{path}: chain {n} gives length {chain['length']} and lists {len(cells)} cells")
        if [cell[0] for cell in cells] != list(range(1, len(cells) + 1)):
            fail(f"{path}: the positions of chain {n} do not run from 1 to {len(cells)}")
        if chain["scan_in"] != f"scan_in[{n}]" or chain["scan_out"] != f"scan_out[{n}]":
            fail(f"{path}: chain {n} runs from {chain['scan_in']} to {chain['scan_out']}")
        # Chains 2g and 2g + 1 shift on scan_clkg (specification, Test modes).
        group = n // 2
        if group >= len(SCAN_CLOCKS) or chain["group"] != str(group) or chain["shift_clock"] != SCAN_CLOCKS[group]:
            fail(f"{path}: chain {n} is in group {chain['group']} on {chain['shift_clock']}, "
                 f"not in group {group} on scan_clk{group}")
        if chain["out_inverted"] not in ("0", "1"):
            fail(f"{path}: chain {n} has out_inverted {chain['out_inverted']}")
        for cell in cells:
            if cell[3] in seen:
                fail(f"{path}: {cell[3]} stands in chains {seen[cell[3]]} and {n}")
            seen[cell[3]] = n
        total += len(cells)
    if header.get("cells") != total:
        fail(f"{path}: the header gives {header.get('cells')} cells, the chains list {total}")
    return chains


def check_lengths(chains, path):
    """Hold the order to the chain lengths that the scan stage wrote."""
    lengths = {}
    with open(path) as stream:
        for line in stream:
            found = re.match(r"^\+length(\d+)=(\d+)\s*$", line)
            if found:
                lengths[int(found.group(1))] = int(found.group(2))
    expected = {chain["number"]: len(chain["cells"]) for chain in chains}
    if lengths != expected:
        fail(f"the order gives the lengths {expected}, the scan stage's {path} {lengths}")


def apply_swap(chains, text):
    found = re.fullmatch(r"(\d+):(\d+):(\d+)", text)
    if not found:
        fail(f"--swap wants CHAIN:I:J, not {text}")
    n, first, second = (int(value) for value in found.groups())
    if n >= len(chains):
        fail(f"--swap: there is no chain {n}")
    cells = chains[n]["cells"]
    if not (1 <= first <= len(cells) and 1 <= second <= len(cells)) or first == second:
        fail(f"--swap: chain {n} has {len(cells)} flops, positions {first} and {second} do not serve")
    a, b = cells[first - 1], cells[second - 1]
    # The flops change places; the inversions stay with the positions.
    cells[first - 1] = (a[0], a[1], b[2], b[3])
    cells[second - 1] = (b[0], b[1], a[2], a[3])
    print(f"shift_reference: chain {n}: {a[3]} (position {first}) and {b[3]} (position {second}) swapped")
    return n, first, second, a[3], b[3]


# NETLIST
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")


def module_span(text, top):
    start = re.search(rf"^\s*module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        fail(f"the netlist has no module {top}")
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, start.end())
    if not end:
        fail(f"module {top} has no endmodule")
    return start, end


def netlist_ports(text, top):
    """Return the ports of module TOP in declaration order: (direction,
    range or '', name)."""
    start, end = module_span(text, top)
    head_end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():head_end].split(",")]
    declared = {}
    for found in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", text[head_end:end.start()], re.M):
        declared[found.group(3)] = (found.group(1), (found.group(2) or "").strip(), found.group(3))
    missing = [name for name in names if name not in declared]
    if missing or not names:
        fail(f"module {top}: no declaration of the ports {missing}")
    return [declared[name] for name in names]


def bits(connection):
    """The nets of a connection, most significant first."""
    connection = connection.strip()
    if connection.startswith("{"):
        return [bit.strip() for bit in connection[1:-1].split(",")]
    return [connection] if connection else []


def port_name(instance, pin):
    return "memory_" + re.sub(r"\W", "_", instance.lstrip("\\").strip()) + "_" + pin


def cut_memories(text, top, cells, outputs):
    """Cut every instance of CELLS out of module TOP. Each output pin of
    OUTPUTS becomes an input port of TOP that drives the pin's nets."""
    start, end = module_span(text, top)
    head_end = text.index(");", start.end())
    body = text[head_end:end.start()]
    existing = {port[2] for port in netlist_ports(text, top)}
    added = []
    assigns = []
    kept = []
    position = 0
    for found in INSTANCE.finditer(body):
        if found.group(1) not in cells:
            continue
        instance = found.group(2)
        pins = dict(CONNECTION.findall(found.group(3)))
        for pin in outputs:
            nets = bits(pins.get(pin, ""))
            if not nets:
                continue
            name = port_name(instance, pin)
            if name in existing:
                fail(f"{instance}: the port {name} exists already")
            for net in nets:
                if not re.fullmatch(r"\\\S+|[A-Za-z_]\w*(\[\d+\])?", net):
                    fail(f"{instance} {pin}: {net!r} is no net")
            added.append((name, len(nets)))
            for index, net in enumerate(nets):
                assigns.append(f" assign {net} = {name}[{len(nets) - 1 - index}];\n")
        kept.append(body[position:found.start()])
        position = found.end()
    kept.append(body[position:])
    cut = len(kept) - 1
    if cut == 0:
        fail(f"module {top} has no instance of {' or '.join(sorted(cells))}")

    body = "".join(kept)
    first_wire = re.search(r"^[ \t]*wire\b", body, re.M)
    if not first_wire:
        fail(f"module {top} declares no wire")
    declarations = "".join(f" input [{width - 1}:0] {name};\n" for name, width in added)
    body = body[:first_wire.start()] + declarations + body[first_wire.start():] + "".join(assigns)
    head = text[:head_end] + "".join(f",\n    {name}" for name, _ in added)
    print(f"shift_reference: {cut} memories cut out of {top}, their {sum(w for _, w in added)} "
          f"output bits made inputs")
    return head + body + text[end.start():]


# VERILOG
def escaped(name):
    """A Verilog name for NAME, escaped where it is no simple identifier."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def register_of(instance):
    """The register's name: the instance name up to its cell suffix."""
    return instance.split("$", 1)[0]


def port_list(ports):
    lines = []
    for index, (direction, width, name) in enumerate(ports):
        comma = "," if index < len(ports) - 1 else ""
        lines.append(f"    {direction} wire {width + ' ' if width else ''}{name}{comma}")
    return lines


def shown_ports(ports):
    return [port for port in ports if port[0] == "input"] + [("output", "[7:0]", "scan_out")]


def swap_note(swap):
    if not swap:
        return ""
    n, first, second = swap[:3]
    return f", with positions {first} and {second} of chain {n} swapped (bad case)"


def write_reference(chains, ports, top, source, swap, path):
    chains_top = f"{top}_chains"
    lines = [
        f"// Generated by {GENERATOR} from {source}{swap_note(swap)}. Do not edit: rerun the generator.",
        "// The shift-mode reference: each scan flop loads its predecessor on its chain's shift clock.",
        f"module {top} (",
        *port_list(shown_ports(ports)),
        ");",
        "",
        "    // The functional inputs, clk_core, clk_cfg, test_mode, scan_en, the resets",
        "    // and the memories' outputs reach no flop: in shift each takes its scan input.",
        f"    {chains_top} dut (",
        "        .scan_clk0 (scan_clk0),",
        "        .scan_clk1 (scan_clk1),",
        "        .scan_clk2 (scan_clk2),",
        "        .scan_clk3 (scan_clk3),",
        "        .scan_in   (scan_in),",
        "        .scan_out  (scan_out)",
        "    );",
        "",
        "endmodule",
        "",
        f"module {chains_top} (",
        "    input  wire       scan_clk0,",
        "    input  wire       scan_clk1,",
        "    input  wire       scan_clk2,",
        "    input  wire       scan_clk3,",
        "    input  wire [7:0] scan_in,",
        "    output wire [7:0] scan_out",
        ");",
    ]
    registers = set()
    for chain in chains:
        n = chain["number"]
        clock = chain["shift_clock"]
        cells = chain["cells"]
        lines += ["", f"    // CHAIN {n}: group {chain['group']}, {clock}, {len(cells)} flops from scan_in[{n}]"]
        for position, parity, cell, instance in cells:
            register = register_of(instance)
            if register in registers:
                fail(f"two flops of the order have the register name {register}")
            registers.add(register)
            lines.append(f"    wire {escaped(register)};")
        previous, previous_parity = f"scan_in[{n}]", 0
        for position, parity, cell, instance in cells:
            # The view gives the inversion from scan_in to each cell's Q, so a
            # link inverts where the parity changes.
            data = f"~{previous}" if parity != previous_parity else previous
            register = escaped(register_of(instance))
            lines.append(f"    {FLOP} {escaped(instance)} (.CLK({clock}), .RESET_B(1'b1), "
                         f".D({data}), .Q({register}));")
            previous, previous_parity = register, parity
        data = f"~{previous}" if int(chain["out_inverted"]) != previous_parity else previous
        lines.append(f"    assign scan_out[{n}] = {data};")
    lines += ["", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def write_wrapper(ports, top, design_top, source, path):
    lines = [
        f"// Generated by {GENERATOR} from the ports of {source}. Do not edit: rerun the generator.",
        "// The netlist in shift mode, with scan_out alone of its outputs.",
        f"module {top} (",
        *port_list(shown_ports(ports)),
        ");",
        "",
    ]
    for direction, width, name in ports:
        if direction != "input" and name != "scan_out":
            lines.append(f"    wire {width + ' ' if width else ''}{name};")
    lines += ["", f"    {design_top} dut ("]
    lines.append(",\n".join(f"        .{name} ({name})" for _, _, name in ports))
    lines += ["    );", "", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--chains", required=True, help="the scan chain description view")
    parser.add_argument("--lengths", help="the scan stage's scan_chains.f, to hold the lengths to")
    parser.add_argument("--netlist", required=True, help="the final netlist, with scan_out")
    parser.add_argument("--design-top", default="eelpout_iqc")
    parser.add_argument("--top", default="eelpout_iqc_shift")
    parser.add_argument("--memory-cell", action="append", default=[], help="a memory cell to cut out")
    parser.add_argument("--memory-output", action="append", default=[], help="an output pin of the memories")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--wrapper")
    parser.add_argument("--netlist-out")
    parser.add_argument("--swap", help="CHAIN:I:J, two flops to swap (the bad case)")
    parser.add_argument("--swapped", help="where --swap writes the two flops' names")
    options = parser.parse_args()
    if options.netlist_out and not (options.memory_cell and options.memory_output):
        fail("--netlist-out wants --memory-cell and --memory-output")

    chains = read_chains(options.chains)
    if options.lengths:
        check_lengths(chains, options.lengths)
    swap = apply_swap(chains, options.swap) if options.swap else None

    with open(options.netlist) as stream:
        text = stream.read()
    if options.netlist_out:
        text = cut_memories(text, options.design_top, set(options.memory_cell), options.memory_output)
    ports = netlist_ports(text, options.design_top)
    for name in SCAN_CLOCKS + ("scan_in",):
        if ("input", "[7:0]" if name == "scan_in" else "", name) not in ports:
            fail(f"{options.netlist}: module {options.design_top} has no input {name} of the expected width")
    if ("output", "[7:0]", "scan_out") not in ports:
        fail(f"{options.netlist}: module {options.design_top} has no output [7:0] scan_out")

    outputs = [options.reference, options.wrapper, options.netlist_out, options.swapped]
    for path in outputs:
        if path:
            os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    write_reference(chains, ports, options.top, options.chains, swap, options.reference)
    if options.wrapper:
        write_wrapper(ports, options.top, options.design_top, options.netlist_out or options.netlist, options.wrapper)
    if options.netlist_out:
        with open(options.netlist_out, "w") as stream:
            stream.write(f"// Generated by {GENERATOR} from {options.netlist}, with the memories cut out and "
                         f"their outputs made inputs. Do not edit: rerun the generator.\n")
            stream.write(text)
    if options.swapped:
        if not swap:
            fail("--swapped wants --swap")
        with open(options.swapped, "w") as stream:
            stream.write(f"{swap[3]}\n{swap[4]}\n")

    total = sum(len(chain["cells"]) for chain in chains)
    inverting = 0
    for chain in chains:
        parities = [0] + [cell[1] for cell in chain["cells"]] + [int(chain["out_inverted"])]
        inverting += sum(1 for before, after in zip(parities, parities[1:]) if before != after)
    print(f"shift_reference: {len(chains)} chains, {total} flops, {inverting} inverting links, "
          f"written to {options.reference}")


if __name__ == "__main__":
    main()
