#!/usr/bin/env python3
"""Breaks the growth from the synthesized netlist to the routed one down by the kind of cell added."""

import argparse
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L"}
ENDPOINT = re.compile(r"^(SDF|DFF|ICG|fake)")
ADDED = [
    ("hold", re.compile(r"^hold\d+$")),
    ("setup repair", re.compile(r"^(rebuffer|split|gain|remap)\d+$")),
    ("slew and load repair", re.compile(r"^(load_slew|max_cap|max_length|wire)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload|cfg_clk_delay|sram_clock_buffer_)")),
    ("scan output cells", re.compile(r"^scan_out_cell_\d+$")),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class NetlistError(Exception):
    pass


def read_netlist(path):
    """{instance: (master, {pin: [nets]})} of the top module."""
    with open(path) as handle:
        text = handle.read()
    start = text.find("module bert_rx")
    if start < 0:
        raise NetlistError(f"{path}: no module bert_rx")
    body = text[text.index(");", start) + 2:text.index("endmodule", start)]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("wire", "input", "output", "inout", "assign"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
            value = value.strip()
            nets = [net.strip() for net in value.strip("{}").split(",")] if value.startswith("{") else [value]
            pins[pin] = [net for net in nets if net]
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        raise NetlistError(f"{path}: no instances read")
    return instances


def kind_of(name):
    for kind, pattern in ADDED:
        if pattern.match(name):
            return kind
    return "synthesis"


def endpoint_group(master, pin, name):
    if master.startswith("SDF"):
        if pin == "SI":
            return "shift", "scan data (SI)"
        if pin == "SE":
            return "shift", "scan enable (SE)"
        if name.startswith("g_lane") and ".u_front.capture_data" in name:
            return "func", "lane capture flops"
        return "func", "flop data"
    if master.startswith("ICG"):
        return "shift" if pin == "SE" else "func", f"clock gate {pin}"
    if master.startswith("fake"):
        return "func", "SRAM inputs"
    return "func", "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("synthesized", help="netlist from synthesis")
    parser.add_argument("routed", help="netlist of the routed design")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed design")
    args = parser.parse_args()

    try:
        synthesized = read_netlist(args.synthesized)
        routed = read_netlist(args.routed)
    except (OSError, NetlistError, ValueError) as error:
        sys.exit(f"cell_growth: {error}")

    with open(args.def_path) as handle:
        components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", handle.read(), re.M | re.S)
    if not components:
        sys.exit(f"cell_growth: {args.def_path} has no COMPONENTS section")
    physical = Counter()
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M):
        if name.startswith("PHY_EDGE"):
            physical["end caps"] += 1
        elif PHYSICAL.match(master):
            physical[re.match(r"[A-Z]+", master).group(0)] += 1

    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in routed.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS or (master.startswith("fake") and pin.endswith("_out")):
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))

    def output_net(name):
        pins = routed[name][1]
        return (pins.get("Y") or [None])[0]

    def endpoints(name, depth=0):
        """Register, clock-gate and macro pins that a cell's output reaches through hold buffers and six cells of logic."""
        found = []
        net = output_net(name)
        if net and re.sub(r"\[\d+\]$", "", net) in ports:
            found.append(("port", net))
        for load, pin in loads.get(net, []):
            if ENDPOINT.match(routed[load][0]):
                found.append((load, pin))
            elif kind_of(load) == "hold":
                found += endpoints(load, depth)
            elif depth < 6:
                found += endpoints(load, depth + 1)
        return found

    with open(args.routed) as handle:
        ports = set(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)", handle.read(), re.M))
    kinds = Counter(kind_of(name) for name in routed)
    kept = sum(1 for name in routed if kind_of(name) == "synthesis" and name in synthesized)
    holds = Counter()
    for name in routed:
        if kind_of(name) != "hold":
            continue
        groups = {("func", "output ports") if load == "port" else endpoint_group(routed[load][0], pin, load)
                  for load, pin in endpoints(name)}
        if not groups:
            raise SystemExit(f"cell_growth: hold buffer {name} reaches no endpoint")
        holds[min(groups) if len(groups) == 1 else ("both" if len({mode for mode, _ in groups}) > 1
                                                   else min(groups)[0], "several groups")] += 1

    macros = sum(1 for master, _ in routed.values() if master.startswith("fake"))
    synthesized_cells = len(synthesized) - macros
    print(f"synthesized netlist: {synthesized_cells} standard cells and {macros} macros")
    print(f"routed netlist: {len(routed) - macros} standard cells, of which {kept - macros} kept their synthesized name")
    print(f"  synthesis cells renamed or removed: {synthesized_cells - kept + macros}")
    for kind, _ in ADDED:
        print(f"  {kind}: {kinds[kind]}")
    print(f"  other cells not in the synthesized netlist: {kinds['synthesis'] - kept}")
    print("hold buffers by mode and endpoint group:")
    for (mode, group), count in sorted(holds.items(), key=lambda item: -item[1]):
        print(f"  {mode:6} {group}: {count}")
    ties = sum(1 for master, _ in routed.values() if master.startswith("TIE"))
    print(f"tie cells in the routed netlist: {ties}")
    print(f"physical cells: taps {physical['TAPCELL']}, end caps {physical['end caps']}, fill {physical['FILLER']}, "
          f"decap {physical['DECAP']}")


if __name__ == "__main__":
    main()
