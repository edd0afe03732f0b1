"""Setup margin of each level against the project's target.

The sign-off command passes a level at a setup slack of zero. The README's targets ask for
more at the slow corner in every mode, so this check reads the worst setup slack that each
level's sign-off run reported for each mode at that corner and compares it with the target.
It takes the figures as the sign-off run gives them and times nothing itself.

    setup_margin.py --target-ps 15 --corner SS --modes func,shift,capture \
        meq_antenna=build/signoff/meq_antenna/report.json meq_top=build/signoff/meq_top/report.json

A missing report, mode or slack section, an item that did not pass, or a figure that cannot
be read fails the check.
"""
import argparse
import json
import re
import sys

FIGURE = re.compile(r"^(-?\d+(?:\.\d+)?(?:[eE]-?\d+)?) ns\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target-ps", type=float, required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("reports", nargs="+", help="LEVEL=report.json")
    arguments = parser.parse_args()
    modes = [mode for mode in arguments.modes.split(",") if mode]
    passes, failures = 0, 0

    def verdict(ok, message):
        nonlocal passes, failures
        print(f"{'PASS' if ok else 'FAIL'}  {message}")
        if ok:
            passes += 1
        else:
            failures += 1

    for entry in arguments.reports:
        level, _, path = entry.partition("=")
        if not path:
            verdict(False, f"{entry}: give LEVEL=report.json")
            continue
        try:
            with open(path) as file:
                report = json.load(file)
            items = {item["name"]: item for item in report["checks"]["slack"]["items"]}
        except (OSError, ValueError, KeyError, TypeError) as error:
            verdict(False, f"{level}: no slack figures in {path} ({error})")
            continue
        for mode in modes:
            name = f"setup/{mode}/{arguments.corner}"
            item = items.get(name)
            if item is None:
                verdict(False, f"{level} {name}: not in {path}")
                continue
            text = str(item.get("text", ""))
            match = FIGURE.match(text)
            if match is None:
                verdict(False, f"{level} {name}: figure not read from '{text[:80]}'")
                continue
            slack_ps = float(match.group(1)) * 1000.0
            where = text.split("),", 1)[1].strip() if ")," in text else ""
            ok = item.get("status") == "pass" and slack_ps >= arguments.target_ps
            verdict(ok, f"{level:<12} {mode:<8} {arguments.corner}  setup {slack_ps:+8.1f} ps, "
                        f"target {arguments.target_ps:+.1f} ps, sign-off {item.get('status')}"
                        + (f", {where}" if where else ""))
    print(f"{passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
