#!/usr/bin/env python3
# usage: eco_cones.py BASE.v PATCHED.v LEF_DIR LIB_DIR LAYOUT_NETS PATCH_OUT
import glob
import gzip
import random
import re
import sys
import threading

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}


def function_of(master):
    return re.sub(r"x(p\d+|\d+)f?_ASAP7_75t_\w+$", "", master)


def read_directions(lef_dir):
    outputs = {}
    for path in sorted(glob.glob(lef_dir + "/*.lef")):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro:
                outputs[macro].add(pin)
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        self.inputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for kind, body in re.findall(r"^\s*(input|output)\s+([^;]+);", text, re.M):
            range_match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body.strip())
            names = range_match.group(3) if range_match else body
            for name in [word.strip() for word in names.split(",")]:
                if range_match:
                    high, low = int(range_match.group(1)), int(range_match.group(2))
                    bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
                else:
                    bits = [name]
                if kind == "input":
                    self.inputs.update(bits)
        pattern = re.compile(r"^\s*([A-Za-z][\w]*)\s+(\\\S+|[\w\[\]$.]+)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in pattern.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit.lstrip("\\")
                elif net:
                    pins[pin] = net.lstrip("\\").strip()
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def read_functions(lib_dir):
    functions = {}
    paths = sorted(glob.glob(lib_dir + "/asap7sc7p5t_*_LVT_SS_nldm_*.lib*"))
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+?)\"?\s*\)", line)
                if found:
                    cell = re.sub(r"_ASAP7_75t_L$", "", found.group(1))
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if found and cell and pin:
                    functions.setdefault(cell, {})[pin] = found.group(1)
    return functions


# Every register output and port takes the same random words in both
# netlists, by name, so that nets of equal function get equal words.
class Signatures:
    def __init__(self, functions, seed=1):
        self.random = random.Random(seed)

        # Words of plain random bits seldom make the wide equality compares of
        # session numbers true, so most patterns draw every leaf near one common
        # value and flip it with a small probability (1 in 2 ** n).
        self.segments = [(512, None), (512, 6), (512, 5), (512, 4), (512, 3), (512, 2), (1024, 1)]
        self.width = sum(size for size, _ in self.segments)
        self.mask = (1 << self.width) - 1
        self.common = self.random.getrandbits(self.width)
        self.leaves = {}
        self.compiled = {}
        for cell, pins in functions.items():
            for pin, text in pins.items():
                expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                self.compiled[(cell, pin)] = compile(expression, f"{cell}.{pin}", "eval")

    def leaf(self, key):
        if key not in self.leaves:
            flips = 0
            offset = 0
            for size, rate in self.segments:
                if rate is not None:
                    word = (1 << size) - 1
                    for _ in range(rate):
                        word &= self.random.getrandbits(size)
                    flips |= word << offset
                offset += size
            self.leaves[key] = self.common ^ flips
        return self.leaves[key]

    def cones(self, netlist, outputs):
        memo = {}

        def value(net):
            if net in memo:
                return memo[net]
            if net in netlist.inputs:
                result = self.leaf(("port", net))
            elif net not in netlist.driver:
                result = self.leaf(("open", net))
            else:
                name, pin = netlist.driver[net]
                master, pins = netlist.cells[name]
                cell = re.sub(r"_ASAP7_75t_\w+$", "", master)
                if SEQUENTIAL.match(master):
                    result = self.leaf(("register", name, pin))
                elif function_of(master) == "TIEHI":
                    result = self.mask
                elif function_of(master) == "TIELO":
                    result = 0
                elif (cell, pin) not in self.compiled:
                    sys.exit(f"eco_cones: no function for {master} pin {pin}")
                else:
                    values = {p: value(n) for p, n in pins.items() if p not in outputs[master]}
                    result = eval(self.compiled[(cell, pin)], {}, values) & self.mask
            memo[net] = result
            return result

        for net in list(netlist.driver) + list(netlist.inputs):
            value(net)
        return memo


def new_register_cones(netlist, outputs, new):
    """The nets whose combinational cone reaches an output of a new register."""
    memo = {}

    def reaches(net):
        if net in memo:
            return memo[net]
        memo[net] = False
        result = False
        if net in netlist.driver:
            name, pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            if SEQUENTIAL.match(master):
                result = name in new
            else:
                result = any(reaches(other) for other_pin, other in pins.items() if other_pin not in outputs[master])
        memo[net] = result
        return result

    return {net for net in list(netlist.driver) + list(netlist.loads) if reaches(net)}


def register_inputs(netlist, memo, outputs):
    registers = {}
    for name, (master, pins) in netlist.cells.items():
        if SEQUENTIAL.match(master):
            registers[name] = {p: memo.get(n) for p, n in pins.items() if p not in outputs[master]}
    return registers


