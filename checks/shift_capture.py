import fnmatch
import re
import sys

# The shift constraints' hold exceptions, by the globs and regular expressions that pick
# their D pins. Each must appear verbatim in the SDC, so that a change there stops the
# check instead of leaving the two apart.
GROUPS = [
    ("write_sync.stage1", "*stage1*/D", "write_sync[./]stage1"),
    ("lane_up_sync.stage1", "*stage1*/D", "lane_up_sync[./]stage1"),
    ("free_sync.stage1", "*stage1*/D", "free_sync[./]stage1"),
    ("buffer.rd_data", "*rd_data*/D", "buffer[./]rd_data"),
]
FIFO_WORDS = "*g_entry?*stored*"
SCAN_PINS = ("CLK", "D", "SCD", "SCE", "Q")

netlist, sdc, module_file, plusarg_file = sys.argv[1:5]
forced, forced_netlist = (sys.argv[5:7] + ["", ""])[:2]

with open(sdc) as text:
    constraints = text.read()
for name, glob, rule in GROUPS:
    for word in (f"get_pins -hierarchical {glob}", f"{{{rule}}}"):
        if word not in constraints:
            sys.exit(f"FAIL {sdc}: no '{word}' for the {name} exception")
if f"get_cells -hierarchical {FIFO_WORDS}" not in constraints:
    sys.exit(f"FAIL {sdc}: no FIFO words '{FIFO_WORDS}'")

# cells and their pins, with escaped names in the netlist's own spelling
with open(netlist) as text:
    source = text.read()
identifier = r"\\\S+|[A-Za-z_][\w$]*"
cells = {}
for match in re.finditer(rf"^\s*(\w+)\s+({identifier})\s*\((.*?)\);", source, re.M | re.S):
    cell, instance, connections = match.groups()
    if cell in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    pins = dict(re.findall(rf"\.(\w+)\(\s*({identifier}(?:\[\d+\])?|[^()\s]*)\s*\)", connections))
    cells[instance.removeprefix("\\")] = (cell, instance, pins, match.span(3))
if not cells:
    sys.exit(f"FAIL {netlist}: no cells read")

fifo_words = [name for name in cells if fnmatch.fnmatchcase(name, FIFO_WORDS)]
if not fifo_words:
    sys.exit(f"FAIL {netlist}: no FIFO words match {FIFO_WORDS}")

flops = []
for group, (name, glob, rule) in enumerate(GROUPS):
    instance_glob, pin = glob.split("/")
    found = sorted(instance for instance, (_, _, pins, _) in cells.items()
                   if pin in pins and fnmatch.fnmatchcase(instance, instance_glob)
                   and re.search(rule, f"{instance}/{pin}"))
    if not found:
        sys.exit(f"FAIL {netlist}: no {glob} pin matches {rule}")
    for instance in found:
        cell, _, pins, _ = cells[instance]
        missing = [pin for pin in SCAN_PINS if pin not in pins]
        if missing:
            sys.exit(f"FAIL {netlist}: {instance} ({cell}) has no {' '.join(missing)} pin, so it is no scan flip-flop")
        flops.append((group, instance))

# The demonstration ties one enable low in a copy of the netlist. A force on the cell's
# SCE pin would not do, because the simulator merges an input port with the net outside
# and so holds every flip-flop on that enable buffer.
if forced:
    targets = [instance for _, instance in flops if forced in (instance, instance.split("$")[0])]
    if len(targets) != 1 or not forced_netlist:
        sys.exit(f"FAIL {len(targets)} checked flip-flops named {forced}, netlist copy '{forced_netlist}'")
    start, end = cells[targets[0]][3]
    tied, ties = re.subn(r"\.SCE\(\s*[^()]*?\s*\)", ".SCE(1'b0)", source[start:end])
    if ties != 1:
        sys.exit(f"FAIL {targets[0]}: {ties} SCE connections")
    with open(forced_netlist, "w") as out:
        out.write(source[:start] + tied + source[end:])


def path(instance, pin):
    spelled = cells[instance][1]
    if spelled.startswith("\\"):
        return f"scan_shift_tb.dut.{spelled} .{pin}"
    return f"scan_shift_tb.dut.{spelled}.{pin}"


with open(module_file, "w") as out:
    out.write("module shift_capture_flops;\n\n")
    for index, (group, instance) in enumerate(flops):
        out.write(f"  shift_capture #(.GROUP({group}), .NAME(\"{instance}\")) flop{index} (\n"
                  f"    .clk({path(instance, 'CLK')}),\n"
                  f"    .enable({path(instance, 'SCE')}),\n"
                  f"    .scan_data({path(instance, 'SCD')}),\n"
                  f"    .q({path(instance, 'Q')})\n"
                  f"  );\n")
    if forced:
        out.write(f"\n  initial $display(\"TIED SCE of {targets[0]} to 0\");\n")
    out.write("\nendmodule\n")

with open(plusarg_file, "w") as out:
    for group in range(len(GROUPS)):
        out.write(f"+capture_flops{group}={sum(1 for g, _ in flops if g == group)}\n")

counts = ", ".join(f"{name} {sum(1 for g, _ in flops if g == group)}" for group, (name, _, _) in enumerate(GROUPS))
print(f"{len(flops)} flip-flops behind the shift hold exceptions: {counts} (the read registers from {len(fifo_words)} FIFO words)")
if forced:
    print(f"scan enable of {targets[0]} tied to 0 in {forced_netlist}")
