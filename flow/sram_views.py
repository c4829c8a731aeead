#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"


def liberty_copy(text):
    # The 0.04 ns pin limit stops repair_design; the SDC's design limit applies instead.
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line)]
    removed = len(lines) - len(kept)
    if removed == 0:
        sys.exit("sram_views: no 0.04 ns max_transition found in the Liberty view")
    return "".join(kept), removed


def lef_copy(text):
    # The kit's LEF has no antenna values, so router repair never sees these gates.
    pattern = re.compile(r"(PIN (\S+)\n(\s*)DIRECTION INPUT ;\n)")
    count = len(pattern.findall(text))
    if count == 0:
        sys.exit("sram_views: no input pins found in the LEF view")
    return pattern.sub(r"\1\3ANTENNAGATEAREA 0.06 ;\n", text), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-root", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = pathlib.Path(args.pdk_root) / "sky130A/libs.ref/sky130_sram_macros"
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    liberty, removed = liberty_copy((kit / f"lib/{MACRO}_TT_1p8V_25C.lib").read_text())
    (out / f"{MACRO}_TT_1p8V_25C.lib").write_text(liberty)
    lef, inputs = lef_copy((kit / f"lef/{MACRO}.lef").read_text())
    (out / f"{MACRO}.lef").write_text(lef)
    print(f"sram_views: {removed} pin slew limits removed, {inputs} input pins given an antenna gate area, in {out}")


if __name__ == "__main__":
    main()
