#!/usr/bin/env python3
"""Pin and timing tables of doc/pin_timing.rst."""

import argparse
import json
import os
import re
import sys

MODES = ["mode_a", "mode_b", "shift"]
CORNERS = ["slow", "fast"]
SYMBOL_INPUTS = re.compile(r"^sym_(data|phase|first|valid)")


def fail(message):
    print(f"pin table: {message}")
    sys.exit(1)


def read_pins(path):
    die = None
    pins = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "#die":
                die = [float(value) for value in fields[1:]]
            elif not fields[0].startswith("#"):
                if len(fields) != 10:
                    fail(f"unparsed line in {path}: {line.strip()}")
                pins.append(fields)
    if die is None or not pins:
        fail(f"no die or no pins in {path}")
    return die, pins


def read_clocks(path):
    """Return {port: sorted related clocks} from a timing model."""
    clocks = {}
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
            if match:
                pin = match.group(1)
                clocks.setdefault(pin, set())
            match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
            if match and pin:
                clocks[pin].add(match.group(1))
    return {port: sorted(names) for port, names in clocks.items()}


def read_reports(path):
    reports = {}
    with open(path) as handle:
        for line in handle:
            port, direction, text = line.rstrip("\n").split("\t")
            reports[port] = (direction, json.loads(text).get("checks", []))
    return reports


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            figures[tuple(fields[:2])] = fields[2:]
    return figures


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def simple_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def port_tables(die, pins, clocks):
    signals = [pin for pin in pins if pin[2] == "signal"]
    rows = []
    for name, direction, _, edge, layer, position, *_ in sorted(signals, key=lambda pin: natural(pin[0])):
        row = [name, direction, edge, layer, f"{float(position):.2f}"]
        for mode in MODES:
            related = clocks[mode].get(name)
            row.append(" ".join(related) if related else "none")
        rows.append(row)

    # Group buses by name
    groups = {}
    for name, direction, _, edge, layer, position, *_ in signals:
        base = re.sub(r"\[\d+\]$", "", name)
        groups.setdefault((base, direction, edge, layer), []).append(float(position))
    summary = []
    for (base, direction, edge, layer), positions in sorted(groups.items(), key=lambda item: (item[0][2],
                                                                                              min(item[1]))):
        positions.sort()
        pitch = f"{(positions[-1] - positions[0]) / (len(positions) - 1):.3f}" if len(positions) > 1 else ""
        summary.append([base, direction, len(positions), edge, layer, f"{positions[0]:.2f}", f"{positions[-1]:.2f}",
                        pitch])

    lines = [f"The die is {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um. Positions are the pin centres in um, "
             "along the edge from the south-west corner (x on the south and north edges, y on the west and east "
             "edges).", ""]
    lines += simple_table(["Port", "Dir", "Bits", "Edge", "Layer", "First", "Last", "Mean pitch"], summary)
    lines += ["", "The clock of each port is the clock of its arcs in the mode's timing model. A port with none "
              "has no timed arc in that mode: a clock, a static or case-analysed input, or an input bounded "
              "only by set_max_delay.", ""]
    lines += simple_table(["Port", "Dir", "Edge", "Layer", "Position", "Clock A", "Clock B", "Clock shift"], rows)
    return lines


def check_figures(reports, pattern):
    """Worst slack and the matching pin window of the ports that match, from the derated flat report."""
    setup = hold = None
    late = early = None
    for port, (direction, checks) in reports.items():
        if not pattern.match(port):
            continue
        for check in checks:
            if check.get("type") not in ("check", "output_delay"):
                continue
            slack = check["slack"] * 1e9
            if check["path_type"] == "max":
                setup = slack if setup is None else min(setup, slack)
            else:
                hold = slack if hold is None else min(hold, slack)
            if direction == "output":
                arrival = check["data_arrival_time"] * 1e9
                if check["path_type"] == "max":
                    late = arrival if late is None else max(late, arrival)
                else:
                    early = arrival if early is None else min(early, arrival)
    return setup, hold, early, late


def number(value):
    return "n/a" if value is None else f"{value:.3f}"


