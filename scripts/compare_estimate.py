"""Residuals of the global-route estimate against the extraction, and the repair margins that cover them.

Usage: python3 compare_estimate.py ESTIMATE_PREFIX EXTRACTION_PREFIX [OUT.json]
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
    est_prefix, ext_prefix = sys.argv[1], sys.argv[2]
    report = {}
    setup = residuals(read_values(est_prefix + "_setup.txt", 3), read_values(ext_prefix + "_setup.txt", 3),
                      SETUP_WINDOW_PS)
    hold = residuals(read_values(est_prefix + "_hold.txt", 3), read_values(ext_prefix + "_hold.txt", 3),
                     HOLD_WINDOW_PS)
    est_slew = read_values(est_prefix + "_slew.txt", 2)
    ext_slew = read_values(ext_prefix + "_slew.txt", 2)
    pins = [pin for pin in est_slew if pin in ext_slew]
    if not pins:
        raise SystemExit("no pin over 150 ps in both slew lists")
    ratio = [ext_slew[pin] / est_slew[pin] for pin in pins]
    report["setup_residual_ps"] = summary(setup)
    report["hold_residual_ps"] = summary(hold)
    report["slew_ratio"] = summary(ratio)
    report["margins"] = {
        "setup_ps": math.ceil(max(setup)),
        "hold_ps": math.ceil(max(hold)),
        "slew_pct": math.ceil(100 * (1 - 1 / max(ratio))),
    }
    write_report(report, sys.argv[3] if len(sys.argv) > 3 else None)


if __name__ == "__main__":
    main()
