#!/usr/bin/env python3
"""Hand-off check"""
import hashlib
import json
import os
import re
import sys

import klayout.db

PARTITION = "lrc_dir"
TOP = "lrc_top"
PLACEMENTS = 8
BAND_UM = 43.2
SLVT_LAYER = (97, 0)
CELL_PATTERN = re.compile(rb"[A-Za-z0-9]+_ASAP7_75t_SL\b")
VIEW_PATTERN = re.compile(rb"asap7sc7p5t_\w*?(_SLVT_|_28_SL_)")
CHUNK = 1 << 24

faults = []


def fail(text):
    faults.append(text)
    print(f"check_handoff: FAIL {text}")


def read_manifest(folder):
    path = os.path.join(folder, "MANIFEST")
    entries = {}
    if not os.path.isfile(path):
        fail("no MANIFEST")
        return entries
    with open(path) as fp:
        for number, line in enumerate(fp, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[1]):
                fail(f"MANIFEST line {number} is not 'size sha256 path'")
                continue
            entries[fields[2]] = (int(fields[0]), fields[1])
    return entries


def scan_file(path, views_too):
    """Hash a file and count SLVT cell names (and SLVT library names) in it"""
    digest = hashlib.sha256()
    cells = views = 0
    tail = b""
    with open(path, "rb") as fp:
        while True:
            block = fp.read(CHUNK)
            if not block:
                break
            digest.update(block)
            text = tail + block
            # Count only matches that end in this block's part, so that none is counted twice
            cells += sum(1 for match in CELL_PATTERN.finditer(text) if match.end() > len(tail))
            if views_too:
                views += sum(1 for match in VIEW_PATTERN.finditer(text) if match.end() > len(tail))
            tail = block[-256:]
    return digest.hexdigest(), cells, views


def check_gds(folder):
    partition_path = os.path.join(folder, PARTITION, f"{PARTITION}.gds")
    top_path = os.path.join(folder, TOP, f"{TOP}.gds")
    if not (os.path.isfile(partition_path) and os.path.isfile(top_path)):
        fail("GDS of a level is missing")
        return
    counts = {}
    for level, path in ((PARTITION, partition_path), (TOP, top_path)):
        print(f"check_handoff: reading {path}")
        layout = klayout.db.Layout()
        layout.read(path)
        index = layout.find_layer(*SLVT_LAYER)
        shapes = 0 if index is None else sum(cell.shapes(index).size() for cell in layout.each_cell())
        if shapes:
            fail(f"{path} has {shapes} shapes on the SLVT layer {SLVT_LAYER[0]}/{SLVT_LAYER[1]}")
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [level]:
            fail(f"{path} has top cells {tops}, not {level}")
            continue
        block = layout.cell(PARTITION)
        if block is None:
            fail(f"{path} has no {PARTITION} cell")
            continue
        counts[level] = (block.child_instances(), str(block.bbox()))
        if level == TOP:
            placed = sum(instance.size() for instance in layout.top_cell().each_inst() if instance.cell.name == PARTITION)
            if placed != PLACEMENTS:
                fail(f"{path} places {PARTITION} {placed} times, not {PLACEMENTS}")
            else:
                print(f"check_handoff: ok   {TOP}.gds places {PARTITION} {placed} times")
    if len(counts) == 2:
        if counts[PARTITION] != counts[TOP] or counts[PARTITION][0] < 1000:
            fail(f"{PARTITION} in {TOP}.gds ({counts[TOP]}) is not the partition's layout ({counts[PARTITION]})")
        else:
            print(f"check_handoff: ok   {PARTITION} in {TOP}.gds is the partition's layout "
                  f"({counts[TOP][0]} instances, {counts[TOP][1]})")