def main():
    base_path, patched_path, lef_dir, lib_dir, layout_nets_path, late_nets_path, patch_path = sys.argv[1:8]
    outputs = read_directions(lef_dir)
    base = Netlist(base_path, outputs)
    patched = Netlist(patched_path, outputs)
    layout_nets = set(line.strip() for line in open(layout_nets_path) if line.strip())
    late_nets = set(line.strip() for line in open(late_nets_path) if line.strip())

    signatures = Signatures(read_functions(lib_dir))
    base_memo = signatures.cones(base, outputs)
    patched_memo = signatures.cones(patched, outputs)
    base_registers = register_inputs(base, base_memo, outputs)
    patched_registers = register_inputs(patched, patched_memo, outputs)

    # a function that the base has, on a net that the layout still carries
    known = {}
    for net, signature in base_memo.items():
        if net in layout_nets and net in base.driver and net not in late_nets:
            known.setdefault(signature, []).append(net)

    # Equal words can still hide a difference in rare states, so a base net stands in for a
    # patched one only where their drivers are gates of the same function too.
    def base_twin(net):
        name, pin = patched.driver[net]
        function = function_of(patched.cells[name][0])
        for candidate in known.get(patched_memo.get(net), []):
            base_name, base_pin = base.driver[candidate]
            if function_of(base.cells[base_name][0]) == function and base_pin == pin:
                return candidate
        return None

    new = sorted(name for name in patched_registers if name not in base_registers)
    tainted = new_register_cones(patched, outputs, set(new))

    # Random words can miss a change that shows only in rare states, so a register whose inputs
    # depend on a new register counts as changed, whatever its words.
    changed = []
    for name, pins in sorted(patched_registers.items()):
        if name not in base_registers:
            continue
        before = base_registers[name]
        clocks = [pin for pin in pins if pin in CLOCK_PINS]
        if any(pins[pin] != before.get(pin) for pin in clocks):
            sys.exit(f"eco_cones: the clock of {name} changed, which the ECO may not do")
        nets = patched.cells[name][1]
        if any(pins[pin] != before.get(pin) or nets[pin] in tainted for pin in pins if pin not in CLOCK_PINS):
            changed.append(name)
    removed = sorted(set(base_registers) - set(patched_registers))
    if removed:
        sys.exit(f"eco_cones: registers removed: {' '.join(removed)}")

    # copy each changed cone back to registers, ports and nets that the base has
    cells = {}
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        if net in patched.inputs:
            result = ["port", net]
        elif net in patched.driver and SEQUENTIAL.match(patched.cells[patched.driver[net][0]][0]):
            name, pin = patched.driver[net]
            result = ["pin", name, pin]
        elif net not in tainted and net in patched.driver and base_twin(net) is not None:
            result = ["net", base_twin(net)]
        elif net in patched.driver:
            name, pin = patched.driver[net]
            master, pins = patched.cells[name]
            function = function_of(master)
            if function.startswith("TIE"):
                result = ["tie", function]
            else:
                result = ["new", net]
                references[net] = result
                cells[name] = master
                for other_pin, other in sorted(pins.items()):
                    if other_pin not in outputs[master]:
                        reference(other)
        else:
            sys.exit(f"eco_cones: {net} has no driver in the patched netlist")
        references[net] = result
        return result

    connections = []
    for name in changed + new:
        master, pins = patched.cells[name]
        for pin, net in sorted(pins.items()):
            if pin in outputs[master] or pin in CLOCK_PINS:
                continue
            connections.append((name, pin, reference(net)))

    # register outputs of new registers that feed the new gates
    new_outputs = {}
    for name in new:
        master, pins = patched.cells[name]
        for pin, net in pins.items():
            if pin in outputs[master]:
                new_outputs[net] = (name, pin)

    def tcl(words):
        return "{" + " ".join(words) + "}"

    with open(patch_path, "w") as out:
        for name in changed:
            out.write(f"changed {tcl([name])}\n")
        for name in new:
            master, pins = patched.cells[name]
            clock = pins.get("CLK")
            siblings = sorted(
                other for other, (other_master, other_pins) in patched.cells.items()
                if other != name and other_pins.get("CLK") == clock and SEQUENTIAL.match(other_master)
                and other in base_registers
            )
            # the sibling that shares most of the new register's inputs
            inputs = set(n for p, n in pins.items() if p not in outputs[master] and p not in CLOCK_PINS)
            def overlap(other):
                other_pins = patched.cells[other][1]
                return len(inputs & set(other_pins.values()))
            siblings.sort(key=lambda other: -overlap(other))
            out.write(f"new {tcl([name])} {master} {tcl(siblings[:1])}\n")
        for name, master in sorted(cells.items()):
            master_pins = patched.cells[name][1]
            words = []
            for pin, net in sorted(master_pins.items()):
                if pin in outputs[master]:
                    words += [pin, tcl(["new", net])]
                elif net in new_outputs:
                    words += [pin, tcl(["pin", *new_outputs[net]])]
                else:
                    words += [pin, tcl(reference(net))]
            out.write(f"cell {tcl([name])} {master} {tcl(words)}\n")
        for name, pin, ref in connections:
            net = patched.cells[name][1][pin]
            if net in new_outputs:
                ref = ["pin", *new_outputs[net]]
            out.write(f"connect {tcl([name])} {pin} {tcl(ref)}\n")

    print(f"eco_cones: {len(changed)} registers changed, {len(new)} new, {len(cells)} gates to add")


if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    status = []

    def run():
        try:
            main()
            status.append(0)
        except SystemExit as stop:
            print(stop, file=sys.stderr)
            status.append(1)

    # the cones are walked by recursion, which needs a deep stack
    thread = threading.Thread(target=run)
    thread.start()
    thread.join()
    sys.exit(status[0] if status else 1)
