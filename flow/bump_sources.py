"""Write or check the sign-off's supply sources of the top from its bump table."""

import argparse
import csv
import re
import sys

BLOCK = re.compile(r"^sources\.VDD = \[\n.*?^\]\nsources\.VSS = \[\n.*?^\]\n", re.MULTILINE | re.DOTALL)


def sources_block(table_path):
    points = {"VDD": [], "VSS": []}
    with open(table_path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["net"] not in points:
                raise SystemExit(f"{table_path}: unknown net {row['net']}")
            points[row["net"]].append((row["layer"], float(row["x_um"]), float(row["y_um"])))
    lines = []
    for net in ("VDD", "VSS"):
        if not points[net]:
            raise SystemExit(f"{table_path}: no feed point for {net}")
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in points[net]]
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("table")
    parser.add_argument("config")
    args = parser.parse_args()

    with open(args.config) as config:
        text = config.read()
    found = BLOCK.search(text)
    if not found:
        raise SystemExit(f"{args.config}: no sources.VDD and sources.VSS lists")
    wanted = sources_block(args.table)

    if args.action == "write":
        with open(args.config, "w") as config:
            config.write(text[:found.start()] + wanted + text[found.end():])
        return 0
    count = wanted.count("[\"")
    if found.group(0) != wanted:
        have = found.group(0).splitlines()
        want = wanted.splitlines()
        line = next((index for index, pair in enumerate(zip(have, want)) if pair[0] != pair[1]),
                    min(len(have), len(want)))
        shown = want[line].strip() if line < len(want) else "end of list"
        print(f"FAIL  power sources of {args.config} differ from {args.table} "
              f"at line {line + 1} of the lists, where the table gives {shown}")
        print("0 passed, 1 failed")
        return 1
    print(f"PASS  power sources of {args.config}: {count} points, as in {args.table}")
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
