#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance fitted to an extracted layout, as set_layer_rc lines."""
import argparse
import collections
import os
import re
import sys

import numpy

RES_SCALE = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
CAP_SCALE = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}


class FitError(Exception):
    pass


def layer_range(text):
    """M2-M7 or M2,M3 into a list of layer names."""
    names = []
    for part in text.split(","):
        match = re.fullmatch(r"([A-Za-z]+)(\d+)-\1?(\d+)", part.strip())
        if match:
            names += [f"{match[1]}{index}" for index in range(int(match[2]), int(match[3]) + 1)]
        else:
            names.append(part.strip())
    return names


def read_lef_layers(paths):
    """Routing and cut layers in order, and the cut and metal layers of every fixed via."""
    routing, cuts, via_cuts = [], set(), {}
    for path in paths:
        layer = via = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer is not None:
                if words[1] == "ROUTING" and layer not in routing:
                    routing.append(layer)
                elif words[1] == "CUT":
                    cuts.add(layer)
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
            elif words[0] == "LAYER" and via is not None:
                name = words[1].rstrip(";")
                entry = via_cuts.setdefault(via, [None, []])
                if name in cuts:
                    entry[0] = name
                elif name in routing:
                    entry[1].append(name)
            elif words[0] == "END" and len(words) == 2 and words[1] == via:
                via = None
    if not routing:
        raise FitError("no routing layer in the LEF files")
    return routing, cuts, {via: layers for via, layers in via_cuts.items() if layers[0]}


def statements(lines, end):
    """Yield the ;-terminated statements of a DEF section as token lists."""
    buffer = []
    for line in lines:
        if line.split() == end.split():
            return
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer).replace("(", " ( ").replace(")", " ) ").split()
            buffer = []
    raise FitError(f"DEF ends inside its section before {end}")


def read_def(path, routing, cuts, via_cuts):
    """Per net: use, wire length in um on each layer and via count on each cut layer."""
    nets = {}
    design = None
    scale = None
    via_cuts = dict(via_cuts)
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] == "VIAS":
                for tokens in statements(lines, "END VIAS"):
                    layers = [token for token in tokens if token in cuts]
                    metals = sorted({token for token in tokens if token in routing}, key=routing.index)
                    if tokens[0] == "-" and layers:
                        via_cuts[tokens[1]] = [layers[0], metals]
            elif words[0] == "NETS":
                if scale is None:
                    raise FitError(f"{path}: NETS before UNITS DISTANCE MICRONS")
                for tokens in statements(lines, "END NETS"):
                    name, net = parse_net(tokens, scale, via_cuts)
                    nets[name] = net
    if scale is None or design is None:
        raise FitError(f"{path}: no DESIGN or UNITS DISTANCE MICRONS line")
    if not nets:
        raise FitError(f"{path}: no routed nets")
    return design, nets


