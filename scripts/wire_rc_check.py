#!/usr/bin/env python3
"""Wire resistance and capacitance per um of a routed level against the kit's values"""
import re
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def routed_lengths(def_path, shortest):
    units = 1000.0
    lengths = {}
    inside = False
    name = None
    layer_lengths = None
    last = None
    with open(def_path) as fp:
        for line in fp:
            if not inside:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1)
                layer_lengths = dict.fromkeys(LAYERS, 0.0)
                layer_lengths["vias"] = 0.0
            match = re.search(r"(?:ROUTED|NEW) (M\d) \( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)", line)
            if match and match.group(1) in layer_lengths:
                x0, y0, x1, y1 = match.group(2, 3, 4, 5)
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                layer_lengths[match.group(1)] += (abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))) / units
            if layer_lengths is not None and re.search(r"\) VIA\d", line):
                layer_lengths["vias"] += 1
            if line.rstrip().endswith(";") and name:
                if sum(layer_lengths[layer] for layer in LAYERS) >= shortest:
                    lengths[name] = layer_lengths
                name = None
    return lengths


def extracted(spef_path, wanted):
    names = {}
    values = {}
    scale_c = scale_r = 1.0
    net = None
    section = None
    with open(spef_path) as fp:
        for line in fp:
            if line.startswith("*C_UNIT"):
                scale_c = float(line.split()[1]) * {"PF": 1000.0, "FF": 1.0}[line.split()[2]]
            elif line.startswith("*R_UNIT"):
                scale_r = float(line.split()[1]) * {"OHM": 1.0, "KOHM": 1000.0}[line.split()[2]]
            elif re.match(r"\*\d+ ", line) and net is None:
                key, name = line.split()
                names[key] = name
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = names.get(key, key)
                net = name if name in wanted else None
                if net:
                    values[net] = [float(total) * scale_c, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
            elif net and section == "res":
                fields = line.split()
                if len(fields) == 4:
                    values[net][1] += float(fields[3]) * scale_r
    return values


def design_name(path, pattern):
    with open(path) as fp:
        for number, line in enumerate(fp):
            match = re.match(pattern, line)
            if match:
                return match.group(1)
            if number > 200:
                return None
    return None


def kit_values(rc_path):
    table = {}
    with open(rc_path) as fp:
        for line in fp:
            match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                table[match.group(1)] = (float(match.group(2)) * 1000.0, float(match.group(3)))
    return table


def main():
    def_path, spef_path, rc_path, shortest = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    print(f"wire_rc_check: reading routed nets of {shortest:.0f} um or more from {def_path}")
    lengths = routed_lengths(def_path, shortest)
    print(f"wire_rc_check: {len(lengths)} nets, reading {spef_path}")
    values = extracted(spef_path, set(lengths))
    nets = sorted(set(lengths) & set(values))
    designs = (design_name(def_path, r"DESIGN (\S+) ;"), design_name(spef_path, r'\*DESIGN "(\S+)"'))
    if designs[0] != designs[1] or None in designs:
        print(f"wire_rc_check: FAIL, the layout is of {designs[0]} and the parasitics of {designs[1]}")
        return 1
    if len(nets) < max(2 * len(LAYERS), 0.9 * len(lengths)):
        print(f"wire_rc_check: FAIL, only {len(nets)} of {len(lengths)} nets found in both files")
        return 1
    matrix = numpy.array([[lengths[net][layer] for layer in LAYERS] for net in nets])
    vias = numpy.array([[lengths[net]["vias"]] for net in nets])
    capacitance = numpy.array([values[net][0] for net in nets])
    resistance = numpy.array([values[net][1] for net in nets])
    # Fit every layer with a wire share of 2% or more, and a resistance a via
    used = matrix.sum(axis=0) > 0.02 * matrix.sum()
    fit_c = numpy.zeros(len(LAYERS))
    fit_r = numpy.zeros(len(LAYERS))
    fit_c[used] = numpy.linalg.lstsq(matrix[:, used], capacitance, rcond=None)[0]
    solution = numpy.linalg.lstsq(numpy.hstack([matrix[:, used], vias]), resistance, rcond=None)[0]
    fit_r[used] = solution[:-1]
    print(f"wire_rc_check: {solution[-1]:.1f} ohm a via on average")
    residual = capacitance - matrix @ fit_c
    print(f"wire_rc_check: capacitance residual {numpy.sqrt(numpy.mean(residual ** 2)):.2f} fF rms, "
          f"{100 * numpy.sqrt(numpy.mean((residual / capacitance) ** 2)):.1f}% rms")
    kit = kit_values(rc_path)

    # Take capacitance from nets that run mostly on one layer, less their
    # other layers at the kit's values, which the fit mixes up between the
    # two vertical layers
    dominant = {}
    for layer in LAYERS:
        ratios = []
        for net in nets:
            total = sum(lengths[net][other] for other in LAYERS)
            if lengths[net][layer] >= 0.8 * total:
                rest = sum(kit[other][1] * lengths[net][other] for other in LAYERS if other != layer)
                ratios.append((values[net][0] - rest) / lengths[net][layer])
        dominant[layer] = (len(ratios), numpy.median(ratios) if ratios else None)

    print(f"wire_rc_check: fitted over {len(nets)} nets, {matrix.sum() / 1000:.1f} mm of wire")
    print(f"{'layer':6} {'wire_mm':>8} {'kit_ohm_um':>11} {'fit_ohm_um':>11} {'kit_fF_um':>10} {'fit_fF_um':>10}"
          f" {'single_nets':>12} {'single_fF_um':>13}")
    for index, layer in enumerate(LAYERS):
        share = matrix[:, index].sum() / 1000
        fit_text = f"{fit_r[index]:11.2f} {kit[layer][1]:10.4f} {fit_c[index]:10.4f}" if used[index] else \
            f"{'-':>11} {kit[layer][1]:10.4f} {'-':>10}"
        count, median = dominant[layer]
        single = f"{count:12d} {median:13.4f}" if count >= 10 else f"{count:12d} {'-':>13}"
        print(f"{layer:6} {share:8.1f} {kit[layer][0]:11.2f} {fit_text} {single}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