def check_abstract(folder):
    path = os.path.join(folder, PARTITION, f"{PARTITION}.lef")
    if not os.path.isfile(path):
        fail(f"no abstract {path}")
        return
    with open(path) as fp:
        text = fp.read()
    obstructions = text[text.find("  OBS"):]
    match = re.search(r"LAYER M6 ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", obstructions)
    if "  OBS" not in text or not match or abs(float(match.group(2)) - BAND_UM) > 1e-3:
        fail(f"{path} does not open M6 within {BAND_UM} um of the spine edge")
    else:
        print(f"check_handoff: ok   {PARTITION}.lef blocks M6 from y = {match.group(2)} um")


def check_netlists(folder):
    for level in (PARTITION, TOP):
        path = os.path.join(folder, level, f"{level}.v")
        if not os.path.isfile(path):
            fail(f"no final netlist {path}")
            continue
        with open(path) as fp:
            text = fp.read()
        scan = len(re.findall(r"^\s*SDFH\w+_ASAP7_75t_[RL]\s", text, re.M))
        if not scan:
            fail(f"{path} has no scan flop")
        else:
            print(f"check_handoff: ok   {level}.v has {scan} scan flops")
        chains_path = os.path.join(folder, level, f"{level}.chains.json")
        if os.path.isfile(chains_path):
            with open(chains_path) as fp:
                chains = json.load(fp)
            listed = sum(len(chain["flops"]) for chain in chains)
            broken = [chain["in"] for chain in chains if chain.get("broken")]
            if listed != scan or broken:
                fail(f"{chains_path} lists {listed} flops in {len(chains)} chains ({len(broken)} broken) "
                     f"against {scan} scan flops in the netlist")
            else:
                print(f"check_handoff: ok   {level}.chains.json lists all {listed} scan flops in {len(chains)} chains")
        else:
            fail(f"no chain list {chains_path}")
        if level == TOP:
            placed = len(re.findall(rf"^\s*{PARTITION}\s+\S+\s*\(", text, re.M))
            if placed != PLACEMENTS:
                fail(f"{path} instantiates {PARTITION} {placed} times")


def check_bumps(folder):
    path = os.path.join(folder, TOP, f"{TOP}.bumps.csv")
    if not os.path.isfile(path):
        fail(f"no bump list {path}")
        return
    with open(path) as fp:
        rows = [line.strip().split(",") for line in fp][1:]
    for net in ("VDD", "VSS"):
        count = sum(1 for row in rows if row[0] == net)
        if not count:
            fail(f"{path} lists no {net} bump")
        else:
            print(f"check_handoff: ok   {TOP}.bumps.csv lists {count} {net} bumps")


def main():
    folder = sys.argv[1]
    required = sys.argv[2:]
    if not required:
        fail("no required file named")
    entries = read_manifest(folder)

    # Every required file listed, every listed file present and unchanged
    for name in required:
        if name not in entries:
            fail(f"{name} is not in the MANIFEST")
    present = set()
    for root, _, files in os.walk(folder):
        for name in files:
            present.add(os.path.relpath(os.path.join(root, name), folder))
    present.discard("MANIFEST")
    for name in sorted(present - set(entries)):
        fail(f"{name} is not in the MANIFEST")
    for name, (size, checksum) in sorted(entries.items()):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            fail(f"{name} is listed but missing")
            continue
        if os.path.getsize(path) != size:
            fail(f"{name} is {os.path.getsize(path)} bytes, listed as {size}")
        digest, cells, views = scan_file(path, not name.startswith("kit/"))
        if digest != checksum:
            fail(f"{name} does not match its checksum")
        if cells or views:
            fail(f"{name} names {cells} SLVT cells and {views} SLVT libraries")
        else:
            print(f"check_handoff: ok   {name} ({size} bytes, no SLVT name)")

    check_gds(folder)
    check_abstract(folder)
    check_netlists(folder)
    check_bumps(folder)

    if faults:
        print(f"check_handoff: FAIL, {len(faults)} faults in {folder}")
        return 1
    print(f"check_handoff: PASS, {len(entries)} files in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
