#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# fail bits of MBIST_STATUS [15:2], in order, with the group that tests each macro
MACROS = [
    ("tag 0", 0), ("tag 1", 1), ("tag 2", 2), ("tag 3", 3), ("recency", 0), ("counters", 1),
    ("data 0 low", 0), ("data 0 high", 0), ("data 1 low", 1), ("data 1 high", 1),
    ("data 2 low", 2), ("data 2 high", 2), ("data 3 low", 3), ("data 3 high", 3),
]
BIST_RUNS = 2
STATUS = re.compile(r"^MBIST_STATUS ([0-9a-fA-Fxz]{4}) at ([0-9.]+) ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--fault", default="", help="the instance name given to +bist_fault, if any")
    args = parser.parse_args()

    try:
        lines = Path(args.log).read_text(errors="replace").splitlines()
    except OSError as error:
        print(f"bist netlist: FAIL: cannot read {args.log}: {error}")
        return 1

    faults = [line for line in lines if line.startswith("BIST FAULT")]
    for line in faults:
        print(line)

    problems = []
    if args.fault and not faults:
        problems.append(f"the planted fault {args.fault} matched no macro")
    # The bench plants a stuck cell in tag macro 0 for one run of its own, between two marker lines, and fails
    # unless that run names tag macro 0 alone; those reads are judged apart from the runs on good memories.
    reads = []
    planted = []
    inside = False
    for line in lines:
        if line.startswith("BIST PLANTED START"):
            inside = True
        elif line.startswith("BIST PLANTED END"):
            inside = False
        match = STATUS.match(line)
        if match:
            (planted if inside else reads).append((match.group(1), float(match.group(2))))
    if inside:
        problems.append("the bench's planted run has no end marker")
    planted_done = [word for word, _ in planted if not re.search(r"[xz]", word, re.I) and int(word, 16) & 1]
    if planted or any(line.startswith("BIST PLANTED") for line in lines):
        print(f"planted run of the bench (stuck cell in tag 0): {len(planted)} reads, finished "
              + (planted_done[-1] if planted_done else "never"))
        if not planted_done or int(planted_done[-1], 16) != 0x0007:
            problems.append("the bench's planted run did not end with MBIST_STATUS 0007 (tag 0 alone)")
    if any(re.search(r"[xz]", word, re.I) for word, _ in reads):
        problems.append("MBIST_STATUS shifted out an unknown bit")
    finished = [(int(word, 16), time) for word, time in reads if not re.search(r"[xz]", word, re.I) and int(word, 16) & 1]

    # a macro fails if any finished run set its bit
    failed = set()
    for word, _ in finished:
        failed |= {index for index in range(len(MACROS)) if word >> (index + 2) & 1}
        if (word >> 1 & 1) != (word >> 2 != 0):
            problems.append(f"MBIST_STATUS {word:04x}: fail does not match the macro bits")

    # The bench polls each run until done is set, so every run leaves one such read, and it stops at the first
    # wrong status.
    print(f"MBIST_STATUS reads {len(reads)}, with done set {len(finished)}")
    print(f"{'macro':<13} {'group':>5}  result")
    for index, (name, group) in enumerate(MACROS):
        result = "fail" if index in failed else ("pass" if finished else "not run")
        print(f"{name:<13} {group:>5}  {result}")
    for group in range(4):
        members = [index for index, (_, owner) in enumerate(MACROS) if owner == group]
        state = "fail" if failed & set(members) else ("pass" if finished else "not run")
        print(f"group {group}: {state}")

    bench_fails = [line for line in lines if "BENCH FAIL" in line or line.startswith("%Error")]
    passed = any(line.strip() == "BENCH PASS" for line in lines)
    if failed:
        problems.append("failing macros: " + ", ".join(MACROS[index][0] for index in sorted(failed)))
    if bench_fails:
        problems.extend(bench_fails[:3])
    if not passed:
        problems.append("no BENCH PASS line")
    if len(finished) < BIST_RUNS and not failed:
        problems.append(f"{len(finished)} finished BIST runs read back, expected {BIST_RUNS}")
    if args.status != 0:
        problems.append(f"simulation exited with status {args.status}")

    if problems:
        for problem in problems:
            print(f"bist netlist: FAIL: {problem}")
        return 1
    print(f"bist netlist: PASS, {len(finished)} runs, all 14 macros in 4 groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
