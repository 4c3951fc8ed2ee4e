#!/usr/bin/env python3
"""Cut the design's subtree out of a Verilator SAIF and give it the window's duration."""
import re
import sys

UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}


def main():
    source, target, scope, start_ns = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    path = scope.split("/")
    header = []
    kept = []
    stack = []
    depth = 0
    duration = None
    timescale_ps = None
    found = False

    with open(source) as lines:
        for line in lines:
            text = line.strip()
            instance = re.match(r"\(INSTANCE (\S+)", text)
            if not stack and not instance:
                match = re.match(r"\(DURATION (\d+)\)", text)
                if match:
                    duration = int(match.group(1))
                elif re.match(r"\(TIMESCALE", text):
                    match = re.match(r"\(TIMESCALE (\d+)\s*(\w+)\)", text)
                    timescale_ps = int(match.group(1)) * UNITS_PS[match.group(2)]
                    header.append(line)
                elif not found and text != ")":
                    header.append(line)
            if instance:
                stack.append((instance.group(1), depth))

            names = [name for name, _ in stack]
            if names[:len(path)] == path:
                kept.append(line)
                found = True

            # Parentheses inside names are escaped by a backslash.
            depth += len(re.findall(r"(?<!\\)\(", text)) - len(re.findall(r"(?<!\\)\)", text))
            while stack and depth <= stack[-1][1]:
                stack.pop()

    if duration is None or timescale_ps is None:
        sys.exit("%s: no DURATION or TIMESCALE" % source)
    if not found:
        sys.exit("%s: scope %s not found" % (source, scope))
    window = duration - int(round(start_ns * 1e3 / timescale_ps))
    if window <= 0:
        sys.exit("%s: the window starts after the end of the run" % source)

    with open(target, "w") as out:
        out.writelines(header)
        out.write("(DURATION %d)\n" % window)
        out.writelines(kept)
        out.write(")\n")
    print("%s: scope %s, window %.0f ns" % (target, scope, window * timescale_ps / 1e3))


if __name__ == "__main__":
    main()
