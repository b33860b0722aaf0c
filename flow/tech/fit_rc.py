import re
import statistics
import sys

LENGTH_UM = 20.0
LEAST_NETS = 50
ROUNDS = 50


def fail(text):
    print(f"fit_rc.py: {text}", file=sys.stderr)
    sys.exit(1)


def read_spef(path):
    """Ground and coupling capacitance (fF) and resistance (ohm) of every net."""
    scales = {"C": {"FF": 1.0, "PF": 1e3}, "R": {"OHM": 1.0, "KOHM": 1e3}}
    unit, names, nets = {}, {}, {}
    section, net = None, None
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword in ("*C_UNIT", "*R_UNIT"):
                unit[keyword[1]] = float(fields[1]) * scales[keyword[1]][fields[2].upper()]
            elif keyword in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                section = keyword
            elif keyword == "*D_NET":
                net = names.get(fields[1], fields[1]).replace("\\", "")
                nets[net] = [0.0, 0.0, 0.0]
                section = None
            elif keyword == "*END":
                net, section = None, None
            elif section == "*NAME_MAP" and net is None:
                names[keyword] = fields[1]
            elif section == "*CAP":
                nets[net][0 if len(fields) == 3 else 1] += float(fields[-1]) * unit["C"]
            elif section == "*RES":
                nets[net][2] += float(fields[-1]) * unit["R"]
    if not nets:
        fail(f"{path} holds no net")
    return nets


def read_table(path):
    text = open(path).read()
    layers = {name: [float(r) * 1e3, float(c)] for name, r, c in
              re.findall(r"^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$", text, re.M)}
    vias = {name: float(r) * 1e3 for name, r in re.findall(r"^set_layer_rc -via (\S+) -resistance (\S+)$", text, re.M)}
    if not layers or not vias:
        fail(f"{path} gives no per-layer RC")
    return layers, vias


def read_wires(path):
    lines = open(path).read().splitlines()
    if len(lines) < 2 or lines[-1] != "# end":
        fail(f"{path} is cut short: no '# end' line")
    columns = lines[1].split()
    wires = {}
    for line in lines[2:-1]:
        fields = line.split()
        if len(fields) != len(columns):
            fail(f"{path} cannot be read: {line}")
        row = dict(zip(columns, fields))
        wires[row["net"].replace("\\", "")] = {name: (row[name] if name == "type" else float(row[name]))
                                               for name in columns[1:]}
    return wires, [name for name in columns[3:] if name.startswith("M")], [name for name in columns[3:]
                                                                         if name.startswith("V")]


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def read_estimate(path):
    """Capacitance (fF), wire resistance and via resistance (ohm) of every net in an estimate's SPEF, whose vias are
    resistors of their own with the table's via values."""
    via_values = None
    nets = {}
    net, section = None, None
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*D_NET":
                net = fields[1].replace("\\", "")
                nets[net] = [0.0, 0.0, 0.0]
                section = None
            elif keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
            elif keyword == "*END":
                net, section = None, None
            elif net and section == "*CAP":
                nets[net][0] += float(fields[-1])
            elif net and section == "*RES":
                value = float(fields[-1]) * 1e3
                nets[net][2 if round(value, 3) in via_set else 1] += value
    if not nets:
        fail(f"{path} holds no net")
    return nets


def median_factor(rows, estimate, measured):
    """The factor on the layers' values that puts each layer's median ratio of measured to estimated value at one,
    among the nets whose main layer it is. The factors are refined round after round, since a net's other layers
    carry the other layers' factors."""
    factor = {layer: 1.0 for layer in layers}
    for _ in range(ROUNDS):
        for layer in fitted:
            group = [row for row in rows if row["main"] == layer]
            factor[layer] *= statistics.median(measured(row) / estimate(row, factor) for row in group)
    return factor


if len(sys.argv) != 6:
    fail("usage: fit_rc.py RULES_TABLE NET_WIRES GLOBAL_ROUTE_SPEF EXTRACTED_SPEF FIT_TABLE")
rules, vias = read_table(sys.argv[1])
via_set = {round(value, 3) for value in vias.values()}
wires, layers, cuts = read_wires(sys.argv[2])
estimated = read_estimate(sys.argv[3])
extracted = read_spef(sys.argv[4])
layers = [name for name in layers if name in rules]

rows = []
for name, wire in wires.items():
    if wire["total"] <= LENGTH_UM:
        continue
    if name not in extracted:
        fail(f"routed net {name} has no extracted parasitics")
    ground, coupling, resistance = extracted[name]
    rows.append({"name": name, "type": wire["type"], "main": max(layers, key=lambda layer: wire[layer]), "wire": wire,
                 "c": ground + coupling, "coupling": coupling, "r": resistance,
                 "via_r": sum(wire[cut] * vias[cut] for cut in vias if cut in wire),
                 "estimate": estimated.get(name)})
signal = [row for row in rows if row["type"] == "signal"]
clock = [row for row in rows if row["type"] == "clock"]
fitted = [layer for layer in layers if sum(row["main"] == layer for row in signal) >= LEAST_NETS]


