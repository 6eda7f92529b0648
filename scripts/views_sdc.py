#!/usr/bin/env python3
"""One mode's plain constraints: the timer's write_sdc of them with a first line naming the mode file."""

import argparse
import re
import sys
from pathlib import Path

# Commands of SDC 2.1 and the object queries inside them
COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "create_voltage_area", "current_design", "current_instance", "get_cells", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports", "group_path", "list", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell",
    "set_false_path", "set_fanout_load", "set_ideal_latency", "set_ideal_network", "set_ideal_transition",
    "set_input_delay", "set_input_transition", "set_level_shifter_strategy", "set_level_shifter_threshold",
    "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance",
    "set_max_delay", "set_max_dynamic_power", "set_max_fanout", "set_max_leakage_power", "set_max_time_borrow",
    "set_max_transition", "set_min_capacitance", "set_min_delay", "set_min_porosity", "set_min_pulse_width",
    "set_multicycle_path", "set_operating_conditions", "set_output_delay", "set_port_fanout_number",
    "set_propagated_clock", "set_resistance", "set_sense", "set_timing_derate", "set_units", "set_voltage",
    "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model", "set_wire_load_selection_group",
}

# What only the sign-off installation or the flow defines, with the reason given for it
FORBIDDEN = [
    (re.compile(r"(^|[\[;])\s*source\b"), "sources a file"),
    (re.compile(r"(^|[\[;])\s*proc\b"), "defines a procedure"),
    (re.compile(r"\bat_mean_arrival\b"), "calls sign-off's at_mean_arrival"),
    (re.compile(r"\bmean_clock_arrival\b"), "calls sign-off's mean_clock_arrival"),
    (re.compile(r"\bif\s*\{"), "branches with if"),
    (re.compile(r"::env\b"), "reads the environment"),
    (re.compile(r"\bclock_tree_built\b"), "reads the flow's clock_tree_built"),
]

BANNER = ["#" * 79, "# Created by write_sdc", "#" * 79]


def statements(lines):
    """(first line number, text) of each command, with continued lines joined."""
    start, parts = None, []
    for number, line in enumerate(lines, 1):
        if start is None:
            start = number
        if line.endswith("\\"):
            parts.append(line[:-1])
            continue
        parts.append(line)
        yield start, " ".join(parts)
        start, parts = None, []
    if parts:
        yield start, " ".join(parts)


def unbraced(text):
    """The text with each braced word made one mark, since Tcl substitutes nothing in it, or None if unbalanced."""
    while True:
        shorter = re.sub(r"\{[^{}]*\}", "\0", text)
        if shorter == text:
            break
        text = shorter
    return None if "{" in text or "}" in text else text


def faults(lines):
    found = []
    for number, text in statements(lines):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        for pattern, reason in FORBIDDEN:
            if pattern.search(text):
                found.append((number, f"{reason}: {text}"))
        plain = unbraced(text)
        if plain is None or plain.count("[") != plain.count("]"):
            found.append((number, f"unbalanced braces or brackets: {text}"))
            continue
        if "$" in plain:
            found.append((number, f"substitutes a variable: {text}"))
        if re.match(r"set\s+sdc_version\s+[\d.]+$", plain):
            continue
        for command in [plain.split()[0]] + re.findall(r"\[\s*([^\s\[\]]+)", plain):
            if command not in COMMANDS:
                found.append((number, f"runs {command}, which is no SDC command: {text}"))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("written", help="the timer's write_sdc of the mode")
    parser.add_argument("--sdc", required=True, help="the mode's file that the timer read, such as eco/constraints/hr.sdc")
    parser.add_argument("--command", required=True, help="how the file was made, for its first line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--no-driving-cell", action="store_true",
                        help="leave out set_driving_cell, for the timing models")
    args = parser.parse_args()

    written = Path(args.written)
    if not written.is_file():
        sys.exit(f"views_sdc: no file {written}")
    lines = written.read_text().splitlines()

    if args.no_driving_cell:
        dropped = [line for line in lines if line.lstrip().startswith("set_driving_cell")]
        if not dropped:
            sys.exit(f"views_sdc: {written} has no set_driving_cell line to leave out")
        # The model writer would count the input driver into every arc, the clock ports' too
        lines = [f"# left out for the timing model: {line.strip()}" if line in dropped else line
                 for line in lines]

    found = faults(lines)
    if found:
        for number, fault in found:
            print(f"FAIL  {written} line {number} {fault}")
        print(f"views_sdc: {written} is no plain SDC, {len(found)} faults; {args.out} not written")
        sys.exit(1)

    # The writer's banner gives way to the line that names the mode file
    if lines[:3] == BANNER:
        lines = lines[3:]
    head = f"# crewel_dsr constraints of {args.sdc}, {args.command}"
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join([head] + lines) + "\n")


if __name__ == "__main__":
    main()
