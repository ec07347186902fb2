#!/usr/bin/env python3
"""Write the ASAP7 platform of the late kit release: the installed platform without the banned
cells, and with the wire capacitance of the lower metals raised."""
import argparse
import fnmatch
import gzip
import os
import pathlib
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_counts import FLAVOURS, banned  # noqa: E402

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CELL_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
CORNERS = ("FF", "SS", "TT")
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
SET_RC = "setRC.tcl"
RCX_RULES = "rcx_patterns.rules"
FLOW_VIEWS = ("KLayout/asap7.lyt", "KLayout/asap7.lyp", "openRoad/make_tracks.tcl", "verilog/stdcell")
MARKER = ".kit_update"

CELL_LIBERTY = re.compile(r"lib/NLDM/asap7sc7p5t_(\w+?)_(\w+?)_(FF|SS|TT)_nldm_\w+\.lib(\.gz)?$")
CELL_LEF = re.compile(r"lef/asap7sc7p5t_28_(\w+?)_1x_\w+\.lef$")
LIBERTY_CELL = re.compile(r'^[ \t]*cell\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{', re.M)
BRACE = re.compile(r"[{}]")
LEF_MACRO = re.compile(r"^MACRO[ \t]+(\S+)[ \t]*\n.*?^END[ \t]+\1[ \t]*\n", re.M | re.S)
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


class KitError(Exception):
    pass


def inside(path, folder):
    return path == folder or path.startswith(folder.rstrip(os.sep) + os.sep)


