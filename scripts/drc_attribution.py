"""usage: drc_attribution.py TOP_VIOLATIONS TOP_DEF BANK_LEF [BANK_VIOLATIONS]"""

import collections
import re
import sys

EDGE_MARGIN = 0.5
MATCH_TOLERANCE = 0.01


def fail(message):
    print(f"CHECK FAIL {message}")
    sys.exit(1)


def read_markers(path):
    markers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                fail(f"{path}:{number}: unparsed marker line: {line.strip()}")
            try:
                box = tuple(float(value) for value in fields[1:])
            except ValueError:
                fail(f"{path}:{number}: unparsed marker line: {line.strip()}")
            markers.append((fields[0], box))
    return markers


def read_banks(def_path):
    units = None
    banks = []
    place = re.compile(r"-\s+(\S+)\s+vpf_bank\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = place.search(line)
            if match:
                banks.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
    if units is None:
        fail(f"{def_path}: no UNITS DISTANCE MICRONS line")
    if not banks:
        fail(f"{def_path}: no placed vpf_bank instance")
    return [(name, x / units, y / units, orient) for name, x, y, orient in banks]


def read_bank_size(lef_path):
    inside = False
    with open(lef_path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:2] == ["MACRO", "vpf_bank"]:
                inside = True
            elif inside and fields[:1] == ["SIZE"]:
                return float(fields[1]), float(fields[3])
    fail(f"{lef_path}: no SIZE of MACRO vpf_bank")


def to_bank(box, bank, size):
    _, x0, y0, orient = bank
    width, height = size
    xa, ya, xb, yb = box[0] - x0, box[1] - y0, box[2] - x0, box[3] - y0
    if orient in ("FN", "S"):
        xa, xb = width - xb, width - xa
    if orient in ("FS", "S"):
        ya, yb = height - yb, height - ya
    if orient not in ("N", "FN", "FS", "S"):
        fail(f"bank {bank[0]}: orientation {orient} not handled")
    return xa, ya, xb, yb


def main(arguments):
    if len(arguments) not in (3, 4):
        fail("usage: drc_attribution.py TOP_VIOLATIONS TOP_DEF BANK_LEF [BANK_VIOLATIONS]")
    markers = read_markers(arguments[0])
    banks = read_banks(arguments[1])
    size = read_bank_size(arguments[2])
    bank_markers = read_markers(arguments[3]) if len(arguments) == 4 else None

    counts = collections.defaultdict(collections.Counter)
    places = collections.defaultdict(list)
    for rule, box in markers:
        owner = "top"
        for bank in banks:
            _, x0, y0, _ = bank
            if (box[0] >= x0 - EDGE_MARGIN and box[2] <= x0 + size[0] + EDGE_MARGIN
                    and box[1] >= y0 - EDGE_MARGIN and box[3] <= y0 + size[1] + EDGE_MARGIN):
                owner = "bank"
                local = to_bank(box, bank, size)
                if bank_markers is not None and any(
                        rule == other and all(abs(a - b) <= MATCH_TOLERANCE for a, b in zip(local, where))
                        for other, where in bank_markers):
                    owner = "bank, also in the bank's own run"
                places[rule].append((bank[0], local))
                break
        if owner == "top":
            places[rule].append(("top", box))
        counts[rule][owner] += 1

    owners = ["top", "bank", "bank, also in the bank's own run"]
    print(f"{'rule':24s} " + " ".join(f"{owner:>34s}" for owner in owners))
    for rule in sorted(counts):
        print(f"{rule:24s} " + " ".join(f"{counts[rule][owner]:34d}" for owner in owners))
    total = collections.Counter()
    for rule in counts:
        total.update(counts[rule])
    print(f"{'all':24s} " + " ".join(f"{total[owner]:34d}" for owner in owners))
    for rule in sorted(places):
        where, box = places[rule][0]
        print(f"first {rule}: {where} at {box[0]:.3f} {box[1]:.3f} um")


if __name__ == "__main__":
    main(sys.argv[1:])
