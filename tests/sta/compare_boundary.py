#!/usr/bin/env python3
# ============================================================================
# compare_boundary.py : flat against view-based partition boundary timing
# ============================================================================
"""Compare the boundary figures of the flat and the view-based session.

Each file holds lines 'INSTANCE KEY VALUE' (ps), written by flat_timing.tcl.
Prints the worst difference of each instance and kind, and exits 1 when one
is over the limit, or when a figure is in one session only.
"""

import argparse
import sys


def read(path):
    figures = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) == 2:
                fields.append("")
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            instance, key, value = fields
            figures[(instance, key)] = float(value) if value else None
    if not figures:
        sys.exit(f"{path}: no figures")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--limit", type=float, default=10.0)
    args = parser.parse_args()

    flat = read(args.flat)
    views = read(args.views)

    # Worst difference by instance and kind (clock:late, late, in:setup, ...)
    worst = {}
    failures = []
    for key in sorted(set(flat) | set(views)):
        instance, name = key
        kind = name if name.startswith(("clock:", "in:", "out:")) else name.split(":")[0]
        if key not in flat or key not in views:
            # An output whose only loads are in another partition has no
            # leaf load in the flat session.
            if kind in ("late", "early"):
                continue
            failures.append(f"{instance} {name} in one session only")
            continue
        a, b = flat[key], views[key]
        if a is None and b is None:
            continue
        if a is None or b is None:
            failures.append(f"{instance} {name} has a path in one session only")
            continue
        difference = b - a
        if (instance, kind) not in worst or abs(difference) > abs(worst[(instance, kind)][0]):
            worst[(instance, kind)] = (difference, name, a, b)

    print(f"FLAT {args.corner} views  {'instance':<8} {'figure':<12} {'flat_ps':>9} {'view_ps':>9} {'diff_ps':>8}  pin")
    for (instance, kind), (difference, name, a, b) in sorted(worst.items()):
        pin = name.split(":", 1)[1] if kind in ("late", "early") else ""
        print(f"FLAT {args.corner} views  {instance:<8} {kind:<12} {a:9.1f} {b:9.1f} {difference:+8.1f}  {pin}")
        if abs(difference) > args.limit:
            failures.append(f"{instance} {kind} differs by {difference:+.1f} ps")

    if failures:
        print(f"FLAT {args.corner} FAIL views against flat: " + ", ".join(failures))
        return 1
    print(f"FLAT {args.corner} views agree within {args.limit:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