def figure_tables(reports_dir):
    insertion_rows = []
    symbol_rows = []
    ready_rows = []
    pass_rows = []
    for mode in MODES:
        for corner in CORNERS:
            figures_path = os.path.join(reports_dir, f"figures_{mode}_{corner}.tsv")
            flat_path = os.path.join(reports_dir, f"flat_{mode}_{corner}_derated.jsonl")
            for path in (figures_path, flat_path):
                if not os.path.isfile(path):
                    fail(f"{path} not found; run make views first")
            figures = read_figures(figures_path)
            row = [mode, corner]
            for group in ("symbol_capture", "sym_ready", "pass_through_west", "pass_through_east"):
                values = figures.get(("insertion", group))
                if not values or values[1] == "none":
                    fail(f"no insertion for {group} in {figures_path}")
                row.append(f"{float(values[1]):.3f} to {float(values[2]):.3f}")
            insertion_rows.append(row)
            if mode == "shift":
                continue
            reports = read_reports(flat_path)

            # Symbol bus window at the pin
            setup, hold, _, _ = check_figures(reports, SYMBOL_INPUTS)
            symbol_rows.append([mode, corner, number(setup), f"{3.3 + setup:.3f}", number(hold), f"{0.5 - hold:.3f}"])

            setup, hold, early, late = check_figures(reports, re.compile(r"^sym_ready$"))
            ready_rows.append([mode, corner, number(early), number(late), number(setup), number(hold)])

            in_setup, in_hold, _, _ = check_figures(reports, re.compile(r"^pt_in\["))
            out_setup, out_hold, early, late = check_figures(reports, re.compile(r"^pt_out\["))
            stage_setup = figures.get(("pass_through_stage_slack", "max"), ["n/a"])[0]
            stage_hold = figures.get(("pass_through_stage_slack", "min"), ["n/a"])[0]
            pass_rows.append([mode, corner, f"{3.3 + in_setup:.3f}", f"{0.3 - in_hold:.3f}", stage_setup, stage_hold,
                              number(early), number(late), number(out_setup)])

    lines = ["Clock insertion from the source pin to the port flops, in ns (earliest to latest, OCV derates "
             "included). In shift the source pin is scan_clk.", ""]
    lines += simple_table(["Mode", "Corner", "Symbol capture flops", "sym_ready flop", "pt_in stage", "pt_out stage"],
                          insertion_rows)
    lines += ["", "Symbol bus inputs against the budget of 3.3 ns to 0.5 ns after the fe_clk edge, in ns. The latest "
              "arrival is the latest that still meets setup, and the hold is how long after the edge the data must "
              "stay valid.", ""]
    lines += simple_table(["Mode", "Corner", "Setup slack", "Latest arrival", "Hold slack", "Hold needed"],
                          symbol_rows)
    lines += ["", "sym_ready at the pin with 10 fF, in ns after the fe_clk edge, and its slack against a required time "
              "of 3.6 ns before the next edge (setup) and 0 ns (hold).", ""]
    lines += simple_table(["Mode", "Corner", "Earliest change", "Latest valid", "Setup slack", "Hold slack"],
                          ready_rows)
    lines += ["", "Pass-through, in ns after the ref_clk edge. pt_in may arrive as late as the latest arrival and must "
              "hold for the hold needed. The stage slack is the worst of the 257 flop-to-flop paths.", ""]
    lines += simple_table(["Mode", "Corner", "pt_in latest", "pt_in hold needed", "Stage setup slack",
                           "Stage hold slack", "pt_out earliest", "pt_out latest", "pt_out setup slack"], pass_rows)
    return lines


def replace_block(text, name, lines, source):
    begin = f".. begin generated {name}"
    end = f".. end generated {name}"
    pattern = re.compile(re.escape(begin) + r".*?" + re.escape(end), re.S)
    if not pattern.search(text):
        fail(f"markers '{begin}' and '{end}' not found")
    block = "\n".join([begin, f".. Generated by flow/scripts/views_pin_table.py from {source}. Do not edit.", ""]
                      + lines + ["", end])
    return pattern.sub(lambda _: block, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()

    die, pins = read_pins(os.path.join(args.reports, "pins.tsv"))
    clocks = {}
    for mode in MODES:
        path = os.path.join(args.views, f"cuesta_jta_{mode}_slow.lib")
        if not os.path.isfile(path):
            fail(f"{path} not found; run make views first")
        clocks[mode] = read_clocks(path)
    print(f"pin table: {len(pins)} pin shapes, run {args.run}")

    text = open(args.doc).read()
    source = f"the routed database and the views of run {args.run}"
    text = replace_block(text, "ports", port_tables(die, pins, clocks), source)
    text = replace_block(text, "figures", figure_tables(args.reports), source)
    text = re.sub(r"(\.\. run of the generated tables: )\S+", lambda match: match.group(1) + args.run, text)
    with open(args.doc, "w") as handle:
        handle.write(text)
    print(f"pin table: wrote {args.doc}")


if __name__ == "__main__":
    main()
