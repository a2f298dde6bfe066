#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:wire|reg)?\s*(\[[^\]]+\])?\s*(\w+)", re.M)


def project_modules(files):
    names = set()
    for path in files:
        names.update(name for name in MODULE.findall(path.read_text()) if name.startswith("mts_"))
    return names


def renamed(text, names, prefix):
    if not names:
        return text
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    return pattern.sub(lambda match: prefix + match.group(1), text)


def copy_tree(files, names, prefix, out):
    written = []
    for path in files:
        target = out / (prefix + path.name)
        target.write_text(renamed(path.read_text(), names, prefix))
        written.append(target)
    return written


def top_ports(path):
    text = path.read_text()
    header = text[text.index("module mts_top"):text.index(");")]
    ports = PORT.findall(header)
    if not ports:
        sys.exit(f"lockstep: no ports found in {path}")
    return ports


def wrapper(ports):
    lines = ["module mts_top ("]
    lines.append(",\n".join(f"    {direction} wire {width} {name}" for direction, width, name in ports))
    lines.append(");")
    lines.append("")
    for direction, width, name in ports:
        if direction == "output":
            lines.append(f"    wire {width} ref_{name};")
    lines.append("")
    for side in ("cur", "ref"):
        lines.append(f"    {side}_mts_top u_{side} (")
        connections = []
        for direction, width, name in ports:
            signal = name if side == "cur" or direction == "input" else f"ref_{name}"
            connections.append(f"        .{name} ({signal})")
        lines.append(",\n".join(connections))
        lines.append("    );")
        lines.append("")
    lines.append("    always @(negedge clk) begin")
    for direction, width, name in ports:
        if direction == "output":
            lines.append(f"        if ({name} !== ref_{name}) begin")
            lines.append(f"            $error(\"LOCKSTEP MISMATCH {name} at %0t: %h against %h\", $time, {name}, ref_{name});")
            lines.append("        end")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Pairs the reference RTL release with the current RTL under one mts_top that compares every output in every cycle.")
    parser.add_argument("--reference", required=True, type=pathlib.Path, help="folder of the released rtl/ tree")
    parser.add_argument("--current", required=True, type=pathlib.Path, help="folder of the current rtl/ tree")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    written = []
    for side, root in (("ref_", args.reference), ("cur_", args.current)):
        files = sorted(path for path in root.rglob("*.v") if "macros" not in path.parts)
        if not files:
            sys.exit(f"lockstep: no RTL under {root}")
        written += copy_tree(files, project_modules(files), side, args.out)
    macros = sorted((args.current / "macros").glob("*.v"))
    top = args.current / "top" / "mts_top.v"
    (args.out / "mts_top.v").write_text(wrapper(top_ports(top)))
    listing = [str(path) for path in written + macros] + [str(args.out / "mts_top.v")]
    (args.out / "files.f").write_text("\n".join(listing) + "\n")
    print(f"lockstep: {len(written)} files in {args.out}")


if __name__ == "__main__":
    main()
