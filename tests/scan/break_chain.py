#!/usr/bin/env python3
"""Copy a stitched netlist with one scan chain broken, for the shift test's bad inputs.

  break_chain.py NETLIST OUT swap CHAIN CHAIN   the middle flops of two chains trade SI nets
  break_chain.py NETLIST OUT cut CHAIN          the middle flop of a chain loses its SI net

Chains are traced in the netlist from scan_in through SI and QN, across buffers.
Only chains whose flops are in the netlist's first module can be broken.
"""
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$",
                      re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^(){},\s]+)\s*\)")


def read_instances(text):
    module_end = text.index("endmodule")
    instances = []
    for match in INSTANCE.finditer(text, 0, module_end):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = dict(PIN.findall(body))
        instances.append({"cell": cell, "name": name, "pins": pins, "span": match.span()})
    return instances


def trace(instances, chain):
    """Flops of one chain in shift order."""
    loads = {}
    for instance in instances:
        for pin, net in instance["pins"].items():
            loads.setdefault(net, []).append((instance, pin))

    flops = []
    net = f"scan_in[{chain}]"
    seen = set()
    while True:
        # breadth first through buffers until an SI pin is found
        frontier = [net]
        following = None
        while frontier and following is None:
            next_frontier = []
            for current in frontier:
                for instance, pin in loads.get(current, []):
                    if instance["cell"].startswith("SDFH") and pin == "SI":
                        following = instance
                        break
                    if instance["cell"].startswith("BUF") and pin == "A":
                        next_frontier.append(instance["pins"].get("Y"))
                if following is not None:
                    break
            frontier = [item for item in next_frontier if item]
        if following is None or id(following) in seen:
            return flops
        seen.add(id(following))
        flops.append(following)
        net = following["pins"]["QN"]


def replace_si(text, instance, net):
    start, end = instance["span"]
    body = text[start:end]
    if net.startswith("\\"):
        net += " "
    new_body, count = re.subn(r"\.SI\(\s*(\\\S+\s|[^()]*?)\s*\)", f".SI({net})", body)
    if count != 1:
        sys.exit(f"could not edit SI of {instance['name']}")
    return text[:start] + new_body + text[end:]


def main():
    if len(sys.argv) < 5 or sys.argv[3] not in ("swap", "cut"):
        sys.exit(__doc__)
    netlist, out, mode = sys.argv[1:4]
    chains = [int(item) for item in sys.argv[4:]]
    if len(chains) != (2 if mode == "swap" else 1):
        sys.exit(__doc__)

    with open(netlist) as handle:
        text = handle.read()
    instances = read_instances(text)

    middles = []
    for chain in chains:
        flops = trace(instances, chain)
        if len(flops) < 3:
            sys.exit(f"chain {chain}: only {len(flops)} flops traced")
        middle = flops[len(flops) // 2]
        print(f"chain {chain}: {len(flops)} flops traced, breaking at flop {len(flops) // 2} "
              f"({middle['name']})")
        middles.append(middle)

    # edits from the end of the file backwards, so that earlier spans stay valid
    if mode == "swap":
        first, second = middles
        edits = [(first, second["pins"]["SI"]), (second, first["pins"]["SI"])]
    else:
        edits = [(middles[0], "")]
    for instance, net in sorted(edits, key=lambda edit: -edit[0]["span"][0]):
        text = replace_si(text, instance, net)

    with open(out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
