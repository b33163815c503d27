#!/usr/bin/env python3
"""Count the scan flops whose shift edge falls in the busiest window of the shift period.

    scripts/stagger.py build/checks/stagger/slow.arrivals
"""

import argparse
import re
import sys


def read_arrivals(path):
    flops = []
    missing = []
    period = None
    for line in open(path):
        found = re.match(r"# period ([\d.]+)", line)
        if found:
            period = float(found.group(1))
        if line.startswith("#") or not line.strip():
            continue
        pin, clock, arrival = line.rstrip("\n").split("\t")
        if arrival == "none":
            missing.append((pin, clock))
        else:
            flops.append((pin, clock, float(arrival)))
    return flops, missing, period


def busiest_window(times, period, window):
    """Largest count of edges within one window, sliding over the period with wrap-around."""
    edges = sorted(time % period for time in times)
    count = len(edges)
    unrolled = edges + [edge + period for edge in edges]
    best = (0, 0.0)
    last = 0
    for first in range(count):
        last = max(last, first)
        while last + 1 < first + count and unrolled[last + 1] - unrolled[first] <= window:
            last += 1
        best = max(best, (last - first + 1, -edges[first]))
    return best[0], -best[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("arrivals", help="pin, clock and arrival in ns per line, from scripts/stagger.tcl")
    parser.add_argument("--window", type=float, default=2.0, help="window width in ns")
    parser.add_argument("--limit", type=float, default=25.0, help="largest share of scan flops in one window, in percent")
    args = parser.parse_args()

    flops, missing, period = read_arrivals(args.arrivals)
    total = len(flops) + len(missing)
    if not total or not period:
        sys.exit(f"FAIL {args.arrivals} lists no scan flop or no shift period")

    groups = {}
    for pin, clock, arrival in flops:
        groups.setdefault(clock, []).append(arrival)

    print(f"{'clock':<12} {'flops':>6} {'first (ns)':>11} {'last (ns)':>10} {'spread (ns)':>12}")
    for clock in sorted(groups):
        times = groups[clock]
        print(f"{clock:<12} {len(times):>6} {min(times):>11.3f} {max(times):>10.3f} {max(times) - min(times):>12.3f}")

    failures = []
    if missing:
        for pin, clock in missing[:10]:
            print(f"no arrival: {pin} ({clock or 'no clock'})")
        failures.append(f"{len(missing)} scan flops have no shift edge arrival")

    count, start = busiest_window([arrival for _, _, arrival in flops], period, args.window)
    share = 100.0 * count / total
    end = (start + args.window) % period
    print(f"busiest {args.window:g} ns window: {start:.3f} to {end:.3f} ns of the {period:g} ns period, "
          f"{count} of {total} scan flops")
    print(f"stagger figure: {share:.1f}% (limit {args.limit:g}%)")
    if share > args.limit:
        failures.append(f"{share:.1f}% of the scan flops shift within {args.window:g} ns, more than {args.limit:g}%")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"stagger: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
