#!/usr/bin/env python3
"""Runs the bench's listed misses and passes only when each fails as listed."""

import argparse
import os
import re
import subprocess
import sys

MAX_REPORTS = 40
WORD = re.compile(r"MISMATCH cycle (\d+) word expected ([0-9a-f]{16}) got ([0-9a-f]{16}), expected/got:(( \w+ \d+/\d+)+)$")
HOLD = re.compile(r"MISMATCH cycle (\d+) trig_data expected to hold ([0-9a-f]{16}), got ([0-9a-f]{16})$")


def read_list(path):
    misses = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].split()
            if text:
                misses.append((text[0], set(text[1:])))
    return misses


def check_output(lines, fields):
    """Returns the problems of one run's output; none when it fails on exactly the listed fields."""
    problems = []
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if len(verdicts) != 1:
        return [f"ended with {len(verdicts)} BENCH PASS or BENCH FAIL lines, expected one"]
    if verdicts[0] == "BENCH PASS":
        return ["passes, so the fault looks mended: take the run off the list"]
    problems += [f"bench error: {line}" for line in lines if line.startswith("ERROR")]

    reports = [line for line in lines if line.startswith("MISMATCH")]
    if len(reports) >= MAX_REPORTS:
        problems.append(f"{len(reports)} mismatches shown, the bench's limit, so others may be hidden")
    missed = set()
    last_got = None
    for line in reports:
        word = WORD.match(line)
        hold = HOLD.match(line)
        if word:
            missed |= set(re.findall(r" (\w+) \d+/\d+", word.group(4)))
            last_got = word.group(3)
        elif hold and last_got is not None and hold.group(3) == last_got:
            continue
        else:
            problems.append(f"mismatch of another kind: {line}")
    if not missed:
        problems.append("no compared field of a trigger word differs")
    elif missed != fields:
        problems.append(f"fields {' '.join(sorted(missed))} differ, listed {' '.join(sorted(fields))}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="Verilator binary of dtc_engine_tb")
    parser.add_argument("--cases", default="tests/cases/misses")
    parser.add_argument("--list", default=None, help="defaults to CASES/misses.txt")
    parser.add_argument("--timeout", type=float, default=60.0)
    arguments = parser.parse_args()

    list_path = arguments.list or os.path.join(arguments.cases, "misses.txt")
    if not os.path.isfile(arguments.bench):
        print(f"BENCH MISSES FAIL: no bench binary {arguments.bench}")
        return 1
    if not os.path.isfile(list_path):
        print(f"BENCH MISSES FAIL: no list of misses {list_path}")
        return 1
    misses = read_list(list_path)
    if not misses:
        print(f"BENCH MISSES FAIL: {list_path} lists no run")
        return 1

    failed = []
    for name, fields in misses:
        command = [arguments.bench, f"+test={name}", f"+cases={arguments.cases}", "+mask"]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            problems = [f"no end within {arguments.timeout:.0f} s"]
        else:
            lines = [line.strip() for line in result.stdout.splitlines()]
            if result.returncode != 0:
                problems = [f"bench exited with {result.returncode}: {result.stderr.strip()[-300:]}"]
            else:
                problems = check_output(lines, fields)
        if problems:
            failed.append(name)
            for problem in problems:
                print(f"{name}: {problem}")
        else:
            print(f"{name}: BENCH FAIL on {' '.join(sorted(fields))}, as listed")

    if failed:
        print(f"BENCH MISSES FAIL: {' '.join(failed)} did not fail as listed")
        return 1
    print(f"BENCH MISSES PASS: {len(misses)} listed misses fail as listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
