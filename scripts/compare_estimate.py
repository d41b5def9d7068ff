"""Residuals of the global-route estimate against the extraction, and the repair margins that cover them.

Usage: python3 compare_estimate.py MEASURES ESTIMATE_PREFIX EXTRACTION_PREFIX [OUT.json]
MEASURES is a comma-separated choice of setup, hold and slew (setup and slew bind at SS, hold at both corners).
Each prefix names the _setup.txt, _hold.txt and _slew.txt files that scripts/estimate_slack.tcl wrote for one
corner. Setup and hold residuals (estimated minus extracted slack, ps) are taken over the endpoints within
SETUP_WINDOW_PS and HOLD_WINDOW_PS of failing after extraction; the slew ratio (extracted over estimated) over
the pins whose estimate is above 150 ps. The margin of each is its largest residual, rounded up. Fails on a
missing file, a line it cannot read, or a list without a common endpoint or pin.
"""
import math
import sys

import numpy

from rc_correlation import write_report

SETUP_WINDOW_PS = 60.0
HOLD_WINDOW_PS = 30.0


def read_values(path, fields):
    values = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if len(words) != fields:
                raise SystemExit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            values[words[0]] = float(words[1])
    if not values:
        raise SystemExit(f"{path}: empty")
    return values


def summary(values):
    values = numpy.array(values)
    low, mid, high, top = numpy.percentile(values, [10, 50, 90, 99])
    return {"count": int(len(values)), "p10": round(float(low), 3), "p50": round(float(mid), 3),
            "p90": round(float(high), 3), "p99": round(float(top), 3), "max": round(float(values.max()), 3)}


def residuals(estimate, extraction, window):
    common = [end for end in extraction if end in estimate and extraction[end] < window]
    if not common:
        raise SystemExit(f"no endpoint within {window} ps common to both lists")
    return [estimate[end] - extraction[end] for end in common]


def main():
    measures = sys.argv[1].split(",")
    unknown = [name for name in measures if name not in ("setup", "hold", "slew")]
    if unknown or not measures:
        raise SystemExit(f"measures must be among setup, hold and slew, not {sys.argv[1]}")
    est_prefix, ext_prefix = sys.argv[2], sys.argv[3]
    report = {}
    margins = {}
    for side, window in (("setup", SETUP_WINDOW_PS), ("hold", HOLD_WINDOW_PS)):
        if side not in measures:
            continue
        residual = residuals(read_values(f"{est_prefix}_{side}.txt", 3), read_values(f"{ext_prefix}_{side}.txt", 3),
                             window)
        report[f"{side}_residual_ps"] = summary(residual)
        margins[f"{side}_ps"] = math.ceil(max(residual))
    if "slew" in measures:
        est_slew = read_values(est_prefix + "_slew.txt", 2)
        ext_slew = read_values(ext_prefix + "_slew.txt", 2)
        pins = [pin for pin in est_slew if pin in ext_slew]
        if not pins:
            raise SystemExit("no pin over 150 ps in both slew lists")
        ratio = [ext_slew[pin] / est_slew[pin] for pin in pins]
        report["slew_ratio"] = summary(ratio)
        margins["slew_pct"] = math.ceil(100 * (1 - 1 / max(ratio)))
    report["margins"] = margins
    write_report(report, sys.argv[4] if len(sys.argv) > 4 else None)


if __name__ == "__main__":
    main()
