#!/usr/bin/env python3
# ============================================================================
# check_handoff_sdc.py  Delivered constraints read by a plain timer
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "group_path",
    "set_case_analysis", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive",
    "set_driving_cell", "set_false_path", "set_fanout_load", "set_hierarchy_separator",
    "set_ideal_latency", "set_ideal_network", "set_ideal_transition",
    "set_input_delay", "set_input_transition", "set_load", "set_logic_dc",
    "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance",
    "set_max_delay", "set_max_fanout", "set_max_time_borrow", "set_max_transition",
    "set_min_capacitance", "set_min_delay", "set_min_pulse_width",
    "set_multicycle_path", "set_operating_conditions", "set_output_delay",
    "set_port_fanout_number", "set_propagated_clock", "set_resistance",
    "set_sense", "set_timing_derate", "set_units", "set_voltage",
    "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model",
    "set_wire_load_selection_group",
}
OBJECT_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "get_cells",
    "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets",
    "get_pins", "get_ports", "list",
}
PORT_DELAYS = {"set_input_delay", "set_output_delay"}
TIMER_MESSAGE = re.compile(r"\b(error|warning)\b", re.IGNORECASE)
BEGIN = "==== sdc begin"
END = "==== sdc end"


# ----------------------------------------------------------------------------
# Text of the file
# ----------------------------------------------------------------------------

def open_braces(text):
    depth = 0
    escaped = False
    for char in text:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
    return depth


def commands(path):
    """(line number, text) of each command, continuation lines and braced
    bodies joined."""
    found = []
    start = None
    text = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if start is None:
                if not line.strip() or line.lstrip().startswith("#"):
                    continue
                start = number
            if line.endswith("\\"):
                text += line[:-1] + " "
                continue
            text += line
            if open_braces(text) > 0:
                text += "\n"
                continue
            found.append((start, text))
            start = None
            text = ""
    if start is not None:
        found.append((start, text))
    return found


def words_outside_braces(text):
    """First word of the command and the command word of each bracket."""
    nested = []
    depth = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0 and char == "[":
            match = re.match(r"\s*([^\s\[\]{}]+)", text[index + 1:])
            if match:
                nested.append(match.group(1))
        elif depth == 0 and char == "$":
            nested.append("$")
        index += 1
    return text.split()[0], nested


def text_findings(path):
    findings = []
    for number, text in commands(path):
        first, nested = words_outside_braces(text)
        if first == "source":
            findings.insert(0, f"line {number}: source line ({text.strip()})")
        elif first not in COMMANDS:
            findings.append(f"line {number}: unknown command {first}")
        for word in nested:
            if word == "$":
                findings.append(f"line {number}: variable substitution")
            elif word not in OBJECT_COMMANDS:
                findings.append(f"line {number}: unknown command {word}")
        if first in PORT_DELAYS and "-reference_pin" not in text.split():
            findings.append(f"line {number}: {first} without -reference_pin")
    return findings


# ----------------------------------------------------------------------------
# Plain timer
# ----------------------------------------------------------------------------

def timer_findings(path, args):
    name = os.path.basename(path)
    script = os.path.join(args.work, name + ".tcl")
    log = os.path.join(args.work, name + ".log")
    with open(script, "w") as handle:
        for liberty in args.liberty:
            handle.write(f"read_liberty {{{liberty}}}\n")
        handle.write(f"read_verilog {{{args.netlist}}}\n")
        handle.write(f"link_design {args.top}\n")
        handle.write(f'puts "{BEGIN}"\n')
        handle.write(f"if {{[catch {{read_sdc {{{os.path.abspath(path)}}}}} message]}} {{\n")
        handle.write('  puts "read_sdc stopped: $message"\n')
        handle.write("}\n")
        handle.write('puts "clocks [llength [all_clocks]]"\n')
        handle.write(f'puts "{END}"\n')
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return [f"timer did not run: {error}"]
    with open(log, "w") as handle:
        handle.write(result.stdout)

    lines = result.stdout.splitlines()
    if BEGIN not in lines or END not in lines:
        return [f"timer stopped before the constraints were read (exit {result.returncode}, {log})"]
    section = lines[lines.index(BEGIN) + 1:lines.index(END)]
    findings = [line for line in section if TIMER_MESSAGE.search(line)]
    if result.returncode != 0:
        findings.append(f"timer exit {result.returncode} ({log})")
    if "clocks 0" in section:
        findings.append("no clock defined")
    return findings


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Read delivered SDC files in a plain timer")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()

    missing = [path for path in [args.netlist, *args.liberty, *args.sdc] if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"FAIL input: {path} is missing")
        print("SDC CHECK FAIL")
        return 1
    os.makedirs(args.work, exist_ok=True)

    status = 0
    for path in args.sdc:
        name = os.path.basename(path)
        findings = text_findings(path) + timer_findings(path, args)
        if findings:
            status = 1
            for finding in findings[:20]:
                print(f"FAIL {name}: {finding}")
            if len(findings) > 20:
                print(f"FAIL {name}: {len(findings) - 20} more")
        else:
            print(f"pass {name}")
    print("SDC CHECK " + ("FAIL" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main())
