#!/usr/bin/env python3
# ============================================================================
# area_table.py  Synthesized area by unit and cell class
# ============================================================================

import argparse
import gzip
import re
import sys
from collections import defaultdict

# Cell classes by master name, first match wins
CLASSES = [
    ("flops", re.compile(r"^(DFF|SDF|DHL|DLL)")),
    ("clock gates", re.compile(r"^ICG")),
    ("buffers", re.compile(r"^(BUF|HB)")),
    ("inverters", re.compile(r"^INV")),
    ("adder cells", re.compile(r"^(XOR|XNOR|MAJ|FA|HA)")),
    ("and-or", re.compile(r"^(AO|OA|AOI|OAI)\d")),
    ("simple gates", re.compile(r"^(AND|OR|NAND|NOR)\d")),
    ("ties", re.compile(r"^TIE")),
]
CLASS_NAMES = [name for name, _ in CLASSES] + ["other"]

SECTION = re.compile(r"^=== (\S+) ===$")
CELL_LINE = re.compile(r"^\s+(\d+)\s+([0-9.eE+-]+)\s+(\S+_ASAP7_75t_\w+)$")
LEF_MACRO = re.compile(r"^MACRO (\S+)")
LEF_SIZE = re.compile(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+)")
FLOP = re.compile(r"^DFFHQN(x\d+)(_ASAP7_75t_\w+)$")


class ReportError(Exception):
    pass


def class_of(master):
    for name, pattern in CLASSES:
        if pattern.match(master):
            return name
    return "other"


def unit_of(module):
    # bsd_corr$bsd_lane.g_probe[0].g_hyp[1].u_corr -> bsd_corr
    return module.split("$", 1)[0].lstrip("\\")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        with opener(path, "rt") as lef:
            for line in lef:
                match = LEF_MACRO.match(line)
                if match:
                    macro = match.group(1)
                    continue
                match = LEF_SIZE.match(line)
                if match and macro:
                    sizes[macro] = float(match.group(1)) * float(match.group(2))
                    macro = None
    return sizes


def read_stat(path):
    """Cells of each module as {module: {master: (count, area)}}, local
    counts only, from Yosys's stat report."""
    modules = {}
    module = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            match = SECTION.match(line)
            if match:
                module = match.group(1)
                if module == "design":
                    module = None
                    continue
                modules[module] = {}
                continue
            if line.startswith("=== design hierarchy"):
                module = None
                continue
            if module is None:
                continue
            match = CELL_LINE.match(line)
            if match:
                count, area, master = int(match.group(1)), float(match.group(2)), match.group(3)
                modules[module][master] = (count, area)
    if not modules:
        raise ReportError(f"{path}: no module section found")
    return modules


def scan_growth(master, count, sizes):
    match = FLOP.match(master)
    if not match:
        return 0.0
    twin = f"SDFH{match.group(1)}{match.group(2)}"
    if master not in sizes or twin not in sizes:
        raise ReportError(f"no LEF size for {master} or {twin}")
    return count * (sizes[twin] - sizes[master])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", help="synth_stat.txt of the flow")
    parser.add_argument("--lef", nargs="+", required=True, help="standard-cell LEFs, for the scan twins' sizes")
    parser.add_argument("--core-um2", type=float, required=True, help="core area of the level")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    modules = read_stat(args.stat)

    copies = defaultdict(int)
    cells = defaultdict(int)
    area = defaultdict(lambda: defaultdict(float))
    flops = defaultdict(int)
    growth = defaultdict(float)
    for module, masters in modules.items():
        unit = unit_of(module)
        copies[unit] += 1
        for master, (count, master_area) in masters.items():
            cells[unit] += count
            area[unit][class_of(master)] += master_area
            if class_of(master) == "flops":
                flops[unit] += count
            growth[unit] += scan_growth(master, count, sizes)

    units = sorted(copies, key=lambda unit: -sum(area[unit].values()))
    total_area = sum(sum(area[unit].values()) for unit in units)
    total_growth = sum(growth.values())

    header = ["unit", "copies", "cells", "area um2", "share", "flops"] + CLASS_NAMES + ["scan growth"]
    rows = []
    for unit in units:
        unit_area = sum(area[unit].values())
        rows.append([unit, str(copies[unit]), f"{cells[unit]:,}", f"{unit_area:.1f}",
                     f"{100 * unit_area / total_area:.1f}%", f"{flops[unit]:,}"]
                    + [f"{area[unit][name]:.1f}" for name in CLASS_NAMES]
                    + [f"{growth[unit]:.1f}"])
    totals = defaultdict(float)
    for unit in units:
        for name in CLASS_NAMES:
            totals[name] += area[unit][name]
    rows.append(["total", "", f"{sum(cells.values()):,}", f"{total_area:.1f}", "100.0%",
                 f"{sum(flops.values()):,}"]
                + [f"{totals[name]:.1f}" for name in CLASS_NAMES] + [f"{total_growth:.1f}"])

    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)
    print()
    print(f"cells and scan growth {total_area + total_growth:.1f} um2, "
          f"{100 * (total_area + total_growth) / args.core_um2:.2f}% of a {args.core_um2:.1f} um2 core")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ReportError) as error:
        print(f"area_table: {error}", file=sys.stderr)
        sys.exit(1)
