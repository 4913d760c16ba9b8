# Sustained rate probe, outside CI

import argparse
import collections
import concurrent.futures
import os
import statistics
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
STALL_PROBE = os.path.join(ROOT, "tests", "probes", "rate_stall_probe.sv")
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_cases


def make_settings():
    rule = 'rate-probe-settings: ; @echo "$(SIMULATE)"; printf "%s\\n" $(SIM_FILES)'
    lines = subprocess.run(["make", "-s", "--no-print-directory", "--eval", rule,
                            "rate-probe-settings"], cwd=ROOT, check=True, text=True,
                           capture_output=True).stdout.split("\n")
    return lines[0].split(), [line for line in lines[1:] if line]


def file_list(files, rtl, stalls):
    listed = [STALL_PROBE] if stalls else []
    for name in files:
        if name.startswith("rtl/") and rtl is not None:
            path = os.path.join(rtl, os.path.basename(name))
            if not os.path.isfile(path):
                raise SystemExit(f"sustained_rate: {path} is missing")
        else:
            path = os.path.join(ROOT, name)
        listed.append(os.path.abspath(path))
    return listed


# Write one workload stream of the given seed and scale, unless it is there
def write_stream(cases, seed, scale):
    name = f"rate_seed{seed}_scale{scale}"
    if not os.path.isfile(os.path.join(cases, name, "count.hex")):
        make_cases.write_case(cases, name, make_cases.workload(seed, scale))
    return name


def simulate(simulator, listing, work, label, name, warmup):
    log = os.path.join(work, f"{label}_{name}.log")
    command = simulator + ["-f", listing, "--top", "minette_dup_tb", "+test=workload",
                           f"+case={name}", f"+warmup_beats={warmup}", "+period_ns=0.9"]
    with open(log, "w") as handle:
        run = subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT)
    rate = None
    bench = None
    probe = collections.Counter()
    for line in open(log, errors="replace"):
        if line.startswith("FIGURE records_per_cycle "):
            rate = float(line.split()[2])
        elif line.startswith("BENCH "):
            bench = line.strip()
        elif line.startswith("PROBE "):
            words = line.split()
            values = dict(word.split("=", 1) for word in words[2:])
            if words[1] == "retire":
                probe["cycles"] += int(values["cycles"])
                probe["stalled"] += int(values["stalled"])
            elif words[1] == "retire_stop":
                probe["stop " + values["reason"]] += int(values["cycles"])
            elif words[1] == "intake":
                side = "reverse" if int(values["pipeline"]) >= 4 else "forward"
                for key in ("waiting", "result_room", "mark_room", "close"):
                    probe[f"{side} {key}"] += int(values[key])
    return label, name, run.returncode, bench, rate, probe, log


# Print the stall probe's counts, summed over the seeds, as shares of the timed cycles
def report_stalls(totals):
    cycles = totals["cycles"]
    if not cycles:
        print("  PROBLEM: the stall probe printed nothing")
        return
    print(f"  timed cycles {cycles}, input stalled in {totals['stalled'] / cycles:.3f}")
    stops = {key[5:]: value for key, value in totals.items() if key.startswith("stop ")}
    print("  retire stops at: " + ", ".join(f"{reason} {value / cycles:.3f}"
                                             for reason, value in sorted(stops.items())))
    for side in ("forward", "reverse"):
        share = {key: totals[f"{side} {key}"] / (4 * cycles)
                 for key in ("waiting", "result_room", "mark_room", "close")}
        print(f"  {side} pipelines, share of cycles per pipeline: operation waiting "
              f"{share['waiting']:.3f}, refused for result room {share['result_room']:.3f}, "
              f"for mark room {share['mark_room']:.3f}, behind a close {share['close']:.3f}")


def main():
    parser = argparse.ArgumentParser(description="Measure the workload rate over seeds and spans")
    parser.add_argument("--rtl", action="append", default=[],
                        help="LABEL=FOLDER of RTL to measure (default: rtl)")
    parser.add_argument("--seeds", type=int, nargs="+", default=list(range(1, 9)))
    parser.add_argument("--scales", type=int, nargs="+", default=[4],
                        help="multiples of 22,000 bases and 4,000 records")
    parser.add_argument("--warmup", type=int, default=500, help="beats left out of the timing")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "probe_rate"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--stalls", action="store_true",
                        help="bind the stall probe and report why retire and intake stop")
    arguments = parser.parse_args()

    simulator, files = make_settings()
    work = os.path.abspath(arguments.out)
    cases = os.path.join(work, "tests", "cases")
    os.makedirs(cases, exist_ok=True)

    # write the streams
    streams = []
    for scale in arguments.scales:
        for seed in arguments.seeds:
            print(f"sustained_rate: stream seed {seed} scale {scale}", flush=True)
            streams.append((scale, seed, write_stream(cases, seed, scale)))

    designs = [item.split("=", 1) for item in arguments.rtl] or [["rtl", None]]
    jobs = []
    for label, rtl in designs:
        listing = os.path.join(work, f"{label}.f")
        with open(listing, "w") as handle:
            handle.write("\n".join(file_list(files, rtl and os.path.abspath(rtl), arguments.stalls))
                         + "\n")
        print(f"sustained_rate: {label}: RTL from {rtl or 'rtl/'}", flush=True)
        jobs += [(label, listing, name) for _, _, name in streams]

    # simulate every stream
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(simulate, simulator, listing, work, label, name, arguments.warmup)
                   for label, listing, name in jobs]
        for future in concurrent.futures.as_completed(futures):
            label, name, status, bench, rate, probe, log = future.result()
            results[label, name] = (status, bench, rate, probe, log)
            print(f"sustained_rate: {label} {name}: {rate} ({bench})", flush=True)

    # report each design and scale
    failed = False
    print(f"records per cycle, timed after beat {arguments.warmup}")
    for label, _ in designs:
        for scale in arguments.scales:
            rates = []
            totals = collections.Counter()
            for _, seed, name in [stream for stream in streams if stream[0] == scale]:
                status, bench, rate, probe, log = results[label, name]
                totals.update(probe)
                if status != 0 or bench != "BENCH PASS" or rate is None:
                    print(f"PROBLEM {label} seed {seed} scale {scale}: status {status}, "
                          f"{bench or 'no BENCH line'}, rate {rate} ({log})")
                    failed = True
                    continue
                rates.append(rate)
            if rates:
                below = sum(rate < 2.4 for rate in rates)
                print(f"{label} scale {scale} ({4000 * scale} records), {len(rates)} seeds: "
                      f"{' '.join(f'{rate:.3f}' for rate in rates)}")
                print(f"  min {min(rates):.3f}, mean {statistics.mean(rates):.3f}, "
                      f"max {max(rates):.3f}, {below} below 2.4")
            if arguments.stalls:
                report_stalls(totals)
    if failed:
        print("sustained_rate: FAIL, see the PROBLEM lines")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
