#!/usr/bin/env python3
# Report excerpts of a release run

import argparse
import re
import sys
from pathlib import Path

# Lines that make or a tool prints on its own, not a check's report
COMMAND = re.compile(r"^(python3|cd|signoff run|make|klayout|set -o|awk|cat|cp|mkdir|rm|test|grep|if|for|@|\[|"
                     r"read |wrote |OpenROAD|Features|Copyright|License|\s*$)")

# Excerpt file, make step, what the header says, lines kept, most lines
EXCERPTS = [
    ("signoff-mrc_channel", "signoff-mrc_channel", "signoff run signoff/mrc_channel.toml --release: verdict lines",
     r"^(PASS|FAIL|N/A|OPEN) |^SIGNOFF |^\s+note: (activity|survivor)", 60),
    ("signoff-mrc_top", "signoff-mrc_top", "signoff run signoff/mrc_top.toml --release: verdict lines",
     r"^(PASS|FAIL|N/A|OPEN) |^SIGNOFF |^\s+note: (activity|survivor)", 60),
    ("base_unchanged", "base-unchanged", "make base-unchanged: the build against release 2.0's checksums",
     r": (OK|FAILED)$", 20),
    ("floorplan", "check-floorplan", "make check-floorplan", r"^(PASS|FAIL|\s+\w|\w+: |\d+ passed)", 40),
    ("flat_timing", "flat-timing", "make flat-timing: mode, corner, setup WNS and TNS, hold WNS and TNS in ns",
     r"^(func|shift) ", 10),
    ("clock_report", "clock-report", "scripts/clock_report.py: partition pins, SRAM offsets, whole-tree figures, "
     "gates and clock network power", r"^(clock report|pass|fail|info|FAIL|PASS|  )", 140),
    ("port_budgets", "port-budgets", "make port-budgets: latest time outside each partition port at the slow corner "
     "and earliest at the fast, ns", r".", 40),
    ("path_classes", "path-classes", "make path-classes: worst setup path of each class, slow corner, func, ns",
     r".", 40),
    ("power_table", "power-table", "make power-table, against release 1.3's release run R9", r".", 40),
    ("ir_sum", "ir-sum", "make ir-sum", r"^(ir sum|pass|fail|PASS|FAIL)", 10),
    ("scan_shift", "scan-shift", "make scan-shift", r"^scan shift", 40),
    ("reset_unload", "reset-unload", "make reset-unload", r"^reset unload", 60),
    ("exception_report", "exception-report", "make exception-report", r"^exceptions", 20),
    ("spare_distance", "spare-distance", "make spare-distance", r"^(spare distance|  )", 40),
    ("views_and_faults", ("check-views", "check-faults-backend"), "make check-views and make check-faults-backend",
     r"^(PASS|FAIL|check views|scan shift|clock report|port budgets|power table|ir sum|flat timing|exceptions|"
     r"base unchanged|floorplan fault|mrc_|  |reset unload|spare|check outline|\w+ \w+ setup|mrc_channel/final)", 200),
]


# The derivative's excerpts
EXCERPTS_DEEP = [
    ("signoff-mrc_channel_deep", "signoff-mrc_channel_deep", "signoff run signoff/mrc_channel_deep.toml: verdict lines",
     r"^(PASS|FAIL|N/A|OPEN) |^SIGNOFF |^\s+note: (activity|survivor)|^\s+(fail|error|open) ", 60),
    ("signoff-mrc_top_deep", "signoff-mrc_top_deep", "signoff run signoff/mrc_top_deep.toml: verdict lines",
     r"^(PASS|FAIL|N/A|OPEN) |^SIGNOFF |^\s+note: (activity|survivor)|^\s+(fail|error|open) ", 60),
    ("flat_timing", "flat-timing-deep", "make flat-timing-deep: mode, corner, setup WNS and TNS, hold WNS and TNS in ns",
     r"^(func|shift) |^flat timing: every", 10),
    ("clock_report", "clock-report-deep", "make clock-report-deep", r"^(clock report|pass|fail|info|FAIL|PASS)", 160),
    ("ir_sum", "ir-sum-deep", "make ir-sum-deep", r"^(ir sum|pass|fail|PASS|FAIL)", 10),
    ("port_budgets", "port-budgets-deep", "make port-budgets-deep", r".", 40),
    ("floorplan", "check-floorplan", "make check-floorplan PRODUCT=deep", r"^(PASS|FAIL|\s+\w|\w+: |\d+ passed)", 40),
]


def sections(log):
    """Split make signoff's log into each step's lines."""
    found, step = {}, None
    for line in log.splitlines():
        if match := re.fullmatch(r"signoff: (\S+)", line):
            step = match[1]
            found[step] = []
        elif re.fullmatch(r"signoff: \S+\s+(passed|FAILED)", line):
            step = None
        elif step:
            found[step].append(line)
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the report excerpts of a release run from its make signoff log.")
    parser.add_argument("--log", type=Path, required=True, help="the release run's make signoff log")
    parser.add_argument("--run", required=True, help="the run and its commit, as the headers give them")
    parser.add_argument("--out", type=Path, default=Path("runs/excerpts"))
    parser.add_argument("--product", choices=("base", "deep"), default="base")
    parser.add_argument("--step-log", action="append", default=[], metavar="STEP=LOG",
                        help="a step's whole log from a run of its own, in place of its section")
    arguments = parser.parse_args()
    steps = sections(arguments.log.read_text(errors="replace"))
    for entry in arguments.step_log:
        step, _, path = entry.partition("=")
        steps[step] = Path(path).read_text(errors="replace").splitlines()
    arguments.out.mkdir(parents=True, exist_ok=True)
    failed = False
    for name, step_names, title, keep, most in EXCERPTS if arguments.product == "base" else EXCERPTS_DEEP:
        step_names = (step_names,) if isinstance(step_names, str) else step_names
        missing = [step for step in step_names if step not in steps]
        if missing:
            print(f"excerpts: FAIL {name}: no section of {', '.join(missing)} in the log")
            failed = True
            continue
        lines = [line for step in step_names for line in steps[step]
                 if not COMMAND.match(line) and re.search(keep, line)]
        if not lines:
            print(f"excerpts: FAIL {name}: nothing kept from {', '.join(step_names)}")
            failed = True
            continue
        text = f"# {title}, {arguments.run}, excerpt by scripts/run_excerpts.py\n" + "\n".join(lines[:most]) + "\n"
        (arguments.out / f"{name}.txt").write_text(text)
        print(f"excerpts: {name}: {min(len(lines), most)} of {len(lines)} lines")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
