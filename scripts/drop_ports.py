#!/usr/bin/env python3
"""Copy of a flat Verilog netlist in which the named output ports become plain wires."""
import re
import sys

names = sys.argv[1].split(",")
text = open(sys.argv[2]).read()
for name in names:
    word = re.escape(name)
    header = re.search(r"module\s+\w+\s*\(([^;]*?)\);", text)
    ports = re.sub(r"\s*\b%s\b\s*,?" % word, " ", header.group(1)).strip().rstrip(",")
    text = text[:header.start(1)] + ports + text[header.end(1):]
    output = re.compile(r"^\s*output\s+(?:\[[^\]]*\]\s*)?%s\s*;\n" % word, re.M)
    if re.search(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?%s\s*;" % word, text, re.M):
        text = output.sub("", text, count=1)
    else:
        text = output.sub(lambda m: m.group(0).replace("output", "wire", 1), text, count=1)
sys.stdout.write(text)
