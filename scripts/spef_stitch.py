#!/usr/bin/env python3

import argparse
import sys
from collections import OrderedDict

# A partition's port net is merged into the top net that meets its pin, and its nodes are
# renamed into that top net. The timer grounds a coupling capacitor only on a node of the net
# being read, so a node left under the partition's own net name would lose its coupling.
# Coupling capacitors are kept, with each node renamed the same way in both nets that list
# it, so the timer treats them as it does in each level's own run. Every joined pin gets its
# own block of node numbers above the largest that the extraction writes.
NODE_BLOCK = 1000000

HEADER_CHECKED = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


class SpefError(Exception):
    pass


def records(path):
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if fields:
                yield number, fields


class Net:
    def __init__(self, token, total):
        self.token = token
        self.total = total
        self.conn = []
        self.caps = []
        self.res = []


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = OrderedDict()
        self.names = {}
        self.ports = OrderedDict()

    def fail(self, number, text):
        raise SpefError(f"{self.path} line {number}: {text}")

    def read(self, net_handler=None):
        section = "header"
        net = None
        self.names.clear()
        self.ports.clear()
        for number, fields in records(self.path):
            keyword = fields[0]
            if section == "header":
                if keyword == "*NAME_MAP":
                    section = "names"
                elif keyword == "*PORTS":
                    section = "ports"
                elif keyword.startswith("*") and not keyword[1:2].isdigit():
                    self.header[keyword] = " ".join(fields)
                else:
                    self.fail(number, "unparsed header line")
                continue

            if keyword == "*PORTS" and section == "names":
                section = "ports"
                continue
            if keyword == "*D_NET":
                if net is not None or len(fields) != 3:
                    self.fail(number, "unexpected *D_NET")
                if not is_number(fields[2]):
                    self.fail(number, "unparsed net total")
                net = Net(fields[1], float(fields[2]))
                section = "conn"
                continue

            if section == "names":
                if len(fields) != 2 or not keyword.startswith("*") or not keyword[1:].isdigit():
                    self.fail(number, "unparsed name map line")
                self.names[int(keyword[1:])] = fields[1]
            elif section == "ports":
                if len(fields) < 2 or keyword.startswith("*"):
                    self.fail(number, "unparsed port line")
                self.ports[keyword] = fields[1]
            elif keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword[1:].lower()
            elif keyword == "*END":
                if net is None:
                    self.fail(number, "*END outside a net")
                if net_handler is not None:
                    net_handler(net)
                net = None
                section = "nets"
            elif net is None:
                self.fail(number, "line outside a net")
            elif section == "conn":
                if keyword not in ("*P", "*I") or len(fields) < 3:
                    self.fail(number, "unparsed connection")
                net.conn.append(fields)
            elif section == "cap":
                if len(fields) not in (3, 4) or not is_number(fields[-1]):
                    self.fail(number, "unparsed capacitor")
                second = fields[2] if len(fields) == 4 else None
                net.caps.append((fields[1], second, float(fields[-1])))
            elif section == "res":
                if len(fields) != 4 or not is_number(fields[3]):
                    self.fail(number, "unparsed resistor")
                net.res.append((fields[1], fields[2], fields[3]))
            else:
                self.fail(number, "unparsed line")
        if net is not None:
            raise SpefError(f"{self.path}: the last net has no *END")

    def split(self, node):
        base, delimiter, suffix = node.rpartition(":")
        if not delimiter:
            base, suffix = node, None
        if base.startswith("*"):
            key = base[1:]
            if not key.isdigit() or int(key) not in self.names:
                raise SpefError(f"{self.path}: no name map entry for {node}")
            return int(key), None, suffix
        return None, base, suffix


def number(value):
    return f"{value:.9g}"


