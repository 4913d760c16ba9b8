# Group close delay probe runs, outside CI

import argparse
import collections
import concurrent.futures
import math
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PROBE = os.path.join(ROOT, "tests", "probes", "close_delay_probe.sv")
CASES = os.path.join(ROOT, "tests", "cases")
GENERATOR = os.path.join(ROOT, "tests", "probes", "close_probe_cases.py")
PATHS = ("sweep", "spot", "drain")
GROUP_PIPELINES = 8

RUNS = [
    ("workload", "+test=workload"),
    ("random", "+test=random"),
    ("random_stalls", "+test=random +seed=2 +ready=stalls"),
] + [
    (f"stream_{seed}", f"+test=workload +case=close_probe_stream_{seed}") for seed in (1, 2, 3)
] + [
    (f"pause_{seed}", f"+test=workload +case=close_probe_pause_{seed}") for seed in (1, 2, 3)
] + [
    (f"trickle{gap}_{seed}", f"+test=workload +case=close_probe_trickle{gap}_{seed}")
    for gap in (10, 20, 40) for seed in (1, 2)
]


def make_settings():
    rule = 'close-probe-settings: ; @echo "$(SIMULATE)"; printf "%s\\n" $(SIM_FILES)'
    lines = subprocess.run(["make", "-s", "--no-print-directory", "--eval", rule,
                            "close-probe-settings"], cwd=ROOT, check=True, text=True,
                           capture_output=True).stdout.split("\n")
    return lines[0].split(), [line for line in lines[1:] if line]


def file_list(files, rtl):
    listed = []
    for name in files:
        if name.startswith("rtl/") and rtl is not None:
            path = os.path.join(rtl, os.path.basename(name))
            if not os.path.isfile(path):
                raise SystemExit(f"close_delay: {path} is missing")
        else:
            path = os.path.join(ROOT, name)
        listed.append(os.path.abspath(path))
    return listed + [PROBE]


# Give the testbench a tests/cases folder that holds the project's cases and the
# probe's further seeds
def prepare_work(work):
    cases = os.path.join(work, "tests", "cases")
    os.makedirs(cases, exist_ok=True)
    for name in sorted(os.listdir(CASES)):
        link = os.path.join(cases, name)
        if not os.path.lexists(link):
            os.symlink(os.path.join(CASES, name), link)
    missing = [seed for seed in (2, 3)
               if not os.path.isdir(os.path.join(cases, f"close_probe_stream_{seed}"))
               or not os.path.isdir(os.path.join(cases, f"close_probe_pause_{seed}"))]
    if missing:
        subprocess.run([sys.executable, GENERATOR, "--out", cases, "close_probe_stream",
                        "close_probe_pause", "--seeds"] + [str(seed) for seed in missing], check=True)

    # write the trickle cases, which are small, in the build folder alone
    trickles = [f"close_probe_trickle{gap}" for gap in (10, 20, 40)
                if not os.path.isdir(os.path.join(cases, f"close_probe_trickle{gap}_2"))]
    if trickles:
        subprocess.run([sys.executable, GENERATOR, "--out", cases] + trickles + ["--seeds", "1", "2"],
                       check=True)


def simulate(simulator, listing, work, label, name, plusargs):
    log = os.path.join(work, f"{label}_{name}.log")
    command = simulator + ["-f", listing, "--top", "minette_dup_tb"] + plusargs.split() + [
        "+period_ns=0.9"]
    with open(log, "w") as handle:
        run = subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT)
    return label, name, run.returncode, log


def fields(line):
    return {key: value for key, value in (item.split("=", 1) for item in line.split()[2:])}


def percentile(values, share):
    return values[max(0, math.ceil(share * len(values)) - 1)] if values else None


