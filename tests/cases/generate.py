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

from model.acquisition import TRACK  # noqa: E402
from model.files import expected_words, parameter_words, write_hex  # noqa: E402
from model.harness import run  # noqa: E402
from model.product import PRODUCTS  # noqa: E402

# Table, folder and top of each product
PRODUCT_FILES = {
    "base": (os.path.join(HERE, "cases.py"), HERE, "mrc_top.sv"),
    "deep": (os.path.join(ROOT, "tests", "cases_deep", "cases.py"),
             os.path.join(ROOT, "tests", "cases_deep"), "mrc_top_deep.sv"),
}


def lags_of_design(top="mrc_top.sv"):
    """CORRELATOR_LAGS as the top's RTL sets it."""
    path = os.path.join(ROOT, "rtl", top)
    if not os.path.exists(path):
        print(f"note: rtl/{top} is not in the tree, taking CORRELATOR_LAGS from rtl/mrc_top.sv")
        path = os.path.join(ROOT, "rtl", "mrc_top.sv")
    text = open(path).read()
    return int(re.search(r"parameter int CORRELATOR_LAGS = (\d+)", text).group(1))


def watch(case, states, window):
    """Monitor that notes state changes and the states and writes of the last cycles."""
    first = case["cycles"] - case.get("track_window", 0)

    def monitor(edge, design):
        core = design.core
        state = core.acquisition.state if core.register_file.acq_enable else None
        if states is not None and (not states or states[-1][1] != state):
            states.append((edge, state))
        if "track_window" in case and edge >= first:
            window["states"].add(state)
            window["writes"] += core.write_strobe()[0]
    return monitor


def main():
    parser = argparse.ArgumentParser(description="Write NAME.par and NAME.exp for each case.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--product", choices=sorted(PRODUCT_FILES), default="base",
                        help="base (mrc_top) or deep (mrc_top_deep), which also sets the default table and folder")
    parser.add_argument("--table", help="case table (a Python file with table(period_ps))")
    parser.add_argument("--output", help="folder for the files")
    parser.add_argument("--period", type=float, default=6.25,
                        help="clk_core period in ns (6.25 for sign-off, 7.3 for the 137 MHz grade)")
    parser.add_argument("--stimulus", default="2.0",
                        help="stimulus set of the table: 2.0 (sign-off) or 1.3 (release 1.3's, for the 137 MHz comparison)")
    parser.add_argument("--lags", type=int, help="CORRELATOR_LAGS of the design")
    parser.add_argument("--states", action="store_true", help="print every change of the acquisition state")
    arguments = parser.parse_args()
    product = PRODUCTS[arguments.product]
    table_path, output, top = PRODUCT_FILES[arguments.product]
    arguments.table = arguments.table or table_path
    arguments.output = arguments.output or output
    if arguments.lags is None:
        arguments.lags = lags_of_design(top)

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
    print(f"writing {len(cases)} cases of the {product.name} product at {period_ps / 1000:.2f} ns,"
          f" stimulus {arguments.stimulus}, into {arguments.output}", flush=True)
    failed = []
    started = time.monotonic()
    for number, case in enumerate(cases, 1):
        name = case["name"]
        print(f"[{number}/{len(cases)}] {name}: {case['cycles']} cycles,"
              f" {len(case['events'])} events", flush=True)
        states = [] if arguments.states else None
        window = {"states": set(), "writes": 0}
        result = run(case, lags=arguments.lags, period_ps=period_ps, product=product,
                     monitor=watch(case, states, window))
        rate = case["cycles"] / result["seconds"]
        print(f"[{number}/{len(cases)}] {name}: {len(result['words'])} words,"
              f" {len(result['reads'])} reads, drop count {result['drop_count']},"
              f" {result['seconds']:.1f} s ({rate:,.0f} cycles/s)", flush=True)
        if product.deep:
            print(f"[{number}/{len(cases)}] {name}: blocked samples {result['blocked']},"
                  f" missed {result['missed']} (channels 0 to 3)", flush=True)
        for edge, state in states or []:
            print(f"    cycle {edge}: state {'idle (manual)' if state is None else state}")

        # The throughput window must lie in tracking and carry symbols
        if "track_window" in case:
            in_track = window["states"] == {TRACK}
            print(f"[{number}/{len(cases)}] {name}: last {case['track_window']} cycles in states"
                  f" {sorted(str(state) for state in window['states'])}, {window['writes']} symbols written:"
                  f" {'all in TRACK' if in_track and window['writes'] else 'NOT all in TRACK'}", flush=True)
            if not in_track or not window["writes"]:
                failed.append(name)
        write_hex(os.path.join(arguments.output, name + ".par"), parameter_words(case))
        write_hex(os.path.join(arguments.output, name + ".exp"),
                  expected_words(result, case.get("checked_words", [])))
    print(f"wrote {2 * len(cases)} files in {time.monotonic() - started:.1f} s")
    if failed:
        print("error: the throughput window is not all in TRACK in " + ", ".join(failed))
        raise SystemExit(1)


if __name__ == "__main__":
    main()
