#!/usr/bin/env python3

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")


def rail_drops(path):
    """{rail: drop in % of the supply} from the ir check of one sign-off report."""
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check (was it left out of the run?)")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"([-+0-9.eE]+) % \(at most", item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or not match:
            raise ValueError(f"{path}: unparsed item {name}: {item.get('text')!r}")
        drops[name[len("drop/"):]] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError(f"{path} has no drop for {', '.join(missing)} (ir: {check.get('status')})")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's report.json")
    parser.add_argument("--partition", action="append", required=True, metavar="NAME=REPORT")
    parser.add_argument("--top-limit", type=float, required=True)
    parser.add_argument("--partition-limit", type=float, required=True)
    parser.add_argument("--rail-limit", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failures = 0
    try:
        top = rail_drops(args.top)
        partitions = {}
        for entry in args.partition:
            name, _, path = entry.partition("=")
            if not path:
                raise ValueError(f"unparsed partition argument {entry!r}")
            partitions[name] = rail_drops(path)
    except (OSError, ValueError) as error:
        lines.append(f"FAIL the drops cannot be read: {error}")
        failures += 1
    else:
        lines.append(f"{'rail':<6}{'level':<20}{'drop_pct':>10}{'limit_pct':>11}  verdict")
        for rail in RAILS:
            rows = [("mts_top", top[rail], args.top_limit)]
            rows += [(name, drops[rail], args.partition_limit) for name, drops in partitions.items()]
            rows += [(f"mts_top+{name}", top[rail] + drops[rail], args.rail_limit) for name, drops in partitions.items()]
            for level, drop, limit in rows:
                verdict = "pass" if drop <= limit else "FAIL"
                failures += verdict == "FAIL"
                lines.append(f"{rail:<6}{level:<20}{drop:>10.3f}{limit:>11.2f}  {verdict}")
        lines.append(f"{'FAIL' if failures else 'PASS'} ir sum: {failures} over their limits")

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
