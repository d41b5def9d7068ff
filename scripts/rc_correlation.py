import argparse
import csv
import json
import re

import numpy

C_SCALE = {"FF": 1.0, "PF": 1e3}
R_SCALE = {"OHM": 1.0, "KOHM": 1e3}
FIT_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def read_spef(path):
    """Per net: total capacitance in fF (ground and coupling) and the sum of its resistors in ohm."""
    units = {}
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                units[line[1]] = float(value) * (C_SCALE if line[1] == "C" else R_SCALE)[unit.upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()
                name = names.get(name, name).replace("\\", "")
                net = nets[name] = [float(total) * units["C"], 0.0]
            elif line.startswith("*RES"):
                section = "RES"
            elif line.startswith("*END"):
                section = None
                net = None
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "RES" and net is not None and line.strip():
                net[1] += float(line.split()[3]) * units["R"]
            elif line.startswith("*") and re.match(r"^\*\d+ ", line) and net is None:
                key, name = line.split(maxsplit=1)
                names[key] = name.strip()
    if not nets:
        raise SystemExit(f"{path}: no nets")
    if "C" not in units or "R" not in units:
        raise SystemExit(f"{path}: no C or R unit")
    return nets


def read_layers(path):
    rows = {}
    with open(path) as file:
        for row in csv.DictReader(file):
            rows[row["net"].replace("\\", "")] = row
    if not rows:
        raise SystemExit(f"{path}: no nets")
    return rows


def spread(ratios):
    low, mid, high = numpy.percentile(ratios, [10, 50, 90])
    return {"p10": round(float(low), 3), "p50": round(float(mid), 3), "p90": round(float(high), 3)}


def write_report(report, path):
    """Prints the report as JSON and, given a path, writes it there too."""
    text = json.dumps(report, indent=1)
    print(text)
    if path:
        with open(path, "w") as file:
            file.write(text + "\n")


def main():
    parser = argparse.ArgumentParser(description="wire R and C of an estimate against the extraction, net by net, "
                                     "and per-layer values fitted to the extraction")
    parser.add_argument("layers", help="CSV of scripts/wire_layers.py for the extracted database")
    parser.add_argument("extracted", help="SPEF of the extraction")
    parser.add_argument("estimate", help="SPEF of the estimate (estimate_parasitics -spef_file)")
    parser.add_argument("--out", help="JSON copy of the report")
    arguments = parser.parse_args()
    layers = read_layers(arguments.layers)
    extracted = read_spef(arguments.extracted)
    estimated = read_spef(arguments.estimate)
    report = {}
    for kind in ("clock", "signal"):
        names = [name for name, row in layers.items() if row["kind"] == kind]
        missing = [name for name in names if name not in extracted or name not in estimated]
        if missing:
            raise SystemExit(f"{len(missing)} {kind} nets missing from a parasitics file, first {missing[0]}")
        # nets without wire on the fitted layers (pin-to-pin abutments) carry no ratio
        names = [name for name in names if sum(float(layers[name][l]) for l in FIT_LAYERS) > 1.0]
        if len(names) < len(FIT_LAYERS) + 1:
            raise SystemExit(f"{len(names)} {kind} nets with wire, too few to fit {len(FIT_LAYERS)} layers and vias")
        ext_c = numpy.array([extracted[n][0] for n in names])
        est_c = numpy.array([estimated[n][0] for n in names])
        ext_r = numpy.array([extracted[n][1] for n in names])
        est_r = numpy.array([estimated[n][1] for n in names])
        lengths = numpy.array([[float(layers[n][l]) for l in FIT_LAYERS] + [float(layers[n]["vias"])]
                               for n in names])
        fit_c, *_ = numpy.linalg.lstsq(lengths, ext_c, rcond=None)
        fit_r, *_ = numpy.linalg.lstsq(lengths, ext_r, rcond=None)
        used = lengths[:, :-1].sum(axis=0) > 0.01 * lengths[:, :-1].sum()
        bad = [FIT_LAYERS[i] for i in range(len(FIT_LAYERS)) if used[i] and (fit_c[i] <= 0 or fit_r[i] <= 0)]
        if bad:
            raise SystemExit(f"{kind}: fitted value not positive on {bad}")
        fitted_c = lengths @ fit_c
        report[kind] = {
            "nets": len(names),
            "wire_c_ff": {"estimate": round(float(est_c.sum()), 1), "extraction": round(float(ext_c.sum()), 1)},
            "wire_r_ohm": {"estimate": round(float(est_r.sum()), 1), "extraction": round(float(ext_r.sum()), 1)},
            "c_ratio": spread(est_c / ext_c),
            "r_ratio": spread(est_r / numpy.maximum(ext_r, 1e-3)),
            "fit_c_ratio": spread(fitted_c / ext_c),
            "length_um": {l: round(float(lengths[:, i].sum()), 1) for i, l in enumerate(FIT_LAYERS)},
            "fit_c_ff_per_um": {l: round(float(fit_c[i]), 5) for i, l in enumerate(FIT_LAYERS) if used[i]},
            "fit_r_ohm_per_um": {l: round(float(fit_r[i]), 3) for i, l in enumerate(FIT_LAYERS) if used[i]},
            "fit_via_c_ff": round(float(fit_c[-1]), 5),
            "fit_via_r_ohm": round(float(fit_r[-1]), 3),
        }
    write_report(report, arguments.out)


if __name__ == "__main__":
    main()
