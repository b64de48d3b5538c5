#!/usr/bin/env python3
# Usage: cone.py OLD_REGISTERS.tsv NEW.v NEW_REGISTERS.tsv CHANGED.txt CONE.tcl REPORT.txt
#
# Synthesis maps unchanged logic differently once the RTL changes at all: after the
# one-line lost-report patch, 5,984 next-state pins of the 16,722 registers differed in
# structure from release 1.3's netlist. So the changed registers are the ones that the
# patch names, and the sign-off run's equivalence proves the rest unchanged.
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "COUT", "SUM", "GCLK", "dout0", "dout1"}
BOUNDARY = re.compile(r"__(s?df|s?edf|dl|sdl|dlclkp|sdlclkp)|sky130_sram")
BUFFER = re.compile(r"__(clk)?buf_\d+$")
INVERTER = re.compile(r"__(clk)?inv_\d+$")
INSTANCE = re.compile(r"^\s*(sky130\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+|[^\s)]+)\s*\)", re.S)


def is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    text = open(path).read()
    header = re.search(r"^\s*module\s+\w+\s*\(", text, re.M)
    if not header:
        raise SystemExit(f"{path}: no module")
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{match.group(4)}[{bit}]")
        else:
            inputs.add(match.group(4))
    cells = {}
    driver = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {}
        for pin, net in PIN.findall(body):
            if net.startswith("{"):
                bits = [net_name(bit.strip()) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net_name(net)
        cells[net_name(name)] = (master, pins)
        for pin, net in pins.items():
            if is_output(pin):
                driver[net] = (net_name(name), pin)
    if not cells:
        raise SystemExit(f"{path}: no cells")
    return inputs, cells, driver


def read_registers(path):
    by_instance = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 4:
            raise SystemExit(f"{path}: unparsed line: {line.strip()}")
        rtl, fate, instance = fields[0], fields[1], fields[2]
        if fate == "kept":
            by_instance[instance] = rtl
    if not by_instance:
        raise SystemExit(f"{path}: no kept registers")
    return by_instance


class Design:
    def __init__(self, netlist, registers):
        self.inputs, self.cells, self.driver = read_netlist(netlist)
        self.rtl = read_registers(registers)

    def boundary(self, net):
        # a register, macro or port output, named as the RTL names it
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            raise SystemExit(f"net {net} has no driver")
        name, pin = self.driver[net]
        master, _ = self.cells[name]
        if BOUNDARY.search(master):
            return ("register", self.rtl.get(name, name), pin)
        return None

    def source(self, net):
        # the net behind any chain of buffers and inverter pairs
        while net not in self.inputs:
            name, _ = self.driver[net]
            master, pins = self.cells[name]
            if BUFFER.search(master):
                net = pins["A"]
                continue
            if not INVERTER.search(master) or pins["A"] in self.inputs:
                break
            inner_master, inner_pins = self.cells[self.driver[pins["A"]][0]]
            if not INVERTER.search(inner_master):
                break
            net = inner_pins["A"]
        return net

    def registers(self):
        # RTL name to (instance, next-state pins)
        found = {}
        for name, (master, pins) in self.cells.items():
            if name in self.rtl and BOUNDARY.search(master) and "sram" not in master:
                found[self.rtl[name]] = (name, {pin: net for pin, net in pins.items() if not is_output(pin) and pin not in ("CLK", "GATE", "GATE_N")})
        return found


def main():
    if len(sys.argv) != 7:
        raise SystemExit("usage: cone.py OLD_REGISTERS.tsv NEW.v NEW_REGISTERS.tsv CHANGED.txt CONE.tcl REPORT.txt")
    old_rtl = read_registers(sys.argv[1])
    new = Design(sys.argv[2], sys.argv[3])
    changed_path, cone_path, report_path = sys.argv[4:7]
    old_instances = {rtl: name for name, rtl in old_rtl.items()}
    new_registers = new.registers()

    changed = []
    for line in open(changed_path):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 2:
            raise SystemExit(f"{changed_path}: unparsed line: {line.strip()}")
        rtl, pin = fields
        if rtl not in new_registers or rtl not in old_instances:
            raise SystemExit(f"{changed_path}: {rtl} is not a register of both netlists")
        if pin not in new_registers[rtl][1]:
            raise SystemExit(f"{changed_path}: {rtl} has no pin {pin}")
        changed.append((rtl, pin))
    if not changed:
        raise SystemExit(f"{changed_path}: no register")

    # cells of the new cones, buffers left out
    cells = {}
    inputs = {}
    outputs = []
    for rtl, pin in changed:
        start = new.source(new_registers[rtl][1][pin])
        outputs.append((old_instances[rtl], pin, start))
        stack = [start]
        while stack:
            net = stack.pop()
            edge = new.boundary(net)
            if edge is not None:
                if edge[0] == "register":
                    old_name = old_instances.get(edge[1])
                    if old_name is None:
                        raise SystemExit(f"cone input {edge[1]} is no register of the released netlist")
                    inputs[net] = ("register", old_name, edge[2])
                else:
                    inputs[net] = edge
                continue
            name, _ = new.driver[net]
            if name in cells:
                continue
            master, pins = new.cells[name]
            cells[name] = (master, {pin_name: new.source(pin_net) if not is_output(pin_name) else pin_net
                                    for pin_name, pin_net in pins.items()})
            stack.extend(new.source(pin_net) for pin_name, pin_net in pins.items() if not is_output(pin_name))

    # nets of the copy get names of their own; boundary nets are looked up in the layout
    names = {}
    for index, net in enumerate(sorted({net for _, pins in cells.values() for net in pins.values()} - set(inputs))):
        names[net] = f"lost_report_net{index}"

    def brace(text):
        return "{" + text + "}"

    with open(cone_path, "w") as handle:
        handle.write("# generated by eco/lost_report/cone.py from the patched synthesized netlist\n")
        handle.write("set cone_cells {\n")
        for index, (name, (master, pins)) in enumerate(sorted(cells.items())):
            connections = " ".join(f"{pin} {brace(names.get(net, 'input:' + net))}" for pin, net in sorted(pins.items())
                                   if not is_output(pin) or net in names)
            handle.write(f"  {{lost_report_cell{index} {master} {{{connections}}} {brace(name)}}}\n")
        handle.write("}\n")
        handle.write("set cone_inputs {\n")
        for net, edge in sorted(inputs.items()):
            handle.write(f"  {{{brace('input:' + net)} {edge[0]} {' '.join(brace(field) for field in edge[1:])}}}\n")
        handle.write("}\n")
        handle.write("set cone_outputs {\n")
        for register, pin, net in outputs:
            handle.write(f"  {{{brace(register)} {pin} {brace(names.get(net, 'input:' + net))}}}\n")
        handle.write("}\n")

    with open(report_path, "w") as handle:
        handle.write(f"changed next-state pins: {len(changed)}\n")
        for rtl, pin in changed:
            handle.write(f"  {rtl} {pin}\n")
        handle.write(f"cone cells: {len(cells)}\n")
        for name, (master, _) in sorted(cells.items()):
            handle.write(f"  {master} {name}\n")
        handle.write(f"cone inputs: {len(inputs)}\n")
        for net, edge in sorted(inputs.items()):
            handle.write(f"  {' '.join(edge)}\n")
    print(open(report_path).read(), end="")


if __name__ == "__main__":
    main()