def parse_net(tokens, scale, via_cuts):
    if tokens[0] != "-":
        raise FitError(f"unexpected DEF net statement {' '.join(tokens[:4])}")
    name = tokens[1].replace("\\", "")
    net = {"use": "SIGNAL", "length": collections.Counter(), "vias": collections.Counter()}
    position = 2
    layer = None
    previous = None
    routing = False
    while position < len(tokens):
        token = tokens[position]
        if token == "+":
            keyword = tokens[position + 1]
            position += 2
            routing = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if keyword == "USE":
                net["use"] = tokens[position]
                position += 1
            if routing:
                layer = tokens[position]
                previous = None
                position += 1
            continue
        if not routing:
            position += 1
            continue
        if token == "NEW":
            layer = tokens[position + 1]
            previous = None
            position += 2
        elif token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            x = previous[0] if values[0] == "*" else float(values[0]) / scale
            y = previous[1] if values[1] == "*" else float(values[1]) / scale
            if previous is not None:
                net["length"][layer] += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            position = close + 1
        elif token in ("RECT", "VIRTUAL"):
            close = tokens.index(")", position)
            if token == "VIRTUAL":
                values = tokens[position + 2:close]
                x = previous[0] if values[0] == "*" else float(values[0]) / scale
                y = previous[1] if values[1] == "*" else float(values[1]) / scale
                previous = (x, y)
            position = close + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            position += 2
        elif token in ("TAPER", ";"):
            position += 1
        elif token in via_cuts:
            cut, metals = via_cuts[token]
            net["vias"][cut] += 1
            # a via leaves the wire on its other metal
            if layer in metals and len(metals) == 2:
                layer = metals[1 - metals.index(layer)]
            position += 1
            if position < len(tokens) and tokens[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                position += 1
        else:
            raise FitError(f"net {name}: unknown routing word {token} (via missing from the LEF?)")
    return name, net


def read_spef(path):
    """Per net: total capacitance in pF and the sum of its resistors in ohm."""
    names = {}
    nets = {}
    design = None
    cap_scale = res_scale = None
    net = section = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head.startswith("*") and not head[1:].isdigit():
                section = head
                if head == "*DESIGN":
                    design = words[1].strip('"')
                elif head == "*C_UNIT":
                    cap_scale = float(words[1]) * CAP_SCALE[words[2].upper()]
                elif head == "*R_UNIT":
                    res_scale = float(words[1]) * RES_SCALE[words[2].upper()]
                elif head == "*D_NET":
                    if cap_scale is None or res_scale is None:
                        raise FitError(f"{path}: *D_NET before *C_UNIT and *R_UNIT")
                    name = names.get(words[1], words[1]).replace("\\", "")
                    net = nets[name] = [float(words[2]) * cap_scale, 0.0]
                elif head == "*END":
                    net = None
                continue
            if section == "*NAME_MAP":
                names[head] = words[1]
            elif section == "*RES" and net is not None:
                net[1] += float(words[3]) * res_scale
    if not nets:
        raise FitError(f"{path}: no *D_NET")
    return design, nets


def fit(matrix, values):
    """Least squares with the standard error of each coefficient."""
    coefficients, _, rank, _ = numpy.linalg.lstsq(matrix, values, rcond=None)
    if rank < matrix.shape[1]:
        raise FitError(f"the fit is underdetermined (rank {rank} of {matrix.shape[1]})")
    residual = values - matrix @ coefficients
    freedom = max(len(values) - matrix.shape[1], 1)
    variance = residual @ residual / freedom
    covariance = variance * numpy.linalg.inv(matrix.T @ matrix)
    return coefficients, numpy.sqrt(numpy.diag(covariance)), residual


def read_platform(path):
    layers, vias = {}, {}
    for line in open(path):
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            layers[match[1]] = (float(match[2]), float(match[3]))
        match = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
        if match:
            vias[match[1]] = float(match[2])
    return layers, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, for the cut layers of vias")
    parser.add_argument("--platform-rc", required=True, help="the platform's setRC.tcl, for M1 and the comparison")
    parser.add_argument("--fit-layers", default="M2-M7")
    parser.add_argument("--write-layers", default="M1-M7")
    parser.add_argument("--signal-layers", default="M2-M7")
    parser.add_argument("--clock-layers", default="M4-M7")
    parser.add_argument("--commit", required=True, help="commit of the build that wrote the DEF and SPEF")
    parser.add_argument("--min-length", type=float, default=1.0, help="nets shorter than this (um) are left out")
    parser.add_argument("--output", help="Tcl file of set_layer_rc and set_wire_rc lines")
    parser.add_argument("--table", help="per-net lengths, vias and extracted totals, tab separated")
    parser.add_argument("--longest", type=int, default=48, help="how many of the longest signal nets to list")
    parser.add_argument("--longest-file", help="file for the longest signal nets, with the most wire on one layer and in all")
    args = parser.parse_args()

    for path in [args.def_file, args.spef, args.platform_rc] + args.lef:
        if not os.path.isfile(path):
            raise FitError(f"missing file {path}")

    routing, cuts, via_cuts = read_lef_layers(args.lef)
    def_design, def_nets = read_def(args.def_file, routing, cuts, via_cuts)
    spef_design, spef_nets = read_spef(args.spef)
    platform, platform_vias = read_platform(args.platform_rc)
    print(f"def {args.def_file}: design {def_design}, {len(def_nets)} nets")
    print(f"spef {args.spef}: design {spef_design}, {len(spef_nets)} nets")

    # nets of the DEF against the SPEF
    if def_design != spef_design:
        raise FitError(f"the DEF is of {def_design} and the SPEF of {spef_design}")
    routed = {name for name, net in def_nets.items()
              if net["use"] in ("SIGNAL", "CLOCK") and sum(net["length"].values()) > 0}
    missing = sorted(routed - spef_nets.keys())
    extra = sorted(spef_nets.keys() - def_nets.keys())
    if missing or extra:
        raise FitError(f"{len(missing)} routed DEF nets have no SPEF net (first {missing[:3]}) and "
                       f"{len(extra)} SPEF nets are not in the DEF (first {extra[:3]})")

    fit_layers = layer_range(args.fit_layers)
    write_layers = layer_range(args.write_layers)
    used_cuts = sorted({cut for net in def_nets.values() for cut in net["vias"]},
                       key=lambda name: int(re.sub(r"\D", "", name) or 0))
    wire_columns = [layer for layer in routing
                    if any(def_nets[name]["length"][layer] > 0 for name in routed)]
    for layer in fit_layers:
        if layer not in wire_columns:
            raise FitError(f"no routed wire on {layer}")
    columns = wire_columns + used_cuts

    results = {}
    for use in ("SIGNAL", "CLOCK"):
        names = sorted(name for name in routed if def_nets[name]["use"] == use
                       and sum(def_nets[name]["length"].values()) >= args.min_length)
        if len(names) <= len(columns):
            print(f"{use.lower()}: {len(names)} nets, too few to fit")
            continue
        matrix = numpy.array([[def_nets[name]["length"][column] if column in wire_columns
                               else def_nets[name]["vias"][column] for column in columns] for name in names])
        capacitance = numpy.array([spef_nets[name][0] * 1e3 for name in names])
        resistance = numpy.array([spef_nets[name][1] * 1e-3 for name in names])

        # Rows are scaled by one over the square root of the net's length, since a net's error
        # grows with its length. Unscaled, the few longest nets would set the fit alone.
        # Capacitance is fitted on wire length alone because the estimate gives vias none.
        wires = len(wire_columns)
        weight = 1.0 / numpy.sqrt(matrix[:, :wires].sum(axis=1))
        cap_fit, cap_error, cap_residual = fit(matrix[:, :wires] * weight[:, None], capacitance * weight)
        res_fit, res_error, res_residual = fit(matrix * weight[:, None], resistance * weight)
        cap_residual /= weight
        res_residual /= weight

        # The spread is taken over weightings too, since the error of a net is mostly its
        # neighbours' coupling and not independent noise, which the standard error assumes.
        spread = numpy.array([fit(matrix[:, :wires] * scale[:, None], capacitance * scale)[0]
                              for scale in (numpy.ones(len(names)), weight ** 2)])
        cap_low = numpy.minimum(spread.min(axis=0), cap_fit)
        cap_high = numpy.maximum(spread.max(axis=0), cap_fit)
        results[use] = dict(names=names, matrix=matrix, cap=cap_fit, cap_error=cap_error, res=res_fit,
                            res_error=res_error)

        print(f"\n{use.lower()} nets: {len(names)} fitted (routed, at least {args.min_length} um)")
        print(f"capacitance residual rms {numpy.sqrt(numpy.mean(cap_residual ** 2)):.3f} fF, "
              f"{100 * numpy.sqrt(numpy.mean((cap_residual / capacitance) ** 2)):.1f}% of the net")
        print(f"resistance residual rms {numpy.sqrt(numpy.mean(res_residual ** 2)) * 1e3:.1f} ohm, "
              f"{100 * numpy.sqrt(numpy.mean((res_residual / numpy.maximum(resistance, 1e-9)) ** 2)):.1f}% of the net")
        print(f"{'layer':6} {'nets':>6} {'length um':>10} {'fF/um':>8} {'+-':>7} {'range':>13} {'kit':>8} "
              f"{'kohm/um':>9} {'+-':>8} {'kit':>9} {'major':>6} {'C rms %':>8} {'R rms %':>8}")
        total_length = matrix[:, :wires].sum(axis=1)
        for index, layer in enumerate(wire_columns):
            present = matrix[:, index] > 0
            kit = platform.get(layer, (float("nan"), float("nan")))
            major = matrix[:, index] >= 0.5 * total_length
            cap_rms = res_rms = float("nan")
            if major.any():
                cap_rms = 100 * numpy.sqrt(numpy.mean((cap_residual[major] / capacitance[major]) ** 2))
                res_rms = 100 * numpy.sqrt(numpy.mean((res_residual[major] / resistance[major]) ** 2))
            print(f"{layer:6} {present.sum():6d} {matrix[:, index].sum():10.0f} {cap_fit[index]:8.4f} "
                  f"{cap_error[index]:7.4f} {cap_low[index]:6.4f}-{cap_high[index]:6.4f} {kit[1]:8.4f} "
                  f"{res_fit[index]:9.5f} {res_error[index]:8.5f} "
                  f"{kit[0]:9.5f} {major.sum():6d} {cap_rms:8.1f} {res_rms:8.1f}")
        print(f"{'via':6} {'nets':>6} {'vias':>10} {'kohm':>9} {'+-':>8} {'kit':>9}")
        for index, cut in enumerate(used_cuts, start=wires):
            present = matrix[:, index] > 0
            print(f"{cut:6} {present.sum():6d} {matrix[:, index].sum():10.0f} {res_fit[index]:9.5f} "
                  f"{res_error[index]:8.5f} {platform_vias.get(cut, float('nan')):9.5f}")

        if args.table:
            with open(f"{args.table}.{use.lower()}", "w") as table:
                table.write("\t".join(["net"] + columns + ["cap_ff", "res_kohm"]) + "\n")
                for row, name in enumerate(names):
                    table.write("\t".join([name] + [f"{value:g}" for value in matrix[row]]
                                          + [f"{capacitance[row]:.5g}", f"{resistance[row]:.5g}"]) + "\n")

    if "SIGNAL" not in results:
        raise FitError("no signal nets to fit")

    if args.longest_file:
        signal = results["SIGNAL"]
        lengths = signal["matrix"][:, :len(wire_columns)].sum(axis=1)
        order = numpy.argsort(-lengths)[:args.longest]
        with open(args.longest_file, "w") as listing:
            for row in order:
                run = max(signal["matrix"][row, :len(wire_columns)])
                listing.write(f"{signal['names'][row]} {run:.1f} {lengths[row]:.1f}\n")
        print(f"the {len(order)} longest signal nets, {lengths[order[-1]]:.0f} to {lengths[order[0]]:.0f} um, "
              f"in {args.longest_file}")

    # per-layer values and the averages over the flow's layers
    signal = results["SIGNAL"]
    layer_rc = {}
    for layer in write_layers:
        if layer in fit_layers:
            index = columns.index(layer)
            fitted = (signal["res"][index], signal["cap"][index])
            if min(fitted) <= 0:
                raise FitError(f"{layer} fitted to a value of zero or less")
            # A factor of three from the platform's value means units that do not match.
            if layer in platform and not all(1 / 3 < value / kit < 3 for value, kit in zip(fitted, platform[layer])):
                raise FitError(f"{layer} fitted to {fitted[0]:.4g} kohm/um and {fitted[1]:.4g} fF/um against the "
                               f"platform's {platform[layer][0]:.4g} and {platform[layer][1]:.4g}")
            layer_rc[layer] = fitted
        elif layer in platform:
            layer_rc[layer] = platform[layer]
        else:
            raise FitError(f"{layer} is neither fitted nor in the platform's file")

    def average(use, layers):
        data = results.get(use, signal)
        lengths = {layer: data["matrix"][:, columns.index(layer)].sum() for layer in layers if layer in columns}
        total = sum(lengths.values())
        if use == "CLOCK" and use in results:
            pairs = {layer: (data["res"][columns.index(layer)], data["cap"][columns.index(layer)]) for layer in lengths}
        else:
            pairs = {layer: layer_rc[layer] for layer in lengths}
        resistance = sum(pairs[layer][0] * length for layer, length in lengths.items()) / total
        capacitance = sum(pairs[layer][1] * length for layer, length in lengths.items()) / total
        return resistance, capacitance

    signal_average = average("SIGNAL", layer_range(args.signal_layers))
    clock_average = average("CLOCK", layer_range(args.clock_layers))
    print(f"\nsignal average over {args.signal_layers}: {signal_average[0]:.5f} kohm/um, {signal_average[1]:.4f} fF/um")
    print(f"clock average over {args.clock_layers}: {clock_average[0]:.5f} kohm/um, {clock_average[1]:.4f} fF/um")

    if args.output:
        with open(args.output, "w") as output:
            output.write(f"# generated by scripts/fit_wire_rc.py from {os.path.basename(args.def_file)} and "
                         f"{os.path.basename(args.spef)} of the build of commit {args.commit}\n")
            kept = [layer for layer in write_layers if layer not in fit_layers]
            if kept:
                verb = "keeps" if len(kept) == 1 else "keep"
                output.write(f"# {', '.join(kept)} {verb} the platform's values\n")
            for layer in write_layers:
                resistance, capacitance = layer_rc[layer]
                output.write(f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {capacitance:.5E}\n")
            output.write(f"set_wire_rc -signal -resistance {signal_average[0]:.5E} -capacitance {signal_average[1]:.5E}\n")
            output.write(f"set_wire_rc -clock -resistance {clock_average[0]:.5E} -capacitance {clock_average[1]:.5E}\n")
        print(f"wrote {args.output}")


if __name__ == "__main__":
    try:
        main()
    except FitError as error:
        print(f"fit_wire_rc: {error}", file=sys.stderr)
        sys.exit(1)
