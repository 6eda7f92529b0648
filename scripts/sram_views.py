#!/usr/bin/env python3
"""Write the run-time copies of the SRAM views that synthesis and layout read."""

import argparse
import pathlib
import re
import sys

# Gate area given to every signal input of the macro LEF. The kit's LEF has no
# antenna data, so without it the router sees no risk on nets into the macros.
ANTENNA_GATE_AREA = 0.06


def lef_with_antenna(text):
    pin = re.compile(r"(   PIN (\S+)\n      DIRECTION INPUT ;\n)")
    return pin.sub(lambda m: m.group(1) + f"      ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;\n", text)


def liberty_without_slew_limit(text):
    # The 0.04 ns limit on address and mask pins is below what any driver of the
    # kit reaches, so timing repair would never converge. The SDC sets the limit.
    return re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)


def write_if_changed(path, text):
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="sky130_sram_macros folder of the PDK")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("macros", nargs="+")
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for macro in args.macros:
        lef = (kit / "lef" / f"{macro}.lef").read_text()
        patched = lef_with_antenna(lef)
        if patched.count("ANTENNAGATEAREA") == 0:
            sys.exit(f"{macro}: no input pin found in the LEF")
        write_if_changed(out / f"{macro}.lef", patched)

        lib_path = kit / "lib" / f"{macro}_TT_1p8V_25C.lib"
        write_if_changed(out / lib_path.name, liberty_without_slew_limit(lib_path.read_text()))


if __name__ == "__main__":
    main()
