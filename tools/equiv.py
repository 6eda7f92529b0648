#!/usr/bin/env python3
"""Prove the last layout netlist of crewel_dsr equal to its RTL with eqcheck.

A proof of the whole block from the RTL finds no relation between the
registers within hours, while each unit alone proves in seconds. So the
proof is a chain of jobs, each of which must end with exit status 0:

  unit_<name>  each unit that synthesis built apart, against its own RTL
  top          the top level with the units as boxes, against the RTL top
  hierarchy    the flat synthesized netlist against the one with units
  layout       the layout netlist against the flat synthesized netlist

The top and the layout netlist are compared with scan_out removed (the RTL
ties it low, layout drives it from the chains) and with scan_en held low.
eqcheck refuses paths through a link and inputs in its working folder, so
every job runs in a real folder with its inputs one folder below.
"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

CLOCKS = ["clk_hr", "clk_lr", "clk_scan"]
HELD = {"scan_en": 0}
# Cells with no logic function that layout adds
IGNORED = ["sky130_fd_sc_hd__tapvpwrvgnd_1", "sky130_fd_sc_hd__decap_*", "sky130_fd_sc_hd__fill_*",
           "sky130_fd_sc_hd__diode_2"]
# The reorder buffer's RTL reads past the end of its 5-entry FIFO, which the
# reference leaves as x. From its reset on the two agree; from any power-up
# state they need not, so this unit is proved from the reset.
FROM_RESET = {"dsr_reorder": {"rst_n": 0}}
RESET_CYCLES = 3


def module_text(text, name):
    start = re.search(rf"^\s*module\s+{re.escape(name)}\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"no module {name}")
    end = text.index("endmodule", start.start()) + len("endmodule")
    return text[start.start():end] + "\n"


def module_names(text):
    return re.findall(r"^\s*module\s+(\w+)", text, re.M)


def without_ports(text, top, ports):
    """The netlist with these outputs of the top made inner wires."""
    start = re.search(rf"^\s*module\s+{re.escape(top)}\s*\(", text, re.M).end()
    end = text.index(");", start)
    header = text[start:end]
    for port in ports:
        header = re.sub(rf"\s*\b{port}\b\s*,", "", header)
        header = re.sub(rf",\s*\b{port}\b\s*$", "", header)
    body_end = text.index("endmodule", end)
    body = text[end:body_end]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{port}\s*;", rf"\1wire\2 {port};", body,
                              count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"no output declaration of {port} in the netlist")
    return text[:start] + header + body + text[body_end:]


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def yaml_map(items):
    return "{" + ", ".join(f"{name}: {value}" for name, value in items.items()) + "}"


class Runner:
    def __init__(self, args):
        self.args = args
        self.root = pathlib.Path(args.out).resolve()
        self.libs = [str(pathlib.Path(lib).resolve()) for lib in args.libs]
        self.results = []

    def folder(self, name):
        folder = self.root / name
        if folder.exists():
            shutil.rmtree(folder)
        (folder / "in").mkdir(parents=True)
        return folder

    def reference(self, folder, top, extra):
        command = [self.args.gatesyn, "ref", "--top", top, "-o", str(folder / "in" / "ref.v"),
                   "--findings", str(folder / "in" / "ref.findings"), "-f", self.args.file_list]
        for lib in self.libs:
            command += ["--lib", lib]
        command += extra
        with open(folder / "ref.log", "w") as log:
            if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT) != 0:
                raise SystemExit(f"the reference of {top} failed, see {folder / 'ref.log'}")

    def prove(self, name, folder, top, golden, candidate, clocks, options):
        lines = [
            "input_paths:",
            f"  - {yaml_list(golden)}",
            f"  - {yaml_list(candidate)}",
            f"verilog_design1_top: '{top}'",
            f"verilog_design2_top: '{top}'",
            f"liberty_files: {yaml_list(self.libs)}",
            f"clock: {yaml_list(clocks)}",
            "control_rule: off",
            f"ignored_cells: {yaml_list(IGNORED)}",
            f"budget_wall_s: {self.args.budget}",
            f"threads: {self.args.threads}",
            "report_json: report.json",
            "log_file: eqcheck.log",
        ] + options
        (folder / "job.yaml").write_text("\n".join(lines) + "\n")
        with open(folder / "eqcheck.out", "w") as log:
            status = subprocess.call([self.args.eqcheck, "--config", "job.yaml"], cwd=folder,
                                     stdout=log, stderr=subprocess.STDOUT)
        verdict = "no verdict"
        for line in (folder / "eqcheck.out").read_text().splitlines():
            if "Verdict:" in line:
                verdict = line.split("Verdict:", 1)[1].strip()
        self.results.append((name, status, verdict))
        print(f"{name:<24} exit {status}  {verdict[:100]}", flush=True)

    def run(self):
        hier_text = pathlib.Path(self.args.hierarchy).read_text()
        units = [name for name in module_names(hier_text) if name != self.args.top]
        sources = {}
        for path in pathlib.Path(self.args.file_list).read_text().split():
            for name in module_names(pathlib.Path(path).read_text()):
                sources[name] = pathlib.Path(path).read_text()

        # Units against their RTL
        for unit in units:
            folder = self.folder(f"unit_{unit}")
            parameters = []
            for assignment in self.args.parameter:
                if re.search(rf"parameter\s+\w*\s*{assignment.split('=')[0]}\b", sources.get(unit, "")):
                    parameters += ["-G", assignment]
            self.reference(folder, unit, parameters)
            (folder / "in" / "net.v").write_text(module_text(hier_text, unit))
            header = re.search(r"\(([^;]*)\)\s*;", module_text(hier_text, unit)).group(1)
            clocks = [port.strip() for port in header.split(",") if port.strip().startswith("clk")]
            options = ["golden_x: free", "coarse_cells: true"]
            if unit in FROM_RESET:
                options += ["mode: reset", f"reset: {yaml_map(FROM_RESET[unit])}", f"reset_cycles: {RESET_CYCLES}"]
            else:
                options += ["mode: replace"]
            self.prove(f"unit_{unit}", folder, unit, ["in/ref.v", "in/ref.v.boxes"],
                       ["in/net.v", "in/ref.v.boxes"], clocks, options)

        # Top level with the units as boxes
        folder = self.folder("top")
        boxes = []
        for unit in units:
            boxes += ["--blackbox", unit]
        for port in self.args.remove_port:
            boxes += ["--remove-port", port]
        for assignment in self.args.parameter:
            boxes += ["-G", assignment]
        self.reference(folder, self.args.top, boxes)
        top_text = module_text(hier_text, self.args.top)
        (folder / "in" / "net.v").write_text(without_ports(top_text, self.args.top, self.args.remove_port))
        self.prove("top", folder, self.args.top, ["in/ref.v", "in/ref.v.boxes"],
                   ["in/net.v", "in/ref.v.boxes"], CLOCKS,
                   ["golden_x: free", "coarse_cells: true", "mode: replace", f"constants: {yaml_map(HELD)}"])

        # Flat synthesized netlist against the one with units, register by register
        folder = self.folder("hierarchy")
        shutil.copy(self.args.hierarchy, folder / "in" / "hier.v")
        shutil.copy(self.args.synthesized, folder / "in" / "flat.v")
        self.prove("hierarchy", folder, self.args.top, ["in/hier.v"], ["in/flat.v"], CLOCKS, [])

        # Layout netlist against the synthesized one, register by register
        folder = self.folder("layout")
        flat = pathlib.Path(self.args.synthesized).read_text()
        (folder / "in" / "synth.v").write_text(without_ports(flat, self.args.top, self.args.remove_port))
        layout = pathlib.Path(self.args.netlist).read_text()
        (folder / "in" / "layout.v").write_text(without_ports(layout, self.args.top, self.args.remove_port))
        # The clock tree places copies of the unit clock gates at their register clusters
        self.prove("layout", folder, self.args.top, ["in/synth.v"], ["in/layout.v"], CLOCKS,
                   [f"constants: {yaml_map(HELD)}", "cloned_gates: allow"])

        failed = [name for name, status, _ in self.results if status != 0]
        print(f"{len(self.results) - len(failed)} passed, {len(failed)} failed")
        return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="last netlist of the layout flow")
    parser.add_argument("--synthesized", required=True, help="flat synthesized netlist")
    parser.add_argument("--hierarchy", required=True, help="synthesized netlist with the units")
    parser.add_argument("--file-list", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--budget", type=int, default=600, help="wall-clock budget of each job, s")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--eqcheck", default="eqcheck")
    args = parser.parse_args()
    sys.exit(Runner(args).run())


if __name__ == "__main__":
    main()
