#!/usr/bin/env python3
"""Flow gate for CI"""

# Fails on negative slack or a layout fault of the flow's last stage unless
# signoff/pending lists the matching item. Slack of the earlier stages is
# printed only, since the ECO repairs the last misses on the routed design.

import pathlib
import re
import sys

reports = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/reports")
pending_file = pathlib.Path("signoff/pending")


def pending_keys():
    keys = set()
    for line in pending_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_figure(name, pattern):
    path = reports / name
    if not path.is_file():
        print(f"flow_gate: FAIL: {path} is missing")
        sys.exit(1)
    match = re.search(pattern, path.read_text())
    if not match:
        print(f"flow_gate: FAIL: no figure in {path}")
        sys.exit(1)
    return float(match.group(1))


keys = pending_keys()
failures = 0

# print the slack of the earlier stages
for label, name, pattern in [
    ("placed setup slack", "place_wns.txt", r"worst slack max\s+(-?[0-9.]+)"),
    ("placed hold slack", "place_hold.txt", r"worst slack min\s+(-?[0-9.]+)"),
    ("routed setup slack before the ECO", "detail_wns.txt", r"worst slack max\s+(-?[0-9.]+)"),
    ("routed hold slack before the ECO", "detail_hold.txt", r"worst slack min\s+(-?[0-9.]+)"),
]:
    print(f"flow_gate: info: {label} {read_figure(name, pattern)}")

# check each figure against its pending row
checks = [
    ("global route overflow", -read_figure("route_overflow.txt", r"overflow\s+([0-9]+)"), "global_route_overflow"),
    ("router DRC violations", -read_figure("detail_violations.txt", r"violations\s+([0-9]+)"), "router_violations"),
    ("setup slack after the ECO", read_figure("eco_wns.txt", r"worst slack max\s+(-?[0-9.]+)"), "minette_dup:slack"),
    ("hold slack after the ECO", read_figure("eco_hold.txt", r"worst slack min\s+(-?[0-9.]+)"), "minette_dup:slack"),
    ("shift-mode setup slack after the ECO", read_figure("eco_shift_wns.txt", r"worst slack max\s+(-?[0-9.]+)"),
     "minette_dup:slack"),
    ("shift-mode hold slack after the ECO", read_figure("eco_shift_hold.txt", r"worst slack min\s+(-?[0-9.]+)"),
     "minette_dup:slack"),
    ("router DRC violations after the ECO", -read_figure("eco_violations.txt", r"violations\s+([0-9]+)"),
     "router_violations"),
]
for label, value, key in checks:
    if value >= 0:
        print(f"flow_gate: pass: {label} {abs(value)}")
    elif key in keys:
        print(f"flow_gate: open: {label} {value}, listed as {key}")
    else:
        print(f"flow_gate: FAIL: {label} {value}, not listed in {pending_file}")
        failures += 1

# unrouted nets and open supply pins never pass
for stage in ("detail", "eco"):
    for label, pattern in [("unrouted nets", r"unrouted\s+([0-9]+)"), ("open supply pins", r"open_supply\s+([0-9]+)")]:
        count = read_figure(f"{stage}_checks.txt", pattern)
        if count == 0:
            print(f"flow_gate: pass: {label} after {stage} 0")
        else:
            print(f"flow_gate: FAIL: {label} after {stage} {count:.0f}")
            failures += 1

# check the global route of the placement stage
log = reports.parent / "logs" / "place.log"
if not log.is_file():
    print(f"flow_gate: FAIL: {log} is missing")
    sys.exit(1)
overflow = re.findall(r"GRT-0096\] Final congestion report:.*?Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+) /\s*(\d+) /\s*(\d+)",
                      log.read_text(), re.S)
if not overflow:
    print(f"flow_gate: FAIL: no global route congestion report in {log}")
    sys.exit(1)
total = int(overflow[-1][2])
label = "overflow of the placement stage's trial global route"
if total == 0:
    print(f"flow_gate: pass: {label} 0")
elif "global_route_overflow" in keys:
    print(f"flow_gate: open: {label} {total}, listed as global_route_overflow")
else:
    print(f"flow_gate: FAIL: {label} {total}, not listed in {pending_file}")
    failures += 1

print("flow_gate: all checks passed" if failures == 0 else f"flow_gate: {failures} failed")
sys.exit(1 if failures else 0)