def routed(row, kind, factor=None):
    index = 1 if kind == "c" else 0
    return sum(row["wire"][layer] * rules[layer][index] * (factor[layer] if factor else 1) for layer in layers)


# The global route's wires are taken to split among layers as the routed wires of the same net do, so the estimate's
# capacitance and wire resistance scale with each layer's factor in that layer's routed share.
def global_route(row, kind, factor):
    c, wire_r, via_r = row["estimate"]
    if kind == "c":
        return c * routed(row, "c", factor) / routed(row, "c")
    return wire_r * routed(row, "r", factor) / routed(row, "r") + via_r


judged = [row for row in signal if row["estimate"]]
capacitance = median_factor(judged, lambda row, factor: global_route(row, "c", factor), lambda row: row["c"])
resistance = median_factor(judged, lambda row, factor: global_route(row, "r", factor), lambda row: row["r"])
physical = median_factor(signal, lambda row, factor: routed(row, "c", factor), lambda row: row["c"])

# Placement estimates have one value per um for each kind of net and no vias, so each kind gets the mix of the
# layers' rule values by routed length share, with one factor fitted on the routed lengths that takes in vias and
# coupling.
mixes = {}
for kind, group in (("signal", signal), ("clock", clock)):
    length = {layer: sum(row["wire"][layer] for row in group) for layer in layers}
    total = sum(length.values())
    share = {layer: length[layer] / total for layer in layers}
    c_mix = sum(share[layer] * rules[layer][1] for layer in layers)
    r_mix = sum(share[layer] * rules[layer][0] for layer in layers)
    c_factor = statistics.median(row["c"] / (row["wire"]["total"] * c_mix) for row in group)
    r_factor = statistics.median(row["r"] / (row["wire"]["total"] * r_mix) for row in group)
    mixes[kind] = (len(group), share, c_factor, r_factor)

with open(sys.argv[5], "w") as out:
    out.write(f"# generated by flow/tech/fit_rc.py from {' '.join(sys.argv[1:5])}\n")
    out.write(f"# layer rows: factors on the rules' values that put the median global-route estimate of the signal nets "
              f"over {LENGTH_UM:g} um with that main layer on their extraction; factor 1 under {LEAST_NETS} nets\n")
    out.write("# signal and clock rows: routed length share of each layer and the factors on that mix of the rules' "
              "values that put the median net on its extraction per um of routed length\n")
    for layer in layers:
        count = sum(row["main"] == layer for row in judged)
        out.write(f"layer {layer} nets {count} capacitance {capacitance[layer]:.4f} resistance {resistance[layer]:.4f}\n")
    for kind, (count, share, c_factor, r_factor) in mixes.items():
        shares = " ".join(f"{layer} {share[layer]:.4f}" for layer in layers)
        out.write(f"{kind} nets {count} capacitance {c_factor:.4f} resistance {r_factor:.4f} shares {{{shares}}}\n")
    out.write("# end\n")

# report of the fit by layer
print(f"{'layer':5} {'nets':>5} {'C fit':>6} {'R fit':>6} {'C routed':>8} "
      f"{'C med':>6} {'R med':>6} {'C 12%':>6} {'R 12%':>6} {'both':>6} {'refit C':>7} {'refit R':>7} {'C 12%':>6} "
      f"{'R 12%':>6} {'both':>6} {'coupl':>6} {'via R':>6}")
one = {layer: 1.0 for layer in layers}
for layer in fitted:
    group = [row for row in judged if row["main"] == layer]
    figures = []
    for factor_c, factor_r in ((one, one), (capacitance, resistance)):
        c = [global_route(row, "c", factor_c) / row["c"] - 1 for row in group]
        r = [global_route(row, "r", factor_r) / row["r"] - 1 for row in group]
        both = sum(abs(x) <= 0.12 and abs(y) <= 0.12 for x, y in zip(c, r)) / len(group)
        figures += [100 * statistics.median(c), 100 * statistics.median(r), 100 * sum(abs(x) <= 0.12 for x in c) / len(c),
                    100 * sum(abs(y) <= 0.12 for y in r) / len(r), 100 * both]
    coupling = statistics.median(row["coupling"] / row["c"] for row in group)
    via = statistics.median(row["via_r"] / row["r"] for row in group)
    print(f"{layer:5} {len(group):5} {capacitance[layer]:6.3f} {resistance[layer]:6.3f} {physical[layer]:8.3f} "
          + " ".join(f"{value:+6.1f}" if i % 5 < 2 else f"{value:6.1f}" for i, value in enumerate(figures))
          + f" {100 * coupling:6.1f} {100 * via:6.1f}")
for kind, (count, share, c_factor, r_factor) in mixes.items():
    print(f"{kind}: {count} nets, capacitance factor {c_factor:.3f}, resistance factor {r_factor:.3f}, shares "
          + ", ".join(f"{layer} {100 * share[layer]:.1f}%" for layer in layers if share[layer] > 0))
