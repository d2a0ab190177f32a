#!/usr/bin/env python3
"""Release 1.0 synthesis with the patched synthesis's changed registers.

Writes the release netlist with every register that the patched synthesis adds, and every register named in the
changed-register list, taking its next-state logic from the patched synthesis. The fan-in cone of each such
register is copied gate by gate up to registers, macros and ports, which are joined by name. Gates and nets of a
copied cone get the prefix eco_synth_. The release logic that a changed register no longer reads is kept as it is.

Usage: merge_netlist.py RELEASE_NETLIST PATCHED_NETLIST CHANGED_REGISTERS OUTPUT [--pins PIN,...] [--join NET,...]
                        [--prefix PREFIX]

--pins names the pins of a changed register that take the patched synthesis's nets (D alone by default), for a
change that moves a register to another clock gate or reset. --join names nets, such as clock trees and resets,
that are joined by name and not copied. --prefix replaces eco_synth_, so that a netlist merged once can be merged
again.
"""

import re
import sys

CELL = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)\w*)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PREFIX = "eco_synth_"


def read(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    for match in CELL.finditer(text):
        kind, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (kind, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or kind.startswith("RM_IHPSG13") and pin.startswith(("A_DOUT", "B_DOUT")):
                drivers[net] = (name, pin)
    return text, cells, drivers


def is_register(kind):
    return kind.startswith("RM_IHPSG13") or ("_df" in kind) or ("_sdf" in kind) or ("_dll" in kind)


def prefixed(name):
    if name.startswith("\\"):
        return "\\" + prefix + name[1:]
    return prefix + name


def reference(net):
    # An escaped identifier ends at white space
    return net + " " if net.startswith("\\") else net


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance.lstrip("\\"))


def main():
    release_path, patched_path, changed_path, output_path = sys.argv[1:5]
    options = dict(zip(sys.argv[5::2], sys.argv[6::2]))
    if set(options) - {"--pins", "--join", "--prefix"} or len(sys.argv[5:]) % 2:
        sys.exit(f"merge_netlist: unknown options {sys.argv[5:]}")
    changed_pins = options.get("--pins", "D").split(",")
    joined = set(filter(None, options.get("--join", "").split(",")))
    global prefix
    prefix = options.get("--prefix", PREFIX)
    release_text, release_cells, _ = read(release_path)
    _, patched_cells, patched_drivers = read(patched_path)
    changed = {line.strip() for line in open(changed_path) if line.strip() and not line.startswith("#")}

    release_registers = {register_name(name): name for name, (kind, _) in release_cells.items() if is_register(kind)}
    release_nets = {net for _, pins in release_cells.values() for net in pins.values()}
    patched_registers = {register_name(name): name for name, (kind, _) in patched_cells.items() if is_register(kind)}

    # Name an anonymous patched register after the release register that drives the same output net
    release_by_output = {pins.get("Q"): register for register, name in release_registers.items()
                         for pins in [release_cells[name][1]] if pins.get("Q")}
    for register, name in list(patched_registers.items()):
        output = patched_cells[name][1].get("Q")
        if re.fullmatch(r"_\d+_", register) and output in release_by_output:
            del patched_registers[register]
            patched_registers[release_by_output[output]] = name
    register_of = {name: register for register, name in patched_registers.items()}
    added = sorted(set(patched_registers) - set(release_registers))
    missing = sorted(set(changed) - set(release_registers))
    if missing:
        sys.exit(f"merge_netlist: changed registers not in the release netlist: {missing}")
    print(f"merge_netlist: {len(added)} registers added, {len(changed)} changed")

    # Map a net of the patched netlist onto the merged one
    new_cells = []
    new_nets = set()
    mapped = {}

    def release_net(register, pin):
        kind, pins = release_cells[release_registers[register]]
        if pin not in pins or not pins[pin]:
            sys.exit(f"merge_netlist: {register} has no net on {pin} in the release netlist")
        return pins[pin]

    def map_net(net):
        if net in mapped:
            return mapped[net]
        if net in joined:
            if net not in release_nets:
                sys.exit(f"merge_netlist: joined net {net} is not in the release netlist")
            mapped[net] = net
            return net
        if net not in patched_drivers or re.fullmatch(r"\d+'[hbd][0-9a-fA-F]+", net):
            mapped[net] = net
            return net
        driver, pin = patched_drivers[net]
        kind, pins = patched_cells[driver]
        if is_register(kind):
            register = register_of.get(driver, register_name(driver))
            if register in release_registers:
                mapped[net] = release_net(register, pin)
            else:
                mapped[net] = prefixed(net) if net in release_nets else net
                new_nets.add(mapped[net])
            return mapped[net]
        mapped[net] = prefixed(net)
        new_nets.add(mapped[net])
        new_cells.append((kind, prefixed(driver), pins))
        for cell_pin, cell_net in pins.items():
            if cell_pin not in OUTPUT_PINS:
                map_net(cell_net)
        return mapped[net]

    # Copy the added registers and the cones of every added or changed register
    for register in added:
        name = patched_registers[register]
        kind, pins = patched_cells[name]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                map_net(net)
        new_cells.append((kind, name, pins))
    for register in added:
        kind, pins = patched_cells[patched_registers[register]]
        map_net(pins["D"])
    for register in sorted(changed):
        if register not in patched_registers:
            sys.exit(f"merge_netlist: changed register {register} is not in the patched netlist")
        kind, pins = patched_cells[patched_registers[register]]
        for pin in changed_pins:
            if pin not in pins:
                sys.exit(f"merge_netlist: {register} has no pin {pin} in the patched netlist")
            map_net(pins[pin])

    # Write the release netlist with the changed registers' pins on their copied cones
    merged = release_text
    for register in sorted(changed):
        name = release_registers[register]
        kind, pins = patched_cells[patched_registers[register]]
        for pin in changed_pins:
            cone = map_net(pins[pin])
            pattern = re.compile(r"(\s" + re.escape(name) + r"\s*\((?:[^;]*?))\." + pin + r"\(([^()]*)\)", re.S)
            merged, count = pattern.subn(lambda match: match.group(1) + f".{pin}({reference(cone)})", merged, count=1)
            if count != 1:
                sys.exit(f"merge_netlist: {pin} pin of {name} not found")

    # Join the clock and reset pins of added registers by name
    def connect(kind, pin, net):
        if pin in OUTPUT_PINS:
            return mapped[net]
        if is_register(kind) and pin != "D":
            if net not in release_nets:
                sys.exit(f"merge_netlist: {pin} net {net} of an added register is not in the release netlist")
            return net
        return map_net(net)

    lines = [f"  wire {reference(net)};" for net in sorted(new_nets)]
    for kind, name, pins in new_cells:
        connections = ",\n".join(f"    .{pin}({reference(connect(kind, pin, net))})" for pin, net in pins.items())
        lines.append(f"  {kind} {name} (\n{connections}\n  );")
    end = merged.rindex("endmodule")
    merged = merged[:end] + "  // Cells copied from the patched synthesis\n" + "\n".join(lines) + "\n" + merged[end:]
    with open(output_path, "w") as output:
        output.write("// Generated by eco/saturation/merge_netlist.py from the release 1.0 and patched syntheses\n")
        output.write(merged)
    print(f"merge_netlist: {len(new_cells)} cells and {len(new_nets)} nets copied into {output_path}")


main()
