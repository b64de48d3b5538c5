import re
import sys

TOP = "nadir_demod"
CORNERS = ("slow", "typical", "fast")
# nominal conditions of the kit's libraries that each view must carry
CONDITIONS = {"slow": (1.60, 100.0), "typical": (1.80, 25.0), "fast": (1.95, -40.0)}
CLOCKS = ("core_clk", "lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3")
SUPPLIES = {"vccd1": "POWER", "vssd1": "GROUND"}
OBSTRUCTED = ("met1", "met2", "met3", "met4")
OPEN_LAYER = "met5"
TOLERANCE_NS = 0.020
EDGE_UM = 1.0
# The reset pins are bounded to 8 ns up to the reset synchronizers with no clock latency,
# while the model's arcs on them count from the clock pin, so the two cannot be compared.
NOT_COMPARED = re.compile(r".*_rst_n$")


def netlist_ports(netlist):
    """{bit: direction} of the top module's ports, and {name: (direction, width)}."""
    with open(netlist) as text:
        source = text.read()
    start = source.find(f"module {TOP} ")
    if start < 0:
        start = source.find(f"module {TOP}(")
    if start < 0:
        sys.exit(f"FAIL no module {TOP} in {netlist}")
    body = source[start:source.find("endmodule", start)]
    ports = {}
    bits = {}
    for kind, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", body, re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports[name] = (kind, high - low + 1)
            for bit in range(low, high + 1):
                bits[f"{name}[{bit}]"] = kind
        else:
            ports[name] = (kind, 1)
            bits[name] = kind
    if not ports:
        sys.exit(f"FAIL no ports read from {netlist}")
    return ports, bits


