#!/usr/bin/env python3
# Cut scan chain fault

import re
import sys


# Cut chain 0 at one register
# The register takes its scan input straight from scan_in[0], so the
# registers ahead of it fall off the chain.
def main():
    if len(sys.argv) != 4:
        sys.exit("usage: break_chain.py NETLIST POSITION OUT")
    source, position, target = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    text = open(source).read()
    cells = re.findall(r"\n\s*(SDFH\S+)\s+(\S+)\s*\((.*?)\);", text, re.S)
    by_input = {}
    for master, name, body in cells:
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        by_input[pins.get("SI")] = (name, pins)

    # Walk chain 0 from its port
    net = "scan_in[0]"
    for step in range(position):
        if net not in by_input:
            sys.exit(f"break_chain: chain 0 ends after {step} registers")
        name, pins = by_input[net]
        net = pins["QN"]
    name, pins = by_input[net]

    # Reconnect its scan input
    pattern = re.compile(r"(\n\s*SDFH\S+\s+" + re.escape(name) + r"\s*\(.*?\.SI\()([^()]*)(\))", re.S)
    broken, count = pattern.subn(lambda match: match.group(1) + "scan_in[0]" + match.group(3), text, count=1)
    if count != 1:
        sys.exit(f"break_chain: cannot rewrite {name}")
    open(target, "w").write(broken)
    print(f"break_chain: {name}, register {position} of chain 0, now shifts from scan_in[0]")


if __name__ == "__main__":
    main()
