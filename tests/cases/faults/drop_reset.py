#!/usr/bin/env python3
# Missing reset fault

import re
import sys


# Make the register behind a port hold its state
# Loading its own output, the register keeps an unknown through reset.
def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_reset.py NETLIST PORT OUT")
    source, port, target = sys.argv[1:]
    text = open(source).read()
    cells = list(re.finditer(r"\n  (\S+) (\S+)\s*\((.*?)\n  \);", text, re.S))
    pins = lambda body: dict(re.findall(r"\.(\w+)\(([^()]*?)\s*\)", body))

    # Find the cell that drives the port
    driver = next((c for c in cells if any(v.strip() == port for k, v in pins(c.group(3)).items() if k in ("Y", "QN", "Q"))), None)
    if driver is None:
        sys.exit(f"drop_reset: no cell drives {port}")
    inputs = [v.strip() for k, v in pins(driver.group(3)).items() if k not in ("Y", "QN", "Q")]

    # Rewire the first register behind it
    for cell in cells:
        connections = pins(cell.group(3))
        if "CLK" in connections and connections.get("QN", "").strip() in inputs + [port]:
            body = cell.group(0)
            broken = re.sub(r"\.D\([^()]*?\)", f".D({connections['QN'].strip()} )", body)
            print(f"drop_reset: {cell.group(2)} ({cell.group(1)}) now loads its own QN {connections['QN'].strip()}")
            open(target, "w").write(text.replace(body, broken))
            return
    sys.exit(f"drop_reset: no register drives {driver.group(2)}")


if __name__ == "__main__":
    main()
