#!/usr/bin/env python3
# usage: trim_carry.py NETLIST_JSON
# nextpnr puts a feed-out cell behind every carry chain whose last carry output has a net, used or
# not, so the carry outputs that no cell and no port reads are disconnected in the netlist
import json
import sys


def main():
    path = sys.argv[1]
    with open(path) as handle:
        netlist = json.load(handle)
    if not netlist.get("modules"):
        sys.exit("%s has no modules" % path)

    trimmed = 0
    chains = 0
    for module in netlist["modules"].values():
        cells = module.get("cells", {})
        readers = {}
        for name, cell in cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                if directions.get(port) == "output":
                    continue
                for bit in bits:
                    if isinstance(bit, int):
                        readers[bit] = readers.get(bit, 0) + 1
        for port in module.get("ports", {}).values():
            for bit in port.get("bits", []):
                if isinstance(bit, int):
                    readers[bit] = readers.get(bit, 0) + 1

        for name, cell in cells.items():
            if cell.get("type") != "CCU2C":
                continue
            chains += 1
            carry = cell.get("connections", {}).get("COUT")
            if carry is None:
                continue
            if all(isinstance(bit, int) and readers.get(bit, 0) == 0 for bit in carry):
                cell["connections"]["COUT"] = ["x"] * len(carry)
                trimmed += 1

    if chains == 0:
        print("trim_carry: no CCU2C cells in %s" % path)
        return
    with open(path, "w") as handle:
        json.dump(netlist, handle)
    print("trim_carry: %d of %d CCU2C cells had an unread carry output" % (trimmed, chains))


if __name__ == "__main__":
    main()
