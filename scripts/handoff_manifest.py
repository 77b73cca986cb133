#!/usr/bin/env python3
"""Manifest of the hand-off: each file with its size, hash, origin and sign-off run, after checking that they belong together."""

import argparse
import datetime
import hashlib
import json
import mmap
import os
import re
import subprocess
import sys

MODES = ["func", "shift", "capture", "common"]
CORNERS = ["ss", "tt", "ff"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout


class Level:
    def __init__(self, name, build, full_run, shift_run):
        self.name = name
        self.build = build
        self.final = f"{build}/final"
        self.views = f"{build}/views"
        self.runs = {"func": full_run, "shift": shift_run}
        self.short = name.replace("spm_", "")

    def files(self):
        """(file in the hand-off, source or None, command that made it, sign-off runs)"""
        name, final, views = self.name, self.final, self.views
        both = f"{os.path.basename(self.runs['func'])} {os.path.basename(self.runs['shift'])}"
        if self.short == "tile":
            layout = ("make tile-finish (flow/finish.tcl)", "make tile-finish (klayout def2stream.py)")
            view_command = "make tile-views (flow/views.tcl"
            gds_source = f"{final}/{name}.gds"
        else:
            layout = ("make top-finish (flow/spm_top_finish.tcl)",
                      "make top-gds (klayout def2stream.py, with the tile's GDS)")
            view_command = "make top-views (flow/views.tcl"
            gds_source = f"{views}/{name}.gds"
        rows = [
            (f"{name}.gds", gds_source, layout[1], both),
            (f"{name}.v", f"{final}/{name}.v", layout[0], both),
            (f"{name}.spef", f"{final}/{name}.spef", layout[0] + ", extract_parasitics", both),
            (f"{name}.lef", f"{views}/{name}.lef", view_command + ", SS session)", both),
        ]
        for corner in CORNERS:
            rows.append((f"{name}_{corner}.lib", f"{views}/{name}_{corner}.lib",
                         f"{view_command}, VIEW_CORNER={corner.upper()})", both))
        for mode in MODES:
            path = f"constraints/{name}_{mode}.sdc"
            rows.append((path, path, f"{path} in the work tree", both))
        rows.append((f"{name}_scan_order.tsv", f"{self.build}/scan_order.tsv",
                     f"make {self.short}-scan-chains (scripts/scan_chains.tcl)", both))
        rows.append(("lef_sides.txt", None, f"scripts/check_lef_sides.py {name}.lef", both))
        rows.append(("ir/ir_maps.txt", None, "scripts/check_ir_maps.py, both workloads", both))
        for workload, folder in self.runs.items():
            rows.append((f"ir/{name}_{workload}_ir.png", None, f"scripts/check_ir_maps.py, {folder}/ir",
                         os.path.basename(folder)))
        return rows

    def ir_command(self):
        maps = " ".join(f"--map {workload}={folder}/ir" for workload, folder in self.runs.items())
        return f"python3 scripts/check_ir_maps.py --level {self.name} {maps} --out handoff/{self.name}/ir"


def extraction_corners(rules):
    with open(rules) as file:
        for line in file:
            found = re.match(r"\s*DensityRate\s+(\d+)", line)
            if found:
                return int(found.group(1))
    return 0


def defines_structure(path, structure):
    # A STRNAME record: two bytes of length, type 0x0606, the name padded to an even length
    name = structure.encode()
    if len(name) % 2:
        name += b"\0"
    record = (len(name) + 4).to_bytes(2, "big") + b"\x06\x06" + name
    if os.path.getsize(path) == 0:
        return False
    with open(path, "rb") as file, mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ) as data:
        return data.find(record) >= 0


