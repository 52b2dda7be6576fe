#!/usr/bin/env python3
"""Writes the Verilog top and the top SPEF of a chip that places hand-off
macros side by side.

    flat_top.py TOP OUT.v OUT.spef NETLIST SPEF [NETLIST SPEF ...]

Each NETLIST is a hand-off netlist (for example build/handoff/xpc.v) and SPEF
its parasitics. The netlist's first module is the macro, instantiated in TOP
as u_MACRO, and each of its pins gets a top port of its own, MACRO__PIN, as a
leaf of the chip's clock tree or a neighbour's wire would reach it, so that
no wire joins two macros.

A flat read of a macro's SPEF under its instance (read_spef -path) leaves the
macro's port nets without parasitics, because in the flat netlist each of
them is part of a top net. OUT.spef therefore gives every top net the RC
network of the macro's port net: the macro's port node becomes the top port,
its internal nodes and pins get the instance's path, and its coupling
capacitances are grounded at the net's own node, which is what the timer does
with them by default.

The script stops if a netlist declares no ports, if two netlists hold the
same macro, if a macro lacks a clk or aclk pin, or if a SPEF line of a port
net cannot be read.
"""
import re
import sys

CLOCKS = ("clk", "aclk")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)")


def ports_of(path):
    """The first module's name and its port declarations, in file order."""
    name = None
    ports = []
    with open(path) as file:
        for line in file:
            if name is None:
                match = MODULE.match(line)
                if match:
                    name = match.group(1)
                continue
            if re.match(r"^\s*(wire|assign|endmodule)\b", line) or re.match(r"^\s*[A-Za-z_]\w*\s+\\?\S+\s*\(", line):
                break
            match = DECLARATION.match(line)
            if match:
                direction, width, port = match.groups()
                ports.append((direction, (width or "").strip(), port))
    if name is None:
        sys.exit(f"flat_top: no module in {path}")
    if not ports:
        sys.exit(f"flat_top: {path} declares no ports for {name}")
    return name, ports


def bits_of(ports):
    """Every port bit's name, as the SPEF names it."""
    bits = set()
    for _, width, port in ports:
        match = re.match(r"\[(\d+):(\d+)\]", width)
        if not match:
            bits.add(port)
            continue
        high, low = int(match.group(1)), int(match.group(2))
        for index in range(min(high, low), max(high, low) + 1):
            bits.add(f"{port}[{index}]")
    return bits


def port_nets(path, bits):
    """The header units and the D_NET sections of the port nets of one SPEF."""
    names = {}
    units = {}
    sections = {}
    current = None
    with open(path) as file:
        for line in file:
            if line.startswith("*D_NET "):
                current = [line]
                continue
            if current is not None:
                current.append(line)
                if line.startswith("*END"):
                    # A port net is one whose connections name a port.
                    found = [entry.split()[1] for entry in current if entry.startswith("*P ")]
                    if len(found) > 1:
                        sys.exit(f"flat_top: {path}: net {current[0].split()[1]} joins the ports {found}")
                    if found:
                        port = names.get(found[0], found[0])
                        if port not in bits:
                            sys.exit(f"flat_top: {path}: port {port} is not a pin of the netlist")
                        sections[port] = current
                    current = None
                continue
            match = re.match(r"^\*(\d+) (\S+)$", line.rstrip("\n"))
            if match:
                names[f"*{match.group(1)}"] = match.group(2)
                continue
            match = re.match(r"^\*(DIVIDER|DELIMITER|BUS_DELIMITER|T_UNIT|C_UNIT|R_UNIT) (.+)$", line.rstrip("\n"))
            if match:
                units[match.group(1)] = match.group(2)
    expected = {"DIVIDER": "/", "DELIMITER": ":", "BUS_DELIMITER": "[]", "C_UNIT": "1 PF", "R_UNIT": "1 OHM"}
    for key, value in expected.items():
        if units.get(key) != value:
            sys.exit(f"flat_top: {path} has *{key} {units.get(key)!r}, not {value!r}")
    return names, units, sections


