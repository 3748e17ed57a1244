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
    if re.search(r"\b%s\b" % name, text):
        sys.exit("drop_port: %s is still read in %s" % (port, source))
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
