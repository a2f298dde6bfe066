#!/usr/bin/env python3

import argparse
import csv
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys

COLUMNS = ("revision", "level", "kind", "file", "sha256", "source", "origin", "signed_off",
           "run", "verdict", "report_time", "commit", "tree", "note")
SUFFIX = {"gds": ".gds", "lef": ".lef", "netlist": ".v"}
KINDS = ("gds", "lef", "liberty_ss", "liberty_tt", "liberty_ff", "netlist", "spef_ss", "spef_tt", "spef_ff",
         "sdc_func", "sdc_shift")


class View:
    def __init__(self, text, made):
        fields = text.split(":")
        if len(fields) != 6 or not all(fields):
            raise ValueError(f"unparsed view {text!r}")
        self.revision, self.level, self.kind, self.config, self.source, origins = fields
        self.origins = [] if origins == "-" else [self.source if name == "=" else name for name in origins.split("+")]
        self.made = made

    @property
    def name(self):
        if self.kind in SUFFIX:
            return self.level + SUFFIX[self.kind]
        kind, _, corner = self.kind.partition("_")
        extension = {"liberty": "lib"}.get(kind, kind)
        return f"{self.level}_{corner}.{extension}"

    @property
    def file(self):
        return f"{self.revision}/{self.level}/{self.name}"


def project_path(path):
    full = os.path.abspath(path)
    inside = os.path.relpath(full)
    return full if inside.startswith("..") else inside


def digest(path, name="sha256"):
    total = hashlib.new(name)
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            total.update(block)
    return total.hexdigest()


def read_run(config, path):
    """The run's verdict line, the time of its report and the inputs that it hashed."""
    if not os.path.isdir(path):
        raise FileNotFoundError(f"{config}: sign-off run folder {path} is missing (set HANDOFF_RUN_{config})")
    report = os.path.join(path, "report.json")
    if not os.path.isfile(report):
        return {"path": path, "verdict": "no report.json", "time": "-", "inputs": {}}
    with open(report) as stream:
        data = json.load(stream)
    if "verdict" not in data:
        raise ValueError(f"{config}: {report} has no verdict")
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(report), datetime.timezone.utc)
    return {"path": path, "verdict": f"SIGNOFF {data['verdict']}", "time": stamp.strftime("%Y-%m-%dT%H:%M:%SZ"),
            "inputs": {project_path(name): value for name, value in data.get("inputs", {}).items()}}


def abstract_problem(view):
    """A partition's LEF or Liberty must be the file that its abstract rule finished writing."""
    if view.made or view.kind.split("_")[0] not in ("lef", "liberty"):
        return None
    done = os.path.join(os.path.dirname(view.source), "abstract.done")
    if not os.path.isfile(done):
        return f"{view.source}: {done} is missing, so the abstract rule did not finish"
    listed = {}
    with open(done) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 2:
                listed[project_path(fields[1])] = fields[0]
    if listed.get(project_path(view.source)) != digest(view.source, "md5"):
        return f"{view.source} is not the file that {done} lists; its abstract is being written or is stale"
    return None


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.splitlines()
    return head, f"dirty ({len(changed)} tracked files changed)" if changed else "clean"


def note(view, base_configs):
    if view.kind.startswith("sdc_"):
        return (f"written from {view.origins[0]} with SIGNOFF_MODE={view.kind[4:]} on the run's netlist and "
                "parasitics at SS, TT and FF")
    if view.made:
        return f"written from the layout of {view.origins[0]} with the partitions' views of this revision; input drivers left out"
    if view.revision != "base" and view.config in base_configs:
        return "the base level stands for both revisions"
    return ""


