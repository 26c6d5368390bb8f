#!/usr/bin/env python3
"""Testbench runs of a design description at another clk_core period"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design description with the bench's plusargs")
    parser.add_argument("--period-ns", required=True, help="clk_core period of every run")
    args = parser.parse_args()

    # Turn each run's plusargs into the bench script's comma-separated form
    try:
        runs = json.load(open(args.design))["bench"]["plusargs"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"bench_runs: no bench runs in {args.design}: {error}")
    if not runs:
        sys.exit(f"bench_runs: {args.design} lists no bench runs")
    for run in runs:
        words = [word.lstrip("+").removeprefix("test=") for word in run.split()]
        print(",".join(words + [f"period_ns={args.period_ns}"]))


if __name__ == "__main__":
    main()
