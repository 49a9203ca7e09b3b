"""Copies the hand-off views into place and writes their manifest."""

import argparse
import datetime
import hashlib
import os
import re
import shutil
import subprocess
import sys

SRAM_NOTE = ("Every timing and power figure of both levels rests on the typical view of the "
             "SRAM fakeram7_128x64, the only view the kit gives. The slow and fast Liberty "
             "models time the SRAM with its typical arcs, derated by 10% in the slice's "
             "constraints, and the drop reports count its typical power, so these figures "
             "are estimates. The files marked in the last column are the ones concerned.")


def describe(name):
    """What a hand-off file holds, and whether it rests on the SRAM's typical view."""
    design = name.split("/")[0]
    base = name.split("/")[-1]
    rules = [
        (r"\.gds$", "layout (GDS)", False),
        (r"_gds\.txt$", "cells of the GDS, and the check that the top holds its slices as laid out", False),
        (r"\.lef$", "abstract with pins and obstructions (LEF)", False),
        (r"_shift_(slow|typ|fast)\.lib$", "timing model, shift mode (4 ns group clock), {0} corner (Liberty)", True),
        (r"_(slow|typ|fast)\.lib$", "timing model, functional mode, {0} corner (Liberty)", True),
        (r"\.v$", "gate-level netlist with the scan chains stitched", False),
        (r"_(slow|typ|fast)\.spef$", "parasitics for the {0} corner (SPEF), the flow's extraction with the "
                                     "kit's rules, which hold one RC corner", False),
        (r"_(func|shift)\.sdc$", "constraints, {0} mode, written by the timer on the final layout at the slow "
                                  "corner after reading the constraints with SIGNOFF_MODE={0} (SDC)", False),
        (r"_chains\.txt$", "scan chains: group, clocks, scan ports, length and flop order", False),
        (r"_ir_(func|shift)_(VDD|VSS)\.log$", "static drop on {1}, {0} workload, from sign-off", True),
        (r"_shift_power\.rpt$", "shift-workload power and static drop on both rails, the project's own "
                                "vectorless estimate, because sign-off refuses this workload", True),
    ]
    for pattern, text, sram in rules:
        match = re.search(pattern, base)
        if match:
            text = text.format(*match.groups())
            if base == f"{design}.v" and design == "cwe_top":
                text += ", slices as cwe_slice instances"
            if base == f"{design}.gds" and design == "cwe_top":
                text += ", merged with the slices' layout"
            return text, sram
    raise ValueError(f"no description for {name}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *words):
    return subprocess.run(["git", "-C", root, *words], check=True, capture_output=True, text=True).stdout


def revision(root):
    commit = git(root, "rev-parse", "--short", "HEAD").strip()
    changed = [line for line in git(root, "status", "--porcelain", "--untracked-files=no").splitlines() if line]
    untracked = [line for line in git(root, "status", "--porcelain").splitlines() if line.startswith("??")]
    if not changed and not untracked:
        return commit, f"{commit}, working tree clean"
    return f"{commit}-dirty", (f"{commit}, working tree dirty ({len(changed)} tracked files changed, "
                               f"{len(untracked)} untracked)")


def relative(path, root):
    """A path under the repository as the team writes it, build/ for the build folder."""
    real = os.path.realpath(path)
    build = os.path.realpath(os.path.join(root, "build"))
    if real.startswith(build + os.sep):
        return os.path.join("build", os.path.relpath(real, build))
    if real.startswith(os.path.realpath(root) + os.sep):
        return os.path.relpath(real, os.path.realpath(root))
    return real


def table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def manifest(entries, inputs, run, described_commit, commit, written, summaries):
    text = ["Antalya-CWE hand-off", "====================", "",
            "Views of cwe_slice and cwe_top from the layouts in build/, written by ``make handoff``.", "",
            f"- run: {run}", f"- commit: {described_commit}", f"- written: {written}", "",
            SRAM_NOTE, "",
            "The slice's shift-workload drop report is the project's own vectorless estimate from "
            "``make shift-power-slice``, because sign-off refuses that workload. Every other drop report "
            "is sign-off's.", ""]
    for design, summary in summaries:
        text += [f"GDS of {design}: {summary}.", ""]
    rows = [("input", "written", "sha256")] + [(f"``{path}``", when, f"``{digest}``") for path, when, digest in inputs]
    text += ["The views were made from these constraints and chain files.", "", table(rows), ""]
    text += ["The run and commit columns name the hand-off run that wrote or copied each file. The source "
             "column gives the file it was copied from, with that file's time, or the step of this run that "
             "wrote it.", ""]
    for design in ("cwe_slice", "cwe_top"):
        rows = [("file", "contents", "source", "run", "commit", "bytes", "sha256", "typical SRAM view")]
        for entry in entries:
            if entry["name"].split("/")[0] != design:
                continue
            rows.append((f"``{entry['name']}``", entry["contents"], entry["source"], run, commit,
                         f"{entry['size']:,}", f"``{entry['sha256']}``", "yes" if entry["sram"] else "no"))
        text += [design, "-" * len(design), "", table(rows), ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    parser.add_argument("--root", required=True, help="the repository")
    parser.add_argument("--run", required=True)
    parser.add_argument("--file", action="append", default=[], metavar="NAME=SOURCE[=STEP]",
                        help="NAME in the hand-off, copied from SOURCE; STEP names the step of this run that wrote it")
    parser.add_argument("--same", action="append", default=[], metavar="NAME=OTHER",
                        help="NAME is a link to the hand-off file OTHER")
    parser.add_argument("--input", action="append", default=[], metavar="PATH",
                        help="a file that the views were made from, listed with its digest")
    args = parser.parse_args()

    # The files gather in a new folder that replaces the old hand-off only when every
    # file is in, so a failed run leaves no partial set.
    staging = args.dir.rstrip("/") + ".new"
    try:
        commit, described_commit = revision(args.root)
        missing = [spec.split("=")[1] for spec in args.file if not os.path.isfile(spec.split("=")[1])]
        if missing:
            raise OSError(f"missing {', '.join(missing)}")

        shutil.rmtree(staging, ignore_errors=True)
        entries = []
        for spec in args.file:
            name, source, *step = spec.split("=")
            target = os.path.join(staging, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(source, target)
            if step:
                origin = f"written by this run with ``{step[0]}``"
            else:
                stamp = datetime.datetime.fromtimestamp(os.path.getmtime(source), datetime.timezone.utc)
                origin = f"``{relative(source, args.root)}``, {stamp:%Y-%m-%d %H:%M} UTC"
            contents, sram = describe(name)
            entries.append(dict(name=name, source=origin, contents=contents, sram=sram))
        for spec in args.same:
            name, other = spec.split("=")
            os.link(os.path.join(staging, other), os.path.join(staging, name))
            contents, sram = describe(name)
            contents += f", the same file as ``{other}``"
            entries.append(dict(name=name, source=f"link to ``{other}``", contents=contents, sram=sram))

        for entry in entries:
            path = os.path.join(staging, entry["name"])
            entry["size"] = os.path.getsize(path)
            entry["sha256"] = sha256(path)
        entries.sort(key=lambda entry: entry["name"])

        inputs = []
        for path in args.input:
            when = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
            inputs.append((relative(path, args.root), f"{when:%Y-%m-%d %H:%M} UTC", sha256(path)))

        summaries = []
        for entry in entries:
            if entry["name"].endswith("_gds.txt"):
                with open(os.path.join(staging, entry["name"])) as report:
                    first = report.readline()
                if not first.startswith("summary: "):
                    raise ValueError(f"{entry['name']} has no summary line")
                summaries.append((entry["name"].split("/")[0], first[len("summary: "):].strip()))

        written = f"{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC"
        with open(os.path.join(staging, "MANIFEST.rst"), "w") as out:
            out.write(manifest(entries, inputs, args.run, described_commit, commit, written, summaries))
        with open(os.path.join(staging, "SHA256SUMS"), "w") as out:
            out.writelines(f"{entry['sha256']}  {entry['name']}\n" for entry in entries)

        shutil.rmtree(args.dir, ignore_errors=True)
        os.rename(staging, args.dir)
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        shutil.rmtree(staging, ignore_errors=True)
        print(f"handoff: {error}; the hand-off was not written", file=sys.stderr)
        return 1

    print(f"handoff: {len(entries)} files in {args.dir}, run {args.run}, commit {described_commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
