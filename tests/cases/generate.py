#!/usr/bin/env python3
# Case file generator

import argparse
import os
import re
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, ROOT)
sys.path.insert(0, HERE)

from model.files import expected_words, parameter_words, write_hex  # noqa: E402
from model.harness import run  # noqa: E402


def lags_of_design():
    """CORRELATOR_LAGS as the top's RTL sets it."""
    text = open(os.path.join(ROOT, "rtl", "mrc_top.sv")).read()
    return int(re.search(r"parameter int CORRELATOR_LAGS = (\d+)", text).group(1))


def main():
    parser = argparse.ArgumentParser(description="Write NAME.par and NAME.exp for each case.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--table", default=os.path.join(HERE, "cases.py"),
                        help="case table (a Python file with table(period_ps))")
    parser.add_argument("--output", default=HERE, help="folder for the files")
    parser.add_argument("--period", type=float, default=6.25,
                        help="clk_core period in ns (6.25 for sign-off, 7.3 for the 137 MHz grade)")
    parser.add_argument("--stimulus", default="2.0",
                        help="stimulus set of the table: 2.0 (sign-off) or 1.3 (release 1.3's, for the 137 MHz comparison)")
    parser.add_argument("--lags", type=int, default=lags_of_design(), help="CORRELATOR_LAGS of the design")
    arguments = parser.parse_args()

    # Load the case table at the period
    period_ps = round(arguments.period * 1000)
    if period_ps % 50:
        parser.error(f"--period {arguments.period} is not a multiple of 0.05 ns")
    namespace = {"__name__": "cases", "__file__": arguments.table}
    with open(arguments.table) as handle:
        exec(compile(handle.read(), arguments.table, "exec"), namespace)
    cases = namespace["table"](period_ps, arguments.stimulus)
    problems = namespace["check"](cases, period_ps)
    if problems:
        parser.error("the case table fails its check: " + "; ".join(problems))
    if arguments.names:
        unknown = set(arguments.names) - {case["name"] for case in cases}
        if unknown:
            parser.error("unknown cases: " + ", ".join(sorted(unknown)))
        cases = [case for case in cases if case["name"] in arguments.names]

    os.makedirs(arguments.output, exist_ok=True)
    print(f"writing {len(cases)} cases at {period_ps / 1000:.2f} ns, stimulus {arguments.stimulus},"
          f" into {arguments.output}", flush=True)
    started = time.monotonic()
    for number, case in enumerate(cases, 1):
        name = case["name"]
        print(f"[{number}/{len(cases)}] {name}: {case['cycles']} cycles,"
              f" {len(case['events'])} events", flush=True)
        result = run(case, lags=arguments.lags, period_ps=period_ps)
        rate = case["cycles"] / result["seconds"]
        print(f"[{number}/{len(cases)}] {name}: {len(result['words'])} words,"
              f" {len(result['reads'])} reads, drop count {result['drop_count']},"
              f" {result['seconds']:.1f} s ({rate:,.0f} cycles/s)", flush=True)
        write_hex(os.path.join(arguments.output, name + ".par"), parameter_words(case))
        write_hex(os.path.join(arguments.output, name + ".exp"),
                  expected_words(result, case.get("checked_words", [])))
    print(f"wrote {2 * len(cases)} files in {time.monotonic() - started:.1f} s")


if __name__ == "__main__":
    main()
