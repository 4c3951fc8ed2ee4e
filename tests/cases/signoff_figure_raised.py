#!/usr/bin/env python3
"""Copy of a sign-off report with one figure raised, for a target check's own failure test.

python3 signoff_figure_raised.py REPORT FIGURE AMOUNT COPY
"""
import json
import sys


def main():
    source, name, amount, copy = sys.argv[1:]
    with open(source) as handle:
        report = json.load(handle)
    value = report["figures"][name]
    report["figures"][name] = value + type(value)(amount)
    with open(copy, "w") as handle:
        json.dump(report, handle, indent=1)


if __name__ == "__main__":
    main()
