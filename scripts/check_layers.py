#!/usr/bin/env python3
"""Routing layer check of a routed DEF."""
import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: check_layers.py ROUTED.def TOP_LAYER")
        return 2
    path, top_layer = sys.argv[1], sys.argv[2]
    top_level = int(top_layer.lstrip("M"))

    # Read the layers of the design's own vias
    via_layers = {}
    segments = {}
    in_vias = in_nets = False
    via_name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIAS":
                in_vias = True
                continue
            if words[:2] == ["END", "VIAS"]:
                in_vias = False
                continue
            if words[0] == "NETS":
                in_nets = True
                continue
            if words[:2] == ["END", "NETS"]:
                in_nets = False
                continue
            if in_vias:
                if words[0] == "-":
                    via_name = words[1]
                    via_layers[via_name] = set()
                for layer in re.findall(r"\bM(\d)\b", line):
                    via_layers[via_name].add(int(layer))
                continue
            if not in_nets:
                continue

            # Count wire segments and vias by layer
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+M(\d)\b", line):
                segments[int(layer)] = segments.get(int(layer), 0) + 1
            for name in re.findall(r"\)\s+(\w+)\s*$", line) + re.findall(r"\)\s+(\w+)\s+(?:NEW|;)", line):
                levels = via_layers.get(name)
                if levels is None:
                    match = re.match(r"VIA(\d)(\d)", name)
                    levels = {int(match.group(2))} if match else set()
                for level in levels:
                    segments[level] = segments.get(level, 0)

    if not segments:
        print(f"FAIL routing layers: no routed signal wires in {path}")
        return 1
    for level in sorted(segments):
        print(f"M{level}: {segments[level]} signal wire segments")
    above = [level for level in segments if level > top_level]
    if above:
        print(f"FAIL routing layers: signal routing on M{max(above)}, above {top_layer}")
        return 1
    print(f"PASS routing layers: signal routing from M{min(segments)} to M{max(segments)}, "
          f"limit {top_layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
