#!/usr/bin/env python3
# ------------------------------------------------------------------
# parasitic_correlation.py: flow against sign-off wire parasitics
# ------------------------------------------------------------------

import argparse
import collections
import math
import re
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


class Net:
    __slots__ = ("cap", "res", "lengths", "vias")

    def __init__(self):
        self.cap = 0.0
        self.res = 0.0
        self.lengths = collections.Counter()
        self.vias = collections.Counter()


def clean(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------
# DEF wires
# ------------------------------------------------------------------

def read_def_lengths(path):
    """Wire length per routing layer and via count of every signal net."""
    nets = {}
    units = 1000.0
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    in_nets = False
    net = None
    layer = None
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                net = nets.setdefault(clean(words[1]), Net())
                continue
            if net is None:
                continue
            if words[0] in ("+", "NEW") and len(words) > 2 and words[1] in ("ROUTED", "FIXED", "COVER") + tuple():
                words = words[1:]
            if words[0] in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer = words[1]
                body = " ".join(words[2:])
            else:
                continue
            if "RECT" in body or "VIRTUAL" in body:
                continue
            points = point.findall(body)
            last = None
            for x, y in points:
                if last is not None:
                    new_x = last[0] if x == "*" else float(x)
                    new_y = last[1] if y == "*" else float(y)
                    net.lengths[layer] += (abs(new_x - last[0]) + abs(new_y - last[1])) / units
                    last = (new_x, new_y)
                else:
                    last = (float(x), float(y))
            tail = body.split(")")[-1].split()
            if tail:
                match = re.match(r"VIA(\d)(\d)", tail[0])
                if match:
                    net.vias[f"V{match.group(1)}"] += 1
    return nets


# ------------------------------------------------------------------
# SPEF parasitics
# ------------------------------------------------------------------

def read_spef(path, wanted=None):
    """Total capacitance (fF) and resistance (ohm) of each net."""
    names = {}
    nets = {}
    divider = "/"
    cap_scale = 1e-12
    res_scale = 1.0
    section = None
    net = None
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1e-12, "FF": 1e-15}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                name = clean(names.get(words[1], words[1]).replace(divider, "/"))
                if wanted is not None and name not in wanted:
                    section = "skip"
                    continue
                net = Net()
                net.cap = float(words[2]) * cap_scale * 1e15
                section = "net"
            elif section == "skip":
                continue
            elif section == "map":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
                elif words and words[0].startswith("*") and not words[0][1].isdigit():
                    section = None
            elif section in ("net", "conn", "cap", "res"):
                words = line.split()
                if not words:
                    continue
                if words[0] == "*CONN":
                    section = "conn"
                elif words[0] == "*CAP":
                    section = "cap"
                elif words[0] == "*RES":
                    section = "res"
                elif words[0] == "*END":
                    nets[name] = net
                    section = None
                elif section == "res":
                    net.res += float(words[3]) * res_scale
    return nets


# ------------------------------------------------------------------
# Layer values
# ------------------------------------------------------------------

def read_layer_rc(path):
    """Resistance (ohm/um, ohm a cut) and capacitance (fF/um) of set_layer_rc lines, or of
    a table of layer, resistance and capacitance lines in the same units."""
    values = {}
    number = r"([-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?)"
    command = re.compile(rf"set_layer_rc\s+-layer\s+(M\d+)\s+-resistance\s+{number}\s+-capacitance\s+{number}")
    table = re.compile(rf"^\s*(M\d+)\s+{number}\s+{number}\s*$")
    via = re.compile(rf"set_layer_rc\s+-via\s+(V\d+)\s+-resistance\s+{number}")
    with open(path) as handle:
        for line in handle:
            match = command.search(line) or table.match(line)
            if match:
                values[match.group(1)] = (float(match.group(2)) * 1e3, float(match.group(3)))
            match = via.search(line)
            if match:
                values[match.group(1)] = (float(match.group(2)) * 1e3, 0.0)
    return values


