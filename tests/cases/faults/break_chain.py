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
    cells = re.findall(r"\n\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.S)
    by_input = {}
    repeaters = {}
    for master, name, body in cells:
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        if master.startswith("SDFH"):
            by_input[pins.get("SI")] = (name, pins)
        elif re.match(r"(BUF|HB|INV)", master) and "A" in pins and "Y" in pins:
            repeaters.setdefault(pins["A"], []).append(pins["Y"])

    # Follow a net through buffers, hold cells and inverters to the next register
    # A routed chain passes port and hold buffers between registers.
    def next_register(net):
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in by_input:
                return by_input[current]
            pending.extend(repeaters.get(current, []))
        return None

    # Walk chain 0 from its port
    net = "scan_in[0]"
    for step in range(position):
        found = next_register(net)
        if found is None:
            sys.exit(f"break_chain: chain 0 ends after {step} registers")
        name, pins = found
        net = pins["QN"]
    found = next_register(net)
    if found is None:
        sys.exit(f"break_chain: chain 0 ends after {position} registers")
    name, pins = found

    # Reconnect its scan input
    pattern = re.compile(r"(\n\s*SDFH\S+\s+" + re.escape(name) + r"\s*\(.*?\.SI\()([^()]*)(\))", re.S)
    broken, count = pattern.subn(lambda match: match.group(1) + "scan_in[0]" + match.group(3), text, count=1)
    if count != 1:
        sys.exit(f"break_chain: cannot rewrite {name}")
    open(target, "w").write(broken)
    print(f"break_chain: {name}, register {position} of chain 0, now shifts from scan_in[0]")


if __name__ == "__main__":
    main()
