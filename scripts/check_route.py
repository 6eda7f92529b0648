#!/usr/bin/env python3
"""Verdict on the routed layout from the report of flow/report_route.tcl.

Each check has a key, which is also the key under which signoff/pending can
list it as a known miss:

  flow:constraints:unconstrained     endpoints that no constraint times
  flow:constraints:unclocked         register clock pins that no clock reaches
  flow:constraints:input_delay       input ports without an input delay
  flow:constraints:output_delay      output ports without an output delay
  flow:constraints:multiple_clock    register clock pins that several clocks reach
  flow:constraints:generated_clocks  generated clocks cut off from their master
  flow:constraints:loops             combinational loops
  flow:constraints:clock_gating      gates where data meets a clock unchecked
  flow:constraints:unmatched         patterns of the flow's constraints that match
                                     nothing on the final netlist
  flow:placement                     cell placement faults (rows, overlaps, sites)
  flow:macros                        macros unplaced, off the manufacturing grid,
                                     turned, outside the core or overlapping
  flow:supply:pins                   instance supply pins not on VDD or VSS
  flow:supply:VDD, flow:supply:VSS   faults of the supply grid
  flow:unrouted                      nets with pins and no wire
  flow:antenna                       nets that break an antenna rule
  flow:drc                           violations left by the detailed router
  flow:setup:slow, flow:setup:fast   worst setup slack (ns) at each corner
  flow:hold:slow, flow:hold:fast     worst hold slack (ns) at each corner

A count passes at 0 and a slack at 0 or more. A check that the report lacks,
or marks unmeasured, fails even when signoff/pending lists it. The constraint
gaps that the design has on purpose (BY_DESIGN) are named one by one with
their reason and left out of the count; any other name counts.
"""

import argparse
import math
import sys

CORNERS = ("slow", "fast")
SLACK_KEYS = [f"flow:{check}:{corner}" for corner in CORNERS for check in ("setup", "hold")]
COUNT_KEYS = [
    "flow:constraints:unconstrained", "flow:constraints:unclocked",
    "flow:constraints:input_delay", "flow:constraints:output_delay",
    "flow:constraints:multiple_clock", "flow:constraints:generated_clocks",
    "flow:constraints:loops", "flow:constraints:clock_gating",
    "flow:constraints:unmatched", "flow:placement", "flow:macros",
    "flow:supply:pins", "flow:supply:VDD", "flow:supply:VSS",
    "flow:unrouted", "flow:antenna", "flow:drc",
]
KEYS = COUNT_KEYS + SLACK_KEYS


# Constraint gaps on purpose: the name as check_setup prints it, and why
ASYNCHRONOUS = "asynchronous input, bounded by set_max_delay to its synchronizer instead of a port delay"
FORWARDED = "forwarded clock, a generated clock on its port and timed as a clock, not as data"
UNREAD = "byte-address bit that is not decoded (every register is a 32-bit word)"
BY_DESIGN = {
    "flow:constraints:unconstrained": {
        "cfg_araddr[0]": UNREAD, "cfg_araddr[1]": UNREAD,
        "cfg_awaddr[0]": UNREAD, "cfg_awaddr[1]": UNREAD,
        "clk_cfg_out": FORWARDED, "clk_core_out": FORWARDED, "clk_smp_out": FORWARDED,
        "u_clocks.u_sync_rst_core.first_stage$_DFF_PP0_/D": ASYNCHRONOUS,
    },
    "flow:constraints:input_delay": {"rate_sel": ASYNCHRONOUS, "rst_n": ASYNCHRONOUS},
    "flow:constraints:output_delay": {
        "clk_cfg_out": FORWARDED, "clk_core_out": FORWARDED, "clk_smp_out": FORWARDED,
    },
}


def count_unexpected(key, value, detail):
    """The count less the names on purpose, and those names."""
    expected = BY_DESIGN.get(key, {})
    names = detail.split()
    if "and" in names and names[-1] == "more":
        names = names[:names.index("and")]
    known = [name for name in names if name in expected]
    return value - len(known), known


class ReportError(Exception):
    pass


def read_pending(path):
    """Lines 'KEY  REASON'; only this check's keys (flow:...) are read."""
    pending = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.startswith("flow:"):
            continue
        key, separator, reason = line.partition("  ")
        if not separator or not reason.strip():
            raise ReportError(f"{path}:{number}: expected 'KEY  REASON', got '{line}'")
        if key not in KEYS:
            raise ReportError(f"{path}:{number}: {key} is no check of this report")
        pending[key] = reason.strip()
    return pending


def read_report(path):
    """{key: (value, detail)}, with value a number or None where unmeasured."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    items = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, rest = line.partition("  ")
        value, _, detail = rest.partition("  ")
        where = f"{path}:{number}"
        if key not in KEYS:
            raise ReportError(f"{where}: unknown line '{line}'")
        if key in items:
            raise ReportError(f"{where}: {key} appears twice")
        if value == "unmeasured":
            items[key] = (None, detail)
            continue
        try:
            figure = float(value) if key in SLACK_KEYS else int(value)
        except ValueError:
            figure = math.nan
        if math.isnan(figure) or math.isinf(figure):
            raise ReportError(f"{where}: {key} has no figure: '{line}'")
        items[key] = (figure, detail)
    return items


def main():
    parser = argparse.ArgumentParser(description="Judge the checks of the routed layout.")
    parser.add_argument("report", help="6_route_check.rpt from flow/report_route.tcl")
    parser.add_argument("--pending", required=True, help="list of known misses (signoff/pending)")
    args = parser.parse_args()

    try:
        pending = read_pending(args.pending)
        items = read_report(args.report)
    except ReportError as error:
        print(f"FAIL  {error}")
        print("route check FAIL: the report or the list of known misses cannot be read")
        return 1

    passes = listed = unlisted = 0
    for key in KEYS:
        if key not in items:
            print(f"FAIL  {key}  missing from {args.report}")
            unlisted += 1
            continue
        value, detail = items[key]
        if value is None:
            print(f"FAIL  {key}  unmeasured  {detail}")
            unlisted += 1
            continue
        figure = f"{value:.3f}" if key in SLACK_KEYS else str(value)
        line = f"{figure}  {detail}".rstrip()
        if key in BY_DESIGN:
            value, known = count_unexpected(key, value, detail)
            for name in known:
                print(f"note  {key}  {name}: {BY_DESIGN[key][name]}")
        passed = value >= 0 if key in SLACK_KEYS else value == 0
        if passed:
            passes += 1
            note = "  (listed in pending, and can be taken off the list)" if key in pending else ""
            print(f"PASS  {key}  {line}{note}")
        elif key in pending:
            listed += 1
            print(f"FAIL  {key}  {line}  (listed in pending: {pending[key]})")
        else:
            unlisted += 1
            print(f"FAIL  {key}  {line}")

    verdict = "FAIL" if unlisted else "PASS"
    print(f"route check {verdict}: {passes} of {len(KEYS)} checks pass, "
          f"{listed} failing as listed in pending, {unlisted} failing unlisted")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
