#!/usr/bin/env python3
# Clock controller cone of the final netlist

import argparse
import collections
import re
import sys

INPUTS = ["cclk", "lclk", "pclk", "tck", "test_mode", "scan_en", "cclk_rst_n", "lclk_rst_n", "pclk_rst_n"]
DOMAINS = ["cclk", "lclk", "pclk"]
MERGE_CELLS = {
    "cclk": "u_occ_cclk.u_merge.u_or",
    "lclk": "u_occ_lclk.u_merge.u_or",
    "pclk": "u_pclk_mux.u_merge.u_or",
}
CONE_LIMIT = 2000

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[\d+:\d+\]|\S")


def fail(message):
    print(f"clock cone: {message}")
    print("CLOCK CONE FAIL")
    sys.exit(1)


def bare(name):
    return name[1:] if name.startswith("\\") else name


def emit(name):
    return name + " " if name.startswith("\\") else name


def rvt(cell):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


# Read pin directions from the cell models
def read_models(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output)\b([^;]*);", match.group(3)):
                names = declaration.group(2).replace("reg", " ").replace("wire", " ")
                for name in re.split(r"[\s,]+", names.strip()):
                    if name:
                        pins[name] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


# Parse the flat netlist into ports, assigns and cells
def read_netlist(path):
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    ports = {}
    assigns = {}
    cells = {}
    position = 0
    count = len(tokens)
    modules = 0

    def statement_end(start):
        end = start
        while end < count and tokens[end] != ";":
            end += 1
        return end

    while position < count:
        word = tokens[position]
        if word == "module":
            modules += 1
            position = statement_end(position) + 1
        elif word in ("input", "output", "inout"):
            end = statement_end(position)
            body = [token for token in tokens[position + 1:end] if token != ","]
            width = None
            for token in body:
                if token.startswith("["):
                    width = [int(value) for value in token[1:-1].split(":")]
                else:
                    if width:
                        low, high = min(width), max(width)
                        for bit in range(low, high + 1):
                            ports[f"{token}[{bit}]"] = word
                    else:
                        ports[token] = word
            position = end + 1
        elif word == "wire":
            position = statement_end(position) + 1
        elif word == "assign":
            end = statement_end(position)
            body = tokens[position + 1:end]
            if len(body) != 3 or body[1] != "=":
                fail(f"unparsed assign: {' '.join(body)}")
            assigns[body[0]] = body[2]
            position = end + 1
        elif word == "endmodule":
            position += 1
        else:
            end = statement_end(position)
            body = tokens[position:end]
            if len(body) < 4 or body[2] != "(" or body[-1] != ")":
                fail(f"unparsed statement: {' '.join(body[:12])}")
            pins = {}
            index = 3
            while index < len(body) - 1:
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or body[index + 2] != "(":
                    fail(f"unparsed connection in {body[1]}: {' '.join(body[index:index + 6])}")
                if body[index + 3] == ")":
                    index += 4
                    continue
                if body[index + 3] == "{":
                    closing = body.index("}", index + 3)
                    if body[closing + 1] != ")":
                        fail(f"unparsed connection in {body[1]}: {' '.join(body[index:index + 6])}")
                    pins[body[index + 1]] = [token for token in body[index + 4:closing] if token != ","]
                    index = closing + 2
                    continue
                if body[index + 4] != ")":
                    fail(f"unparsed connection in {body[1]}: {' '.join(body[index:index + 6])}")
                pins[body[index + 1]] = body[index + 3]
                index += 5
            cells[body[1]] = (body[0], pins)
            position = end + 1
    if modules != 1:
        fail(f"expected one flat module, found {modules}")
    return ports, assigns, cells


def find_cell(cells, name):
    for key in (name, "\\" + name):
        if key in cells:
            return key
    fail(f"no cell {name} in the netlist")


def find_flop(cells, prefix):
    matches = [name for name in cells if bare(name).startswith(prefix + "$") and "CLK" in cells[name][1]]
    if len(matches) != 1:
        fail(f"expected one flop named {prefix}, found {len(matches)}")
    return matches[0]


