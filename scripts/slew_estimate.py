"""Ratio of extracted to estimated slew from the tables of slew_estimate.tcl.

Each table has one line a net: name, estimated and extracted worst load slew
in ps. For each table the script prints the ratio's median, 90th and 99th
percentile and maximum over the nets at 200 ps or more extracted, and over
the nets estimated between 200 ps and the limit, with the worst of those.
"""
import argparse
import statistics
import sys


def ratios(rows, select):
    values = sorted(extracted / estimated for name, estimated, extracted in rows if select(estimated, extracted))
    if not values:
        return None
    return {
        "nets": len(values),
        "median": statistics.median(values),
        "p90": values[int(0.9 * len(values))],
        "p99": values[int(0.99 * len(values))],
        "max": values[-1],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--limit", type=float, default=320.0)
    args = parser.parse_args()
    failed = False
    for table in args.tables:
        rows = []
        with open(table) as file:
            for number, line in enumerate(file, 1):
                fields = line.split()
                if len(fields) != 3:
                    print(f"{table}:{number}: not three fields: {line.rstrip()}")
                    failed = True
                    continue
                rows.append((fields[0], float(fields[1]), float(fields[2])))
        unestimated = sum(1 for row in rows if row[1] <= 0)
        rows = [row for row in rows if row[1] > 0]
        routed = ratios(rows, lambda estimated, extracted: extracted >= 200)
        near = ratios(rows, lambda estimated, extracted: 200 <= estimated < args.limit)
        if routed is None or near is None:
            print(f"{table}: no nets to compare")
            failed = True
            continue
        for label, result in (("extracted >= 200 ps", routed), (f"estimated 200 to {args.limit:.0f} ps", near)):
            print(f"{table}: {label}: {result['nets']} nets, extracted/estimated median {result['median']:.3f},"
                  f" p90 {result['p90']:.3f}, p99 {result['p99']:.3f}, max {result['max']:.3f}")
        over = [row for row in rows if row[2] > args.limit]
        print(f"{table}: {len(over)} nets over {args.limit:.0f} ps extracted, {unestimated} without an estimate")
        for name, estimated, extracted in sorted(over, key=lambda row: -row[2]):
            print(f"{table}:   {name}: estimated {estimated:.1f} ps, extracted {extracted:.1f} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
