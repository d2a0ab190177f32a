#!/usr/bin/env python3
"""Put the routed change's nets into the layout whose other wires were held.

Usage: splice_routes.py UNROUTED_DEF ROUTED_DEF NET_LIST OUTPUT_DEF

UNROUTED_DEF is the changed layout with every release wire and none on the change's nets, ROUTED_DEF the routing
session's result, in which only the change's nets are regular nets. Each net of NET_LIST in the NETS section of
UNROUTED_DEF is replaced by its statement from ROUTED_DEF, and the rest of the file is kept line for line.
"""

import sys


def net_statements(lines):
    """Return the NETS section's statements by net name, with the section's first and last line numbers."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    statements = {}
    index = start + 1
    while index < end:
        if not lines[index].lstrip().startswith("- "):
            raise SystemExit(f"splice: unexpected line {index + 1} in NETS: {lines[index].rstrip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        name = lines[first].split()[1]
        statements[name] = (first, index + 1)
        index += 1
    return start, end, statements


def main():
    unrouted_path, routed_path, names_path, output_path = sys.argv[1:5]
    unrouted = open(unrouted_path).readlines()
    routed = open(routed_path).readlines()
    names = [line.strip() for line in open(names_path) if line.strip() and not line.startswith("#")]
    _, _, base = net_statements(unrouted)
    _, _, new = net_statements(routed)

    # Replace each net of the change
    replaced = {}
    for name in names:
        if name not in base:
            print(f"splice: {name} is not in {unrouted_path}, taken as removed")
            continue
        if name not in new:
            raise SystemExit(f"splice: {name} has no statement in {routed_path}")
        first, last = new[name]
        replaced[base[name][0]] = (base[name][1], routed[first:last])
    output = []
    index = 0
    while index < len(unrouted):
        if index in replaced:
            end, statement = replaced[index]
            output.extend(statement)
            index = end
        else:
            output.append(unrouted[index])
            index += 1
    open(output_path, "w").writelines(output)
    print(f"splice: {len(replaced)} nets routed into {output_path}")


if __name__ == "__main__":
    main()
