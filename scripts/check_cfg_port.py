#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_cfg_port.py  Register port handshake across resets
# ------------------------------------------------------------------------------

import argparse
import re
import sys

# Planned sweep of tests/cfg_port_tb.sv: reset offsets by H = 0 to 10
CASES = {
    1: ("cfg_clk reset", 24 * 11),
    2: ("clk reset", 12 * 11),
    3: ("both resets", 13 * 15 * 11),
}
REQUESTS_PER_SCENARIO = 12
READS_PER_SCENARIO = {1: 10, 2: 9, 3: 9}

# Case 3 gives two offsets, cfg_clk edges then clk cycles (5,22)
MISS = re.compile(r"^MISS grade (\d+) case (\d+) offset (\d+(?:,\d+)?) H (\d+) edge (\d+): (.+)$")
OFFSET_FIELDS = {1: 1, 2: 1, 3: 2}
END = re.compile(r"^CFG PORT END grade (\d+): (\d+) scenarios, (\d+) requests, (\d+) reads checked, "
                 r"(\d+) acknowledge rises checked, (\d+) misses$")
STATUS = re.compile(r"^simulator exit status (\d+)$")


def read_log(path, failures):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        failures.append(f"{path}: cannot be read ({error.strerror})")
        return None

    misses = []
    ends = []
    status = None
    for number, line in enumerate(lines, 1):
        if line.startswith("MISS"):
            match = MISS.match(line)
            if not match:
                failures.append(f"{path}:{number}: unparsed miss line: {line}")
                continue
            case = int(match.group(2))
            offset = tuple(int(value) for value in match.group(3).split(","))
            if case not in CASES:
                failures.append(f"{path}:{number}: case {case} is not in the plan: {line}")
            elif len(offset) != OFFSET_FIELDS[case]:
                failures.append(f"{path}:{number}: case {case} with {len(offset)} offsets: {line}")
            misses.append((case, offset, int(match.group(4)), line))
        elif line.startswith("CFG PORT END"):
            match = END.match(line)
            if not match:
                failures.append(f"{path}:{number}: unparsed end line: {line}")
                continue
            ends.append([int(value) for value in match.groups()])
        elif match := STATUS.match(line):
            status = int(match.group(1))

    if not ends:
        failures.append(f"{path}: no end line, the sweep did not finish")
        return None
    if len(ends) > 1:
        failures.append(f"{path}: {len(ends)} end lines")
        return None
    grade, scenarios, requests, reads, rises, counted = ends[0]
    return {"path": path, "grade": grade, "scenarios": scenarios, "requests": requests, "reads": reads,
            "rises": rises, "counted": counted, "misses": misses, "status": status}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="one log per grade")
    args = parser.parse_args()

    planned_scenarios = sum(timings for _, timings in CASES.values())
    planned_requests = planned_scenarios * REQUESTS_PER_SCENARIO
    planned_reads = sum(timings * READS_PER_SCENARIO[case] for case, (_, timings) in CASES.items())

    failures = []
    runs = [run for run in (read_log(path, failures) for path in args.logs) if run]

    if runs:
        print(f"{'Grade':>5} {'Scenarios':>9} {'Requests':>8} {'Reads':>6} {'Rises':>6} {'Misses':>6}  Log")
    for run in runs:
        print(f"{run['grade']:>5} {run['scenarios']:>9} {run['requests']:>8} {run['reads']:>6} "
              f"{run['rises']:>6} {run['counted']:>6}  {run['path']}")

    grades = [run["grade"] for run in runs]
    for grade in sorted(set(grades)):
        if grades.count(grade) > 1:
            failures.append(f"grade {grade} is given by {grades.count(grade)} logs")

    for run in runs:
        name = f"{run['path']} (grade {run['grade']})"
        for label, count, planned in (("scenarios", run["scenarios"], planned_scenarios),
                                      ("requests", run["requests"], planned_requests),
                                      ("reads checked", run["reads"], planned_reads),
                                      ("acknowledge rises", run["rises"], planned_requests)):
            if count < planned:
                failures.append(f"{name}: {count} {label}, at least {planned} planned")
        if run["counted"] != len(run["misses"]):
            failures.append(f"{name}: end line counts {run['counted']} misses, the log has {len(run['misses'])}")
        if run["status"] is None:
            failures.append(f"{name}: no exit status of the simulator")
        elif run["status"] != 0 and not run["misses"]:
            failures.append(f"{name}: the simulator exited with {run['status']} without a miss")

        for case, (title, timings) in CASES.items():
            missed = sorted({(offset, hold) for number, offset, hold, _ in run["misses"] if number == case})
            if missed:
                listed = " ".join(f"{','.join(map(str, offset))}/{hold}" for offset, hold in missed)
                print(f"grade {run['grade']} case {case} ({title}): {len(missed)} of {timings} timings miss, "
                      f"offset/H {listed}")
                failures.append(f"{name}: case {case} ({title}) misses in {len(missed)} of {timings} timings")
            else:
                print(f"grade {run['grade']} case {case} ({title}): no miss in {timings} timings")
        for _, _, _, line in run["misses"][:5]:
            print(f"  {line}")

    if failures:
        for line in failures:
            print("FAIL " + line)
        sys.exit(1)
    listed = " ".join(str(run["grade"]) for run in runs)
    print(f"PASS every acknowledge answers its own request and every read its register (grades {listed})")


if __name__ == "__main__":
    main()