def fit(nets, names, field, layer_rc):
    """Least-squares value per um of each layer over the given nets; resistance is
    fitted to what remains after the vias at their set values."""
    rows = []
    targets = []
    for name in names:
        wire, extracted = nets[name]
        rows.append([wire.lengths.get(layer, 0.0) for layer in LAYERS])
        target = getattr(extracted, field)
        if field == "res":
            target -= sum(layer_rc.get(cut, (0.0, 0.0))[0] * count for cut, count in wire.vias.items())
        targets.append(target)
    matrix = numpy.array(rows)
    solution, *_ = numpy.linalg.lstsq(matrix, numpy.array(targets), rcond=None)
    return dict(zip(LAYERS, solution))


def estimate(wire, layer_rc):
    """Capacitance (fF) and resistance (ohm) of a net from its lengths and vias."""
    cap = sum(layer_rc[layer][1] * length for layer, length in wire.lengths.items())
    res = sum(layer_rc[layer][0] * length for layer, length in wire.lengths.items())
    res += sum(layer_rc.get(cut, (0.0, 0.0))[0] * count for cut, count in wire.vias.items())
    return cap, res


def compare(label, wires, flow, signoff, layer_rc, arguments):
    """Sample table and per-layer fits of one level; returns the joined nets."""
    joined = {}
    for name, wire in wires.items():
        total = sum(wire.lengths.values())
        if total <= 0 or name not in flow or name not in signoff:
            continue
        wire.lengths = collections.Counter({layer: length for layer, length in wire.lengths.items() if layer in LAYERS})
        joined[name] = (wire, flow[name], signoff[name], total)
    if len(joined) < 100:
        sys.exit(f"parasitic_correlation: {label}: only {len(joined)} nets match between the DEF and both SPEF files")

    # Sample: nets with most of their wire on one layer, longest first
    print(f"{label}: {len(joined)} nets in both extractions")
    print()
    print(f"{'layer':<6} {'net':<40} {'um':>7} {'C flow':>8} {'C so':>8} {'C est':>8} "
          f"{'R flow':>8} {'R so':>8} {'R est':>8}")
    ratios = collections.defaultdict(lambda: collections.defaultdict(list))
    for layer in LAYERS:
        candidates = [(total, name) for name, (wire, _, _, total) in joined.items()
                      if total >= arguments.min_length and wire.lengths.get(layer, 0.0) >= arguments.share * total]
        candidates.sort(reverse=True)
        picked = candidates[: arguments.sample]
        if not picked:
            print(f"{layer:<6} no net with {arguments.share:.0%} of its wire on the layer")
            continue
        for total, name in picked:
            wire, flow_net, signoff_net, _ = joined[name]
            estimate_c, estimate_r = estimate(wire, layer_rc)
            print(f"{layer:<6} {name[:40]:<40} {total:7.1f} {flow_net.cap:8.2f} {signoff_net.cap:8.2f} {estimate_c:8.2f} "
                  f"{flow_net.res:8.1f} {signoff_net.res:8.1f} {estimate_r:8.1f}")
            for key, value in (("c_flow", flow_net.cap / signoff_net.cap),
                               ("r_flow", flow_net.res / signoff_net.res),
                               ("c_est", estimate_c / signoff_net.cap),
                               ("r_est", estimate_r / signoff_net.res)):
                ratios[layer][key].append(value)

    long_nets = [name for name, (_, _, _, total) in joined.items() if total >= arguments.min_length]
    fits = {
        "c_flow": fit({name: (joined[name][0], joined[name][1]) for name in long_nets}, long_nets, "cap", layer_rc),
        "c_so": fit({name: (joined[name][0], joined[name][2]) for name in long_nets}, long_nets, "cap", layer_rc),
        "r_flow": fit({name: (joined[name][0], joined[name][1]) for name in long_nets}, long_nets, "res", layer_rc),
        "r_so": fit({name: (joined[name][0], joined[name][2]) for name in long_nets}, long_nets, "res", layer_rc),
    }
    print()
    print(f"{label}: median ratio to sign-off over the sample, and per-layer fits (fF/um, ohm/um) over "
          f"{len(long_nets)} nets of {arguments.min_length:.0f} um or more")
    print(f"{'layer':<6} {'nets':>4} {'C flow':>7} {'C est':>7} {'R flow':>7} {'R est':>7}  "
          f"{'c est':>7} {'c flow':>7} {'c so':>7}  {'r est':>7} {'r flow':>7} {'r so':>7}")
    for layer in LAYERS:
        count = len(ratios[layer]["c_flow"])
        medians = collections.defaultdict(lambda: math.nan)
        if count:
            medians.update({key: float(numpy.median(values)) for key, values in ratios[layer].items()})
        print(f"{layer:<6} {count:4d} {medians['c_flow']:7.3f} {medians['c_est']:7.3f} {medians['r_flow']:7.3f} "
              f"{medians['r_est']:7.3f}  {layer_rc[layer][1]:7.4f} {fits['c_flow'][layer]:7.4f} "
              f"{fits['c_so'][layer]:7.4f}  {layer_rc[layer][0]:7.2f} {fits['r_flow'][layer]:7.2f} "
              f"{fits['r_so'][layer]:7.2f}")
    totals = numpy.zeros(6)
    for name in long_nets:
        wire, flow_net, signoff_net, _ = joined[name]
        estimate_c, estimate_r = estimate(wire, layer_rc)
        totals += (estimate_c, flow_net.cap, signoff_net.cap, estimate_r, flow_net.res, signoff_net.res)
    print(f"{label}: sums over the {len(long_nets)} nets against sign-off: capacitance estimate "
          f"{totals[0] / totals[2]:.3f}, extraction {totals[1] / totals[2]:.3f}; resistance estimate "
          f"{totals[3] / totals[5]:.3f}, extraction {totals[4] / totals[5]:.3f}")
    print()
    return {name: joined[name] for name in long_nets}


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's and sign-off's wire parasitics")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "DEF", "FLOW_SPEF", "SIGNOFF_SPEF"))
    parser.add_argument("--layer-rc", required=True, action="append",
                        help="file of set_layer_rc lines or a layer table; a later file overrides")
    parser.add_argument("--sample", type=int, default=20)
    parser.add_argument("--share", type=float, default=0.8, help="least share of a net's wire on its layer")
    parser.add_argument("--min-length", type=float, default=20.0)
    arguments = parser.parse_args()

    layer_rc = {}
    for path in arguments.layer_rc:
        layer_rc.update(read_layer_rc(path))
    missing = [layer for layer in LAYERS if layer not in layer_rc]
    if missing:
        sys.exit(f"parasitic_correlation: no set_layer_rc values for {' '.join(missing)}")

    # Per-layer values over the long nets of every level together
    pooled = {}
    for label, def_file, flow_file, signoff_file in arguments.level:
        wires = read_def_lengths(def_file)
        flow = read_spef(flow_file)
        signoff = read_spef(signoff_file)
        if not wires or not flow or not signoff:
            sys.exit(f"parasitic_correlation: {label}: an input gave no nets")
        for name, value in compare(label, wires, flow, signoff, layer_rc, arguments).items():
            pooled[f"{label}/{name}"] = value
    names = list(pooled)
    signoff_c = fit({name: (pooled[name][0], pooled[name][2]) for name in names}, names, "cap", layer_rc)
    signoff_r = fit({name: (pooled[name][0], pooled[name][2]) for name in names}, names, "res", layer_rc)
    print(f"All levels: sign-off per-layer fit over {len(names)} nets, as set_layer_rc values (kohm/um, fF/um)")
    for layer in LAYERS:
        print(f"set_layer_rc -layer {layer} -resistance {signoff_r[layer] / 1e3:.5E} -capacitance {signoff_c[layer]:.5E}")
    lengths = numpy.array([sum(pooled[name][0].lengths.values()) for name in names])
    caps = numpy.array([pooled[name][2].cap for name in names])
    ohms = numpy.array([pooled[name][2].res for name in names])
    print(f"set_wire_rc -signal -resistance {ohms.sum() / lengths.sum() / 1e3:.5E} -capacitance {caps.sum() / lengths.sum():.5E}")


if __name__ == "__main__":
    main()
