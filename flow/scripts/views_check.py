#!/usr/bin/env python3
"""Timing model against the flat block."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

SETUP_TYPES = {"setup_rising", "setup_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling"}
OUTPUT_TYPES = {"rising_edge", "falling_edge"}


def fail(message):
    print(f"VIEWS CHECK ERROR {message}")
    print("VIEWS CHECK RESULT FAIL")
    sys.exit(1)


def read_liberty_arcs(path):
    """Return {port: {(clock, kind)}} for the model's clocked arcs, and its port list."""
    arcs = {}
    ports = {}
    pin = None
    related = None
    with open(path) as handle:
        for line in handle:
            if re.match(r'\s*bus\(', line):
                pin = None
                continue
            match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
            if match:
                pin = match.group(1)
                ports[pin] = None
                continue
            match = re.match(r'\s*direction\s*:\s*(\w+)\s*;', line)
            if match and pin is not None:
                ports[pin] = match.group(1)
                continue
            match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"\s*;', line)
            if match:
                related = match.group(1)
                continue
            match = re.match(r'\s*timing_type\s*:\s*(\w+)\s*;', line)
            if match:
                kind = match.group(1)
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    continue
                if pin is None or related is None:
                    fail(f"timing_type {kind} outside a pin in {path}")
                if kind in SETUP_TYPES:
                    label = "setup"
                elif kind in HOLD_TYPES:
                    label = "hold"
                elif kind in OUTPUT_TYPES:
                    label = "clock_to_output"
                else:
                    label = kind
                arcs.setdefault(pin, set()).add((related, label))
                related = None
    if not ports:
        fail(f"no pins read from {path}")
    return arcs, ports


def read_reports(path):
    """Return {port: (direction, [check entries])} from a report of one JSON document a port."""
    reports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}:{number}: unparsed line")
            port, direction, text = fields
            try:
                document = json.loads(text)
            except json.JSONDecodeError as error:
                fail(f"{path}:{number}: {error}")
            reports[port] = (direction, document.get("checks", []))
    if not reports:
        fail(f"no ports in {path}")
    return reports


def figures(reports, port_clocks=None):
    """Reduce path reports to the model's quantities, in ns.

    Inputs: setup = data delay - capture clock latency + setup time; hold = latency - data delay + hold time,
    worst over endpoints and edges. Outputs: clock-to-output arrival, latest and earliest. Paths bounded by
    set_max_delay and paths to clocks without a port are returned apart, as the model leaves them out.
    """
    values = {}
    left_out = []
    for port, (direction, checks) in reports.items():
        for check in checks:
            kind = check.get("type")
            path_type = check.get("path_type")
            if kind == "check" and direction == "input":
                clock = check.get("target_clock")
                source = check["source_path"]
                target = check.get("target_clock_path") or []
                data_delay = check["data_arrival_time"] - source[0]["arrival"]
                latency = target[-1]["arrival"] if target else 0.0
                margin = check["margin"]
                if path_type == "max":
                    key, value = (port, clock, "setup"), data_delay - latency + margin
                else:
                    key, value = (port, clock, "hold"), latency - data_delay + margin
            elif kind == "output_delay" and direction == "output":
                clock = check.get("source_clock")
                key = (port, clock, "clock_to_output_" + path_type)
                value = check["data_arrival_time"]
            else:
                left_out.append((port, kind, check.get("target_clock") or check.get("source_clock"),
                                 path_type, check.get("slack")))
                continue
            if port_clocks is not None and clock not in port_clocks:
                left_out.append((port, "clock without a port", clock, path_type, check.get("slack")))
                continue
            value *= 1e9
            if path_type == "min" and key[2].startswith("clock_to_output"):
                values[key] = min(values.get(key, value), value)
            else:
                values[key] = max(values.get(key, value), value)
    return values, left_out


