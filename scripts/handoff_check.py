"""Inputs of the hand-off: present, and made from the layouts that are handed off."""

import argparse
import hashlib
import os
import sys

LAYOUT_FILES = ("6_final.odb", "6_final.spef", "6_final.def")


def sha256(path, skip_comments=False):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        if skip_comments:
            for line in source:
                if not line.startswith(b"#"):
                    digest.update(line)
        else:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def missing(path):
    return not os.path.isfile(path) or os.path.getsize(path) == 0


def check_stamp(stamp, outputs, constraints=None):
    """The layout lines of a flow stamp match today's files, and every output is younger than the stamp.

    With constraints, the stamp's constraints must also be these.
    """
    faults = []
    made = f"{', '.join(outputs)} {'was' if len(outputs) == 1 else 'were'} made"
    if missing(stamp):
        return [f"missing {stamp}"]
    if constraints and missing(constraints):
        return [f"missing {constraints}"]
    recorded = 0
    read_constraints = False
    with open(stamp) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 2:
                continue
            if constraints and fields[1].endswith(".sdc"):
                read_constraints = True
                if sha256(constraints) != fields[0]:
                    faults.append(f"{made} with other constraints than {constraints}")
            if os.path.basename(fields[1]) not in LAYOUT_FILES:
                continue
            recorded += 1
            if missing(fields[1]):
                faults.append(f"missing {fields[1]}, named in {stamp}")
            elif sha256(fields[1]) != fields[0]:
                faults.append(f"{made} from another {fields[1]} than today's")
    if not recorded:
        faults.append(f"{stamp} names no layout file")
    if constraints and not read_constraints:
        faults.append(f"{stamp} names no constraints")
    for output in outputs:
        if missing(output):
            faults.append(f"missing {output}")
        elif os.path.getmtime(output) < os.path.getmtime(stamp):
            faults.append(f"{output} is older than its inputs ({stamp})")
    return faults


def check_signoff(folder, layout_def):
    """A sign-off's drop reports were made on this DEF, after its last export."""
    export = os.path.join(folder, "layout", "final.def")
    faults = []
    for path in (export, layout_def):
        if missing(path):
            faults.append(f"missing {path}")
    reports = [os.path.join(folder, "ir", f"{net}.log") for net in ("VDD", "VSS")]
    for report in reports:
        if missing(report):
            faults.append(f"missing {report}")
    if faults:
        return faults
    if sha256(export, True) != sha256(layout_def, True):
        faults.append(f"the sign-off in {folder} ran on another layout than {layout_def}")
    for report in reports:
        if os.path.getmtime(report) < os.path.getmtime(export):
            faults.append(f"{report} is older than the sign-off's layout; that run has not reached its drop analysis")
        with open(report) as text:
            if "Worstcase IR drop" not in text.read():
                faults.append(f"{report} holds no drop figure")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--file", action="append", default=[], help="an input that must exist and not be empty")
    parser.add_argument("--stamp", action="append", default=[], metavar="STAMP=OUTPUT[,OUTPUT][=SDC]",
                        help="outputs of a flow rule, the stamp that holds its inputs' digests, and the "
                             "constraints that the rule must have read")
    parser.add_argument("--signoff", action="append", default=[], metavar="FOLDER=DEF",
                        help="a sign-off run whose drop reports are handed off, and the layout it must have read")
    args = parser.parse_args()

    faults = [f"missing {path}" for path in args.file if missing(path)]
    for spec in args.stamp:
        stamp, outputs, *constraints = spec.split("=")
        faults += check_stamp(stamp, outputs.split(","), *constraints)
    for spec in args.signoff:
        folder, layout_def = spec.split("=", 1)
        faults += check_signoff(folder, layout_def)

    for fault in faults:
        print(f"handoff: {fault}", file=sys.stderr)
    if faults:
        print(f"handoff: {len(faults)} faults in the inputs, nothing was collected", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
