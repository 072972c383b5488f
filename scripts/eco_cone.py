#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+)|(\S)")
GENERATED = re.compile(r"^_\d+_$|^clockgate\$")


def fail(message):
    sys.exit(f"eco_cone: {message}")


# LIBERTY
def read_liberty(path):
    """Pins by direction and the kind of each cell: gate, tie, flop, latch or clock gate."""
    cells = {}
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as source:
        for line in source:
            text = line.split("//")[0]
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
            if match and cell is None:
                cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": [], "kind": "gate", "function": {}})
                cell_depth = depth
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", text)
            if match and cell is not None and pin is None:
                pin = match.group(1)
                pin_depth = depth
            if cell is not None and pin is None and cell["kind"] != "clock_gate":
                if re.match(r"\s*(ff|ff_bank)\s*\(", text):
                    cell["kind"] = "flop"
                elif re.match(r"\s*(latch|latch_bank|statetable)\s*\(", text):
                    cell["kind"] = "latch"
                elif re.match(r"\s*clock_gating_integrated_cell\s*:", text):
                    cell["kind"] = "clock_gate"
            if pin is not None:
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", text)
                if match and match.group(1) in ("input", "output"):
                    cell[match.group(1) + "s"].append(pin)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", text)
                if match:
                    cell["function"][pin] = match.group(1).strip()
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                if cell["kind"] == "gate" and cell["outputs"] and \
                        all(cell["function"].get(out) in ("0", "1") for out in cell["outputs"]):
                    cell["kind"] = "tie"
                cell = None
    return cells


# VERILOG
def tokens(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Netlist:
    """A flat netlist: cells with pin-to-net maps, input and output port bits."""

    def __init__(self, path):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.path = path
        stream = list(tokens(path))
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def peek():
            return stream[position] if position < len(stream) else ("end", "")

        def net():
            kind, value = take()
            if kind != "name":
                fail(f"{path}: expected a net, found {value}")
            if peek() == ("mark", "["):
                take()
                index = take()[1]
                take()
                value = f"{value}[{index}]"
            return value

        while position < len(stream):
            kind, value = take()
            if value == "module":
                take()
                while take() != ("mark", ";"):
                    pass
            elif value in ("input", "output", "wire"):
                bits = None
                if peek() == ("mark", "["):
                    take()
                    high = int(take()[1])
                    take()
                    low = int(take()[1])
                    take()
                    bits = range(min(high, low), max(high, low) + 1)
                names = []
                while True:
                    item = take()
                    if item == ("mark", ";"):
                        break
                    if item[0] == "name":
                        names.append(item[1])
                for name in names:
                    members = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                    if value == "input":
                        self.inputs.update(members)
                    elif value == "output":
                        self.outputs.update(members)
            elif value == "assign":
                fail(f"{path}: assign statements are not handled")
            elif value == "endmodule":
                break
            elif kind == "name":
                master = value
                name = take()[1]
                if take() != ("mark", "("):
                    fail(f"{path}: cannot read the statement at {master} {name}")
                pins = {}
                while peek() != ("mark", ")"):
                    if peek() == ("mark", ","):
                        take()
                        continue
                    take()
                    pin = take()[1]
                    take()
                    if peek() == ("mark", ")"):
                        take()
                        continue
                    if peek() == ("mark", "{"):
                        take()
                        members = []
                        while peek() != ("mark", "}"):
                            if peek() == ("mark", ","):
                                take()
                                continue
                            if peek()[0] == "number":
                                fail(f"{path}: constant on {name}/{pin}")
                            members.append(net())
                        take()
                        for bit, member in enumerate(reversed(members)):
                            pins[f"{pin}[{bit}]"] = member
                    elif peek()[0] == "number":
                        fail(f"{path}: constant {peek()[1]} on {name}/{pin}")
                    else:
                        pins[pin] = net()
                    take()
                take()
                if take() != ("mark", ";"):
                    fail(f"{path}: missing ; after {name}")
                self.cells[name] = (master, pins)

    def index(self, library):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            outputs = self.outputs_of(master, library)
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs:
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def outputs_of(self, master, library):
        if master in library:
            return set(library[master]["outputs"])
        return self.macro_outputs.get(master, set())


def read_macro_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1].startswith("OUTPUT"):
                    outputs.setdefault(macro, set()).add(pin)
    return outputs


