#!/usr/bin/env python3
import argparse
import glob
import json
import re
import sys

# Instance paths below the top, each module counted in exactly one unit.
UNITS = [
    ("Ingest", r"^u_ingest$"),
    ("Surface area", r"^u_ingest\.u_surface_area$"),
    ("Node buffer wrappers", r"^u_engine\.u_node_buffer"),
    ("Collapse engine, shared", r"^u_engine\.u_collapse$"),
    ("Context 0", r"^u_engine\.u_collapse\.g_context\[0\]"),
    ("Context 1", r"^u_engine\.u_collapse\.g_context\[1\]"),
    ("Context 2", r"^u_engine\.u_collapse\.g_context\[2\]"),
    ("Context 3", r"^u_engine\.u_collapse\.g_context\[3\]"),
    ("Context 4", r"^u_engine\.u_collapse\.g_context\[4\]"),
    ("Task queue", r"^u_engine\.u_collapse\.u_task_queue"),
    ("Quantizer", r"^u_engine\.u_quantizer"),
    ("Assembler", r"^u_engine\.u_assembler"),
    ("Output FIFO", r"^u_output_fifo"),
    ("AXI writer", r"^u_axi_writer"),
    ("Configuration ring", r"^u_config_ring"),
    ("Core control", r"^u_core_control"),
    ("Synchronizers", r"^(g_status_sync\[\d+\]\.)?u_\w+_sync$"),
    ("Top level", r"^$"),
]


def liberty_areas(lib_dir):
    areas = {}
    for path in sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*_SS_*.lib")):
        cell = None
        with open(path) as lib:
            for line in lib:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
                if match and cell is not None:
                    areas.setdefault(cell, float(match.group(1)))
    if not areas:
        sys.exit(f"unit size: no SS Liberty files in {lib_dir}")
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat", help="units_stat.json from flow/synth_units.tcl")
    parser.add_argument("--lib-dir", required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.lib_dir)
    with open(args.stat) as stat:
        modules = json.load(stat)["modules"]
    rows = {unit: [0, 0, 0.0] for unit, _ in UNITS}

    # Standard cells only; the macros and the submodule instances are left out.
    for name, module in modules.items():
        path = name.split("$", 1)[1] if "$" in name else ""
        path = re.sub(r"^bvh_emitter\.?", "", path)
        cells = flops = 0
        area = 0.0
        for cell_type, count in module["num_cells_by_type"].items():
            if "_ASAP7_75t_" not in cell_type:
                continue
            if cell_type not in areas:
                sys.exit(f"unit size: no Liberty area for {cell_type}")
            cells += count
            area += count * areas[cell_type]
            if cell_type.startswith("DFF"):
                flops += count
        if cells == 0:
            continue
        units = [unit for unit, pattern in UNITS if re.search(pattern, path)]
        if len(units) != 1:
            sys.exit(f"unit size: module {name} falls in {len(units)} units")
        row = rows[units[0]]
        row[0] += cells
        row[1] += flops
        row[2] += area

    total = [0, 0, 0.0]
    print(f"{'unit':26} {'cells':>8} {'flops':>7} {'logic':>8} {'area um2':>9}")
    for unit, (cells, flops, area) in rows.items():
        if cells == 0:
            continue
        print(f"{unit:26} {cells:8d} {flops:7d} {cells - flops:8d} {area:9.1f}")
        total = [total[0] + cells, total[1] + flops, total[2] + area]
    print(f"{'total':26} {total[0]:8d} {total[1]:7d} {total[0] - total[1]:8d} {total[2]:9.1f}")
    if total[0] == 0:
        sys.exit("unit size: no standard cells in the report")


if __name__ == "__main__":
    main()
