#!/usr/bin/env python3
# ============================================================================
# check_modes.py  Judge check_setup reports across the sign-off modes
# ============================================================================

import argparse
import os
import re
import sys

# An endpoint or register pin fails only when no mode constrains or clocks
# it. Every other finding fails in the mode where it is reported.
ACROSS_MODES = {
    "unconstrained": re.compile(r"^Warning: There (?:are \d+|is 1) unconstrained endpoints?\.$"),
    "unclocked": re.compile(r"^Warning: There (?:are \d+|is 1) unclocked register/latch pins?\.$"),
}
ANY_WARNING = re.compile(r"^Warning: (.*)$")


def read_report(path):
    findings = {}
    category = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith("  ") and category:
                findings[category].add(line.strip())
                continue
            category = None
            for name, pattern in ACROSS_MODES.items():
                if pattern.match(line):
                    category = name
            if category is None:
                warning = ANY_WARNING.match(line)
                if not warning:
                    raise ValueError(f"{path}:{number}: unparsed line: {line}")
                category = warning.group(1)
            findings.setdefault(category, set())
    return findings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_dir")
    parser.add_argument("stage")
    parser.add_argument("modes", nargs="+")
    args = parser.parse_args()

    per_mode = {}
    failed = False
    for mode in args.modes:
        path = os.path.join(args.report_dir, f"{args.stage}.{mode}.check_setup.rpt")
        try:
            per_mode[mode] = read_report(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {mode}: {error}")
            failed = True
    if failed:
        return 1

    for category in ACROSS_MODES:
        sets = [findings.get(category, set()) for findings in per_mode.values()]
        left = set.intersection(*sets)
        seen = len(set.union(*sets))
        if left:
            failed = True
            print(f"FAIL {category}: {len(left)} in every mode, for example {sorted(left)[0]}")
        else:
            print(f"pass {category}: {seen} in some mode, none in every mode")

    for mode, findings in per_mode.items():
        for category, items in findings.items():
            if category in ACROSS_MODES:
                continue
            failed = True
            example = f", for example {sorted(items)[0]}" if items else ""
            print(f"FAIL {mode}: {category}{example}")

    print("CHECK_SETUP FAIL" if failed else "CHECK_SETUP PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
