import re
import statistics
import sys

TOLERANCE = 0.12
SHARE = 0.90
LENGTH_UM = 20.0


def fail(text):
    print(f"FAIL rc-correlation: {text}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def number(text, path, count):
    try:
        return float(text)
    except ValueError:
        fail(f"line {count} of {path} cannot be read: {text} is not a number")


def read_spef(path):
    """Total capacitance (fF) and total resistance (ohm) of every net."""
    scales = {"C": {"FF": 1.0, "PF": 1e3, "NF": 1e6}, "R": {"OHM": 1.0, "KOHM": 1e3}}
    unit = {}
    names = {}
    nets = {}
    section = None
    net = None
    try:
        lines = open(path)
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")
    for count, line in enumerate(lines, start=1):
        line = line.split("//")[0].strip()
        if not line:
            continue
        fields = line.split()
        keyword = fields[0]
        if keyword in ("*C_UNIT", "*R_UNIT"):
            kind = keyword[1]
            if len(fields) != 3 or fields[2].upper() not in scales[kind]:
                fail(f"line {count} of {path} cannot be read: {line}")
            unit[kind] = number(fields[1], path, count) * scales[kind][fields[2].upper()]
        elif keyword in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS", "*CONN", "*CAP", "*RES"):
            section = keyword
            if keyword in ("*CONN", "*CAP", "*RES") and net is None:
                fail(f"line {count} of {path}: {keyword} outside a *D_NET")
        elif keyword == "*D_NET":
            if len(fields) != 3 or net is not None:
                fail(f"line {count} of {path} cannot be read: {line}")
            if "C" not in unit or "R" not in unit:
                fail(f"{path} gives no *C_UNIT or *R_UNIT before its first net")
            net = plain(names.get(fields[1], fields[1]))
            nets[net] = [0.0, 0.0]
            section = None
        elif keyword == "*END":
            if net is None:
                fail(f"line {count} of {path}: *END outside a *D_NET")
            net = None
            section = None
        elif section == "*NAME_MAP" and net is None:
            if len(fields) != 2 or not keyword.startswith("*"):
                fail(f"line {count} of {path} cannot be read: {line}")
            names[keyword] = fields[1]
        elif section == "*CAP":
            if len(fields) not in (3, 4):
                fail(f"line {count} of {path} cannot be read: {line}")
            nets[net][0] += number(fields[-1], path, count) * unit["C"]
        elif section == "*RES":
            if len(fields) != 4:
                fail(f"line {count} of {path} cannot be read: {line}")
            nets[net][1] += number(fields[-1], path, count) * unit["R"]
        elif section in ("*CONN", "*PORTS", "*POWER_NETS", "*GROUND_NETS") or (net is None and keyword.startswith("*")
                                                                               and section is None):
            continue
        else:
            fail(f"line {count} of {path} cannot be read: {line}")
    if net is not None:
        fail(f"{path} is cut short inside net {net}")
    if not nets:
        fail(f"{path} holds no net")
    return nets


def read_table(path):
    """Per-layer RC table: ohm and fF per um of each layer, ohm of each via."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")
    layers = {name: (float(r) * 1e3, float(c)) for name, r, c in
              re.findall(r"^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$", text, re.M)}
    vias = {name: float(r) * 1e3 for name, r in re.findall(r"^set_layer_rc -via (\S+) -resistance (\S+)$", text, re.M)}
    if not layers or not vias:
        fail(f"{path} gives no per-layer RC")
    return layers, vias


def read_wires(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")
    if len(lines) < 2 or lines[-1] != "# end":
        fail(f"{path} is cut short: no '# end' line")
    columns = lines[1].split()
    if columns[:3] != ["net", "type", "total"]:
        fail(f"{path} has no column header")
    layers = [name for name in columns[3:] if name.startswith("M")]
    cuts = [name for name in columns[3:] if name.startswith("V")]
    wires = {}
    for count, line in enumerate(lines[2:-1], start=3):
        if line.startswith("# "):
            continue
        fields = line.split()
        if len(fields) != len(columns):
            fail(f"line {count} of {path} cannot be read: {line}")
        row = dict(zip(columns, fields))
        try:
            wires[plain(row["net"])] = {name: float(row[name]) for name in ["total"] + layers + cuts}
        except ValueError:
            fail(f"line {count} of {path} cannot be read: {line}")
    return wires, layers


if len(sys.argv) != 5:
    fail("usage: rc_correlation.py ESTIMATE_SPEF EXTRACTED_SPEF NET_WIRES RC_TABLE")
estimate = read_spef(sys.argv[1])
extracted = read_spef(sys.argv[2])
wires, layers = read_wires(sys.argv[3])
table_layers, table_vias = read_table(sys.argv[4])


def table_estimate(length):
    """The RC table applied to the routed wires themselves, which leaves out the global route's own length error."""
    c = sum(length[name] * table_layers[name][1] for name in layers if name in table_layers)
    r = sum(length[name] * table_layers[name][0] for name in layers if name in table_layers)
    r += sum(length[name] * table_vias[name] for name in table_vias if name in length)
    return c, r


# nets over 20 um grouped by main layer
groups = {}
unestimated = []
for net, length in wires.items():
    if length["total"] <= LENGTH_UM:
        continue
    if net not in extracted:
        fail(f"routed net {net} has no extracted parasitics")
    if net not in estimate:
        unestimated.append(net)
        continue
    (ext_c, ext_r), (est_c, est_r) = extracted[net], estimate[net]
    if ext_c <= 0 or ext_r <= 0:
        fail(f"routed net {net} has no extracted capacitance or resistance")
    main = max(layers, key=lambda name: length[name])
    table_c, table_r = table_estimate(length)
    groups.setdefault(main, []).append((net, est_c / ext_c - 1, est_r / ext_r - 1, table_c / ext_c - 1,
                                        table_r / ext_r - 1))
if not groups:
    fail("no routed net over 20 um has both an estimate and an extraction")

figures = []
failing = []
for main in sorted(groups, key=layers.index):
    rows = groups[main]
    within_c = sum(abs(row[1]) <= TOLERANCE for row in rows) / len(rows)
    within_r = sum(abs(row[2]) <= TOLERANCE for row in rows) / len(rows)
    within = sum(abs(row[1]) <= TOLERANCE and abs(row[2]) <= TOLERANCE for row in rows) / len(rows)
    median = [100 * statistics.median(row[column] for row in rows) for column in (1, 2, 3, 4)]
    # best share within the tolerance under one capacitance scale for the layer
    best_share, best_scale = max((sum(abs((1 + row[3]) * scale / 100 - 1) <= TOLERANCE for row in rows) / len(rows),
                                  scale / 100) for scale in range(50, 201))
    print(f"{main}: {len(rows)} nets, {100 * within:.1f}% within 12% in both, capacitance {100 * within_c:.1f}% "
          f"(median error {median[0]:+.1f}%), resistance {100 * within_r:.1f}% (median error {median[1]:+.1f}%); "
          f"the RC table on the routed wires, median error capacitance {median[2]:+.1f}%, resistance {median[3]:+.1f}%, "
          f"at best {100 * best_share:.1f}% within 12% in capacitance with a scale of {best_scale:.2f}")
    for net, c, r, _, _ in sorted(rows, key=lambda row: -max(abs(row[1]), abs(row[2])))[:5]:
        print(f"  {net}: capacitance {100 * c:+.1f}%, resistance {100 * r:+.1f}%")
    figures.append(f"{main} {100 * within:.1f}% of {len(rows)}")
    if within < SHARE:
        failing.append(main)

judged = sum(len(rows) for rows in groups.values())
note = f", {len(unestimated)} without a global-route estimate not judged" if unestimated else ""
for net in unestimated[:20]:
    print(f"no estimate: {net}")
figure = f"nets over 20 um within 12% in capacitance and resistance, by main layer: {', '.join(figures)}{note}"
if failing:
    fail(f"{', '.join(failing)} below 90%; {figure}")
print(f"PASS rc-correlation: {judged} nets, every main layer at 90% or more; {figure}")
