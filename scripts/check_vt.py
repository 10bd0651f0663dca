#!/usr/bin/env python3
import argparse
import re
import sys

SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeram)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def count_cells(path):
    counts = {"R": 0, "L": 0, "SL": 0}
    unknown = []
    in_components = False
    with open(path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                in_components = False
                continue
            if not in_components or not line.lstrip().startswith("- "):
                continue
            master = line.split()[2]
            if SKIPPED.match(master):
                continue
            flavour = FLAVOUR.search(master)
            if flavour:
                counts[flavour.group(1)] += 1
            else:
                unknown.append(master)
    return counts, unknown


def main():
    parser = argparse.ArgumentParser(description="Hold a DEF's cells to the Vt mix.")
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--max-slvt", type=float, default=25.0, help="largest SLVT share, percent of cells")
    parser.add_argument("--min-rvt", type=float, default=0.0, help="smallest RVT share, percent of cells")
    arguments = parser.parse_args()

    counts, unknown = count_cells(arguments.design)
    cells = sum(counts.values())
    if not cells or unknown:
        print(f"VT FAIL: {cells} cells counted, {len(unknown)} of unknown flavour such as {unknown[:3]}")
        return 1
    shares = {flavour: 100.0 * count / cells for flavour, count in counts.items()}
    print(f"cells {cells}: RVT {shares['R']:.1f}%, LVT {shares['L']:.1f}%, SLVT {shares['SL']:.1f}%")
    failures = []
    if shares["SL"] > arguments.max_slvt:
        failures.append(f"SLVT {shares['SL']:.1f}% is over {arguments.max_slvt}%")
    if shares["R"] < arguments.min_rvt:
        failures.append(f"RVT {shares['R']:.1f}% is under {arguments.min_rvt}%")
    for failure in failures:
        print(f"VT FAIL: {failure}")
    if not failures:
        print("VT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
