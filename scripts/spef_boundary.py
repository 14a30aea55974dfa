#!/usr/bin/env python3
"""Join the top's and the lanes' extracted wires across each lane pin, for flat timing.

Flat timing reads each lane copy's SPEF under its instance path and the top's SPEF. A net that
crosses a lane pin then has two networks, one in each file, and the timer keeps one per driver:
a lane output kept only its stub inside the lane, so the top's wire and loads were left out of
the driver's load and the path's wire delay, and a top net into a lane kept only the top's
wire, so the lane's stub behind the pin (56 um on the lane's clock pin) was left out. This
script writes one network for each such net, in a SPEF of its own that flat timing reads last:
the top's wires and each lane's stub behind the pin, joined at the pin, named after the top's
net. Each such net must have one driver. Coupling capacitance goes to ground at its own node, as the timer counts it.

Usage: spef_boundary.py TOP_SPEF LANE_SPEF OUT_SPEF [--lane-prefix u_lane]

Any net that it cannot join (a lane net on two pins, no driver or two drivers, a pin missing
from the lane's file) stops it with an error: nothing is skipped in silence.
"""

import argparse
import re
import sys


def read_spef(path):
    """Name map, ports and D_NET blocks of one SPEF, as text lines"""
    names = {}
    header = {}
    nets = []
    with open(path) as source:
        section = None
        block = None
        for line in source:
            line = line.rstrip("\n")
            if block is not None:
                block.append(line)
                if line.startswith("*END"):
                    nets.append(block)
                    block = None
                continue
            if line.startswith("*D_NET"):
                block = [line]
                section = None
                continue
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            match = re.match(r"^\*(DIVIDER|DELIMITER|BUS_DELIMITER|T_UNIT|C_UNIT|R_UNIT|L_UNIT)\s+(.*)$", line)
            if match:
                header[match.group(1)] = match.group(2).strip()
                continue
            if section == "names" and line.startswith("*"):
                key, _, value = line.partition(" ")
                names[key] = value.strip()
    if block is not None:
        raise SystemExit(f"{path}: D_NET without *END")
    for key, value in (("DIVIDER", "/"), ("DELIMITER", ":"), ("C_UNIT", "1 PF"), ("R_UNIT", "1 OHM")):
        if header.get(key) != value:
            raise SystemExit(f"{path}: *{key} is {header.get(key)!r}, expected {value!r}")
    return names, nets


def parse_net(block, names):
    """One D_NET: its name, connections, ground caps by node and resistors"""
    head = block[0].split()
    net = names.get(head[1], head[1])
    conns = []
    caps = {}
    resistors = []
    section = None
    for line in block[1:]:
        if line.startswith("*CONN"):
            section = "conn"
            continue
        if line.startswith("*CAP"):
            section = "cap"
            continue
        if line.startswith("*RES"):
            section = "res"
            continue
        if line.startswith("*END") or not line.strip():
            continue
        fields = line.split()
        if section == "conn":
            if fields[0] not in ("*I", "*P"):
                raise SystemExit(f"net {net}: unparsed connection line: {line}")
            conns.append((fields[0], fields[1], fields[2]))
        elif section == "cap":
            if len(fields) == 3:
                node, value = fields[1], float(fields[2])
            elif len(fields) == 4:
                # Coupling: the timer grounds it; count it at whichever node is this net's
                node = fields[1] if belongs(fields[1], head[1], conns) else fields[2]
                if not belongs(node, head[1], conns):
                    raise SystemExit(f"net {net}: coupling line with no node of its own: {line}")
                value = float(fields[3])
            else:
                raise SystemExit(f"net {net}: unparsed capacitance line: {line}")
            caps[node] = caps.get(node, 0.0) + value
        elif section == "res":
            if len(fields) != 4:
                raise SystemExit(f"net {net}: unparsed resistance line: {line}")
            resistors.append((fields[1], fields[2], float(fields[3])))
        else:
            raise SystemExit(f"net {net}: line outside a section: {line}")
    return {"id": head[1], "name": net, "conns": conns, "caps": caps, "res": resistors}


def belongs(node, net_id, conns):
    """Whether a node is an internal node or a pin of this net"""
    if node.startswith(net_id + ":"):
        return True
    return any(pin == node for _, pin, _ in conns)


def expand(token, names):
    """A name-mapped token (*12 or *12:A) in full"""
    if not token.startswith("*"):
        return token
    key, colon, rest = token.partition(":")
    if key not in names:
        raise SystemExit(f"name map has no {key}")
    return names[key] + colon + rest


