"""usage: python3 eco/layers.py START_DEF ECO_DEF NETS --out REPORT"""

import argparse
import collections
import os
import re
import sys

KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"}


def via_layers(lef_files, def_text):
    """each via's layers, from the technology LEF and the DEF's own VIAS section"""
    layers = {}
    for path in lef_files:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^VIA (\S+).*?^END \1", text, re.S | re.M):
            layers[match[1]] = sorted(set(re.findall(r"^\s*LAYER (\S+) ;", match[0], re.M)))
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.S | re.M)
    if section:
        for via in section[1].split(";"):
            name = re.search(r"-\s+(\S+)", via)
            if name is None:
                continue
            found = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", via)
            if found:
                layers[name[1]] = sorted(found.groups())
            else:
                layers[name[1]] = sorted(set(re.findall(r"\+\s*RECT\s+(\S+)", via)))
    return layers


def net_shapes(def_text, names):
    """shapes of the named nets, each as (layer, text of the shape), vias under their name"""
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", def_text, re.S | re.M)
    if section is None:
        raise ValueError("no NETS section")
    shapes = {}
    for statement in section[1].split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if head is None:
            continue
        name = head[1].replace("\\", "")
        if name not in names:
            continue
        items = []
        tokens = re.findall(r"\([^)]*\)|\S+", statement[head.end():])
        layer = None
        last = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                last = None
                index += 2
                continue
            if token.startswith("("):
                values = token[1:-1].split()
                if layer is None or len(values) < 2:
                    index += 1
                    continue
                point = [last[i] if values[i] == "*" and last else values[i] for i in range(2)]
                if last is not None:
                    items.append(("wire", layer, tuple(last), tuple(point)))
                last = point
            elif token == "RECT":
                items.append(("rect", layer, last and tuple(last), tokens[index + 1]))
                index += 1
            elif token == "VIRTUAL":
                last = tokens[index + 1][1:-1].split()
                index += 1
            elif layer is not None and token not in KEYWORDS and token != "+" and not token.startswith("("):
                if last is None:
                    raise ValueError(f"{name}: via {token} without a point")
                items.append(("via", token, tuple(last)))
            index += 1
        if not items and "ROUTED" in statement:
            raise ValueError(f"{name}: routing not parsed")
        shapes[name] = items
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("eco_def")
    parser.add_argument("nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    platform = os.environ["PLATFORM_DIR"]
    lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    with open(args.nets) as file:
        names = set(file.read().split())
    if not names:
        raise ValueError(f"{args.nets} names no net")
    texts = []
    for path in (args.start_def, args.eco_def):
        with open(path) as file:
            texts.append(file.read())
    vias = via_layers(lefs, texts[0])
    vias.update(via_layers([], texts[1]))
    before = net_shapes(texts[0], names)
    after = net_shapes(texts[1], names)
    missing = names - set(after)
    if missing:
        raise ValueError(f"{len(missing)} listed nets are not in {args.eco_def}: {sorted(missing)[:5]}")

    def by_layer(items):
        layers = collections.Counter()
        for item in items:
            if item[0] == "via":
                if item[1] not in vias:
                    raise ValueError(f"via {item[1]} is defined in neither the LEF nor the DEF")
                for layer in vias[item[1]]:
                    layers[(layer, item)] += 1
            else:
                layers[(item[1], item)] += 1
        return layers

    lines = []
    changed = collections.Counter()
    for name in sorted(names):
        old = by_layer(before.get(name, []))
        new = by_layer(after[name])
        difference = (old - new) + (new - old)
        layers = sorted({layer for layer, _ in difference})
        for layer in layers:
            changed[layer] += 1
        old_layers = sorted({layer for layer, _ in old})
        new_layers = sorted({layer for layer, _ in new})
        lines.append(f"net {name}: before {' '.join(old_layers) or 'none'}; after {' '.join(new_layers)}; "
                     f"changed {' '.join(layers) or 'none'}")
    order = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
    masks = [layer for layer in order if changed[layer]]
    kept = [layer for layer in order if not changed[layer]]
    lines.append(f"changed masks: {len(masks)} ({' '.join(masks)})")
    lines.append(f"unchanged: {' '.join(kept)}")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[-2:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
