#!/usr/bin/env python3
"""Random-vector comparison of a patched layout's netlist with the new netlist"""

import argparse
import fnmatch
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eco_patch  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--new", required=True, help="netlist of the new RTL")
    parser.add_argument("--new-record", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the patched layout")
    parser.add_argument("--layout-record", required=True, help="register record of the layout's flops")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--ignore", action="append", default=[])
    parser.add_argument("--seed", type=int, default=111)
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    print(f"eco verify: comparing {arguments.layout} with {arguments.new}")
    cells = eco_patch.liberty_cells(arguments.liberty)
    new = eco_patch.Design(arguments.new, arguments.level, cells, eco_patch.read_record(arguments.new_record))
    layout = eco_patch.Design(arguments.layout, arguments.level, cells,
                              eco_patch.read_record(arguments.layout_record))
    new_endpoints = {name: net for name, net in eco_patch.endpoints(new).items()
                     if not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.ignore)}
    layout_endpoints = eco_patch.endpoints(layout)
    missing = sorted(set(new_endpoints) - set(layout_endpoints))
    for name in missing[:20]:
        print(f"eco verify: {name} is not in the layout")
    values = {}
    new_values = eco_patch.Evaluator(new, values)
    layout_values = eco_patch.Evaluator(layout, values)
    differ = [name for name in sorted(new_endpoints) if name in layout_endpoints
              and new_values.value(new_endpoints[name]) != layout_values.value(layout_endpoints[name])]
    for name in differ[:40]:
        print(f"eco verify: {name} differs")
    print(f"eco verify: {len(new_endpoints)} endpoints on {eco_patch.WIDTH} random vectors, "
          f"{len(differ)} differ, {len(missing)} missing")
    if differ or missing:
        print("eco verify: FAIL")
        return 1
    print("eco verify: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