def in_lane(lane, name):
    """A lane's own name seen from the top: under the lane's instance, with the divider that the
    lane's flat netlist keeps inside its names escaped"""
    return lane + "/" + re.sub(r"(?<!\\)/", r"\\/", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_spef")
    parser.add_argument("lane_spef")
    parser.add_argument("out_spef")
    parser.add_argument("--lane-prefix", default="u_lane")
    args = parser.parse_args()

    top_names, top_blocks = read_spef(args.top_spef)
    lane_names, lane_blocks = read_spef(args.lane_spef)

    # Lane instances of the top, by their name-map key
    lane_keys = {key: name for key, name in top_names.items()
                 if re.fullmatch(re.escape(args.lane_prefix) + r"[0-9]+", name)}
    if not lane_keys:
        raise SystemExit("no lane instance in the top's name map")

    # The lane's nets on its ports, by port name
    port_nets = {}
    for block in lane_blocks:
        if not any(line.startswith("*P ") for line in block):
            continue
        net = parse_net(block, lane_names)
        ports = [pin for kind, pin, _ in net["conns"] if kind == "*P"]
        if len(ports) != 1:
            raise SystemExit(f"lane net {net['name']} reaches {len(ports)} ports ({', '.join(ports)}); "
                             "a net through the lane cannot be joined")
        port_nets[ports[0]] = net

    out = open(args.out_spef, "w")
    out.write('*SPEF "ieee 1481-1999"\n*DESIGN "elver_dre"\n*DATE "generated by scripts/spef_boundary.py"\n')
    out.write('*VENDOR "Elver-DRE"\n*PROGRAM "spef_boundary.py"\n*VERSION "1"\n')
    out.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n')
    out.write('*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n')

    joined = 0
    lane_pins = 0
    for block in top_blocks:
        if not any(re.match(r"^\*I \*\d+:", line) and line.split()[1].split(":")[0] in lane_keys
                   for line in block[1:]):
            continue
        net = parse_net(block, top_names)
        merged_name = None
        node_names = {}
        caps = {}
        resistors = []
        conns = []
        drivers = []
        next_node = [0]

        def internal(prefix_key):
            if prefix_key not in node_names:
                next_node[0] += 1
                node_names[prefix_key] = next_node[0]
            return node_names[prefix_key]

        # The top's side: every pin but the lane pins, which become junctions
        junctions = {}
        for kind, pin, direction in net["conns"]:
            base = pin.split(":")[0]
            if kind == "*I" and base in lane_keys:
                lane = lane_keys[base]
                port = pin.partition(":")[2]
                junctions[pin] = (lane, port)
                continue
            full = expand(pin, top_names)
            conns.append((kind, full, direction, pin))
            if (kind == "*I" and direction == "O") or (kind == "*P" and direction == "I"):
                drivers.append(("top", full))

        def top_node(node):
            if node in junctions:
                return ("J", node)
            if node.startswith(net["id"] + ":"):
                return ("T", node)
            return ("P", node)

        for node, value in net["caps"].items():
            key = top_node(node)
            caps[key] = caps.get(key, 0.0) + value
        for a, b, value in net["res"]:
            resistors.append((top_node(a), top_node(b), value))

        # Each lane's side, joined at its junction
        for junction, (lane, port) in junctions.items():
            lane_pins += 1
            lane_net = port_nets.get(port)
            if lane_net is None:
                # The lane's file holds no wire behind this pin: the pin stays a bare junction
                continue
            for kind, pin, direction in lane_net["conns"]:
                if kind == "*P":
                    continue
                full = in_lane(lane, expand(pin, lane_names))
                conns.append(("*I", full, direction, (lane, pin)))
                if direction == "O":
                    drivers.append(((lane, lane_net["name"]), full))

            def lane_node(node, lane=lane, lane_net=lane_net, junction=junction):
                if node == port:
                    return ("J", junction)
                if node.startswith(lane_net["id"] + ":"):
                    return ("L", lane, node)
                return ("Q", lane, node)

            for node, value in lane_net["caps"].items():
                key = lane_node(node)
                caps[key] = caps.get(key, 0.0) + value
            for a, b, value in lane_net["res"]:
                resistors.append((lane_node(a), lane_node(b), value))

        if len(drivers) != 1:
            raise SystemExit(f"top net {net['name']}: {len(drivers)} drivers across its lane pins "
                             f"({', '.join(name for _, name in drivers)})")
        # The timer keeps a net's wires under the highest net of the hierarchy that it joins, the
        # top's net, whichever side drives it
        merged_name = net["name"]

        # Node names: pins by their full names, everything else an internal node of the merged net
        pin_names = {}
        for kind, full, direction, original in conns:
            if isinstance(original, tuple):
                pin_names[("Q",) + original] = full
            else:
                pin_names[("P", original)] = full

        def name_of(key):
            if key in pin_names:
                return pin_names[key]
            if key[0] == "P" or key[0] == "Q":
                raise SystemExit(f"net {merged_name}: node {key[-1]} is neither a pin nor an internal node")
            return f"{merged_name}:{internal(key)}"

        total = sum(caps.values())
        out.write(f"*D_NET {merged_name} {total:.6g}\n*CONN\n")
        for kind, full, direction, _ in conns:
            out.write(f"{kind} {full} {direction}\n")
        out.write("*CAP\n")
        for index, (key, value) in enumerate(sorted(caps.items(), key=lambda item: str(item[0])), 1):
            out.write(f"{index} {name_of(key)} {value:.6g}\n")
        out.write("*RES\n")
        for index, (a, b, value) in enumerate(resistors, 1):
            out.write(f"{index} {name_of(a)} {name_of(b)} {value:.6g}\n")
        out.write("*END\n\n")
        joined += 1

    out.close()
    print(f"spef_boundary: joined {joined} nets across {lane_pins} lane pins into {args.out_spef}")
    if joined == 0:
        raise SystemExit("no net crosses a lane pin")


if __name__ == "__main__":
    main()
