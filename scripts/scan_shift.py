#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

PROJECT_ROOT = Path(__file__).resolve().parent.parent
BENCH_TEMPLATE = PROJECT_ROOT / "tests" / "scan" / "scan_shift_tb.sv"
BENCH_TOP = "scan_shift_tb"
BENCH_CHAINS = 16
CHAIN_PORTS = ("scan_in", "scan_out")

# Bits compared after the chain has filled, beyond the longest chain
COMPARED_BITS = 96


class CheckError(Exception):
    pass


def read_liberty_cells(path):
    """Pin directions and output functions of every cell, from the cell's own pin groups."""
    cells = {}
    stack = []
    cell = None
    pin = None
    group_pattern = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    attribute_pattern = re.compile(r'^\s*(direction|function)\s*:\s*"?([^";]*)"?\s*;')
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read the cell library {path}: {error}")
    with handle:
        for line in handle:
            group = group_pattern.match(line)
            if group:
                kind, name = group.groups()
                name = name.strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"inputs": set(), "outputs": {}}
                    cells[name] = cell
                elif kind == "pin" and stack[:-1] == ["library", "cell"]:
                    pin = name
                line = line[group.end():]
            attribute = attribute_pattern.match(line)
            if attribute and pin is not None and stack[-1:] == ["pin"] and len(stack) == 3:
                key, value = attribute.groups()
                if key == "direction" and value == "input":
                    cell["inputs"].add(pin)
                elif key == "direction" and value == "output":
                    cell["outputs"].setdefault(pin, None)
                elif key == "function":
                    cell["outputs"][pin] = value.replace(" ", "")
            closes = line.count("}") - line.count("{")
            for _ in range(max(closes, 0)):
                if stack:
                    kind = stack.pop()
                    if kind == "pin":
                        pin = None
    if not cells:
        raise CheckError(f"no cells found in {path}")
    return cells


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return text.replace(" ", "")


def read_netlist(path):
    """Ports and instances of a flat gate-level netlist."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read the netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;#]", text)
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules; a flat netlist with one is expected")
    body = text[text.index("module"):]
    end = body.rfind("endmodule")
    if end < 0:
        raise CheckError(f"{path} has no endmodule")
    body = body[:end]

    ports = {}
    instances = []
    assigns = []
    declaration = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
    instance = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    statements = body.split(";")[1:]
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        match = declaration.match(statement)
        if match:
            kind, _, msb, lsb, names = match.groups()
            if kind == "wire":
                continue
            for name in names.split(","):
                name = net_name(name)
                if msb is None:
                    ports[name] = (kind, [name])
                else:
                    step = -1 if int(msb) >= int(lsb) else 1
                    bits = [f"{name}[{i}]" for i in range(int(msb), int(lsb) + step, step)]
                    ports[name] = (kind, bits)
            continue
        if statement.startswith("assign"):
            left, _, right = statement[len("assign"):].partition("=")
            assigns.append((net_name(left), net_name(right)))
            continue
        match = instance.match(statement)
        if not match:
            raise CheckError(f"unparsed statement in {path}: {statement[:120]}")
        cell, name, pins = match.groups()
        connections = {pin: net_name(net) for pin, net in connection.findall(pins + " ")}
        instances.append((cell, net_name(name), connections))
    return ports, instances, assigns


def buffer_polarity(cell):
    """0 for a buffer, 1 for an inverter, None for any other cell."""
    if cell is None or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return None
    (source,) = cell["inputs"]
    (function,) = cell["outputs"].values()
    if function in (source, f"({source})"):
        return 0
    if function in (f"!{source}", f"(!{source})"):
        return 1
    return None


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def is_scan_cell(cell):
    return cell is not None and {"SCD", "SCE"} <= cell["inputs"]


def trace_chains(ports, instances, assigns, cells):
    loads = {}
    for index, (cell_name, _, connections) in enumerate(instances):
        cell = cells.get(cell_name)
        if cell is None:
            continue
        for pin, net in connections.items():
            if pin in cell["inputs"]:
                loads.setdefault(net, []).append((index, pin))
    for left, right in assigns:
        loads.setdefault(right, []).append((None, left))

    if CHAIN_PORTS[0] not in ports or CHAIN_PORTS[1] not in ports:
        raise CheckError("the netlist has no scan_in or scan_out port")
    output_ports = set(ports[CHAIN_PORTS[1]][1])

    def next_stops(start_nets):
        """Scan inputs and output ports reached through buffers and inverters."""
        stops = []
        pending = list(start_nets)
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in output_ports:
                stops.append(("port", net, parity))
            for index, pin in loads.get(net, []):
                if index is None:
                    pending.append((pin, parity))
                    continue
                cell_name, _, connections = instances[index]
                cell = cells[cell_name]
                if is_scan_cell(cell) and pin == "SCD":
                    stops.append(("flop", index, parity))
                    continue
                polarity = buffer_polarity(cell)
                if polarity is not None:
                    (output,) = cell["outputs"]
                    if output in connections:
                        pending.append((connections[output], parity ^ polarity))
        return stops

    scan_cells = [i for i, (cell, _, _) in enumerate(instances) if is_scan_cell(cells.get(cell))]
    inputs = ports[CHAIN_PORTS[0]][1]

    chains = []
    on_chain = set()
    for start in sorted(inputs, key=bit_index):
        length = 0
        parity = 0
        nets = [(start, 0)]
        problem = None
        end = None
        while True:
            stops = next_stops(nets)
            if len(stops) != 1:
                found = ", ".join(instances[item][1] if kind == "flop" else item for kind, item, _ in stops)
                where = instances[flop][1] if length else start
                problem = f"after {where}: {len(stops)} scan inputs or ports reached ({found or 'none'})"
                break
            kind, item, parity = stops[0]
            if kind == "port":
                end = item
                break
            if item in on_chain:
                problem = f"{instances[item][1]} is reached twice"
                break
            on_chain.add(item)
            flop = item
            length += 1
            cell_name, _, connections = instances[item]
            nets = []
            for output, function in cells[cell_name]["outputs"].items():
                if output in connections:
                    inverted = function is not None and function.startswith("IQ_N")
                    nets.append((connections[output], parity ^ int(inverted)))
        chains.append({"input": start, "output": end, "length": length, "inverted": parity,
                       "problem": problem})
    outside = [instances[i][1] for i in scan_cells if i not in on_chain]
    return chains, outside


def write_quiet_sram_models(instances, sram_models, work):
    """Run-time copies of the kit's SRAM models with their read and write messages off."""
    copies = []
    names = sorted({cell for cell, _, _ in instances if cell.startswith("sky130_sram_")})
    for name in names:
        source = Path(sram_models) / f"{name}.v"
        try:
            text = source.read_text()
        except OSError as error:
            raise CheckError(f"cannot read the SRAM model {source}: {error}")
        quiet, count = re.subn(r"parameter\s+VERBOSE\s*=\s*1", "parameter VERBOSE = 0", text)
        if count != 1:
            raise CheckError(f"{source}: no VERBOSE parameter to turn off")
        copy = work / f"{name}.v"
        copy.write_text(quiet)
        copies.append(copy)
    return copies


