#!/usr/bin/env python3
# Turn output ports of a flat netlist into inner wires
# Usage: drop_outputs.py NETLIST PORT...

import re
import sys


def main():
    path = sys.argv[1]
    ports = set(sys.argv[2:])
    text = open(path).read()
    header_end = text.index(");") + 2
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header = re.sub(r"([(,]\s*)" + re.escape(port) + r"(\s*[,)])", r"\1\2", header)
        body, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", body)
        if count != 1:
            sys.exit(f"drop_outputs: no output {port} in {path}")
    header = re.sub(r",\s*,", ",", header)
    header = re.sub(r"\(\s*,", "(", header)
    header = re.sub(r",\s*\)", ")", header)
    open(path, "w").write(header + body)
    print(f"drop_outputs: {len(ports)} outputs made inner wires in {path}")


if __name__ == "__main__":
    main()
