#!/usr/bin/env python3
"""Hold slack change from a level's estimates to its routed, extracted layout,
by class of end, from the dumps of checks/hold_ends.tcl."""

import argparse
import pathlib
import re
import sys

GROUPS = ("ingress", "all")
KINDS = ("port", "macro", "memory", "cell")
PARTITION_PIN = re.compile(r"^u_port\d+/([^/\[]+)(\[\d+\])?$")
BUS = re.compile(r"^([^/\[]+)(\[\d+\])?$")


class Failure(Exception):
    pass


def load(path):
    """(group, end) -> (slack, start, kind) of one dump."""
    try:
        with open(path) as dump:
            lines = dump.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not lines:
        raise Failure(f"{path} is empty")
    ends = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            group, end, slack, start, kind = fields
            slack = float(slack)
        except ValueError:
            raise Failure(f"line {number} of {path} not parsed")
        if group not in GROUPS or kind not in KINDS:
            raise Failure(f"line {number} of {path} not parsed")
        if (group, end) in ends:
            raise Failure(f"{end} twice in {group} of {path}")
        ends[(group, end)] = (slack, start, kind)
    if not any(group == "all" for group, _ in ends):
        raise Failure(f"{path} has no ends of all paths")
    return ends


def top_classes(group, end, start, kind):
    if group != "all":
        return []
    match = PARTITION_PIN.match(end)
    if match:
        return [f"partition {match.group(1)}"]
    if kind == "port":
        return ["output port"]
    if kind == "memory":
        return ["top memory"]
    return ["top register"]


def partition_classes(group, end, start, kind):
    if group == "all":
        return ["all"]
    match = BUS.match(start)
    return ["ingress", f"ingress {match.group(1)}"] if match else ["ingress"]


def class_order(level, name):
    if level == "rxb_top":
        rank = {"top register": 1, "top memory": 2, "output port": 3}.get(name, 0)
    else:
        rank = {"ingress": 0, "all": 2}.get(name, 1)
    return (rank, name)


def classify(level, before, after):
    """class -> [(slack before, slack after)], None where an end is not in a
    dump; an end keeps the start and kind that the estimates gave it."""
    rule = top_classes if level == "rxb_top" else partition_classes
    classes = {}
    for key in before.keys() | after.keys():
        group, end = key
        _, start, kind = before.get(key) or after[key]
        slacks = (before.get(key, (None,))[0], after.get(key, (None,))[0])
        for name in rule(group, end, start, kind):
            classes.setdefault(name, []).append(slacks)
    return classes


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def change(value):
    text = f"{value:+.1f}"
    return "0.0" if text in ("+0.0", "-0.0") else text


def table(level, corner, margin, before, after):
    margin_label = f"under {margin:g}"
    head = f"{'class':<24}{'ends':>7}{'p1':>7}{'p5':>7}{'p50':>7}{'p95':>7}{'min before':>12}{'min after':>11}{'under 0':>9}{margin_label:>10}"
    rows = [f"{level} {corner}", head]
    classes = classify(level, before, after)
    for name in sorted(classes, key=lambda name: class_order(level, name)):
        ends = classes[name]
        changes = [b - a for a, b in ends if a is not None and b is not None]
        slacks_before = [a for a, _ in ends if a is not None]
        slacks_after = [b for _, b in ends if b is not None]
        if changes:
            spread = "".join(f"{change(percentile(changes, share)):>7}" for share in (0.01, 0.05, 0.5, 0.95))
        else:
            spread = "".join(f"{'-':>7}" for _ in range(4))
        low_before = f"{min(slacks_before):.1f}" if slacks_before else "-"
        low_after = f"{min(slacks_after):.1f}" if slacks_after else "-"
        under_zero = sum(slack < 0 for slack in slacks_after)
        under_margin = sum(slack < margin for slack in slacks_after)
        rows.append(f"{name:<24}{len(changes):>7}{spread}{low_before:>12}{low_after:>11}{under_zero:>9}{under_margin:>10}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("rxb_port", "rxb_top"))
    parser.add_argument("--margin", required=True, help="routed hold margin of the level, in ps")
    parser.add_argument("--title", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "BEFORE", "AFTER"))
    args = parser.parse_args()
    report = pathlib.Path(args.report)
    report.unlink(missing_ok=True)

    try:
        try:
            margin = float(args.margin)
        except ValueError:
            raise Failure(f"margin '{args.margin}' is not a number")
        lines = [args.title, "hold slack in ps of every end under 100 ps; the change (routed less estimated) is over the ends in both", ""]
        for corner, before, after in args.corner:
            lines += table(args.level, corner, margin, load(before), load(after)) + [""]
    except Failure as failure:
        print(f"{'FAIL':<5} {'hold drift ' + args.level:<24} {failure}")
        return 1

    text = "\n".join(lines)
    report.write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