# CONE
class Cone:
    def __init__(self, synth, base, library, prefix, keep_buffers=False):
        self.keep_buffers = keep_buffers
        self.synth = synth
        self.base = base
        self.library = library
        self.prefix = prefix
        self.cells = []                # (name, master, kind, {pin: connection})
        self.connection = {}           # synth net -> connection
        self.new_names = set()
        self.new_flops = {}
        self.anchors = Counter()
        self.ties = {}
        self.created = {}
        self.base_registers = {}
        for name, (master, _) in base.cells.items():
            stripped = name.split("$")[0]
            self.base_registers.setdefault(stripped, []).append(name)

    def fresh(self, stem):
        name = f"{self.prefix}_{stem}"
        index = 0
        while name in self.new_names or name in self.base.cells or name in self.base.loads or \
                name in self.base.driver or name in self.base.inputs or name in self.base.outputs:
            index += 1
            name = f"{self.prefix}_{stem}_{index}"
        self.new_names.add(name)
        return name

    def base_match(self, name):
        """The base instance that a named synthesized cell stands for, or None."""
        if GENERATED.match(name):
            return None
        if name in self.base.cells:
            return name
        found = self.base_registers.get(name.split("$")[0], [])
        if len(found) == 1 and "$" in name:
            return found[0]
        if len(found) > 1:
            fail(f"{name} matches several base instances: {' '.join(found)}")
        return None

    def base_pin(self, instance, pin):
        master, pins = self.base.cells[instance]
        if pins.get(pin):
            self.anchors[("pin", instance, pin)] += 1
            return ("base", pins[pin])
        outputs = self.base.outputs_of(master, self.library)
        if pin == "Q_N" and pins.get("Q"):
            inverter = self.fresh(f"inv_{len(self.cells)}")
            net = self.fresh(f"net_{len(self.cells)}")
            self.cells.append((inverter, "sg13g2_inv_1", "gate", {"A": ("base", pins["Q"]), "Y": ("new", net)}))
            return ("new", net)
        if pin in outputs:
            return ("pin", instance, pin)
        fail(f"base {instance} ({master}) has no net on {pin}")

    def base_port(self, port):
        """The base net of an input port, behind its port buffer where it has one."""
        if port not in self.base.inputs:
            fail(f"port {port} is missing from the base")
        loads = self.base.loads.get(port, [])
        if len(loads) == 1:
            cell, _ = loads[0]
            master, pins = self.base.cells[cell]
            if re.match(r"sg13g2_buf_\d+$", master) and pins.get("X"):
                self.anchors[("port", port)] += 1
                return ("base", pins["X"])
        self.anchors[("port", port)] += 1
        return ("base", port)

    def tie(self, value):
        if value not in self.ties:
            master = "sg13g2_tiehi" if value == "1" else "sg13g2_tielo"
            pin = self.library[master]["outputs"][0]
            name = self.fresh(f"tie{value}")
            net = self.fresh(f"const{value}")
            self.cells.append((name, master, "tie", {pin: ("new", net)}))
            self.ties[value] = ("new", net)
        return self.ties[value]

    def resolve(self, net):
        if net in self.connection:
            return self.connection[net]
        if net in self.synth.inputs:
            self.connection[net] = self.base_port(net)
            return self.connection[net]
        if net not in self.synth.driver:
            fail(f"net {net} has no driver in {self.synth.path}")
        cell, pin = self.synth.driver[net]
        master, pins = self.synth.cells[cell]
        if cell in self.created:
            record = self.created[cell]
            output_net = self.fresh(f"net{net.strip('_')}") if GENERATED.match(net) else self.fresh(net)
            record[3][pin] = ("new", output_net)
            self.connection[net] = ("new", output_net)
            return self.connection[net]
        match = self.base_match(cell)
        if match is not None:
            self.connection[net] = self.base_pin(match, pin)
            return self.connection[net]
        entry = self.library.get(master)
        if entry is None:
            fail(f"{cell} is a {master}, which the base lacks and the library does not describe")
        kind = entry["kind"]
        if kind == "tie":
            self.connection[net] = self.tie(entry["function"][pin])
            return self.connection[net]
        if kind in ("latch", "clock_gate"):
            fail(f"{cell} ({master}) is a new {kind}; only gates and flops can be added")
        if kind == "gate" and re.match(r"sg13g2_buf_\d+$", master) and not self.keep_buffers:
            self.connection[net] = self.resolve(pins["A"])
            return self.connection[net]

        # new gate or flop, named after the register or numbered
        if kind == "flop":
            name = cell
            output_net = net if net not in self.base.driver and net not in self.base.loads \
                and net not in self.new_names else self.fresh(net)
            self.new_names.update([name, output_net])
        else:
            name = self.fresh(f"cell{cell.strip('_')}")
            output_net = self.fresh(f"net{net.strip('_')}") if GENERATED.match(net) else self.fresh(net)
        connections = {}
        self.connection[net] = ("new", output_net)
        connections[pin] = ("new", output_net)
        record = (name, master, kind, connections)
        self.cells.append(record)
        self.created[cell] = record
        for other in pins:
            if other != pin and other not in entry["outputs"]:
                connections[other] = None
        for other in list(connections):
            if connections[other] is None:
                connections[other] = self.input_connection(cell, master, kind, other, pins[other])
        if kind == "flop":
            self.new_flops[name] = cell
        return self.connection[net]

    def input_connection(self, cell, master, kind, pin, net):
        if kind == "flop" and pin == "CLK":
            return self.clock(cell, net)
        if kind == "flop" and pin in ("RESET_B", "SET_B"):
            return self.reset(cell, pin, net)
        return self.resolve(net)

    def clock(self, cell, net):
        if net in self.synth.inputs:
            return ("clock", "port", net)
        driver = self.synth.driver.get(net)
        if driver is None:
            fail(f"the clock of new flop {cell} has no driver")
        gate, _ = driver
        match = self.base_match(gate)
        if match is None or self.library.get(self.synth.cells[gate][0], {}).get("kind") != "clock_gate":
            fail(f"new flop {cell} is clocked by {gate}, which is not a clock gate of the base;"
                 " write the register without an enable so that synthesis puts no new gate before it")
        return ("clock", "gate", match)

    def reset(self, cell, pin, net):
        if net in self.synth.inputs:
            return ("tree", self.base_port(net)[1])
        driver = self.synth.driver.get(net)
        if driver is None:
            fail(f"the {pin} of new flop {cell} has no driver")
        source, source_pin = driver
        entry = self.library.get(self.synth.cells[source][0], {})
        if entry.get("kind") == "tie":
            return self.tie(entry["function"][source_pin])
        match = self.base_match(source)
        if match is None:
            fail(f"the {pin} of new flop {cell} comes from {source}, not from the base's reset")
        connection = self.base_pin(match, source_pin)
        if connection[0] != "base":
            fail(f"the reset source {match}/{source_pin} has no net in the base")
        return ("tree", connection[1])