def time_model(lib, wrapper, arcs, ports, load, work):
    """Time the model as one instance in a wrapper and report every port as the flat run does."""
    clocks = sorted({clock for port_arcs in arcs.values() for clock, _ in port_arcs})
    lines = [
        f"read_liberty {lib}",
        f"read_verilog {wrapper}",
        "link_design cuesta_jta_model_check",
    ]
    for clock in clocks:
        lines.append(f"create_clock -name {clock} -period 100.0 [get_ports {{{clock}}}]")
    for port in sorted(arcs):
        for number, clock in enumerate(sorted({clock for clock, _ in arcs[port]})):
            add = " -add_delay" if number else ""
            command = "set_input_delay" if ports.get(port) == "input" else "set_output_delay"
            lines.append(f"{command} 0.0 -clock {clock}{add} [get_ports {{{port}}}]")
    lines.append(f"set_load {load} [all_outputs]")
    lines.append("set_propagated_clock [all_clocks]")
    report = os.path.join(work, "model.jsonl")
    lines += [
        f"set channel [open {report} w]",
        "foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {",
        "  set object [get_ports $port]",
        "  set direction [get_property $object direction]",
        "  if {$direction eq \"input\"} { set option -from } elseif {$direction eq \"output\"} { set option -to } "
        "else { continue }",
        "  sta::redirect_string_begin",
        "  report_checks $option $object -path_delay min_max -group_path_count 8 -format json",
        "  set text [sta::redirect_string_end]",
        "  puts $channel \"$port\\t$direction\\t[string map {\"\\n\" \" \"} $text]\"",
        "}",
        "close $channel",
        "puts \"MODEL TIMED\"",
    ]
    script = os.path.join(work, "model.tcl")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True,
                                timeout=1200)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"sta did not run: {error}")
    with open(os.path.join(work, "model.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or "MODEL TIMED" not in result.stdout:
        fail(f"sta stopped on the model (exit {result.returncode}), see {work}/model.log")
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if re.search(r"error|warning", line, re.I)]
    if errors:
        fail(f"sta reported: {errors[0]}")
    return read_reports(report)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--flat", required=True, help="flat port report without derates")
    parser.add_argument("--derated", required=True, help="flat port report with the SDC's derates")
    parser.add_argument("--sdc", required=True, help="mode SDC, for the output load")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns")
    args = parser.parse_args()

    for path in (args.lib, args.wrapper, args.flat, args.derated, args.sdc):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    os.makedirs(args.work, exist_ok=True)
    print(f"VIEWS CHECK model {args.lib}")

    # Read the load that the SDC puts on every output
    loads = re.findall(r"^\s*set_load\s+([0-9.eE+-]+)\s+\[all_outputs\]", open(args.sdc).read(), re.M)
    if len(loads) != 1:
        fail(f"expected one set_load on all outputs in {args.sdc}, found {len(loads)}")
    load = loads[0]

    # Time the model and reduce both reports
    arcs, ports = read_liberty_arcs(args.lib)
    clock_ports = {clock for port_arcs in arcs.values() for clock, _ in port_arcs}
    model_reports = time_model(args.lib, args.wrapper, arcs, ports, load, args.work)
    model, _ = figures(model_reports)
    flat, left_out = figures(read_reports(args.flat), clock_ports)
    derated, _ = figures(read_reports(args.derated), clock_ports)
    if not model:
        fail("the model gave no arc")

    # Compare every arc of either side
    failures = 0
    compared = 0
    worst = 0.0
    for key in sorted(set(model) | set(flat)):
        port, clock, kind = key
        if kind == "clock_to_output_min":
            continue
        if key not in model:
            print(f"VIEWS CHECK MISSING {port} {kind} to {clock}: flat {flat[key]:.3f} ns, no arc in the model")
            failures += 1
            continue
        if key not in flat:
            bounded = any(item[0] == port and item[1] == "path_delay" and item[2] == clock for item in left_out)
            if bounded:
                print(f"VIEWS CHECK REPLACES the set_max_delay bound of {port} to {clock} by a {kind} arc of "
                      f"{model[key]:.3f} ns")
                continue
            print(f"VIEWS CHECK EXTRA {port} {kind} to {clock}: model {model[key]:.3f} ns, no flat path")
            failures += 1
            continue
        difference = model[key] - flat[key]
        compared += 1
        worst = max(worst, abs(difference))
        if abs(difference) > args.tolerance:
            print(f"VIEWS CHECK DIFFERS {port} {kind} to {clock}: model {model[key]:.4f} ns, "
                  f"flat {flat[key]:.4f} ns, {difference * 1000:+.1f} ps")
            failures += 1
    print(f"VIEWS CHECK compared {compared} arcs, largest difference {worst * 1000:.1f} ps, "
          f"tolerance {args.tolerance * 1000:.1f} ps")

    # Say what the model leaves out
    earliest = [(model[(key[0], key[1], "clock_to_output_max")] - flat[key], key)
                for key in flat if key[2] == "clock_to_output_min" and (key[0], key[1], "clock_to_output_max") in model]
    if earliest:
        gap, key = max(earliest)
        print(f"VIEWS CHECK LEAVES OUT the earliest clock-to-output: the model gives the latest for both, and "
              f"the flat earliest is up to {gap * 1000:.0f} ps sooner ({key[0]}), which a top's hold check "
              f"does not see")
    for kind in ("setup", "hold", "clock_to_output_max"):
        shifts = [(derated[key] - flat[key], key) for key in flat if key[2] == kind and key in derated]
        if shifts:
            shift, key = max(shifts)
            print(f"VIEWS CHECK LEAVES OUT the OCV derates: {kind} up to {shift * 1000:+.0f} ps with them "
                  f"({key[0]})")
    grouped = {}
    for port, kind, clock, path_type, _ in left_out:
        grouped.setdefault((kind, clock), set()).add(port)
    for (kind, clock), names in sorted(grouped.items(), key=lambda item: str(item[0])):
        sample = ", ".join(sorted(names)[:4])
        print(f"VIEWS CHECK LEAVES OUT {kind} paths to {clock} from or to {len(names)} ports ({sample})")
    print("VIEWS CHECK LEAVES OUT clock uncertainty, register-to-register paths inside the block, and the "
          "input slew (every check arc is one value)")

    if failures or compared == 0:
        print(f"VIEWS CHECK RESULT FAIL {failures} arcs")
        sys.exit(1)
    print("VIEWS CHECK RESULT PASS")


if __name__ == "__main__":
    main()
