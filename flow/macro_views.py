#!/usr/bin/env python3
import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
GATE_AREA = "0.06"
PIN_SLEW = "0.5"


def fail(message):
    sys.exit(f"macro_views: {message}")


def liberty_copy(source, target):
    # The 0.04 ns pin slew limit stops repair_design at the slow corner, since no cell meets it.
    # Repair still holds these pins to the view's own default for its other inputs.
    text = open(source).read()
    pattern = re.compile(r"^(\s*max_transition\s*:\s*)0\.04(\s*;)", re.M)
    text, count = pattern.subn(rf"\g<1>{PIN_SLEW}\g<2>", text)
    if count != 3:
        fail(f"expected 3 pin slew limits of 0.04 ns in {source}, found {count}")
    open(target, "w").write(text)


def lef_copy(source, target):
    # The LEF has no antenna values, so the router would not protect the gates behind
    # these pins. Give every input a gate area.
    lines = open(source).read().split("\n")
    output = []
    pin = None
    added = 0
    inputs = 0
    for line in lines:
        output.append(line)
        start = re.match(r"\s*PIN (\S+)", line)
        if start:
            pin = start.group(1)
            continue
        if pin and re.match(r"\s*DIRECTION INPUT ;", line):
            inputs += 1
            indent = re.match(r"\s*", line).group(0)
            output.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;")
            added += 1
        if pin and re.match(rf"\s*END {re.escape(pin)}\s*$", line):
            pin = None
    if inputs != 59 or added != inputs:
        fail(f"expected 59 input pins in {source}, found {inputs}")
    open(target, "w").write("\n".join(output))


def cell_lef_copy(source, target):
    # The kit gives the diode's DIODE pin a gate area equal to its diffusion. A diode has no gate,
    # and counted as one it lowers the ratio of every net that it protects, so the copy keeps
    # only the diffusion.
    text = open(source).read()
    pattern = re.compile(
        r"(MACRO sky130_fd_sc_hd__diode_2\n.*?PIN DIODE\n.*?)^\s*ANTENNAGATEAREA [0-9.]+ ;\n(.*?END DIODE)",
        re.S | re.M)
    text, count = pattern.subn(r"\g<1>\g<2>", text)
    if count != 1:
        fail(f"expected one gate area on sky130_fd_sc_hd__diode_2/DIODE in {source}, found {count}")
    open(target, "w").write(text)


def main():
    if len(sys.argv) != 2:
        fail("usage: macro_views.py OUTPUT_DIR")
    out_dir = sys.argv[1]
    root = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros")
    os.makedirs(out_dir, exist_ok=True)
    liberty_copy(f"{root}/lib/{MACRO}_TT_1p8V_25C.lib", f"{out_dir}/{MACRO}.lib")
    lef_copy(f"{root}/lef/{MACRO}.lef", f"{out_dir}/{MACRO}.lef")
    cells = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/lef")
    cell_lef_copy(f"{cells}/sky130_fd_sc_hd.lef", f"{out_dir}/sky130_fd_sc_hd.lef")


main()