def top_section(top_net, port, instance, names, lines, path):
    """One port net's D_NET, moved to the top net TOP_NET."""
    net_id = lines[0].split()[1]

    def node(token):
        if token == port or names.get(token) == port:
            return top_net
        owner, _, pin = token.partition(":")
        if owner == net_id:
            return f"{top_net}:{pin}"
        if owner.startswith("*") and owner in names and pin:
            return f"{instance}/{names[owner]}:{pin}"
        sys.exit(f"flat_top: {path}: node {token} of port net {port} cannot be named")

    # This net's own nodes: its port, its pins and its internal nodes
    pins = {line.split()[1] for line in lines if line.startswith("*I ")}

    def own(token):
        return token == port or names.get(token) == port or token in pins or token.partition(":")[0] == net_id

    conn, caps, ress = [], {}, []
    part = None
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            part = fields[0]
            continue
        if part == "*CONN" and fields[0] == "*P":
            conn.append(f"*P {top_net} {' '.join(fields[2:])}")
        elif part == "*CONN" and fields[0] == "*I":
            conn.append(f"*I {node(fields[1])} {' '.join(fields[2:])}")
        elif part == "*CAP" and len(fields) in (3, 4):
            # A coupling capacitance is grounded at this net's own node,
            # which a line may name first or second.
            mine = [token for token in fields[1:-1] if own(token)]
            if not mine:
                sys.exit(f"flat_top: {path}: no node of port net {port} in {line.strip()!r}")
            name = node(mine[0])
            caps[name] = caps.get(name, 0.0) + float(fields[-1])
        elif part == "*RES" and len(fields) == 4:
            ress.append((node(fields[1]), node(fields[2]), fields[3]))
        else:
            sys.exit(f"flat_top: {path}: unread line in port net {port}: {line.strip()!r}")
    total = sum(caps.values())
    out = [f"*D_NET {top_net} {total:.6g}", "*CONN", *conn, "*CAP"]
    out += [f"{index} {name} {value:.6g}" for index, (name, value) in enumerate(caps.items(), 1)]
    out.append("*RES")
    out += [f"{index} {a} {b} {r}" for index, (a, b, r) in enumerate(ress, 1)]
    out.append("*END")
    return out


def main():
    if len(sys.argv) < 6 or len(sys.argv) % 2:
        sys.exit(__doc__)
    top, out_v, out_spef = sys.argv[1:4]
    pairs = list(zip(sys.argv[4::2], sys.argv[5::2]))
    macros = [(ports_of(netlist), spef) for netlist, spef in pairs]
    names = [name for (name, _), _ in macros]
    if len(set(names)) != len(names):
        sys.exit(f"flat_top: a macro appears twice among {names}")
    top_ports = []
    instances = []
    spef_lines = []
    annotated = 0
    for (name, ports), spef in macros:
        declared = {port for _, _, port in ports}
        for clock in CLOCKS:
            if clock not in declared:
                sys.exit(f"flat_top: {name} has no {clock} pin")
        connections = []
        for direction, width, port in ports:
            wire = f"{name}__{port}"
            top_ports.append((direction, width, wire))
            connections.append(f".{port}({wire})")
        instances.append(f"  {name} u_{name} (\n    " + ",\n    ".join(connections) + "\n  );")
        bits = bits_of(ports)
        spef_names, units, sections = port_nets(spef, bits)
        for bit in sorted(sections):
            spef_lines += top_section(f"{name}__{bit}", bit, f"u_{name}", spef_names, sections[bit], spef)
        annotated += len(sections)
        print(f"flat_top: {name}: {len(sections)} of {len(bits)} port bits have a port net in {spef}")
        for clock in CLOCKS:
            if clock not in sections:
                sys.exit(f"flat_top: {spef} has no port net {clock}")
    lines = [
        f"// Top {top}: the macros {', '.join(names)} side by side, each pin on a top port of its own.",
        "// Generated by flow/handoff/flat_top.py from the hand-off netlists; do not edit.",
        f"module {top} ({', '.join(port for _, _, port in top_ports)});",
    ]
    lines += [f"  {direction} {width + ' ' if width else ''}{port};" for direction, width, port in top_ports]
    lines += instances
    lines.append("endmodule")
    with open(out_v, "w") as file:
        file.write("\n".join(lines) + "\n")
    header = [
        '*SPEF "ieee 1481-1999"',
        f'*DESIGN "{top}"',
        '*DATE ""',
        '*VENDOR ""',
        '*PROGRAM "flow/handoff/flat_top.py, from the macros\' port nets; do not edit"',
        '*VERSION ""',
        '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
        "*DIVIDER /",
        "*DELIMITER :",
        "*BUS_DELIMITER []",
        f"*T_UNIT {units.get('T_UNIT', '1 NS')}",
        "*C_UNIT 1 PF",
        "*R_UNIT 1 OHM",
        "*L_UNIT 1 HENRY",
        "",
    ]
    with open(out_spef, "w") as file:
        file.write("\n".join(header + spef_lines) + "\n")
    print(f"flat_top: {top} with {len(names)} macros and {len(top_ports)} ports written to {out_v}, "
          f"{annotated} top nets to {out_spef}")


if __name__ == "__main__":
    main()
