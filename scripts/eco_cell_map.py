#!/usr/bin/env python3
"""Legal replacements for the cells that the kit update bans, found by their Liberty functions.

Writes a Tcl list of rows {BANNED FIRST FIRST_INPUTS SECOND SECOND_INPUTS}. FIRST takes
the banned cell's name and place. Without a SECOND cell it drives the banned cell's
output net; with one, it drives a new net into the SECOND cell, which then drives the
output. Each INPUTS list pairs a pin of the new cell with a pin of the banned cell, or
with "-" for the new net. One cell of the same function is taken where the kit has one,
else the smaller of the complement with an inverter and a cell of all inputs but one with
a two-input gate, all of the banned cell's Vt.
"""
import argparse
import fnmatch
import glob
import gzip
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_counts import banned  # noqa: E402

BRACE = re.compile(r"[{}]")


def blocks(text, keyword, start=0, end=None):
    """Yield (name, begin, end) of each group KEYWORD(NAME) { ... } between start and end."""
    end = len(text) if end is None else end
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        for brace in BRACE.finditer(text, match.end()):
            depth += 1 if brace[0] == "{" else -1
            if not depth:
                break
        yield match[1], match.end(), brace.start()
        position = brace.end()


def truth_table(function, pins):
    """Outputs of a Liberty function for every input combination, the first pin slowest."""
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = expression.replace("&", " and ").replace("|", " or ")
    expression = re.sub(r"(\w+)'", r"(not \1)", expression)
    code = compile(expression.strip(), function, "eval")
    return tuple(bool(eval(code, {"__builtins__": {}}, dict(zip(pins, values))))
                 for values in itertools.product((False, True), repeat=len(pins)))


def read_cells(paths):
    """Combinational cells with one output: {name: (area, inputs, output, table)}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, begin, end in blocks(text, "cell"):
            area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", text[begin:end])
            inputs, outputs = [], []
            for pin, pin_begin, pin_end in blocks(text, "pin", begin, end):
                body = text[pin_begin:pin_end]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                if direction and direction[1] == "input":
                    inputs.append(pin)
                elif direction and direction[1] == "output":
                    outputs.append((pin, function[1] if function else None))
            if len(outputs) != 1 or not outputs[0][1] or "^" in outputs[0][1]:
                continue
            output, function = outputs[0]
            # sequential cells name their state in the function
            if not set(re.findall(r"[A-Za-z_]\w*", function)) <= set(inputs):
                continue
            inputs.sort()
            cells[name] = (float(area[1]) if area else 0.0, inputs, output, truth_table(function, inputs))
    return cells


def remap(table, width, sources):
    """Table over `width` pins of a cell whose input k is pin sources[k] of those pins."""
    result = []
    for index in range(1 << width):
        values = [(index >> (width - 1 - pin)) & 1 for pin in range(width)]
        inner = 0
        for source in sources:
            inner = (inner << 1) | values[source]
        result.append(table[inner])
    return tuple(result)


def single(old, candidates):
    """Best (area, first, first_inputs, inverted) over cells that compute old or its complement."""
    _, old_inputs, _, old_table = old
    width = len(old_inputs)
    complement = tuple(not value for value in old_table)
    best = None
    for name, (area, inputs, _, table) in candidates.items():
        if len(inputs) != width:
            continue
        for order in itertools.permutations(range(width)):
            mapped = remap(table, width, order)
            if mapped not in (old_table, complement):
                continue
            kept = sum(new == old_inputs[source] for new, source in zip(inputs, order))
            key = (mapped == complement, area, -kept, name)
            if best is None or key < best[0]:
                best = (key, name, [(new, old_inputs[source]) for new, source in zip(inputs, order)])
    return best


def decompose(old, candidates):
    """Best (area, first, first_inputs, second, second_inputs): a cell on all inputs but
    one, and a two-input gate of its output and the last input."""
    _, old_inputs, _, old_table = old
    width = len(old_inputs)
    gates = {name: cell for name, cell in candidates.items() if len(cell[1]) == 2}
    best = None
    for name, (area, inputs, _, table) in candidates.items():
        if len(inputs) != width - 1:
            continue
        for direct in range(width):
            others = [pin for pin in range(width) if pin != direct]
            for order in itertools.permutations(others):
                inner = remap(table, width, order)
                for gate_name, (gate_area, gate_inputs, _, gate_table) in gates.items():
                    for inner_pin in (0, 1):
                        combined = tuple(
                            gate_table[(value << 1 | ((index >> (width - 1 - direct)) & 1)) if inner_pin == 0
                                       else (((index >> (width - 1 - direct)) & 1) << 1 | value)]
                            for index, value in enumerate(inner))
                        if combined != old_table:
                            continue
                        key = (area + gate_area, name, gate_name)
                        if best is None or key < best[0]:
                            first_inputs = [(new, old_inputs[source]) for new, source in zip(inputs, order)]
                            second_inputs = [(gate_inputs[inner_pin], "-"), (gate_inputs[1 - inner_pin], old_inputs[direct])]
                            best = (key, name, first_inputs, gate_name, second_inputs)
    return best


def libraries(platform, vts):
    paths = []
    for vt in vts:
        for group in ("INVBUF", "SIMPLE", "AO", "OA"):
            paths += sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt}_SS_nldm_*")))[:1]
    return paths


def tcl_pairs(pairs):
    return "{" + " ".join(f"{new} {old}" for new, old in pairs) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--baseline-platform", required=True, help="the kit as installed, with the banned cells")
    parser.add_argument("--platform", required=True, help="the updated kit")
    parser.add_argument("--vts", nargs="+", default=["RVT", "LVT", "SLVT"])
    parser.add_argument("--dont-use", nargs="*", default=[], help="patterns of cells never chosen")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    old_cells = read_cells(libraries(args.baseline_platform, args.vts))
    new_cells = read_cells(libraries(args.platform, args.vts))
    legal = {name: cell for name, cell in new_cells.items()
             if not banned(name) and not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.dont_use)}
    rows = []
    failed = False
    for name in sorted(old_cells):
        if not banned(name):
            continue
        if name in new_cells:
            print(f"FAIL: {name} is still in the updated kit")
            failed = True
            continue
        suffix = name[name.rindex("_"):]
        candidates = {other: cell for other, cell in legal.items() if other.endswith(suffix)}
        found = single(old_cells[name], candidates)
        if found and not found[0][0]:
            _, first, first_inputs = found
            rows.append(f"    {{{name} {first} {tcl_pairs(first_inputs)} {{}} {{}}}}")
            print(f"{name} -> {first}")
            continue
        inverters = [(cell[0], other) for other, cell in candidates.items()
                     if len(cell[1]) == 1 and cell[3] == (True, False)]
        options = []
        if found and inverters:
            _, first, first_inputs = found
            area, inverter = min(inverters)
            options.append((found[0][1] + area, first, first_inputs, inverter, [(candidates[inverter][1][0], "-")]))
        split = decompose(old_cells[name], candidates)
        if split:
            options.append((split[0][0],) + split[1:])
        if not options:
            print(f"FAIL: no legal cells compute {name}")
            failed = True
            continue
        _, first, first_inputs, second, second_inputs = min(options, key=lambda option: option[0])
        rows.append(f"    {{{name} {first} {tcl_pairs(first_inputs)} {second} {tcl_pairs(second_inputs)}}}")
        print(f"{name} -> {first} and {second}")

    with open(args.output, "w") as out:
        out.write("set eco_cell_map {\n" + "\n".join(rows) + "\n}\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
