#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SAME_HEADER = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")


class Net:
    def __init__(self, lines):
        self.lines = lines
        self.key = lines[0].split()[1]
        self.conn = []
        for line in lines[1:]:
            fields = line.split()
            if fields[:1] in (["*CAP"], ["*RES"], ["*END"]):
                break
            if fields[:1] in (["*P"], ["*I"]):
                self.conn.append(fields)
            elif fields not in ([], ["*CONN"]):
                raise ValueError(f"net {self.key}: unread line '{line}'")

    # Only the nets that are joined are read in full, to keep memory down.
    def parse(self):
        self.caps = []
        self.resistors = []
        section = None
        for line in self.lines[1:]:
            fields = line.split()
            if fields[:1] in (["*CONN"], ["*CAP"], ["*RES"]):
                section = fields[0]
            elif fields[:1] == ["*END"]:
                break
            elif not fields or section == "*CONN":
                continue
            elif section == "*CAP" and len(fields) in (3, 4):
                self.caps.append(fields)
            elif section == "*RES" and len(fields) == 4:
                self.resistors.append(fields)
            else:
                raise ValueError(f"net {self.key}: unread line '{line}'")
        return self

    def ports(self):
        return [fields[1] for fields in self.conn if fields[0] == "*P"]

    def capacitance(self):
        return sum(float(fields[-1]) for fields in self.caps)


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.preamble = []
        self.names = {}
        self.nets = []
        with open(path) as handle:
            lines = handle.read().split("\n")
        index = 0
        section = "header"
        while index < len(lines) and not lines[index].startswith("*D_NET"):
            line = lines[index]
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*") and not re.match(r"\*\d", line) and section != "header":
                section = "other"
            if section == "header":
                self.header.append(line)
            else:
                self.preamble.append(line)
                match = re.match(r"^(\*\d+)\s+(\S+)$", line)
                if section == "names" and match:
                    self.names[match.group(1)] = match.group(2)
            index += 1
        block = []
        for line in lines[index:]:
            if line.startswith("*D_NET"):
                block = [line]
            elif block:
                block.append(line)
                if line.startswith("*END"):
                    self.nets.append(Net(block))
                    block = []
            elif line.strip():
                raise ValueError(f"{path}: unread line outside a net '{line}'")
        if block:
            raise ValueError(f"{path}: net {block[0]} has no *END")

    def field(self, keyword):
        for line in self.header:
            if line.split(None, 1)[:1] == [keyword]:
                return line.split(None, 1)[1].strip()
        return None

    # A token is a name-map index, a pin (instance:pin) or a node (net:index).
    def name(self, token):
        if ":" in token:
            head, tail = token.rsplit(":", 1)
            return self.names.get(head, head) + ":" + tail
        return self.names.get(token, token)


def escape_divider(name):
    # The partition's netlist is flat, so a divider inside one of its names is part of the name.
    return re.sub(r"(?<!\\)/", r"\\/", name)


def write_spef(path, header, preamble, nets):
    with open(path, "w") as handle:
        handle.write("\n".join(header + preamble) + "\n")
        for lines in nets:
            handle.write("\n".join(lines) + "\n\n")


