"""usage: python3 eco/design_json.py DESIGN_JSON SOURCE_DIR OUTPUT"""

import json
import os
import sys


def main(argv):
    if len(argv) != 4:
        raise SystemExit(__doc__.strip())
    source, folder, output = argv[1:]
    with open(source) as file:
        design = json.load(file)

    # sources, bench and model from the patched copy; the specification stays the project's own
    def moved(path):
        target = os.path.join(folder, path)
        if not os.path.exists(target):
            raise SystemExit(f"design_json: {target} is missing from the patched copy")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # the bench runs from the project's root, so each run is told where the patched cases lie
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    with open(output, "w") as file:
        json.dump(design, file, indent=1)
        file.write("\n")
    print(f"design_json: {output} with {len(design['files'])} sources and {len(bench['plusargs'])} bench runs")
    return 0


sys.exit(main(sys.argv))
