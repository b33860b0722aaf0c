import re
import sys


def fail(text):
    print(f"FAIL stage-margins: {text}")
    sys.exit(1)


def read_margin(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the stage margins: {error}")
    found = re.findall(r"^\s*set\s+setup_margin\(grt\)\s+(-?[0-9.]+)\s*$", text, re.M)
    if len(found) != 1:
        fail(f"{path} sets setup_margin(grt) {len(found)} times, not once")
    return float(found[0])


# The extracted slack must come from the detailed route before the route ECO, which repairs setup on it.
ROUTED_SOURCE = ("5_2_route_drt.odb", "5_2_route_drt.spef")


def read_source(path):
    found = re.findall(r"^# timed on (\S+) with (\S+)$", open(path).read(), re.M)
    if len(found) != 1:
        fail(f"{path} names the database it was timed on {len(found)} times, not once")
    if found[0] != ROUTED_SOURCE:
        fail(f"{path} is timed on {found[0][0]} with {found[0][1]}, not on the detailed route before the route ECO "
             f"({ROUTED_SOURCE[0]} with {ROUTED_SOURCE[1]})")


def read_slack(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read endpoint slack: {error}")
    for line in lines:
        if line.startswith("# error:"):
            fail(f"{path} holds an error from the run that wrote it:{line[8:]}")
    if not lines or not (header := re.match(r"# worst setup slack of each endpoint in ps, scene (\S+), (\d+) endpoints$",
                                            lines[0])):
        fail(f"{path} does not begin with its header")
    if lines[-1] != "# end":
        fail(f"{path} is cut short: no '# end' line")
    slack = {}
    for number, line in enumerate(lines[1:-1], start=2):
        if line.startswith("# "):
            continue
        fields = line.split()
        if len(fields) != 2 or not re.fullmatch(r"-?[0-9]+(\.[0-9]+)?", fields[1]):
            fail(f"line {number} of {path} cannot be read: {line}")
        if fields[0] in slack:
            fail(f"line {number} of {path} repeats endpoint {fields[0]}")
        slack[fields[0]] = float(fields[1])
    if len(slack) != int(header.group(2)):
        fail(f"{path} lists {len(slack)} endpoints, its header {header.group(2)}")
    if header.group(1) != "slow":
        fail(f"{path} is timed in scene {header.group(1)}, not slow")
    return slack


if len(sys.argv) != 4:
    fail("usage: stage_margins.py GLOBAL_ROUTE_SLACK EXTRACTED_SLACK MARGINS_TCL")
routed, extracted, margin = read_slack(sys.argv[1]), read_slack(sys.argv[2]), read_margin(sys.argv[3])
read_source(sys.argv[2])

meeting = [endpoint for endpoint, value in routed.items() if value >= margin]
missing = [endpoint for endpoint in meeting if endpoint not in extracted]
if missing:
    fail(f"{len(missing)} of the {len(meeting)} endpoints that meet the global-route margin have no extracted slack, "
         f"first {missing[0]}")
losing = sorted((extracted[endpoint], endpoint) for endpoint in meeting if extracted[endpoint] < 0)
shifts = sorted(extracted[endpoint] - routed[endpoint] for endpoint in routed if endpoint in extracted)
for value, endpoint in losing:
    print(f"negative on the detailed route's extraction: {endpoint} global route {routed[endpoint]:.1f} ps, "
          f"extracted {value:.1f} ps")
print(f"{len(routed)} endpoints at global route, {len(extracted)} on the detailed route's extraction, "
      f"{len(shifts)} in both")
if shifts:
    print(f"extracted minus global-route slack: least {shifts[0]:.1f} ps, median {shifts[len(shifts) // 2]:.1f} ps, "
          f"most {shifts[-1]:.1f} ps")

figure = (f"{len(meeting)} of {len(routed)} endpoints meet the global-route margin of {margin:g} ps, "
          f"{len(losing)} of them with negative setup slack on the detailed route's extraction")
if losing:
    fail(f"{figure}, worst {losing[0][1]} at {losing[0][0]:.1f} ps")
if not meeting:
    fail(f"{figure}: nothing to judge")
print(f"PASS stage-margins: {figure}, least slack there among them "
      f"{min(extracted[endpoint] for endpoint in meeting):.1f} ps")
