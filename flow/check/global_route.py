import re
import sys

# sign-off's clock-pin slew and port-register skew limits on ASAP7
CLOCK_PIN_SLEW_PS = 60.0
PORT_SKEW_SHARE = 0.05
PORT_SKEW_FLOOR_PS = 30.0


def fail(text):
    print(f"FAIL global-route: {text}")
    sys.exit(1)


def read_figures(path, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0] != f"# global route figures, corner {corner}":
        fail(f"{path} is not the figures of corner {corner}")
    if lines[-1] != "# end":
        fail(f"{path} ends early")
    figures = {"port_skew_ps": []}
    for line in lines[1:-1]:
        if line.startswith("#"):
            continue
        words = line.split()
        if words[0] in ("setup_wns_ps", "hold_wns_ps") and len(words) == 2:
            figures[words[0]] = float(words[1])
        elif words[0] in ("slew_violations", "capacitance_violations") and len(words) == 2:
            figures[words[0]] = int(words[1])
        elif words[0] == "clock_pin_slew_ps" and len(words) == 3:
            figures[words[0]] = (float(words[1]), words[2])
        elif words[0] == "port_skew_ps" and len(words) == 6:
            figures["port_skew_ps"].append((words[1], float(words[2]), float(words[3]), int(words[4]), words[5]))
        else:
            fail(f"{path}: cannot read '{line}'")
    for name in ("setup_wns_ps", "hold_wns_ps", "slew_violations", "capacitance_violations", "clock_pin_slew_ps"):
        if name not in figures:
            fail(f"{path} has no {name}")
    if not figures["port_skew_ps"]:
        fail(f"{path} has no port skew")
    return figures


def read_margin(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = re.search(r"^set setup_margin\(grt\) (\S+)$", text, re.M)
    if not found:
        fail(f"{path} gives no setup_margin(grt)")
    return float(found.group(1))


if len(sys.argv) != 5:
    fail("usage: global_route.py SLOW TYPICAL FAST MARGINS")
corners = {"slow": read_figures(sys.argv[1], "slow"), "typical": read_figures(sys.argv[2], "typical"),
           "fast": read_figures(sys.argv[3], "fast")}
setup_margin = read_margin(sys.argv[4])

misses = []


def judge(text, met):
    print(f"{'met   ' if met else 'missed'} {text}")
    if not met:
        misses.append(text)


slow = corners["slow"]
judge(f"setup at SS {slow['setup_wns_ps']:.1f} ps, at least the global-route margin {setup_margin:.0f} ps",
      slow["setup_wns_ps"] >= setup_margin)
for corner, figures in corners.items():
    judge(f"hold at {corner} {figures['hold_wns_ps']:.1f} ps, at least 0", figures["hold_wns_ps"] >= 0)
    judge(f"slew violations at {corner}: {figures['slew_violations']}", figures["slew_violations"] == 0)
    judge(f"capacitance violations at {corner}: {figures['capacitance_violations']}",
          figures["capacitance_violations"] == 0)
    for clock, skew, period, registers, pin in figures["port_skew_ps"]:
        limit = max(PORT_SKEW_SHARE * period, PORT_SKEW_FLOOR_PS)
        judge(f"port-register skew of {clock} at {corner} {skew:.1f} ps over {registers} registers, at most "
              f"{limit:.0f} ps ({pin})", skew <= limit)
slew, pin = corners["typical"]["clock_pin_slew_ps"]
judge(f"clock-pin slew at TT {slew:.1f} ps, at most {CLOCK_PIN_SLEW_PS:.0f} ps ({pin})", slew <= CLOCK_PIN_SLEW_PS)

if misses:
    fail(f"{len(misses)} missed: " + "; ".join(misses))
print("PASS global-route: setup, hold, design rules, clock-pin slew and port-register skew inside their limits")