def ignored_by_git(relative):
    try:
        result = subprocess.run(["git", "-C", str(REPOSITORY), "check-ignore", "-q", relative],
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    except FileNotFoundError:
        return relative.split(os.sep)[0] == "build"
    if result.returncode > 1:
        return relative.split(os.sep)[0] == "build"
    return result.returncode == 0


def check_output(path, kit):
    real = os.path.realpath(path)
    kit_real = os.path.realpath(kit)
    repository = os.path.realpath(REPOSITORY)
    if inside(real, kit_real) or inside(kit_real, real):
        raise KitError(f"output {path} lies in the installed kit {kit}")
    if inside(repository, real):
        raise KitError(f"output {path} would hold the repository")
    if inside(real, repository) and not ignored_by_git(os.path.relpath(real, repository)):
        raise KitError(f"output {path} lies in the repository's tracked tree")


# views of the installed kit

def find_views(kit):
    if not kit.is_dir():
        raise KitError(f"no platform folder at {kit}")
    for name in (TECH_LEF, SET_RC, RCX_RULES) + FLOW_VIEWS:
        if not (kit / name).exists():
            raise KitError(f"the platform has no {name}")

    files = sorted(str(path.relative_to(kit)) for path in kit.rglob("*") if not path.is_dir())
    lefs = {match[1]: name for name in files if (match := CELL_LEF.match(name))}
    liberty = [name for name in files if CELL_LIBERTY.match(name)]
    if not lefs:
        raise KitError("the platform has no cell LEF")

    vts = {FLAVOURS.get(flavour, flavour) for flavour in lefs}
    for flavour in lefs:
        if not list(kit.glob(f"gds/asap7sc7p5t_28_{flavour}_*.gds")):
            raise KitError(f"the platform has no GDS of its {flavour} cells")
    views = {CELL_LIBERTY.match(name).group(1, 2, 3) for name in liberty}
    unmatched = sorted(vt for group, vt, corner in views if group in CELL_GROUPS and vt not in vts)
    if unmatched:
        raise KitError(f"the platform has Liberty of {unmatched[0]} cells but no LEF of them")
    for group in CELL_GROUPS:
        for vt in vts:
            for corner in CORNERS:
                if (group, vt, corner) not in views:
                    raise KitError(f"the platform has no Liberty file of {group} {vt} cells at {corner}")
    return files, lefs, liberty


def macro_names(path):
    return re.findall(r"^MACRO[ \t]+(\S+)", path.read_text(encoding="latin-1"), re.M)


def routing_layers(text):
    layers = []
    for name, body in re.findall(r"^LAYER[ \t]+(\S+)[ \t]*\n(.*?)^END[ \t]+\1", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            layers.append(name)
    return layers


# cell ban

def group_end(text, opening):
    depth = 0
    for match in BRACE.finditer(text, opening):
        depth += 1 if match[0] == "{" else -1
        if depth == 0:
            end = match.end()
            return end + 1 if text.startswith("\n", end) else end
    raise KitError("a Liberty cell group has no closing brace")


def strip_liberty(text, is_banned):
    pieces, removed, position = [], [], 0
    for match in LIBERTY_CELL.finditer(text):
        if match.start() < position or not is_banned(match[1]):
            continue
        pieces.append(text[position:match.start()])
        position = group_end(text, match.end() - 1)
        removed.append(match[1])
    pieces.append(text[position:])
    return "".join(pieces), removed


def strip_lef(text, is_banned):
    removed = []

    def drop(match):
        if is_banned(match[1]):
            removed.append(match[1])
            return ""
        return match[0]

    return LEF_MACRO.sub(drop, text), removed


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rb") as stream:
            return stream.read().decode("latin-1")
    return path.read_text(encoding="latin-1")


def write_text(path, text):
    data = text.encode("latin-1")
    if path.suffix == ".gz":
        # mtime 0 keeps the output identical from run to run
        with open(path, "wb") as raw, gzip.GzipFile(fileobj=raw, mode="wb", compresslevel=6, mtime=0) as stream:
            stream.write(data)
    else:
        path.write_bytes(data)


# capacitance

def scaled(value, scale, digits):
    return format(float(value) * scale, digits)


def scale_set_rc(text, layers, scale):
    changes = []
    covered = set()
    rated = set(re.findall(r"^\s*set_layer_rc\s+-layer\s+(\S+).*-capacitance", text, re.M))
    lines = text.split("\n")
    for index, line in enumerate(lines):
        match = re.match(r"(\s*set_layer_rc\s+-layer\s+(\S+)\s.*-capacitance\s+)(\S+)(.*)$", line)
        if match and match[2] in layers:
            after = scaled(match[3], scale, ".7E")
            lines[index] = match[1] + after + match[4]
            changes.append((match[2], f"{SET_RC} set_layer_rc -capacitance", match[3], after))
            covered.add(match[2])
            continue
        # The wire averages stand for every rated layer, so they scale only when all of them do.
        match = re.match(r"(\s*set_wire_rc\s+-(signal|clock)\s.*-capacitance\s+)(\S+)(.*)$", line)
        if match and rated <= set(layers):
            after = scaled(match[3], scale, ".7E")
            lines[index] = match[1] + after + match[4]
            changes.append((f"{match[2]} wires", f"{SET_RC} set_wire_rc -{match[2]} -capacitance", match[3], after))
    return "\n".join(lines), changes, covered


def scale_rules(text, layer_numbers, scale):
    """Columns of a rules table are distance, coupling, fringe and resistance. RESOVER tables
    hold resistance only."""
    changes = []
    covered = set()
    lines = text.split("\n")
    section = None
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "Metal":
            section = (int(fields[1]), " ".join(fields[2:]))
            continue
        if section is None or section[0] not in layer_numbers or section[1].startswith("RESOVER"):
            continue
        if len(fields) != 4 or not all(NUMBER.match(field) for field in fields):
            continue
        layer = layer_numbers[section[0]]
        covered.add(layer)
        for column, label in ((1, "coupling"), (2, "fringe")):
            if float(fields[column]) != 0.0:
                after = scaled(fields[column], scale, ".8g")
                changes.append((layer, f"{RCX_RULES} {section[1]} distance {fields[0]} {label}",
                                fields[column], after))
                fields[column] = after
        lines[index] = " ".join(fields)
    return "\n".join(lines), changes, covered


def scale_tech_lef(text, layers, scale):
    changes = []

    def layer_block(match):
        if match[1] not in layers:
            return match[0]

        def value(statement):
            after = scaled(statement[2], scale, ".8g")
            changes.append((match[1], f"technology LEF {statement[1].split()[0]}", statement[2], after))
            return statement[1] + after + statement[3]

        return re.sub(r"^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;)", value, match[0], flags=re.M)

    text = re.sub(r"^LAYER[ \t]+(\S+)[ \t]*\n.*?^END[ \t]+\1", layer_block, text, flags=re.M | re.S)
    return text, changes


# output

def kit_link(kit, name):
    path = kit / name
    return path.is_symlink() and inside(os.path.realpath(path), os.path.realpath(kit))


def link(kit, name, staging):
    target = staging / name
    if kit_link(kit, name):
        target.symlink_to(os.readlink(kit / name))
    else:
        target.symlink_to(os.path.abspath(kit / name))


def check_replaceable(path):
    if path.is_symlink() or path.is_file():
        raise KitError(f"output {path} is a file")
    if path.exists() and not (path / MARKER).is_file():
        raise KitError(f"refusing to replace {path}, which this script did not write")


def clear(path):
    check_replaceable(path)
    if path.exists():
        shutil.rmtree(path)


def update(kit, out, layers, scale, extra_bans):
    staging = out.with_name(out.name + ".partial")
    check_replaceable(out)
    check_replaceable(staging)
    files, lefs, liberty = find_views(kit)
    cells = sorted({cell for name in lefs.values() for cell in macro_names(kit / name)})

    def is_banned(cell):
        return banned(cell) or any(fnmatch.fnmatchcase(cell, pattern) for pattern in extra_bans)

    if not any(banned(cell) for cell in cells):
        raise KitError("the ban of cell_counts.banned matches no cell of the kit")
    for pattern in extra_bans:
        if not any(fnmatch.fnmatchcase(cell, pattern) for cell in cells):
            raise KitError(f"the ban {pattern} matches no cell of the kit")

    tech = (kit / TECH_LEF).read_text(encoding="latin-1")
    routing = routing_layers(tech)
    for layer in layers:
        if layer not in routing:
            raise KitError(f"layer {layer} matches no routing layer of {TECH_LEF}")
    layer_numbers = {routing.index(layer) + 1: layer for layer in layers}
    set_rc, set_rc_changes, set_rc_layers = scale_set_rc((kit / SET_RC).read_text(), layers, scale)
    rules, rules_changes, rules_layers = scale_rules((kit / RCX_RULES).read_text(), layer_numbers, scale)
    tech, tech_changes = scale_tech_lef(tech, layers, scale)
    for layer in layers:
        if layer not in set_rc_layers:
            raise KitError(f"layer {layer} matches no rule in {SET_RC}")
        if layer not in rules_layers:
            raise KitError(f"layer {layer} matches no rule in {RCX_RULES}")
    rewritten = {SET_RC: (set_rc, set_rc_changes), RCX_RULES: (rules, rules_changes), TECH_LEF: (tech, tech_changes)}

    clear(staging)
    staging.mkdir(parents=True)
    (staging / MARKER).write_text(f"{kit}\n")
    try:
        removed = write_platform(kit, staging, files, lefs, liberty, is_banned, rewritten)
    except BaseException:
        shutil.rmtree(staging)
        raise
    clear(out)
    staging.rename(out)
    return removed, set_rc_changes + rules_changes + tech_changes


def write_platform(kit, staging, files, lefs, liberty, is_banned, rewritten):
    removed = []
    for name in files:
        (staging / name).parent.mkdir(parents=True, exist_ok=True)
        if (name in liberty or name in lefs.values()) and not kit_link(kit, name):
            strip = strip_liberty if name in liberty else strip_lef
            text, names = strip(read_text(kit / name), is_banned)
            if names:
                write_text(staging / name, text)
                removed += [(cell, name) for cell in names]
            else:
                link(kit, name, staging)
        elif name in rewritten and rewritten[name][1]:
            write_text(staging / name, rewritten[name][0])
        else:
            link(kit, name, staging)

    # the same cells must leave the LEF and every corner of a flavour
    for flavour, lef in lefs.items():
        vt = FLAVOURS.get(flavour, flavour)
        expected = {cell for cell in macro_names(kit / lef) if is_banned(cell)}
        for corner in CORNERS:
            gone = {cell for cell, name in removed
                    if (match := CELL_LIBERTY.match(name)) and match.group(2, 3) == (vt, corner)}
            if gone != expected:
                raise KitError(f"the ban takes {len(expected)} cells from {lef} "
                               f"but {len(gone)} from the Liberty of {vt} at {corner}")
    return removed


def write_changes(path, kit, out, layers, scale, removed, changes):
    lines = [f"kit update of {kit}", f"written to {out}", ""]
    lines.append(f"{'removed cell':32} file")
    lines += [f"{cell:32} {name}" for cell, name in removed]
    liberty = [name for cell, name in removed if "/NLDM/" in name]
    lef = [name for cell, name in removed if name.startswith("lef/")]
    lines.append(f"total {len(liberty)} cells removed from {len(set(liberty))} Liberty files, "
                 f"{len(lef)} from {len(set(lef))} LEF files, {len({cell for cell, name in removed})} distinct cells")
    lines.append("")

    lines.append(f"capacitance of {' '.join(layers)} times {scale}")
    lines.append(f"{'layer':12} {'value':64} {'before':>14} {'after':>14}")
    order = {layer: index for index, layer in enumerate(layers)}
    changes = sorted(changes, key=lambda change: order.get(change[0], len(order)))
    lines += [f"{layer:12} {item:64} {before:>14} {after:>14}" for layer, item, before, after in changes]
    if not any("technology LEF" in item for layer, item, before, after in changes):
        lines.append(f"{TECH_LEF} has no CAPACITANCE statement on these layers and is unchanged")
    lines.append("")

    lines.append(f"{'layer':12} {'file':20} {'values':>7} {'sum before':>14} {'sum after':>14} {'ratio':>9}")
    totals = {}
    for layer, item, before, after in changes:
        total = totals.setdefault((layer, item.split()[0]), [0, 0.0, 0.0])
        total[0] += 1
        total[1] += float(before)
        total[2] += float(after)
    for (layer, source), (count, before, after) in totals.items():
        lines.append(f"{layer:12} {source:20} {count:7} {before:14.6e} {after:14.6e} {after / before:9.6f}")
    lines.append(f"total {len(changes)} values changed")
    path.write_text("\n".join(lines) + "\n")


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(flow_home, "platforms", "asap7"), help="installed platform")
    parser.add_argument("--out", default="build/kit/asap7", help="folder of the updated platform")
    parser.add_argument("--changes", help="list of changes (default: changes.txt beside the output folder)")
    parser.add_argument("--layers", nargs="+", default=[f"M{number}" for number in range(1, 8)])
    parser.add_argument("--scale", type=float, default=1.1, help="factor on the layers' capacitance")
    parser.add_argument("--ban", action="append", default=[], metavar="PATTERN",
                        help="a further cell name pattern to ban, beside cell_counts.banned")
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    out = pathlib.Path(args.out)
    changes = pathlib.Path(args.changes) if args.changes else out.parent / "changes.txt"
    try:
        check_output(str(out), kit)
        check_output(str(changes), kit)
        removed, values = update(kit, out, args.layers, args.scale, args.ban)
        changes.parent.mkdir(parents=True, exist_ok=True)
        write_changes(changes, kit, out, args.layers, args.scale, removed, values)
    except (KitError, OSError) as error:
        print(f"kit_update: {error}", file=sys.stderr)
        return 1
    print(f"kit_update: {len(removed)} cells removed, {len(values)} layer values changed, see {changes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