def write_cone(path, source, cone, cells, assigns, internal, observed):
    lines = [
        "// Clock controller cone, written by tests/pulse/clock_cone.py",
        f"// from {source}",
        "",
        "module dms_home_clock_cone (",
    ]
    names = INPUTS + list(observed)
    for index, name in enumerate(names):
        direction = "input " if name in INPUTS else "output"
        lines.append(f"  {direction} {name}{',' if index < len(names) - 1 else ''}")
    lines.append(");")
    lines.append("")
    for net in sorted(internal):
        if net not in INPUTS and not re.fullmatch(r"\d+'[bB][01]", net):
            lines.append(f"  wire {emit(net)};")
    for net, source_net in sorted(assigns.items()):
        if net in internal:
            lines.append(f"  assign {emit(net)} = {emit(source_net)};")
    lines.append("")
    for name in sorted(cone):
        cell, pins = cells[name]
        connections = ", ".join(f".{pin}({emit(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {rvt(cell)} {emit(name)} ({connections});")
    lines.append("")
    for port, net in observed.items():
        lines.append(f"  assign {port} = {emit(net)};")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"clock cone: wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--fault-output")
    arguments = parser.parse_args()

    directions = read_models(arguments.models)
    print(f"clock cone: {len(directions)} cell models read")
    ports, assigns, cells = read_netlist(arguments.netlist)
    print(f"clock cone: {len(cells)} cells and {len(ports)} port bits in {arguments.netlist}")

    # Map each net to its driver and its loads
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        model = directions.get(rvt(cell))
        for pin, connected in pins.items():
            direction = model.get(pin) if model else None
            for net in connected if isinstance(connected, list) else [connected]:
                if direction == "output" or model is None:
                    drivers.setdefault(net, name)
                if direction != "output":
                    loads[net].append((name, pin))

    # Observe each domain at the clock pin of its reset synchroniser and at its output
    observed = {}
    for domain in DOMAINS:
        flop = find_flop(cells, f"u_reset.u_sync_{domain}.stage_last")
        observed[f"observe_{domain}"] = cells[flop][1]["CLK"]
        reset = "\\u_reset." + domain + "_rst_n_sync"
        if reset not in drivers:
            fail(f"no driver for {bare(reset)}")
        observed[f"observe_{domain}_reset"] = reset

    # Collect the fan-in cone up to the controller inputs
    cone = set()
    boundary = set()
    pending = list(observed.values())
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"\d+'[bB][01]", net):
            continue
        if net in assigns:
            pending.append(assigns[net])
            continue
        if ports.get(net) == "input":
            if net not in INPUTS:
                fail(f"the cone reaches the input port {net}")
            boundary.add(net)
            continue
        driver = drivers.get(net)
        if driver is None:
            fail(f"net {bare(net)} has no driver")
        if driver in cone:
            continue
        cell, pins = cells[driver]
        model = directions.get(rvt(cell))
        if model is None:
            fail(f"cell {bare(driver)} of type {cell} has no model")
        cone.add(driver)
        if len(cone) > CONE_LIMIT:
            fail(f"the cone passes {CONE_LIMIT} cells, so it has left the clock controllers")
        for pin, connected in pins.items():
            if model.get(pin) == "input":
                pending.append(connected)
        for pin, direction in model.items():
            if direction == "input" and pin not in pins:
                fail(f"cell {bare(driver)} leaves input {pin} open")

    types = collections.Counter(rvt(cells[name][0]) for name in cone)
    print(f"clock cone: {len(cone)} cells from inputs {', '.join(sorted(boundary))}")
    for cell, number in sorted(types.items()):
        print(f"clock cone:   {number:4d} {cell}")

    # Check that each root reaches every clock pin of its domain through buffers in phase
    for domain in DOMAINS:
        merge = find_cell(cells, MERGE_CELLS[domain])
        cell, pins = cells[merge]
        if not rvt(cell).startswith("OR2"):
            fail(f"{bare(merge)} is a {cell}, not an OR2")
        root = pins["Y"]
        buffers = collections.Counter()
        dummies = 0
        sinks = collections.Counter()
        inverted_sinks = 0
        pending = [(root, 0)]
        observed_found = False
        while pending:
            net, inversions = pending.pop()
            if net == observed[f"observe_{domain}"]:
                observed_found = inversions % 2 == 0
            if ports.get(net) == "output" or net in assigns.values():
                fail(f"the {domain} tree reaches a port through {bare(net)}")
            for load, pin in loads[net]:
                load_cell = rvt(cells[load][0])
                buffer = re.match(r"(BUF|HB|INV|CKINV)", load_cell)
                if buffer and "Y" not in cells[load][1]:
                    dummies += 1
                elif buffer:
                    buffers[load_cell] += 1
                    pending.append((cells[load][1]["Y"], inversions + ("INV" in buffer.group(1))))
                elif re.fullmatch(r"[RrWw]?(CLK|clk)", pin):
                    sinks[load_cell] += 1
                    inverted_sinks += inversions % 2
                else:
                    fail(f"the {domain} tree drives pin {pin} of {bare(load)}, which is not a clock pin")
        if not observed_found:
            fail(f"the observed {domain} clock pin is not an in-phase leaf of {bare(merge)}")
        if inverted_sinks:
            fail(f"{inverted_sinks} clock pins of the {domain} tree see the inverted root")
        print(f"clock cone: {domain} tree from {bare(merge)}: {sum(buffers.values())} buffers and inverters, "
              f"{sum(sinks.values())} clock pins, all in phase, and {dummies} dummy loads")

    # Write the cone as one module
    internal = set()
    for name in cone:
        internal.update(cells[name][1].values())
    for port in observed:
        if port in internal or port in INPUTS:
            fail(f"port name {port} is already a net of the netlist")
    write_cone(arguments.output, arguments.netlist, cone, cells, assigns, internal, observed)

    # Feed the capture flop of the cclk controller from the launch flop's input
    if arguments.fault_output:
        capture = find_flop(cells, "u_occ_cclk.capture_issued")
        launch = find_flop(cells, "u_occ_cclk.launch_issued")
        if capture not in cone or launch not in cone:
            fail("the launch and capture flops of u_occ_cclk are not in the cone")
        broken = dict(cells)
        cell, pins = cells[capture]
        broken[capture] = (cell, dict(pins, D=cells[launch][1]["D"]))
        write_cone(arguments.fault_output, arguments.netlist + ", capture_issued of u_occ_cclk fed beside launch_issued",
                   cone, broken, assigns, internal, observed)
    print("CLOCK CONE PASS")


if __name__ == "__main__":
    main()