class Joiner:
    def __init__(self, top, part):
        self.top = top
        self.part = part
        self.node_count = 0

    def own_node(self, fields, key, own):
        for node in fields[1:-1]:
            if node in own or node.startswith(key + ":"):
                return node
        raise ValueError(f"capacitor {' '.join(fields)} has no node on net {key}")

    def join(self, net, crossings, port_nets):
        top_name = self.top.name(net.key)
        junctions = {}
        ids = [int(node.rsplit(":", 1)[1]) for fields in net.caps + net.resistors
               for node in fields[1:-1] if node.startswith(net.key + ":")]
        self.node_count = max(ids, default=0)
        for instance, port, token in crossings:
            junctions[token] = self.new_node(top_name)

        def top_node(token):
            if token in junctions:
                return junctions[token]
            if token.startswith(net.key + ":"):
                return top_name + ":" + token.rsplit(":", 1)[1]
            return self.top.name(token)

        # TOP PART
        conn = [" ".join([fields[0], self.top.name(fields[1])] + fields[2:])
                for fields in net.conn if fields[1] not in junctions]
        own = {fields[1] for fields in net.conn}
        caps = [(top_node(self.own_node(fields, net.key, own)), fields[-1]) for fields in net.caps]
        resistors = [(top_node(fields[1]), top_node(fields[2]), fields[3]) for fields in net.resistors]

        # PARTITION PARTS
        # Coupling capacitors are grounded at the net's own node, as read_spef does by default.
        for instance, port, token in crossings:
            part = port_nets[port]
            renamed = {port: junctions[token]}

            def part_node(node):
                if node not in renamed:
                    if node.startswith(part.key + ":"):
                        renamed[node] = self.new_node(top_name)
                    else:
                        renamed[node] = f"{instance}/{escape_divider(self.part.name(node))}"
                return renamed[node]

            conn += [" ".join([fields[0], part_node(fields[1])] + fields[2:])
                     for fields in part.conn if fields[0] == "*I"]
            own = {fields[1] for fields in part.conn}
            caps += [(part_node(self.own_node(fields, part.key, own)), fields[-1]) for fields in part.caps]
            resistors += [(part_node(fields[1]), part_node(fields[2]), fields[3]) for fields in part.resistors]

        total = sum(float(value) for node, value in caps)
        lines = [f"*D_NET {top_name} {total:.6g}", "*CONN"] + conn + ["*CAP"]
        lines += [f"{index} {node} {value}" for index, (node, value) in enumerate(caps, 1)]
        lines += ["*RES"] + [f"{index} {a} {b} {value}" for index, (a, b, value) in enumerate(resistors, 1)]
        return lines + ["*END"], total

    def new_node(self, name):
        self.node_count += 1
        return f"{name}:{self.node_count}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_spef")
    parser.add_argument("part_spef")
    parser.add_argument("out_dir")
    args = parser.parse_args()
    out = Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)

    top = Spef(args.top_spef)
    part = Spef(args.part_spef)
    for keyword in SAME_HEADER:
        if top.field(keyword) != part.field(keyword):
            sys.exit(f"error: {keyword} is '{top.field(keyword)}' at the top and '{part.field(keyword)}' in the partition")
    design = (part.field("*DESIGN") or "").strip('"')

    # PARTITION PORT NETS
    port_nets = {}
    for net in part.nets:
        ports = net.ports()
        if len(ports) > 1:
            sys.exit(f"error: partition net {part.name(net.key)} reaches {len(ports)} ports, which can't be joined")
        if ports:
            port_nets[ports[0]] = net.parse()

    # CROSSING NETS
    instances = sorted({top.name(fields[1].rsplit(":", 1)[0]) for net in top.nets for fields in net.conn
                        if fields[0] == "*I" and fields[-2:] == ["*D", design]})
    if not instances:
        sys.exit(f"error: no instance of {design} in {args.top_spef}")
    joiner = Joiner(top, part)
    joined = []
    kept = []
    table = []
    used = {instance: set() for instance in instances}
    for net in top.nets:
        crossings = []
        for fields in net.conn:
            if fields[0] == "*I" and fields[-2:] == ["*D", design]:
                head, port = fields[1].rsplit(":", 1)
                crossings.append((top.name(head), port, fields[1]))
        if not crossings:
            kept.append(net.lines)
            continue
        missing = [f"{instance}/{port}" for instance, port, token in crossings if port not in port_nets]
        if missing:
            sys.exit(f"error: no partition net for {', '.join(missing)}")
        lines, total = joiner.join(net.parse(), crossings, port_nets)
        joined.append(lines)
        for instance, port, token in crossings:
            used[instance].add(port)
            table.append(f"{instance}/{port} {total:.6g} {net.capacitance():.6g} {port_nets[port].capacitance():.6g}")

    # OUTPUT
    write_spef(out / "top.spef", top.header, top.preamble, kept)
    inner = [net.lines for net in part.nets if not net.ports()]
    write_spef(out / "part.spef", part.header, part.preamble, inner)
    write_spef(out / "crossings.spef", top.header, [], joined)
    (out / "crossings.txt").write_text("\n".join(table) + "\n")
    print(f"{len(joined)} crossing nets joined, {len(kept)} top nets and {len(inner)} partition nets kept")
    for instance in instances:
        alone = [port_nets[port].lines for port in sorted(port_nets) if port not in used[instance]]
        path = out / f"ports_{instance}.spef"
        if alone:
            write_spef(path, part.header, part.preamble, alone)
        elif path.exists():
            path.unlink()
        print(f"{instance}: {len(used[instance])} crossings joined, {len(alone)} port nets read alone")


if __name__ == "__main__":
    main()