def run_summary(level, workload, folder, problems):
    """Verdict of a sign-off run and how it is tied to the level's final database"""
    report_path = f"{folder}/report.json"
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        problems.append(f"{level.name} {workload}: cannot read {report_path}: {error}")
        return f"{folder}: no report"
    verdict = report.get("verdict", "no verdict")

    # The run's own hash of the database where it keeps one, else the file times
    inputs = report.get("inputs", {})
    tie = None
    for database in (f"{level.final}/{level.name}.odb", f"{level.final}/{level.name}.gds"):
        recorded = next((value for key, value in inputs.items() if key.endswith(database)), None)
        if recorded is None or not os.path.exists(database):
            continue
        if recorded != sha256(database):
            problems.append(f"{folder} read another {database} than the one handed off")
            tie = f"read another {os.path.basename(database)}"
        else:
            tie = f"read this {os.path.basename(database)} (sha256 in report.json)"
        break
    if tie is None:
        database = f"{level.final}/{level.name}.gds"
        if not os.path.exists(database):
            problems.append(f"{level.name}: {database} is missing")
            tie = "database missing"
        elif os.path.getmtime(report_path) < os.path.getmtime(database):
            problems.append(f"{folder} is older than {database}")
            tie = f"older than {os.path.basename(database)}"
        else:
            tie = f"newer than {os.path.basename(database)} (by file time, the run keeps no hash of it)"
    return f"{folder}: {verdict}, {tie}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "BUILD", "FUNC_RUN", "SHIFT_RUN"))
    arguments = parser.parse_args()
    levels = [Level(*entry) for entry in arguments.level]

    problems = []
    manifest = f"{arguments.out}/MANIFEST.txt"
    if os.path.exists(manifest):
        os.remove(manifest)

    # Commit and state of the work tree
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line]
    lines = [f"sandpiper-spm hand-off, written by make {arguments.target}", f"commit {commit}"]
    if changed:
        lines.append(f"work tree not clean, {len(changed)} paths changed or untracked:")
        lines += [f"  {line}" for line in changed]
    else:
        lines.append("work tree clean")
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines.append(f"written {written}")

    # One parasitics file a level while the kit has a single extraction corner
    corners = extraction_corners(arguments.rules)
    if corners != 1:
        problems.append(f"{arguments.rules} has {corners} extraction corners; the hand-off copies one SPEF a level")

    for level in levels:
        folder = f"{arguments.out}/{level.name}"
        lines += ["", level.name, f"{'file':<34} {'bytes':>11}  {'sha256':<12}  {'made by':<58}  sign-off runs"]

        # Views from the final database, made after it
        source_note = f"{level.views}/source.txt"
        expected = f"views from {level.final}/{level.name}.odb"
        try:
            if open(source_note).read().strip() != expected:
                problems.append(f"{source_note} does not say '{expected}'")
        except OSError as error:
            problems.append(f"cannot read {source_note}: {error}")
        odb = f"{level.final}/{level.name}.odb"
        lef = f"{level.views}/{level.name}.lef"
        if os.path.exists(odb) and os.path.exists(lef) and os.path.getmtime(lef) < os.path.getmtime(odb):
            problems.append(f"{lef} is older than {odb}")

        for name, source, command, runs in level.files():
            path = f"{folder}/{name}"
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                problems.append(f"{path} is missing or empty")
                lines.append(f"{name:<34} {'missing':>11}")
                continue
            digest = sha256(path)
            if source and os.path.abspath(source) != os.path.abspath(path):
                if not os.path.exists(source):
                    problems.append(f"{path}: its source {source} is gone")
                elif sha256(source) != digest:
                    problems.append(f"{path} differs from {source}")
            if name.startswith("constraints/") and git("status", "--porcelain", "--", source).strip():
                command += ", modified against the commit"
            lines.append(f"{name:<34} {os.path.getsize(path):>11}  {digest[:12]}  {command:<58}  {runs}")

        # The top's stream holds the tile's layout
        if level.short == "top":
            gds = f"{folder}/{level.name}.gds"
            if os.path.exists(gds) and not defines_structure(gds, "spm_tile"):
                problems.append(f"{gds} does not define spm_tile, so the tile's GDS was not merged")

        lines += ["", f"Sign-off runs of {level.name}"]
        for workload, run in level.runs.items():
            lines.append(f"  {workload}: {run_summary(level, workload, run, problems)}")
        lines.append(f"  IR pictures: {level.ir_command()}")
        ir_maps = f"{folder}/ir/ir_maps.txt"
        if os.path.exists(ir_maps):
            lines += [f"  {line}" for line in open(ir_maps).read().splitlines() if "worst" in line]

    lines += [
        "",
        "Notes",
        f"The kit's extraction rules ({os.path.basename(arguments.rules)}) hold a single corner (DensityRate {corners}),",
        "so each level has one SPEF, which timing reads at both the slow and the fast corner.",
        "Each mode's SDC sources constraints/LEVEL_common.sdc from the level's folder, and /opt/signoff/sdc.tcl",
        "from the sign-off installation. flow/views.tcl wrote each Liberty view in a session of its own, from the",
        "flow SDC with set_driving_cell disabled.",
    ]

    if problems:
        for problem in problems:
            print(f"HANDOFF FAIL: {problem}")
        print(f"HANDOFF FAIL: {len(problems)} problems, no manifest written")
        return 1
    with open(manifest, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"HANDOFF PASS: {sum(len(level.files()) for level in levels)} files, manifest in {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
