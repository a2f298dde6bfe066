#!/usr/bin/env python3

import argparse
import json
import re
import sys


def summary_figure(path, key):
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 2 and fields[0] == key:
                return float(fields[1])
    raise ValueError(f"{path} has no {key}")


def report_figure(path, key):
    with open(path) as stream:
        figures = json.load(stream).get("figures", {})
    if key not in figures:
        raise ValueError(f"{path} has no figure {key} (was placement left out of the run?)")
    return float(figures[key])


def block_size(path, name):
    with open(path) as stream:
        text = stream.read()
    match = re.search(rf"^MACRO {re.escape(name)}\s.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path} gives no SIZE for {name}")
    return float(match.group(1)), float(match.group(2))


def placed_blocks(path, master):
    """Die box and {instance: (x, y, orientation)} of the master's copies, in um."""
    units = die = None
    blocks = {}
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and f" {master} " in line:
                match = re.match(rf"\s*- (\S+) {master} .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
                if not match:
                    raise ValueError(f"{path}: unparsed component line: {line.strip()}")
                blocks[match.group(1)] = (float(match.group(2)), float(match.group(3)), match.group(4))
    if units is None or die is None or len(die) != 4:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    if not blocks:
        raise ValueError(f"{path} places no {master}")
    return [value / units for value in die], {name: (x / units, y / units, orient) for name, (x, y, orient) in blocks.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", action="append", required=True, metavar="NAME:TARGET:FLOORPLAN_SUMMARY:REPORT")
    parser.add_argument("--start-tolerance", type=float, required=True, help="points either side of the target")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--channel-block", required=True, metavar="NAME:LEF")
    parser.add_argument("--layout-check", required=True, help="the layout check's log of the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failures = 0
    try:
        lines.append(f"{'partition':<12}{'target_pct':>11}{'start_pct':>10}{'final_pct':>10}  verdict")
        for entry in args.partition:
            fields = entry.split(":")
            if len(fields) != 4:
                raise ValueError(f"unparsed partition argument {entry!r}")
            name, target, summary, report = fields
            target = float(target)
            start = summary_figure(summary, "utilization_pct")
            final = report_figure(report, "utilisation_pct")
            verdict = "pass" if abs(start - target) <= args.start_tolerance else "FAIL"
            failures += verdict == "FAIL"
            lines.append(f"{name:<12}{target:>11.1f}{start:>10.2f}{final:>10.2f}  {verdict}")
        lines.append(f"start_tolerance_points {args.start_tolerance:g} (the final figure is the sign-off's)")
        lines.append("")

        master, _, lef = args.channel_block.partition(":")
        width, height = block_size(lef, master)
        die, blocks = placed_blocks(args.top_def, master)
        die_width, die_height = die[2] - die[0], die[3] - die[1]
        with open(args.layout_check) as stream:
            check = stream.read()
        if not re.search(r"^check_floorplan \S+: (pass|\d+ failures)$", check, re.M):
            raise ValueError(f"{args.layout_check} holds no verdict of the layout check")
        channel_faults = re.findall(r"^FAIL the channel east of .*$", check, re.M)
        ratio_faults = re.findall(r"^FAIL die is .*$", check, re.M)

        lines.append(f"{'channel':<22}{'width_um':>10}")
        ordered = sorted(blocks.items(), key=lambda item: item[1][0])
        for (west, (west_x, west_y, _)), (east, (east_x, east_y, _)) in zip(ordered, ordered[1:]):
            if abs(east_y - west_y) > 0.001:
                raise ValueError(f"{west} and {east} stand in different rows")
            lines.append(f"{west + '-' + east:<22}{east_x - west_x - width:>10.3f}")
        lines.append(f"die {die_width:.3f} x {die_height:.3f} um, {die_width / die_height:.3f} to 1")
        lines.append("channels and die ratio are judged by the layout check: "
                     + ("pass" if not channel_faults and not ratio_faults else "FAIL"))
        lines.extend(channel_faults + ratio_faults)
        failures += len(channel_faults) + len(ratio_faults)
    except (OSError, ValueError) as error:
        lines.append(f"FAIL the figures cannot be read: {error}")
        failures += 1

    lines.append(f"{'FAIL' if failures else 'PASS'} floorplan figures: {failures} misses")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