def tcl_word(value):
    text = str(value)
    if re.fullmatch(r"[\w.:/]+", text):
        return text
    if any(mark in text for mark in "{}\\"):
        fail(f"cannot quote {text}")
    return "{" + text + "}"


def tcl_list(values):
    return " ".join(tcl_word(value) if not isinstance(value, (list, tuple)) else "{" + tcl_list(value) + "}"
                    for value in values)


def main():
    parser = argparse.ArgumentParser(
        description="Copy an ECO's new logic, traced back from the re-driven hook pins, out of the "
        "revision's synthesized netlist, as Tcl data for the layout edit.")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the revision")
    parser.add_argument("--base", required=True, help="netlist of the routed base")
    parser.add_argument("--liberty", required=True, help="the cells' Liberty file")
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEF files, for their output pins")
    parser.add_argument("--pins", nargs="+", required=True, help="re-driven hook pins, INSTANCE/PIN")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--output", required=True, help="Tcl file of the cone")
    parser.add_argument("--keep-buffers", action="store_true",
                        help="copy synthesis's buffers too, for a revision that no repair follows")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    library = read_liberty(arguments.liberty)
    macro_outputs = read_macro_outputs(arguments.lef)
    netlists = []
    for path in (arguments.synth, arguments.base):
        netlist = Netlist(path)
        netlist.macro_outputs = macro_outputs
        for master, _ in netlist.cells.values():
            if master not in library and master not in macro_outputs:
                fail(f"{path}: unknown cell {master}")
        netlist.index(library)
        netlists.append(netlist)
    synth, base = netlists
    cone = Cone(synth, base, library, arguments.prefix, arguments.keep_buffers)

    # HOOK PINS
    hooks = []
    for spec in arguments.pins:
        instance, _, pin = spec.rpartition("/")
        if instance not in synth.cells:
            fail(f"hook {instance} is missing from {arguments.synth}")
        if instance not in base.cells:
            fail(f"hook {instance} is missing from {arguments.base}")
        net = synth.cells[instance][1].get(pin)
        if not net:
            fail(f"hook pin {spec} is unconnected in {arguments.synth}")
        hooks.append((instance, pin, cone.resolve(net)))

    # Every register of the revision that the base lacks must be part of the cone.
    stray = [name for name, (master, _) in synth.cells.items()
             if library.get(master, {}).get("kind") in ("flop", "latch")
             and cone.base_match(name) is None and name not in cone.new_flops]
    if stray:
        fail(f"{len(stray)} new registers lie outside the cones of the hook pins: {' '.join(sorted(stray)[:8])}")
    synth_stems = {name.split("$")[0] for name in synth.cells}
    missing = [name for name, (master, _) in base.cells.items()
               if library.get(master, {}).get("kind") == "flop" and name.split("$")[0] not in synth_stems]
    if missing:
        print(f"eco_cone: note, {len(missing)} base registers are not in the revision", file=sys.stderr)

    # OUTPUT
    def connection_words(connection):
        return list(connection)

    with open(arguments.output, "w") as output:
        output.write(f"# Generated by scripts/eco_cone.py from {arguments.synth} and {arguments.base}\n")
        output.write(f"set eco_name {arguments.prefix}\n")
        output.write("set eco_cells {\n")
        for name, master, kind, connections in cone.cells:
            pins = []
            for pin, connection in sorted(connections.items()):
                pins += [pin, connection_words(connection)]
            output.write(f"  {{{tcl_list([name, master, kind])} {{{tcl_list(pins)}}}}}\n")
        output.write("}\n")
        output.write("set eco_hooks {\n")
        for instance, pin, connection in hooks:
            output.write(f"  {{{tcl_list([instance, pin, connection_words(connection)])}}}\n")
        output.write("}\n")

    kinds = Counter(kind for _, _, kind, _ in cone.cells)
    masters = Counter(master for _, master, _, _ in cone.cells)
    print(f"eco_cone: {len(cone.cells)} new cells ({kinds['gate']} gates, {kinds['flop']} flops,"
          f" {kinds['tie']} ties), {len(cone.anchors)} base anchors, {len(hooks)} hook pins")
    print("eco_cone: " + ", ".join(f"{master} {count}" for master, count in masters.most_common()))
    for name in sorted(cone.new_flops):
        print(f"eco_cone: new flop {name}")
    for instance, pin, connection in hooks:
        print(f"eco_cone: hook {instance}/{pin} <- {' '.join(connection)}")


if __name__ == "__main__":
    main()
