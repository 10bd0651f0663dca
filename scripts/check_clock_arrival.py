#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^port_registers_(clk|cfg_clk)_(slow|fast) (\d+) insertion_mean_ps (\S+) min_ps (\S+) "
                  r"max_ps (\S+) worst_from_mean_ps (\S+)$")


def main():
    parser = argparse.ArgumentParser(description="Hold the clock arrival at the port registers to the clock tree budget.")
    parser.add_argument("summary", help="timing_summary.txt of a flow stage")
    parser.add_argument("--max-insertion-ps", type=float, default=400.0, help="mean register arrival at SS")
    parser.add_argument("--max-offset-ps", type=float, default=58.8, help="port register from the mean, any corner")
    arguments = parser.parse_args()

    found = {}
    with open(arguments.summary) as summary:
        for line in summary:
            match = LINE.match(line.strip())
            if match:
                clock, corner = match.group(1), match.group(2)
                found[(clock, corner)] = (int(match.group(3)), float(match.group(4)), float(match.group(7)))

    failures = []
    for clock in ("clk", "cfg_clk"):
        for corner in ("slow", "fast"):
            if (clock, corner) not in found:
                failures.append(f"no port register figures for {clock} at {corner}")
                continue
            registers, mean, offset = found[(clock, corner)]
            print(f"{clock} {corner}: {registers} port registers, mean arrival {mean:.1f} ps, "
                  f"furthest {offset:.1f} ps from it")
            if registers == 0:
                failures.append(f"{clock} at {corner} has no port registers")
            if corner == "slow" and mean > arguments.max_insertion_ps:
                failures.append(f"{clock} mean arrival {mean:.1f} ps at SS is over {arguments.max_insertion_ps:.0f} ps")
            if offset > arguments.max_offset_ps:
                failures.append(f"{clock} port registers reach {offset:.1f} ps from the mean at {corner}, "
                                f"over {arguments.max_offset_ps:.1f} ps")
    for failure in failures:
        print(f"CLOCK FAIL: {failure}")
    if not failures:
        print("CLOCK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
