#!/usr/bin/env python3
import argparse
import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
LIB_NAME = MACRO + "_TT_1p8V_25C.lib"
LEF_NAME = MACRO + ".lef"
GATE_AREA = "ANTENNAGATEAREA 0.06 ;"


def fail(message):
    sys.exit(f"macro_views: {message}")


def groups(text):
    """Yield (kind, start, open_brace, close_brace) for every Liberty group."""
    stack = []
    header = re.compile(r"(\w+)\s*\([^()]*\)\s*$")
    index = 0
    while index < len(text):
        char = text[index]
        if text.startswith("/*", index):
            index = text.index("*/", index) + 2
            continue
        if char == '"':
            index = text.index('"', index + 1) + 1
            continue
        if char == "{":
            line_start = text.rfind("\n", 0, index) + 1
            match = header.search(text[line_start:index])
            kind = match.group(1) if match else ""
            stack.append((kind, line_start, index))
        elif char == "}":
            if not stack:
                fail("unbalanced braces in the Liberty file")
            kind, start, opened = stack.pop()
            yield kind, start, opened, index
        index += 1
    if stack:
        fail("unbalanced braces in the Liberty file")


def strip_input_slew_limits(text):
    spans = sorted((opened, closed) for kind, _, opened, closed in groups(text) if kind in ("bus", "pin"))
    removals = []
    for opened, closed in spans:
        inner = [(o, c) for o, c in spans if opened < o and c < closed]
        body = text[opened + 1:closed]
        for o, c in inner:
            body = body[:o - opened - 1] + " " * (c - o + 1) + body[c - opened:]
        if not re.search(r"^\s*direction\s*:\s*input\s*;", body, re.M):
            continue
        for match in re.finditer(r"^[ \t]*max_transition\s*:[^;]*;[ \t]*\n", body, re.M):
            removals.append((opened + 1 + match.start(), opened + 1 + match.end()))
    for start, end in sorted(set(removals), reverse=True):
        text = text[:start] + text[end:]
    return text, len(set(removals))


def add_gate_area(text):
    lines = text.splitlines(keepends=True)
    result = []
    pin = None
    added = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
            pin = None
        result.append(line)
        if pin is not None and words[:3] == ["DIRECTION", "INPUT", ";"]:
            indent = line[:len(line) - len(line.lstrip())]
            result.append(f"{indent}{GATE_AREA}\n")
            added += 1
    if "ANTENNAGATEAREA" in text:
        fail("the kit's LEF already has antenna gate areas; review this script")
    return "".join(result), added


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    temporary = path + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/views")
    arguments = parser.parse_args()

    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    macros = os.path.join(kit, "sky130A", "libs.ref", "sky130_sram_macros")
    os.makedirs(arguments.out, exist_ok=True)

    # liberty without the 0.04 ns input slew limit
    with open(os.path.join(macros, "lib", LIB_NAME)) as handle:
        liberty = handle.read()
    liberty, removed = strip_input_slew_limits(liberty)
    if removed != 3:
        fail(f"expected the limit on addr0, wmask0 and addr1, removed {removed}")
    if re.search(r"max_transition\s*:\s*0\.04\b", liberty):
        fail("a 0.04 ns limit is left in the Liberty copy")
    write_if_changed(os.path.join(arguments.out, LIB_NAME), liberty)

    # lef with a gate area on every input pin
    with open(os.path.join(macros, "lef", LEF_NAME)) as handle:
        lef = handle.read()
    lef, added = add_gate_area(lef)
    if added != 59:
        fail(f"expected 59 input pins in the LEF, found {added}")
    write_if_changed(os.path.join(arguments.out, LEF_NAME), lef)


if __name__ == "__main__":
    main()
