#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

TIMEOUT_STATUSES = (124, 137)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the checker under timeout")
    parser.add_argument("--seconds", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    head = f"eqcheck {args.netlist}"
    if args.status in TIMEOUT_STATUSES:
        print(f"{head}: TIME-OUT after {args.seconds} s, at the wall limit of {args.wall} s (EQ_WALL_S); no verdict")
        return 124

    path = pathlib.Path(args.report)
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        print(f"{head}: exit {args.status} after {args.seconds} s, and no readable report ({error}); no verdict")
        return args.status or 5

    verdict = report.get("verdict", "")
    why = report.get("why", "")
    if args.status == 0 and verdict == "EQUIVALENT":
        print(f"{head}: EQUIVALENT, exit 0 after {args.seconds} s")
        return 0
    # exit 1 counts as a difference only where the report names one, so that
    # a crash with status 1 is never taken for a caught fault
    if args.status == 1 and verdict == "NOT-EQUIVALENT":
        print(f"{head}: NOT EQUIVALENT, exit 1 after {args.seconds} s ({why})")
        return 1

    # the checker ends a used-up budget as exit 2, the same code as an undecided proof
    if args.status == 2 and report.get("budget"):
        print(f"{head}: TIME-OUT after {args.seconds} s, the checker's {report['budget']} budget is used up; no verdict ({why})")
        return 124
    if args.status == 2:
        print(f"{head}: UNDECIDED after {args.seconds} s, which fails the check; no verdict ({why})")
        return 2
    print(f"{head}: exit {args.status} after {args.seconds} s, verdict '{verdict}'; the check could not run ({why})")
    return args.status or 5


if __name__ == "__main__":
    sys.exit(main())