def run_simulation(netlist, instances, chains, args, work):
    cycles = max(chain["length"] for chain in chains if chain["problem"] is None) + COMPARED_BITS
    settings = work / "scan_shift_settings.sv"
    settings.write_text("package scan_shift_settings;\n"
                        f"  localparam int SHIFT_CYCLES = {cycles};\n"
                        "endpackage\n")
    models = Path(args.cell_models)
    for required in ("primitives.v", "sky130_fd_sc_hd.v"):
        if not (models / required).is_file():
            raise CheckError(f"no cell model {models / required}")
    files = work / "scan_shift.f"
    lines = ["+define+FUNCTIONAL",
             # Flops and latches switch one unit after their clock, so the zero-delay clock
             # tree cannot race the data of the next flop on the chain.
             "+define+UNIT_DELAY=#1",
             str(models / "primitives.v"),
             str(models / "sky130_fd_sc_hd.v")]
    lines += [str(copy) for copy in write_quiet_sram_models(instances, args.sram_models, work)]
    lines += [str(Path(netlist).resolve()), str(settings), str(BENCH_TEMPLATE)]
    files.write_text("\n".join(lines) + "\n")

    command = [part.format(files=files, top=BENCH_TOP) for part in shlex.split(args.simulator)]
    log_path = work / "scan_shift.log"
    print("simulating:", " ".join(command))
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, cwd=PROJECT_ROOT)
    except FileNotFoundError as error:
        raise CheckError(f"the simulator did not start: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {args.timeout} s (log {log_path})")
    if result.returncode != 0:
        tail = log_path.read_text().splitlines()[-15:]
        raise CheckError(f"the simulation exited with {result.returncode} (log {log_path}):\n  "
                         + "\n  ".join(tail))
    return log_path, cycles


