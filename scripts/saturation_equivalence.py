#!/usr/bin/env python3
"""Exhaustive check that a stuck bit in the weight multiplier's lower saturation compare changes no output"""

import argparse
import sys

WIDTH = 15
LOW = -2048
HIGH = 2047


def signed(value):
    return value - (1 << WIDTH) if value & (1 << (WIDTH - 1)) else value


def saturate(value, compare_input):
    """The RTL's saturate(): compare_input is the value that the lower compare sees."""
    if value > HIGH:
        return 0x7FF
    if compare_input < LOW:
        return 0x800
    return value & 0xFFF


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bit", type=int, default=7, help="bit of the sum stuck at 0 in the lower compare")
    arguments = parser.parse_args()

    mask = ((1 << WIDTH) - 1) & ~(1 << arguments.bit)
    print(f"saturation: bit {arguments.bit} of the {WIDTH}-bit sum stuck at 0 in 'value < {LOW}'")
    differ = []
    for code in range(1 << WIDTH):
        value = signed(code)
        if saturate(value, value) != saturate(value, signed(code & mask)):
            differ.append(value)
    print(f"saturation: {1 << WIDTH} sums compared, {len(differ)} give another output")
    if differ:
        print(f"saturation: first sums that differ: {differ[:5]}")
        print("saturation: FAIL, the stuck bit changes the output")
        return 1
    print("saturation: PASS, the stuck bit changes no output")
    return 0


if __name__ == "__main__":
    sys.exit(main())
