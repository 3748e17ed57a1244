#!/usr/bin/env python3
"""Copy a netlist without one output port of its top, for the equivalence job."""

import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()
    name = re.escape(port)
    text, count = re.subn(r"^\s*output\s+(\[[^\]]*\]\s*)?%s\s*;\n" % name, "", text, flags=re.M)
    if count != 1:
        sys.exit("drop_port: %s declared %d times as an output in %s" % (port, count, source))
    text = re.sub(r"^\s*assign\s+%s(\[\d+\])?\s*=.*;\n" % name, "", text, flags=re.M)
    header, rest = text.split(")", 1)
    ports = [word.strip() for word in header.split("(", 1)[1].split(",")]
    if port not in ports:
        sys.exit("drop_port: %s is not in the port list of %s" % (port, source))
    ports.remove(port)
    text = header.split("(", 1)[0] + "(" + ",\n    ".join(ports) + ")" + rest
    # A port buffer may still drive the port's bits; it then drives wires of its own.
    bits = sorted(set(re.findall(r"\b%s\[(\d+)\]" % name, text)), key=int)
    text = re.sub(r"\b%s\[(\d+)\]" % name, r"dropped_%s_\1" % port, text)
    if bits:
        header, rest = text.split(");", 1)
        wires = "".join("\n wire dropped_%s_%s;" % (port, bit) for bit in bits)
        text = header + ");" + wires + rest
    if re.search(r"\b%s\b" % name, text):
        sys.exit("drop_port: %s is still read in %s" % (port, source))
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