def read_shift_log(log_path, cycles, width):
    shifted = {}
    done = False
    line_pattern = re.compile(rf"^SHIFT (\d+) ([01xzXZ]{{{width}}}) ([01xzXZ]{{{width}}})$")
    for line in log_path.read_text().splitlines():
        line = line.strip()
        if line.startswith("SHIFT DONE"):
            done = True
        elif line.startswith("SHIFT"):
            match = line_pattern.match(line)
            if not match:
                raise CheckError(f"unparsed line in {log_path}: {line}")
            cycle, inputs, outputs = match.groups()
            shifted[int(cycle)] = (inputs[::-1].lower(), outputs[::-1].lower())
    if not done:
        raise CheckError(f"{log_path} has no SHIFT DONE line: the testbench did not finish")
    missing = [cycle for cycle in range(cycles) if cycle not in shifted]
    if missing:
        raise CheckError(f"{log_path} lacks {len(missing)} shift cycles, from {missing[0]}")
    return shifted


def returned_after(inputs, outputs, delay, inverted):
    for cycle in range(delay, len(outputs)):
        expected = inputs[cycle - delay]
        if expected not in "01" or outputs[cycle] != str(int(expected) ^ inverted):
            return False
    return True


def check_chains(chains, shifted, cycles):
    results = []
    for chain_index, chain in enumerate(chains):
        if chain["problem"] is not None:
            results.append(None)
            continue
        inputs = "".join(shifted[cycle][0][chain_index] for cycle in range(cycles))
        outputs = "".join(shifted[cycle][1][chain_index] for cycle in range(cycles))
        length = chain["length"]
        passed = returned_after(inputs, outputs, length, chain["inverted"])
        measured = length if passed else None
        if not passed:
            for delay in range(cycles - COMPARED_BITS // 2):
                if returned_after(inputs, outputs, delay, chain["inverted"]):
                    measured = delay
                    break
        results.append((passed, measured))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched flat netlist")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty, for pin directions")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell Verilog models")
    parser.add_argument("--sram-models", required=True, help="folder of the kit's SRAM Verilog models")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files} for the file list and {top} for the testbench")
    parser.add_argument("--chains", type=int, default=16, help="expected number of chains")
    parser.add_argument("--work", default="build/checks/scan", help="folder for the testbench and log")
    parser.add_argument("--timeout", type=int, default=1800, help="simulation time limit in seconds")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        cells = read_liberty_cells(args.liberty)
        ports, instances, assigns = read_netlist(args.netlist)
        chains, outside = trace_chains(ports, instances, assigns, cells)
    except CheckError as error:
        print(f"FAIL  scan shift: {error}")
        return 1

    print(f"netlist {args.netlist}: {len(instances)} instances, {len(chains)} scan inputs")
    if len(chains) != args.chains:
        failures.append(f"{len(chains)} chains, {args.chains} expected")
    if outside:
        failures.append(f"{len(outside)} scan flops on no chain (first {outside[0]})")
    for chain in chains:
        expected_end = chain["input"].replace(CHAIN_PORTS[0], CHAIN_PORTS[1])
        if chain["problem"] is None and chain["output"] != expected_end:
            chain["problem"] = f"ends at {chain['output']}, not {expected_end}"
        if chain["problem"] is None and chain["length"] == 0:
            chain["problem"] = "holds no flop"

    traced = [chain for chain in chains if chain["problem"] is None]
    results = {}
    if len(chains) != BENCH_CHAINS:
        failures.append(f"not simulated, because the testbench drives {BENCH_CHAINS} chains")
    elif traced:
        try:
            log_path, cycles = run_simulation(args.netlist, instances, chains, args, work)
            shifted = read_shift_log(log_path, cycles, BENCH_CHAINS)
            results = dict(enumerate(check_chains(chains, shifted, cycles)))
        except CheckError as error:
            failures.append(str(error))

    print(f"{'chain':<12} {'ends at':<14} {'flops':>6} {'inverted':>8} {'returned after':>15}  result")
    for index, chain in enumerate(chains):
        if chain["problem"] is not None:
            verdict = f"FAIL  {chain['problem']}"
            returned = "-"
        elif results.get(index) is not None:
            passed, measured = results[index]
            returned = "never" if measured is None else str(measured)
            verdict = "PASS" if passed else "FAIL  pattern not returned after the chain's length"
            if not passed:
                failures.append(f"{chain['input']} did not return the pattern")
        else:
            returned = "-"
            verdict = "FAIL  not simulated"
        print(f"{chain['input']:<12} {chain['output'] or '-':<14} {chain['length']:>6} "
              f"{'yes' if chain['inverted'] else 'no':>8} {returned:>15}  {verdict}")
        if chain["problem"] is not None:
            failures.append(f"{chain['input']}: {chain['problem']}")

    lengths = [chain["length"] for chain in traced]
    if lengths:
        print(f"{sum(lengths)} flops on {len(traced)} chains of {min(lengths)} to {max(lengths)}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print("scan shift:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
