#!/usr/bin/env python3
"""Whether the ECO needs another touch-up pass, from one sign-off run's timing reports of a layout.

The ECO's touch-up passes stop at the first layout on which every mode and corner that the run timed shows no
setup or hold slack below zero and no pin over its slew or capacitance limit. This steers the flow only: the
layout is judged by the sign-off's own checks afterwards.

Reads DIR/timing/MODE/CORNER/sta.tsv (its 'worst max' and 'worst min' rows) and max_slew.rpt and
max_capacitance.rpt beside it. Exit status: 0 clean, 1 not clean, 2 reports missing or unreadable.
"""
import pathlib
import sys


def corner_findings(folder):
    """Misses of one mode and corner, or None if a report is missing or a worst row is absent."""
    tsv = folder / "sta.tsv"
    reports = [folder / "max_slew.rpt", folder / "max_capacitance.rpt"]
    if not tsv.is_file() or not all(report.is_file() for report in reports):
        return None
    worst = {}
    for line in tsv.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 3 and fields[0] == "worst" and fields[1] in ("max", "min"):
            try:
                worst[fields[1]] = float(fields[2])
            except ValueError:
                return None
    if set(worst) != {"max", "min"}:
        return None
    misses = [f"{side} slack {value:.4f} ns" for side, value in sorted(worst.items()) if value < 0]
    for report in reports:
        pins = {line.split()[0] for line in report.read_text().splitlines() if line.rstrip().endswith("(VIOLATED)")}
        misses += [f"{report.stem} {pin}" for pin in sorted(pins)]
    return misses


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco_clean.py SIGNOFF_RUN_DIR")
    timing = pathlib.Path(sys.argv[1]) / "timing"
    corners = sorted(path for path in timing.glob("*/*") if path.is_dir())
    if not corners:
        print(f"eco_clean: no timing reports under {timing}")
        return 2
    unclean = False
    for folder in corners:
        findings = corner_findings(folder)
        label = f"{folder.parent.name}/{folder.name}"
        if findings is None:
            print(f"eco_clean: {label}: a report or its worst slack row is missing")
            return 2
        for finding in findings:
            print(f"eco_clean: {label}: {finding}")
        unclean = unclean or bool(findings)
    print(f"eco_clean: {len(corners)} mode and corner reports read, {'not clean' if unclean else 'clean'}")
    return 1 if unclean else 0


if __name__ == "__main__":
    sys.exit(main())
