#!/usr/bin/env python3
"""USR parasitics of unrouted nets from their placement estimate"""

import re
import sys

SCALE = {"PS": 1e-12, "NS": 1e-9, "FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    with open(path) as file:
        lines = file.read().split("\n")
    units = {}
    names = {}
    for line in lines:
        if line.startswith("*D_NET "):
            break
        words = line.split()
        if len(words) == 3 and words[0] in ("*C_UNIT", "*R_UNIT") and words[1] == "1":
            if words[2] not in SCALE:
                sys.exit("spef_fill: unknown unit %s in %s" % (words[2], path))
            units[words[0]] = SCALE[words[2]]
        match = re.fullmatch(r"\*(\d+) (\S+)", line)
        if match:
            names[match.group(1)] = match.group(2)
    if len(units) != 2:
        sys.exit("spef_fill: no capacitance or resistance unit in %s" % path)
    return lines, units, names


def plain(name):
    return name.replace("\\", "")


def net_blocks(lines, names):
    blocks = {}
    current = None
    for line in lines:
        if line.startswith("*D_NET "):
            net = line.split()[1]
            if net.startswith("*"):
                if net[1:] not in names:
                    sys.exit("spef_fill: %s is not in the name map" % net)
                net = names[net[1:]]
            current = plain(net)
            blocks[current] = [line]
        elif current is not None:
            blocks[current].append(line)
            if line.startswith("*END"):
                current = None
    return blocks


def scaled(block, cap_scale, res_scale):
    section = None
    out = []
    for line in block:
        words = line.split()
        if line.startswith("*D_NET "):
            words[2] = "%g" % (float(words[2]) * cap_scale)
            line = " ".join(words)
        elif line.startswith("*"):
            section = words[0]
        elif words and section in ("*CAP", "*RES"):
            scale = cap_scale if section == "*CAP" else res_scale
            words[-1] = "%g" % (float(words[-1]) * scale)
            line = " ".join(words)
        out.append(line)
    return out


def main(extracted_path, estimate_path, output_path):
    lines, units, names = read_spef(extracted_path)
    estimate_lines, estimate_units, estimate_names = read_spef(estimate_path)
    routed = net_blocks(lines, names)
    estimated = net_blocks(estimate_lines, estimate_names)
    if not routed or not estimated:
        sys.exit("spef_fill: no nets read from %s or %s" % (extracted_path, estimate_path))

    # Convert the estimate of each net without extracted parasitics to the extracted units
    cap_scale = estimate_units["*C_UNIT"] / units["*C_UNIT"]
    res_scale = estimate_units["*R_UNIT"] / units["*R_UNIT"]
    added = []
    for net, block in estimated.items():
        if net not in routed:
            added.append(scaled(block, cap_scale, res_scale))

    # Write the extracted nets, then the estimated ones
    with open(output_path, "w") as file:
        file.write("\n".join(lines).rstrip("\n") + "\n\n")
        for block in added:
            file.write("\n".join(block) + "\n\n")
    print("spef_fill: %d routed nets from %s, %d unrouted nets from %s" %
          (len(routed), extracted_path, len(added), estimate_path))
    for block in added[:20]:
        print("spef_fill: estimated %s" % block[0].split()[1])


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: spef_fill.py EXTRACTED ESTIMATE OUTPUT")
    main(*sys.argv[1:])
