#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_cones.py : fan-in cones of changed registers for a layout ECO
# ---------------------------------------------------------------------------
"""Writes the combinational fan-in cones of the named registers of a newly
synthesized netlist as a Tcl script of cells, nets and leaves, which the ECO
stage rebuilds in the routed database. A cone ends at registers, clock gates,
macros and ports, which keep their names between the two syntheses."""

import argparse
import gzip
import re
import sys


def fail(message):
    print(f"eco-cones: FAIL, {message}")
    sys.exit(1)


# ---------------------------------------------------------------- liberty
def output_pins(paths):
    """Output pin names of every cell in the Liberty files."""
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)", text):
            outputs.setdefault(cell.group(1), set())
        cell_name = None
        pin_name = None
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
            if match:
                cell_name = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\].]+)\"?\s*\)", line)
            if match:
                pin_name = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell_name and pin_name and match.group(1) == "output":
                outputs[cell_name].add(pin_name)
    return outputs


# ---------------------------------------------------------------- netlist
def parse_netlist(path):
    """Instances (cell, pins) and ports of a flat structural netlist."""
    instances = {}
    ports = set()
    current = None
    header = re.compile(r"^  (\S+) (\\\S+ |\S+) \($")
    connection = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if current is None:
                match = re.match(r"^  (input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
                if match:
                    width = match.group(2)
                    name = match.group(3)
                    if width:
                        high, low = (int(value) for value in re.findall(r"\d+", width))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports.add(f"{name}[{bit}]")
                    else:
                        ports.add(name)
                    continue
                match = header.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    current = match.group(2).strip()
                    instances[current] = (match.group(1), {})
                continue
            if line.strip() == ");":
                current = None
                continue
            match = connection.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line in instance {current}")
            instances[current][1][match.group(1)] = match.group(2).strip()
    return instances, ports


def plain(name):
    """A Verilog name without its escape."""
    return name[1:] if name.startswith("\\") else name


# ---------------------------------------------------------------- cones
def main():
    parser = argparse.ArgumentParser(description="fan-in cones of changed registers as a Tcl script")
    parser.add_argument("--netlist", required=True, help="flat netlist of the changed design")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file (repeat)")
    parser.add_argument("--register", action="append", required=True,
                        help="register whose data input is rebuilt, by its RTL name (repeat)")
    parser.add_argument("--pin", default="D", help="data pin of the registers")
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--out", required=True, help="Tcl script to write")
    parser.add_argument("--max-cells", type=int, default=400, help="refuse a larger cone")
    args = parser.parse_args()

    outputs = output_pins(args.liberty)
    instances, ports = parse_netlist(args.netlist)
    if not instances:
        fail(f"{args.netlist} holds no instances")

    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            fail(f"cell {cell} of {plain(name)} is in no Liberty file")
        for pin, net in pins.items():
            if pin in outputs[cell] and net:
                drivers[net] = (name, pin)

    def sequential(name):
        return any(pin in ("CLK", "clk") for pin in instances[name][1])

    cone = []
    seen = set()
    leaves = {}
    roots = []
    for register in args.register:
        matches = [name for name in instances
                   if plain(name) == register or plain(name).startswith(register + "$")]
        if len(matches) != 1:
            fail(f"register {register} matches {len(matches)} instances of {args.netlist}")
        key = matches[0]
        data = instances[key][1].get(args.pin)
        if not data:
            fail(f"register {register} has no {args.pin} connection")
        roots.append((plain(key), args.pin, data))
        stack = [data]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in drivers:
                driver, pin = drivers[net]
                if sequential(driver):
                    leaves[net] = ("pin", plain(driver), pin)
                    continue
                cone.append(driver)
                cell, pins = instances[driver]
                stack.extend(value for name, value in pins.items() if name not in outputs[cell] and value)
            elif plain(net) in ports or net in ports:
                leaves[net] = ("port", plain(net), "")
            else:
                fail(f"net {plain(net)} in the cone of {register} has no driver")

    cone = sorted(set(cone), key=lambda name: plain(name))
    if len(cone) > args.max_cells:
        fail(f"the cones hold {len(cone)} cells, over the limit of {args.max_cells}")

    # New names follow the order of the sorted cone, so that a rerun writes the same script.
    net_names = {}
    for index, name in enumerate(cone):
        cell, pins = instances[name]
        for pin, net in sorted(pins.items()):
            if net not in leaves and net not in net_names:
                net_names[net] = f"{args.prefix}net_{len(net_names)}"

    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/eco_cones.py from {args.netlist}, do not edit\n")
        out.write(f"# {len(cone)} cells in the cones of {len(roots)} registers\n")
        out.write("set eco_cells {\n")
        for index, name in enumerate(cone):
            cell, pins = instances[name]
            connections = " ".join(f"{pin} {{{net_names.get(net, '')}}}" if net not in leaves else
                                   f"{pin} {{leaf:{plain(net)}}}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{args.prefix}cell_{index} {cell} {{{plain(name)}}} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for net, (kind, name, pin) in sorted(leaves.items(), key=lambda item: plain(item[0])):
            out.write(f"  {{leaf:{plain(net)} {kind} {{{name}}} {{{pin}}}}}\n")
        out.write("}\n")
        out.write("set eco_roots {\n")
        for register, pin, net in roots:
            target = net_names.get(net, f"leaf:{plain(net)}")
            out.write(f"  {{{{{register}}} {pin} {target}}}\n")
        out.write("}\n")
    print(f"eco-cones: {len(cone)} cells, {len(net_names)} nets, {len(leaves)} leaves, "
          f"{len(roots)} registers, written to {args.out}")


if __name__ == "__main__":
    main()
