#!/usr/bin/env python3
# ==========================================================================
# reports_spef_defect.py : SPEF with one net cut or detoured
# ==========================================================================

import argparse
import re
import sys


def read_blocks(lines):
    # header and *D_NET blocks
    header = []
    blocks = []
    block = None
    for line in lines:
        if line.startswith("*D_NET"):
            block = [line]
            blocks.append(block)
        elif block is not None:
            block.append(line)
            if line.startswith("*END"):
                block = None
        elif blocks:
            blocks.append([line])
        else:
            header.append(line)
    return header, blocks


def read_names(header):
    # The port section that follows the name map also starts its lines
    # with an index, so only the map itself is read.
    names = {}
    mapping = False
    for line in header:
        if re.match(r"^\*[A-Z_]+", line):
            mapping = line.startswith("*NAME_MAP")
            continue
        match = re.match(r"^(\*\d+)\s+(\S+)", line)
        if mapping and match:
            names[match.group(1)] = match.group(2)
    return names


def connections(block, names, delimiter):
    # (kind, instance, pin, direction) of each pin and port of a net
    found = []
    for line in block:
        fields = line.split()
        if len(fields) < 3 or fields[0] not in ("*I", "*P"):
            continue
        instance, _, pin = fields[1].rpartition(delimiter)
        if fields[0] == "*P":
            instance, pin = "", fields[1]
        found.append((fields[0], names.get(instance, instance), names.get(pin, pin), fields[2]))
    return found


def plain(name):
    return name.replace("\\", "")


def scale_block(block, resistance, capacitance):
    # wire resistance and capacitance of a net, multiplied
    scaled = []
    section = ""
    for line in block:
        fields = line.split()
        if fields and fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = fields[0]
        elif line.startswith("*D_NET"):
            fields[2] = f"{float(fields[2]) * capacitance:.6g}"
            line = " ".join(fields) + "\n"
        elif section in ("*CAP", "*RES") and len(fields) >= 3:
            factor = capacitance if section == "*CAP" else resistance
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
        scaled.append(line)
    return scaled


def main():
    parser = argparse.ArgumentParser(description="Write a SPEF with one net cut or detoured.")
    parser.add_argument("defect", choices=("cut", "detour"))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--resistance", type=float, default=400.0)
    parser.add_argument("--capacitance", type=float, default=10.0)
    parser.add_argument("--load", metavar="INSTANCE:PIN",
                        help="detour the net that drives this pin rather than the first clock leaf")
    options = parser.parse_args()

    with open(options.source) as spef:
        header, blocks = read_blocks(spef)
    names = read_names(header)
    delimiter = ":"
    for line in header:
        if line.startswith("*DELIMITER"):
            delimiter = line.split()[1]

    # The cut takes the first data net with a cell driver and a load, the
    # detour the first clock leaf net with at least two flops on it, or the
    # net that drives the named load.
    if options.load and options.defect != "detour":
        sys.exit("--load names the net of a detour only")
    load = tuple(options.load.rsplit(":", 1)) if options.load else None
    chosen = None
    for index, block in enumerate(blocks):
        if not block[0].startswith("*D_NET"):
            continue
        pins = connections(block, names, delimiter)
        flops = [pin for pin in pins if pin[0] == "*I" and pin[2] == "CLK" and pin[3] == "I"]
        loads = [pin for pin in pins if (pin[0] == "*I" and pin[3] == "I") or (pin[0] == "*P" and pin[3] == "O")]
        drivers = [pin for pin in pins if pin[0] == "*I" and pin[3] == "O"]
        if options.defect == "cut" and drivers and loads and not flops:
            chosen = index
            break
        if options.defect == "detour" and load:
            if any(pin[0] == "*I" and pin[3] == "I" and (plain(pin[1]), pin[2]) == load for pin in pins):
                chosen = index
                break
        elif options.defect == "detour" and len(flops) >= 2:
            chosen = index
            break
    if chosen is None:
        wanted = f" to {options.load}" if load else ""
        sys.exit(f"no net{wanted} in {options.source} suits the {options.defect}")

    block = blocks[chosen]
    net = names.get(block[0].split()[1], block[0].split()[1])
    pins = connections(block, names, delimiter)
    if options.defect == "cut":
        driver = [pin for pin in pins if pin[0] == "*I" and pin[3] == "O"][0]
        blocks[chosen] = []
        print(f"cut net {plain(net)}, driven by {plain(driver[1])}/{driver[2]}")
    else:
        blocks[chosen] = scale_block(block, options.resistance, options.capacitance)
        print(f"detoured net {plain(net)}, resistance x{options.resistance:g}, capacitance x{options.capacitance:g}")
        for pin in pins:
            if pin[2] == "CLK" and pin[3] == "I":
                print(f"detoured sink {plain(pin[1])}/CLK")

    with open(options.target, "w") as spef:
        spef.writelines(header)
        for block in blocks:
            spef.writelines(block)


if __name__ == "__main__":
    main()
