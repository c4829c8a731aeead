#!/usr/bin/env python3
import re
import sys

# Icarus rejects the kit's model, which uses mem in an always block above its declaration.
# The copy moves the declaration up, adds a timescale and turns off the access messages.
source, target, label = sys.argv[1:]
text = open(source).read()
declaration = re.compile(r"^[ \t]*reg \[DATA_WIDTH-1:0\][ \t]+mem \[0:RAM_DEPTH-1\];[ \t]*\n", re.M)
found = declaration.findall(text)
if len(found) != 1:
    sys.exit(f"{label} FAIL: {len(found)} declarations of mem in {source}")
text = declaration.sub("", text)
first_always = text.find("  always @(posedge clk0)")
if first_always < 0:
    sys.exit(f"{label} FAIL: no port 0 always block in {source}")
text = text[:first_always] + found[0] + "\n" + text[first_always:]
text, changed = re.subn(r"parameter VERBOSE = 1\b", "parameter VERBOSE = 0", text)
if changed != 1:
    sys.exit(f"{label} FAIL: no VERBOSE parameter in {source}")
open(target, "w").write("`timescale 1ns / 1ps\n" + text)