def signed_off(view, runs, revision_configs, hashes):
    """Whether the runs of the view's revision read the files that the view comes from."""
    if not view.origins:
        return "run output", []
    found, problems = [], []
    for origin in map(project_path, view.origins):
        if origin not in hashes:
            hashes[origin] = digest(origin)
        for config in [view.config] + [name for name in revision_configs if name != view.config]:
            recorded = runs[config]["inputs"].get(origin) if config in runs else None
            if recorded is None:
                continue
            if recorded == hashes[origin]:
                found.append(f"{os.path.basename(origin)} matches {config}")
            else:
                found.append(f"{os.path.basename(origin)} differs from {config}")
                problems.append(f"{origin} is not the file that the {config} run read")
    return "; ".join(found) or "not recorded", problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=("check", "gather"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--require-pass", type=int, choices=(0, 1), default=1)
    parser.add_argument("--run", action="append", default=[], metavar="CONFIG=FOLDER")
    parser.add_argument("--view", action="append", default=[], metavar="REVISION:LEVEL:KIND:CONFIG:SOURCE:ORIGINS")
    parser.add_argument("--made", action="append", default=[], metavar="REVISION:LEVEL:KIND:CONFIG:SOURCE:ORIGINS")
    parser.add_argument("--needs", action="append", default=[], metavar="CONFIG:PATH")
    parser.add_argument("--merges", action="append", default=[], metavar="LEVEL=PART,PART")
    args = parser.parse_args()

    errors, warnings = [], []
    views = [View(text, False) for text in args.view] + [View(text, True) for text in args.made]
    levels = list(dict.fromkeys((view.revision, view.level) for view in views))
    unknown = [view.kind for view in views if view.kind not in KINDS]
    if unknown:
        parser.error(f"unknown kinds {', '.join(unknown)}")
    views.sort(key=lambda view: (levels.index((view.revision, view.level)), KINDS.index(view.kind)))
    folders = dict(entry.split("=", 1) for entry in args.run)

    # sign-off runs
    runs = {}
    for config in dict.fromkeys(view.config for view in views):
        try:
            if config not in folders:
                raise ValueError(f"{config}: no sign-off run named")
            runs[config] = read_run(config, folders[config])
        except (OSError, ValueError, KeyError) as error:
            errors.append(str(error))
            continue
        if runs[config]["verdict"] != "SIGNOFF PASS":
            text = f"{config}: {folders[config]} ended in {runs[config]['verdict']}, not SIGNOFF PASS"
            if runs[config]["verdict"] == "no report.json":
                text = f"{config}: {folders[config]} has no report.json (run unfinished or broken), so no SIGNOFF PASS"
            (errors if args.require_pass else warnings).append(text)

    # sources; the views written for the hand-off are looked for once they are made
    for view in views:
        if view.made and args.stage == "check":
            continue
        if not os.path.isfile(view.source):
            errors.append(f"{view.revision} {view.level} {view.kind}: {view.source} is missing")
        elif args.stage == "gather":
            problem = abstract_problem(view)
            if problem:
                errors.append(problem)

    # files that the runs hashed, here for the views found so far and at gathering for the copies
    hashes, mismatches = {}, []
    if args.stage == "check":
        for view in views:
            revision_configs = dict.fromkeys(other.config for other in views if other.revision == view.revision)
            if all(map(os.path.isfile, [view.source] + view.origins)):
                mismatches += signed_off(view, runs, revision_configs, hashes)[1]

    # a merged GDS older than a partition's GDS was merged from an earlier partition
    gds = {(view.revision, view.level): view.source for view in views if view.kind == "gds"}
    for entry in args.merges if args.stage == "gather" else []:
        level, _, parts = entry.partition("=")
        for (revision, name), top in gds.items():
            for part in parts.split(",") if name == level else []:
                source = gds.get((revision, part))
                if source and all(map(os.path.isfile, (top, source))) and os.path.getmtime(top) < os.path.getmtime(source):
                    errors.append(f"{revision} {level}: {top} is older than {source}, which it merges")
    for entry in args.needs:
        config, _, path = entry.partition(":")
        if not os.path.isfile(path):
            errors.append(f"{config}: {path} is missing")

    rows = []
    if not errors and args.stage == "gather":
        head, tree = commit()
        base_configs = {view.config for view in views if view.revision == "base"}
        staging = args.out.rstrip("/") + ".new"
        shutil.rmtree(staging, ignore_errors=True)
        copied = {}
        for view in views:
            target = os.path.join(staging, view.file)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            source = project_path(view.source)
            if source in copied:
                os.link(copied[source], target)
            else:
                shutil.copyfile(view.source, target)
                copied[source] = target
                hashes[source] = digest(target)
            revision_configs = dict.fromkeys(other.config for other in views if other.revision == view.revision)
            status, problems = signed_off(view, runs, revision_configs, hashes)
            mismatches += problems
            run = runs[view.config]
            rows.append({"revision": view.revision, "level": view.level, "kind": view.kind, "file": view.file,
                         "sha256": hashes[source], "source": source, "origin": " ".join(map(project_path, view.origins)),
                         "signed_off": status, "run": project_path(run["path"]), "verdict": run["verdict"],
                         "report_time": run["time"], "commit": head, "tree": tree, "note": note(view, base_configs)})
        if mismatches and args.require_pass:
            shutil.rmtree(staging, ignore_errors=True)
        else:
            with open(os.path.join(staging, "MANIFEST.csv"), "w", newline="") as stream:
                writer = csv.DictWriter(stream, fieldnames=COLUMNS)
                writer.writeheader()
                writer.writerows(rows)
            shutil.rmtree(args.out, ignore_errors=True)
            os.rename(staging, args.out)

    (errors if args.require_pass else warnings).extend(dict.fromkeys(mismatches))

    # the runs' warnings come once, with the gathering
    for text in warnings if args.stage == "gather" else []:
        print(f"handoff: warning: {text}")
    for text in errors:
        print(f"handoff: error: {text}")
    if errors:
        count = f"{len(errors)} problem" + ("s" if len(errors) > 1 else "")
        print(f"handoff: FAIL, {count}; {args.out} is left as it was")
        return 1
    if args.stage == "gather":
        short = rows[0]["commit"][:10]
        unpassed = sum(1 for run in runs.values() if run["verdict"] != "SIGNOFF PASS")
        print(f"handoff: {len(rows)} files in {args.out}, manifest {args.out}/MANIFEST.csv, commit {short} "
              f"{rows[0]['tree']}, {unpassed} of {len(runs)} sign-off runs not PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