# Read one run's log into its figures
def analyse(log, status, bound, idle):
    result = {"problems": []}
    closes = []
    still_open = []
    beats = []
    drains = []
    passes = []
    port = collections.Counter()
    summaries = 0
    errors = 0
    bench = None
    for line in open(log, errors="replace"):
        if line.startswith("PROBE close "):
            closes.append({key: (value if key == "path" else int(value))
                           for key, value in fields(line).items()})
        elif line.startswith("PROBE open "):
            still_open.append({key: int(value) for key, value in fields(line).items()})
        elif line.startswith("PROBE beat "):
            beats.append(int(fields(line)["cycle"]))
        elif line.startswith("PROBE drain "):
            drains.append(int(fields(line)["cycle"]))
        elif line.startswith("PROBE pass "):
            passes.append({key: int(value) for key, value in fields(line).items()})
        elif line.startswith("PROBE list "):
            port.update({key: int(value) for key, value in fields(line).items() if key != "bank"})
        elif line.startswith("PROBE summary "):
            summaries += 1
            errors += int(fields(line)["errors"])
        elif line.startswith("PROBE error ") or line.startswith("PROBE threshold_drop "):
            result["problems"].append(line.strip())
        elif line.startswith("BENCH "):
            bench = line.strip()
        elif line.startswith("FIGURE records_per_cycle "):
            result["records_per_cycle"] = line.split()[2]

    if status != 0:
        result["problems"].append(f"simulator exit status {status}")
    if bench != "BENCH PASS":
        result["problems"].append(bench or "no BENCH line")
    if summaries != GROUP_PIPELINES:
        result["problems"].append(f"{summaries} probe summaries, {GROUP_PIPELINES} expected")
    if errors:
        result["problems"].append(f"{errors} probe errors")
    result["bench"] = bench

    # delays from the first stale cycle to the clear of the valid bit
    delays = sorted(row["closed"] - row["stale"] for row in closes if row["stale"] >= 0)
    result["closes"] = collections.Counter(row["path"] for row in closes)
    result["early"] = collections.Counter(row["path"] for row in closes if row["stale"] < 0)
    result["late"] = collections.Counter(row["path"] for row in closes if row["stale"] >= 0
                                         and row["closed"] - row["stale"] > bound)
    result["measured"] = len(delays)
    result["max"] = delays[-1] if delays else None
    result["path_max"] = {path: max((row["closed"] - row["stale"] for row in closes
                                     if row["path"] == path and row["stale"] >= 0), default=None)
                          for path in PATHS}
    result["p99"] = percentile(delays, 0.99)
    if still_open and not drains:
        result["never_closed"] = len(still_open)
    elif still_open:
        result["problems"].append(f"{len(still_open)} groups open at the end after a drain")
    worst = max((row for row in closes if row["stale"] >= 0),
                key=lambda row: row["closed"] - row["stale"], default=None)
    result["worst"] = worst

    # the longest pass of a sweeper that ended before the first drain
    first_drain = min(drains) if drains else None
    before = [row["end"] - row["start"] for row in passes
              if first_drain is None or row["end"] <= first_drain]
    result["pass_max"] = max(before) if before else None
    result["pass_median"] = sorted(before)[len(before) // 2] if before else None
    result["port"] = port

    # stale groups still open once the input has paused for idle cycles
    result["snapshot"] = None
    beats.sort()
    for number, cycle in enumerate(beats):
        moment = cycle + idle
        following = beats[number + 1] if number + 1 < len(beats) else None
        if following is not None and following <= moment:
            continue
        drain = min((start for start in drains if start > cycle), default=None)
        if drain is not None and drain <= moment:
            continue
        stale_open = collections.Counter()
        for row in closes:
            if row["opened"] <= moment and 0 <= row["stale"] <= moment < row["closed"]:
                stale_open[row["path"]] += 1
        for row in still_open:
            if row["opened"] <= moment and 0 <= row["stale"] <= moment:
                stale_open["never"] += 1
        result["snapshot"] = {"input_end": cycle, "moment": moment, "stale_open": stale_open}
        break
    return result


def by_path(values):
    return " / ".join(str(values.get(path, 0)).replace("None", "none") for path in PATHS)


def report(label, name, result, bound, idle):
    closes = result["closes"]
    print(f"{label} {name}: {result['bench']}")
    early = result["early"]
    print(f"  closes {sum(closes.values())} (sweeper / on the spot / drain {by_path(closes)}), "
          f"closed before R - W passed them {sum(early.values())} ({by_path(early)})")
    print(f"  after R - W passed them: {result['measured']} closes, more than {bound} cycles "
          f"{sum(result['late'].values())} ({by_path(result['late'])}), largest {result['max']} "
          f"({by_path(result['path_max'])}), 99th percentile {result['p99']}")
    worst = result["worst"]
    if worst:
        print(f"  largest delay: pipeline {worst['bank']} set {worst['set']} anchor "
              f"{worst['anchor']}, stale from cycle {worst['stale']}, closed at {worst['closed']} "
              f"({worst['path']})")
    if result["pass_max"] is None:
        print("  sweeper pass before the drain: none completed")
    else:
        print(f"  sweeper pass before the drain: median {result['pass_median']}, longest "
              f"{result['pass_max']} cycles")
    port = result["port"]
    if port["cycles"]:
        print(f"  anchor list outside the drain: reads {port['reads'] / port['cycles']:.3f}, "
              f"writes {port['writes'] / port['cycles']:.3f} of the cycles, "
              f"{port['refusals']} refused closes")
    snapshot = result["snapshot"]
    if snapshot:
        stale_open = snapshot["stale_open"]
        print(f"  stale and open at cycle {snapshot['moment']} (input ended at "
              f"{snapshot['input_end']}, +{idle}): {sum(stale_open.values())} (closed later by "
              f"sweeper / on the spot / drain {by_path(stale_open)}, never "
              f"{stale_open.get('never', 0)})")
    else:
        print(f"  stale and open after {idle} idle cycles: no such pause before the end of shard")
    if "never_closed" in result:
        print(f"  open at the end of the run without a drain: {result['never_closed']}")
    if "records_per_cycle" in result:
        print(f"  FIGURE records_per_cycle {result['records_per_cycle']}")
    for problem in result["problems"][:10]:
        print(f"  PROBLEM {problem}")
    sys.stdout.flush()


def main():
    parser = argparse.ArgumentParser(description="Measure how long stale groups stay open")
    parser.add_argument("--rtl", action="append", default=[],
                        help="LABEL=FOLDER of RTL to measure (default: repaired=rtl)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "probe"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--bound", type=int, default=470)
    parser.add_argument("--idle", type=int, default=6000)
    parser.add_argument("--runs", nargs="*", help="names of the runs to make (all by default)")
    arguments = parser.parse_args()

    simulator, files = make_settings()
    work = os.path.abspath(arguments.out)
    prepare_work(work)

    designs = [item.split("=", 1) for item in arguments.rtl] or [["repaired", None]]
    runs = [run for run in RUNS if not arguments.runs or run[0] in arguments.runs]
    jobs = []
    for label, rtl in designs:
        listing = os.path.join(work, f"{label}.f")
        with open(listing, "w") as handle:
            handle.write("\n".join(file_list(files, rtl and os.path.abspath(rtl))) + "\n")
        print(f"close_delay: {label}: RTL from {rtl or 'rtl/'}, file list {listing}", flush=True)
        jobs += [(label, listing, name, plusargs) for name, plusargs in runs]

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(simulate, simulator, listing, work, label, name, plusargs)
                   for label, listing, name, plusargs in jobs]
        for future in concurrent.futures.as_completed(futures):
            label, name, status, log = future.result()
            results[label, name] = analyse(log, status, arguments.bound, arguments.idle)
            print(f"close_delay: {label} {name} done ({log})", flush=True)

    failed = False
    for label, _ in designs:
        for name, _ in runs:
            result = results[label, name]
            report(label, name, result, arguments.bound, arguments.idle)
            failed |= bool(result["problems"])

    # compare the throughput figure between the designs
    if len(designs) > 1:
        for name, _ in runs:
            figures = [results[label, name].get("records_per_cycle") for label, _ in designs]
            if any(figures):
                same = "same" if len(set(figures)) == 1 else "DIFFERENT"
                listed = ", ".join(f"{label} {figure}"
                                   for (label, _), figure in zip(designs, figures))
                print(f"records_per_cycle {name}: {listed} ({same})")

    if failed:
        print("close_delay: FAIL, see the PROBLEM lines")
    else:
        print("close_delay: every run passed its bench and the probe's checks")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
