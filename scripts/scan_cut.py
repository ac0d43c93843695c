#!/usr/bin/env python3
# Netlist copy with one scan link cut

import argparse
import json
import re
import sys


def statement(text, name):
    match = re.search(rf"\s{re.escape(name)}\s*\(", text)
    if match is None:
        sys.exit(f"scan_cut: instance {name} not found")
    end = text.index(";", match.end())
    return match.start(), end


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist and join one scan flop's SI to its "
                                                 "predecessor's, so that the flop drops out of its chain.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chains.json of the traced netlist")
    parser.add_argument("--chain", type=int, default=5, help="index of the chain to cut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Pick the middle flop of the chain and its successor
    chain = json.load(open(args.chains))[args.chain]
    flops = chain["flops"]
    if len(flops) < 3:
        sys.exit(f"scan_cut: chain {chain['in']} is too short to cut")
    skipped = flops[len(flops) // 2]
    successor = flops[len(flops) // 2 + 1]
    text = open(args.netlist).read()

    # Read the skipped flop's scan input
    start, end = statement(text, skipped)
    match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if match is None:
        sys.exit(f"scan_cut: {skipped} has no SI connection")
    source = match.group(1)

    # Move the successor's scan input onto it
    start, end = statement(text, successor)
    body, count = re.subn(r"\.SI\(([^()]*)\)", lambda match: f".SI({source})", text[start:end])
    if count != 1:
        sys.exit(f"scan_cut: {successor} has {count} SI connections")
    with open(args.out, "w") as stream:
        stream.write(text[:start] + body + text[end:])
    print(f"scan_cut: chain {chain['in']} of {len(flops)} flops now skips {skipped}, "
          f"whose successor {successor} reads {source.strip()}", flush=True)


if __name__ == "__main__":
    main()
