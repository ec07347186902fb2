#!/usr/bin/env python3
"""Instances that an ECO changed, by name, against the baseline netlist of the same level.

A cell that keeps its name and function but takes another drive or Vt is resized, one
that takes another cell is remastered. Fill, decap and tap cells are not counted.
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_counts import UNCOUNTED, banned  # noqa: E402

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S)")
KIT_CELL = re.compile(r"^([A-Z0-9]+?)(x\d+f?|xp\d+|x\dp\d+)?_ASAP7_75t_(R|L|SL|SRAM)$")
DECLARATIONS = ("input", "output", "inout", "wire")


class ParseError(Exception):
    pass


def statements(text):
    """Yield (line, tokens) for each statement, ended by ';' or by endmodule."""
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment[0].count("\n"), text, flags=re.S)
    tokens, start_line, line, position = [], None, 1, 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:]
            if rest.strip():
                raise ParseError(f"line {line + rest[:len(rest) - len(rest.lstrip())].count(chr(10))}: "
                                 f"cannot read {rest.strip()[:40]!r}")
            break
        line += text[position:match.start(1)].count("\n")
        position = match.end()
        token = match[1]
        if start_line is None:
            start_line = line
        if token == ";":
            yield start_line, tokens
            tokens, start_line = [], None
        elif token == "endmodule" and not tokens:
            yield start_line, [token]
            start_line = None
        else:
            tokens.append(token)
    if tokens:
        raise ParseError(f"line {start_line}: statement without an end")


def instance(tokens):
    """(master, name) of a cell instance with named connections, or None."""
    if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
        return None
    if not re.fullmatch(r"[A-Za-z_][\w$]*", tokens[0]):
        return None
    if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", tokens[1]):
        return None
    body = tokens[3:-1]
    index = 0
    while index < len(body):
        if body[index] != "." or index + 2 >= len(body) or body[index + 2] != "(":
            return None
        depth, index = 0, index + 2
        while True:
            depth += {"(": 1, ")": -1}.get(body[index], 0)
            index += 1
            if depth == 0:
                break
            if index == len(body):
                return None
        if index < len(body):
            if body[index] != ",":
                return None
            index += 1
    return tokens[0], tokens[1]


def read_netlist(path):
    """Cell instances of every module, as {(module, name): master}."""
    cells = {}
    module = None
    with open(path) as handle:
        text = handle.read()
    for line, tokens in statements(text):
        keyword = tokens[0]
        if keyword == "module" and module is None and len(tokens) >= 2:
            module = tokens[1]
        elif keyword == "endmodule" and module is not None:
            module = None
        elif module is None:
            raise ParseError(f"{path} line {line}: {' '.join(tokens)[:60]!r} outside a module")
        elif keyword in DECLARATIONS or keyword == "assign":
            continue
        else:
            found = instance(tokens)
            if not found:
                raise ParseError(f"{path} line {line}: cannot parse {' '.join(tokens)[:60]!r}")
            master, name = found
            if (module, name) in cells:
                raise ParseError(f"{path} line {line}: instance {name} appears twice")
            cells[(module, name)] = master
    if module is not None:
        raise ParseError(f"{path}: module {module} has no endmodule")
    return {key: master for key, master in cells.items() if not UNCOUNTED.match(master)}


def function_of(master):
    match = KIT_CELL.match(master)
    return (match[1] if match else master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("baseline", help="netlist of the frozen design")
    parser.add_argument("eco", help="netlist after the ECO")
    parser.add_argument("--limit-pct", type=float, default=15.0, help="fail at this share of changed instances or more")
    parser.add_argument("--list", help="write every changed instance to this file")
    args = parser.parse_args()

    try:
        before = read_netlist(args.baseline)
        after = read_netlist(args.eco)
    except (OSError, ParseError) as error:
        print(f"FAIL: {error}")
        return 1
    if not before:
        print("FAIL: the baseline netlist has no instances")
        return 1

    changes = collections.defaultdict(list)
    for key in before.keys() | after.keys():
        old, new = before.get(key), after.get(key)
        if old == new:
            continue
        if old is None:
            kind = "added"
        elif new is None:
            kind = "removed"
        elif function_of(old) == function_of(new):
            kind = "resized"
        else:
            kind = "remastered"
        changes[kind].append((key, old, new))

    total = sum(len(items) for items in changes.values())
    share = 100.0 * total / len(before)
    print(f"baseline_instances {len(before)}")
    print(f"eco_instances {len(after)}")
    for kind in ("added", "removed", "resized", "remastered"):
        print(f"{kind} {len(changes[kind])}")
    print(f"changed {total}")
    print(f"changed_pct {share:.2f}")

    for label, cells in (("before", before), ("after", after)):
        bans = collections.Counter(master for master in cells.values() if banned(master))
        print(f"banned_{label} {sum(bans.values())}")
        for master, number in sorted(bans.items()):
            print(f"  {master} {number}")

    remasters = collections.Counter((old, new) for _, old, new in changes["remastered"])
    for (old, new), number in remasters.most_common(12):
        print(f"  remastered {old} -> {new} {number}")

    if args.list:
        with open(args.list, "w") as out:
            for kind in ("added", "removed", "resized", "remastered"):
                for (module, name), old, new in sorted(changes[kind]):
                    out.write(f"{kind} {module} {name} {old or '-'} {new or '-'}\n")

    failed = False
    if share >= args.limit_pct:
        print(f"FAIL: {share:.2f}% of the baseline's instances changed, at or above {args.limit_pct}%")
        failed = True
    if any(banned(master) for master in after.values()):
        print("FAIL: the ECO netlist holds banned cells")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