def write_wrapper(netlist, wrapper):
    ports, _ = netlist_ports(netlist)
    lines = [f"module {TOP}_wrapper ({', '.join(ports)});"]
    for name, (kind, width) in ports.items():
        lines.append(f"  {kind} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    lines.append(f"  {TOP} block ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    with open(wrapper, "w") as out:
        out.write("\n".join(lines) + "\n")


def read_pin_order(path, problems):
    pins = {}
    die = None
    with open(path) as text:
        for line in text:
            if match := re.match(r"^#.* die ([\d.]+) x ([\d.]+) um", line):
                die = (float(match.group(1)), float(match.group(2)))
                continue
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5 or fields[0] not in ("west", "east", "north", "south"):
                problems.append(f"pin order: unparsed line: {line.rstrip()}")
                continue
            edge, pin, layer, x, y = fields
            if pin in pins:
                problems.append(f"pin order: {pin} listed twice")
            pins[pin] = (edge, layer, float(x), float(y))
    if die is None:
        problems.append("pin order: no die size in its header")
    return pins, die


def on_edge(edge, x0, y0, x1, y1, die):
    width, height = die
    return {"west": x0 <= EDGE_UM, "east": x1 >= width - EDGE_UM,
            "south": y0 <= EDGE_UM, "north": y1 >= height - EDGE_UM}[edge]


def read_lef(path, problems):
    with open(path) as text:
        lef = text.read()
    macro = re.search(rf"^MACRO {TOP}\s*$(.*?)^END {TOP}\s*$", lef, re.M | re.S)
    if not macro:
        problems.append(f"LEF: no macro {TOP}")
        return {}, None, {}
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        name, text = match.groups()
        direction = re.search(r"DIRECTION (\w+)", text)
        use = re.search(r"USE (\w+)", text)
        shapes = []
        layer = None
        for line in text.splitlines():
            if found := re.match(r"^\s*LAYER (\S+) ;", line):
                layer = found.group(1)
            elif found := re.match(r"^\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line):
                shapes.append((layer, *map(float, found.groups())))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstructions = {}
    if obs := re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S):
        layer = None
        for line in obs.group(1).splitlines():
            if found := re.match(r"^\s*LAYER (\S+) ;", line):
                layer = found.group(1)
            elif found := re.match(r"^\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line):
                obstructions.setdefault(layer, []).append(tuple(map(float, found.groups())))
    return pins, (float(size.group(1)), float(size.group(2))) if size else None, obstructions


def read_liberty(path, problems, label):
    with open(path) as text:
        lib = text.read()
    cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', lib, re.M)
    if cells != [TOP]:
        problems.append(f"{label}: cells {cells}, expected {TOP} alone")
    conditions = [float(re.search(rf"nom_{key}\s*:\s*([-\d.]+)", lib).group(1)) if re.search(rf"nom_{key}", lib)
                  else None for key in ("voltage", "temperature")]
    pins = {}
    clocks = set()
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', lib, re.M):
        name = match.group(1)
        depth = 1
        index = match.end()
        while depth and index < len(lib):
            depth += {"{": 1, "}": -1}.get(lib[index], 0)
            index += 1
        body = lib[match.end():index]
        own = re.sub(r"\{[^{}]*\}", "", re.sub(r"\{[^{}]*\}", "", body))
        direction = re.search(r"direction\s*:\s*(\w+)", own)
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "arcs": len(re.findall(r"\btiming\s*\(", body))}
        if re.search(r"\bclock\s*:\s*true", own):
            clocks.add(name)
    return pins, clocks, conditions


def structure(netlist, lef_path, pin_order_path, liberty_paths, problems):
    ports, bits = netlist_ports(netlist)
    lines = [f"netlist {netlist}: {len(ports)} ports, {len(bits)} bits"]

    order, die = read_pin_order(pin_order_path, problems)
    for bit in bits:
        if bit not in order:
            problems.append(f"pin order: port {bit} missing")
    for pin in order:
        if pin not in bits:
            problems.append(f"pin order: {pin} is no port of the netlist")
    if die:
        for pin, (edge, layer, x, y) in order.items():
            if not on_edge(edge, x, y, x, y, die):
                problems.append(f"pin order: {pin} at ({x}, {y}) is not on the {edge} edge")
    edges = {}
    for edge, *_ in order.values():
        edges[edge] = edges.get(edge, 0) + 1
    lines.append(f"pin order {pin_order_path}: {len(order)} pins, "
                 + ", ".join(f"{edge} {edges.get(edge, 0)}" for edge in ("west", "north", "east", "south")))

    pins, size, obstructions = read_lef(lef_path, problems)
    if size is None or die is None or abs(size[0] - die[0]) > 0.01 or abs(size[1] - die[1]) > 0.01:
        problems.append(f"LEF: size {size} differs from the pin order's die {die}")
    checked = 0
    for bit, kind in bits.items():
        pin = pins.get(bit)
        if pin is None:
            problems.append(f"LEF: port {bit} missing")
            continue
        if (pin["direction"] or "").lower() != kind:
            problems.append(f"LEF: {bit} is {pin['direction']}, the netlist has {kind}")
        if bit not in order or not pin["shapes"] or die is None:
            continue
        edge, layer, x, y = order[bit]
        fits = [shape for shape in pin["shapes"] if shape[0] == layer and on_edge(edge, *shape[1:], die)
                and shape[1] - 0.01 <= x <= shape[3] + 0.01 and shape[2] - 0.01 <= y <= shape[4] + 0.01]
        if not fits:
            problems.append(f"LEF: {bit} has no {layer} shape on the {edge} edge at ({x}, {y}) as the pin order gives")
        else:
            checked += 1
    for name, pin in pins.items():
        if name in SUPPLIES:
            layers = {shape[0] for shape in pin["shapes"]}
            if pin["use"] != SUPPLIES[name] or layers != {OPEN_LAYER}:
                problems.append(f"LEF: supply pin {name} is {pin['use']} on {sorted(layers)}, "
                                f"expected {SUPPLIES[name]} on {OPEN_LAYER}")
        elif name not in bits:
            problems.append(f"LEF: pin {name} is no port of the netlist")
    for name in SUPPLIES:
        if name not in pins:
            problems.append(f"LEF: supply pin {name} missing")
    for layer in OBSTRUCTED:
        whole = size and any(x0 <= 0 and y0 <= 0 and x1 >= size[0] and y1 >= size[1]
                             for x0, y0, x1, y1 in obstructions.get(layer, []))
        if not whole:
            problems.append(f"LEF: {layer} is not obstructed over the whole block")
    if OPEN_LAYER in obstructions:
        problems.append(f"LEF: {OPEN_LAYER} is obstructed, where the chip grid runs")
    lines.append(f"LEF {lef_path}: {checked} of {len(bits)} signal pins on their edge and place, "
                 f"obstructions on {', '.join(layer for layer in obstructions)}")

    for corner, path in liberty_paths.items():
        label = f"Liberty {corner}"
        lib_pins, clocks, conditions = read_liberty(path, problems, label)
        widths = {}
        for name, pin in lib_pins.items():
            base = re.sub(r"\[\d+\]$", "", name)
            widths[base] = widths.get(base, 0) + 1
            if name not in bits:
                problems.append(f"{label}: pin {name} is no port of the netlist")
            elif pin["direction"] != bits[name]:
                problems.append(f"{label}: {name} is {pin['direction']}, the netlist has {bits[name]}")
        for name, (kind, width) in ports.items():
            if widths.get(name, 0) != width:
                problems.append(f"{label}: {name} has {widths.get(name, 0)} bits, the netlist {width}")
        for clock in CLOCKS:
            if clock not in clocks:
                problems.append(f"{label}: {clock} is not a clock pin")
        if conditions != list(CONDITIONS[corner]):
            problems.append(f"{label}: nominal {conditions[0]} V and {conditions[1]} C, "
                            f"expected {CONDITIONS[corner][0]} V and {CONDITIONS[corner][1]} C")
        arcs = sum(pin["arcs"] for pin in lib_pins.values())
        lines.append(f"Liberty {corner} {path}: {len(lib_pins)} pins, {arcs} timing groups, "
                     f"{conditions[0]} V {conditions[1]} C")
    return lines


def read_timing(path, problems):
    rows = {}
    try:
        with open(path) as text:
            header = text.readline().split()
            for line in text:
                fields = line.rstrip("\n").split("\t")
                rows[fields[0]] = dict(zip(header, fields))
    except OSError:
        problems.append(f"no timing from {path}")
    return rows


def number(value):
    try:
        result = float(value)
    except (TypeError, ValueError):
        return None
    return result if abs(result) < 1e9 else None


def timing(timing_dir, bits, problems):
    lines = []
    for corner in CORNERS:
        flat = read_timing(f"{timing_dir}/flat.{corner}.tsv", problems)
        model = read_timing(f"{timing_dir}/model.{corner}.tsv", problems)
        if not flat or not model:
            problems.append(f"{corner}: no port timing")
            continue
        compared = 0
        untimed = 0
        skipped = 0
        clocks = 0
        worst = (0.0, "-")
        least = {}
        for port in bits:
            if port not in flat or port not in model:
                problems.append(f"{corner}: port {port} missing in the {'flat' if port not in flat else 'model'} session")
                continue
            entry = flat[port]
            if entry["clock"] != model[port]["clock"]:
                problems.append(f"{corner}: {port} is a clock in one session only")
            if entry["clock"] == "1":
                clocks += 1
                continue
            if NOT_COMPARED.match(port):
                skipped += 1
                continue
            direction = entry["direction"]
            for side in ("max", "min"):
                flat_slack = number(entry[f"slack_{side}"])
                model_slack = number(model[port][f"slack_{side}"])
                if flat_slack is None and model_slack is None:
                    untimed += 1
                    continue
                if flat_slack is None or model_slack is None:
                    problems.append(f"{corner}: {port} {side} slack {entry[f'slack_{side}']} flat, "
                                    f"{model[port][f'slack_{side}']} through the model")
                    continue
                flat_budget = number(entry[f"budget_{side}"])
                model_budget = number(model[port][f"budget_{side}"])
                if flat_budget is None or model_budget is None:
                    problems.append(f"{corner}: {port} has no {side} budget time")
                    continue
                # an earlier reference moves an input's arrival and an output's required time alike
                shift = flat_budget - model_budget
                if direction == "input":
                    shifted = model_slack - shift if side == "max" else model_slack + shift
                else:
                    shifted = model_slack + shift if side == "max" else model_slack - shift
                difference = flat_slack - shifted
                compared += 1
                key = ("setup" if side == "max" else "hold", direction)
                if key not in least or flat_slack < least[key][0]:
                    least[key] = (flat_slack, shifted, port)
                if abs(difference) > abs(worst[0]):
                    worst = (difference, f"{port} {'setup' if side == 'max' else 'hold'}")
                if abs(difference) > TOLERANCE_NS:
                    problems.append(f"{corner}: {port} {'setup' if side == 'max' else 'hold'} slack "
                                    f"{flat_slack:.3f} ns flat, {shifted:.3f} ns through the model")
        if not compared:
            problems.append(f"{corner}: no port path compared")
        lines.append(f"{corner}: {compared} port checks compared, {untimed} untimed in both, {clocks} clock "
                     f"and {skipped} reset pins left out; largest difference {worst[0] * 1000:+.1f} ps ({worst[1]})")
        for (check, direction), (flat_slack, shifted, port) in sorted(least.items()):
            lines.append(f"  worst {check:5} {direction:6} {port:18} flat {flat_slack:7.3f} ns, "
                         f"model {shifted:7.3f} ns")
    return lines


def compare(netlist, lef, pin_order, slow, typical, fast, timing_dir, report):
    problems = []
    lines = structure(netlist, lef, pin_order, {"slow": slow, "typical": typical, "fast": fast}, problems)
    lines.append(f"port slack through the Liberty views against the flat extracted design, "
                 f"within {TOLERANCE_NS * 1000:.0f} ps")
    lines += timing(timing_dir, netlist_ports(netlist)[1], problems)
    lines += [f"FAIL {problem}" for problem in problems]
    lines.append(f"VIEWS {'FAIL' if problems else 'PASS'}")
    with open(report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "wrapper":
        write_wrapper(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 10 and sys.argv[1] == "compare":
        compare(*sys.argv[2:])
    else:
        sys.exit("usage: views.py wrapper NETLIST WRAPPER | "
                 "compare NETLIST LEF PIN_ORDER SLOW TYPICAL FAST TIMING_DIR REPORT")