def is_number(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


class Stitcher:
    def __init__(self, top_path, partitions, out, report):
        self.top = Spef(top_path)
        self.partitions = partitions
        self.out = out
        self.report = report
        self.errors = []
        self.joins = {}
        self.coupled_within = 0

    def note(self, text):
        print(text, file=self.report)

    # top index: which top net meets each partition pin
    def index_top(self):
        instance_ids = {}

        def collect(net):
            joined = 0
            for entry in net.conn:
                if entry[0] != "*I":
                    continue
                key, _, pin = self.top.split(entry[1])
                if key in instance_ids:
                    joined += 1
                    instance = instance_ids[key]
                    if (instance, pin) in self.joins:
                        raise SpefError(f"{self.top.path}: {instance}:{pin} sits on two nets")
                    self.joins[(instance, pin)] = (net.token, joined)

        self.top.read()
        for key, name in self.top.names.items():
            if name in self.partitions:
                instance_ids[key] = name
        missing = set(self.partitions) - set(instance_ids.values())
        if missing:
            raise SpefError(f"{self.top.path} names no instance {', '.join(sorted(missing))}")
        self.instance_ids = instance_ids
        self.top.read(collect)

    # each partition SPEF once: its names and its port nets
    def index_partitions(self):
        self.levels = OrderedDict()
        for instance, path in self.partitions.items():
            self.levels.setdefault(path, []).append(instance)

        self.spefs = {}
        self.port_nets = {}
        self.net_ports = {}
        for path in self.levels:
            spef = Spef(path)
            port_nets = {}

            def collect(net, spef=spef, port_nets=port_nets):
                ports = [entry[1] for entry in net.conn if entry[0] == "*P"]
                if len(ports) > 1:
                    raise SpefError(f"{path}: net {net.token} joins ports {' '.join(ports)}")
                if ports:
                    port_nets[ports[0]] = net

            spef.read(collect)
            for key in self.top.header:
                if key in HEADER_CHECKED and spef.header.get(key) != self.top.header[key]:
                    raise SpefError(f"{path}: {spef.header.get(key)} differs from the top's {self.top.header[key]}")
            missing = set(spef.ports) - set(port_nets)
            if missing:
                self.note(f"ports of {path} without a net: {' '.join(sorted(missing))}")
            self.spefs[path] = spef
            self.port_nets[path] = port_nets
            self.net_ports[path] = {int(net.token[1:]): port for port, net in port_nets.items()}

        offset = max(self.top.names)
        self.offsets = {}
        for path, instances in self.levels.items():
            for instance in instances:
                self.offsets[instance] = offset
                offset += max(self.spefs[path].names)

    # node names in the flat design
    def top_node(self, node):
        key, bare, suffix = self.top.split(node)
        if key is None:
            if bare not in self.top.ports:
                raise SpefError(f"{self.top.path}: {node} is no port of the top")
            return node
        if key in self.instance_ids:
            instance = self.instance_ids[key]
            if (instance, suffix) not in self.joins:
                raise SpefError(f"{self.top.path}: {instance}:{suffix} is on no net of the top")
            token, joined = self.joins[(instance, suffix)]
            return f"{token}:{joined * NODE_BLOCK}"
        if suffix is not None and suffix.isdigit() and int(suffix) >= NODE_BLOCK:
            raise SpefError(f"{self.top.path}: node {node} is beyond the numbering of joined pins")
        return node

    def partition_node(self, path, instance, node):
        spef = self.spefs[path]
        offset = self.offsets[instance]
        key, bare, suffix = spef.split(node)
        if key is None:
            if bare not in spef.ports or suffix is not None:
                raise SpefError(f"{path}: {node} is no port of the partition")
            return self.joined_node(path, instance, bare, 0)
        if suffix is None:
            raise SpefError(f"{path}: node {node} has no pin or node number")
        if suffix.isdigit():
            if int(suffix) >= NODE_BLOCK:
                raise SpefError(f"{path}: node {node} is beyond the numbering of joined pins")
            port = self.net_ports[path].get(key)
            if port is not None:
                return self.joined_node(path, instance, port, int(suffix))
        return f"*{key + offset}:{suffix}"

    def joined_node(self, path, instance, port, index):
        join = self.joins.get((instance, port))
        if join is None:
            net = self.port_nets[path][port]
            return f"*{int(net.token[1:]) + self.offsets[instance]}:{NODE_BLOCK + index}"
        token, joined = join
        return f"{token}:{joined * NODE_BLOCK + index}"

    def net_name(self, spef, token, offset):
        key, _, suffix = spef.split(token)
        if key is None or suffix is not None:
            raise SpefError(f"{spef.path}: net {token} is not in the name map")
        return f"*{key + offset}"

    # writing
    def write_net(self, token, total, conn, ground, coupling, res):
        out = self.out
        out.write(f"\n*D_NET {token} {number(total)}\n*CONN\n")
        for entry in conn:
            out.write(" ".join(entry) + "\n")
        out.write("*CAP\n")
        count = 0
        for node, value in ground.items():
            count += 1
            out.write(f"{count} {node} {number(value)}\n")
        for first, second, value in coupling:
            count += 1
            out.write(f"{count} {first} {second} {number(value)}\n")
        out.write("*RES\n")
        for count, (first, second, value) in enumerate(res, 1):
            out.write(f"{count} {first} {second} {value}\n")
        out.write("*END\n")

    def add_caps(self, caps, rename, ground, coupling, own_prefix):
        for first, second, value in caps:
            first = rename(first)
            if second is None:
                ground[first] = ground.get(first, 0.0) + value
            else:
                second = rename(second)
                if second.startswith(own_prefix) and first.startswith(own_prefix):
                    self.coupled_within += 1
                coupling.append((first, second, value))

    def write_top_net(self, net):
        conn = []
        ground = OrderedDict()
        coupling = []
        res = []
        total = net.total
        joined = []
        for entry in net.conn:
            key, _, pin = self.top.split(entry[1])
            if entry[0] == "*I" and key in self.instance_ids:
                joined.append((self.instance_ids[key], pin))
            else:
                self.top_node(entry[1])
                conn.append(entry)
        prefix = net.token + ":"
        self.add_caps(net.caps, self.top_node, ground, coupling, prefix)
        res.extend((self.top_node(a), self.top_node(b), r) for a, b, r in net.res)

        for instance, pin in joined:
            path = self.partitions[instance]
            part = self.port_nets[path].get(pin)
            if part is None:
                self.note(f"no port net for {instance}:{pin} on top net {self.top.names[int(net.token[1:])]}")
                continue
            self.used_ports.add((instance, pin))
            total += part.total
            rename = lambda node, path=path, instance=instance: self.partition_node(path, instance, node)
            for entry in part.conn:
                if entry[0] == "*I":
                    conn.append([entry[0], rename(entry[1])] + entry[2:])
            self.add_caps(part.caps, rename, ground, coupling, prefix)
            res.extend((rename(a), rename(b), r) for a, b, r in part.res)
            self.merged_pins += 1
        if joined:
            self.merged_nets += 1
        self.write_net(net.token, total, conn, ground, coupling, res)

    def write_partition_net(self, path, instance, net):
        rename = lambda node: self.partition_node(path, instance, node)
        token = self.net_name(self.spefs[path], net.token, self.offsets[instance])
        conn = []
        for entry in net.conn:
            if entry[0] == "*P":
                continue
            conn.append([entry[0], rename(entry[1])] + entry[2:])
        ground = OrderedDict()
        coupling = []
        self.add_caps(net.caps, rename, ground, coupling, token + ":")
        res = [(rename(a), rename(b), r) for a, b, r in net.res]
        self.write_net(token, net.total, conn, ground, coupling, res)

    def run(self):
        self.index_top()
        self.index_partitions()
        out = self.out

        for key, line in self.top.header.items():
            out.write(line + "\n")
        out.write("\n*NAME_MAP\n")
        for key, name in self.top.names.items():
            out.write(f"*{key} {name}\n")
        for path, instances in self.levels.items():
            for instance in instances:
                offset = self.offsets[instance]
                for key, name in self.spefs[path].names.items():
                    out.write(f"*{key + offset} {instance}/{name}\n")
        out.write("\n*PORTS\n")
        for port, direction in self.top.ports.items():
            out.write(f"{port} {direction}\n")

        # top nets, with the partitions' port nets merged in
        self.used_ports = set()
        self.merged_nets = 0
        self.merged_pins = 0
        self.top.read(self.write_top_net)

        # partition ports that meet no top net stay nets of their own
        alone = 0
        for path, instances in self.levels.items():
            for instance in instances:
                for port, net in self.port_nets[path].items():
                    if (instance, port) not in self.used_ports:
                        self.note(f"port {instance}:{port} meets no top net")
                        self.write_partition_net(path, instance, net)
                        alone += 1

        # nets inside the partitions, each written once per instance
        inside = 0
        for path, instances in self.levels.items():
            port_net_ids = self.net_ports[path]

            def write(net, path=path, instances=instances):
                nonlocal inside
                key, _, _ = self.spefs[path].split(net.token)
                if key in port_net_ids:
                    return
                for instance in instances:
                    self.write_partition_net(path, instance, net)
                    inside += 1

            self.spefs[path].read(write)

        self.note(f"top nets with partition pins: {self.merged_nets}")
        self.note(f"partition port nets merged: {self.merged_pins}")
        self.note(f"partition port nets alone: {alone}")
        self.note(f"partition nets inside: {inside}")
        self.note(f"coupling capacitors within one merged net: {self.coupled_within}")


def main():
    parser = argparse.ArgumentParser(description="merge partition SPEFs into the top's SPEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="INSTANCE=SPEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    partitions = OrderedDict()
    for item in args.partition:
        instance, separator, path = item.partition("=")
        if not separator or not instance or not path:
            parser.error(f"--partition {item} is not INSTANCE=SPEF")
        partitions[instance] = path
    if not partitions:
        parser.error("no --partition given")

    report = open(args.report, "w") if args.report else sys.stdout
    print(f"top {args.top}", file=report)
    for instance, path in partitions.items():
        print(f"partition {instance} {path}", file=report)
    try:
        with open(args.out, "w") as out:
            Stitcher(args.top, partitions, out, report).run()
    except (SpefError, OSError, ValueError) as error:
        print(f"FAIL {error}", file=report)
        if report is not sys.stdout:
            print(f"FAIL {error}", file=sys.stderr)
        return 1
    print("PASS every net stitched", file=report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
