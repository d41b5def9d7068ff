import argparse
import math

import numpy

from rc_correlation import write_report

# residuals count only near a miss, and each margin is the largest residual, rounded up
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
    parser = argparse.ArgumentParser(description="residuals of the estimate against the extraction, and the margins "
                                     "that cover them")
    parser.add_argument("measures", help="comma-separated: setup, hold, slew")
    parser.add_argument("estimate", help="prefix of the estimate's lists (scripts/estimate_slack.tcl)")
    parser.add_argument("extraction", help="prefix of the extraction's lists")
    parser.add_argument("--out", help="JSON copy of the report")
    arguments = parser.parse_args()
    measures = arguments.measures.split(",")
    unknown = [name for name in measures if name not in ("setup", "hold", "slew")]
    if unknown:
        raise SystemExit(f"measures must be among setup, hold and slew, not {arguments.measures}")
    est_prefix, ext_prefix = arguments.estimate, arguments.extraction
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
    write_report(report, arguments.out)


if __name__ == "__main__":
    main()
