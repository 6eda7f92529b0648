#!/usr/bin/env python3
"""Copies a timing model with one arc 0.1 ns late: the latest clock tree delay of clk_hr on a rise."""

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
pin = re.search(r'\n    pin\("clk_hr"\) \{.*?\n    \}', text, re.S)
if not pin:
    sys.exit(f"views_bad_model: {source} has no pin clk_hr")
arc = re.search(r"timing_type : max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\(\"(-?[\d.]+)", pin[0])
if not arc:
    sys.exit(f"views_bad_model: clk_hr in {source} has no max_clock_tree_path rise")
start = pin.start() + arc.start(1)
late = f"{float(arc[1]) + 0.1:.5f}"
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text[:start] + late + text[start + len(arc[1]):])
print(f"clk_hr max_clock_tree_path rise: {arc[1]} made {late} in {target}")
