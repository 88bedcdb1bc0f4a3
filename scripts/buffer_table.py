#!/usr/bin/env python3
# ============================================================================
# buffer_table.py  Tables of buffer groups from buffer_causes.tcl
# ============================================================================

import argparse
import csv
import glob
import os
import re
import sys
from collections import defaultdict

HOLD_FILE = re.compile(r"^hold_(\w+)_(\w+)\.tsv$")


class TableError(Exception):
    pass


def read_tsv(path):
    if not os.path.isfile(path):
        raise TableError(f"{path} not found")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    return rows


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def shorten(text, limit):
    return text if len(text) <= limit else text[:limit - 3] + "..."


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="CAUSE_OUT of buffer_causes.tcl")
    parser.add_argument("--top", type=int, default=25, help="rows of each table")
    args = parser.parse_args()

    groups = read_tsv(os.path.join(args.folder, "groups.tsv"))
    sinks = read_tsv(os.path.join(args.folder, "hold_sinks.tsv"))
    # worst hold slack into each sink, by session and capture clock
    sessions = {}
    columns = set()
    for path in sorted(glob.glob(os.path.join(args.folder, "hold_*_*.tsv"))):
        match = HOLD_FILE.match(os.path.basename(path))
        if not match or os.path.basename(path) == "hold_sinks.tsv":
            continue
        session = (match.group(1), match.group(2))
        slacks = defaultdict(dict)
        for row in read_tsv(path):
            slacks[row["sink"]][row["to_clock"]] = row
            if row["slack"] != "unconstrained":
                columns.add(session + (row["to_clock"],))
        sessions[session] = slacks
    columns = sorted(columns)

    # ---- totals by kind ---------------------------------------------------
    totals = defaultdict(int)
    for row in groups:
        totals[row["kind"]] += int(row["buffers"])
    print(table(["kind", "buffers"], [[kind, f"{count:,}"] for kind, count in sorted(totals.items())]))
    print()

    # ---- hold groups ------------------------------------------------------
    by_group = defaultdict(list)
    for row in sinks:
        by_group[(row["driver"], row["sinks"])].append(row["sink"])
    hold_rows = []
    for row in sorted((row for row in groups if row["kind"] == "hold"), key=lambda row: -int(row["buffers"])):
        members = by_group.get((row["driver"], row["sinks"]), [])
        cells = [row["buffers"], str(len(members)), shorten(row["driver"], 40), shorten(row["sinks"], 48)]
        worst = None
        for mode, corner, clock in columns:
            values = []
            for sink in members:
                if sink not in sessions[(mode, corner)]:
                    raise TableError(f"sink {sink} missing from the {mode} {corner} session")
                entry = sessions[(mode, corner)][sink].get(clock)
                if entry is not None:
                    values.append((float(entry["slack"]), entry))
            if values:
                slack, entry = min(values, key=lambda item: item[0])
                cells.append(f"{slack:.1f}")
                if worst is None or slack < worst[0]:
                    worst = (slack, f"{mode} {corner}", f"{entry['from_clock']}>{clock}")
            else:
                cells.append("-")
        cells += [worst[1], worst[2]] if worst else ["-", "-"]
        hold_rows.append(cells)
    header = ["buffers", "sinks", "driver", "sink class"] + [f"{mode} {corner} {clock}" for mode, corner, clock in columns] + ["binding", "clocks"]
    print(table(header, hold_rows[:args.top]))
    if len(hold_rows) > args.top:
        rest = sum(int(row[0]) for row in hold_rows[args.top:])
        print(f"{len(hold_rows) - args.top} more hold groups with {rest:,} buffers")
    print()

    # ---- repair groups ------------------------------------------------------
    nets = read_tsv(os.path.join(args.folder, "nets.tsv"))
    fanout = defaultdict(list)
    for row in nets:
        fanout[row["driver"]].append(int(row["fanout"]))
    repair_rows = []
    for row in sorted((row for row in groups if row["kind"] != "hold"), key=lambda row: -int(row["buffers"])):
        loads = fanout.get(row["driver"], [])
        repair_rows.append([row["buffers"], row["kind"], shorten(row["driver"], 40), shorten(row["sinks"], 56),
                            str(len(loads)), str(max(loads)) if loads else "-"])
    print(table(["buffers", "kind", "driver", "sink class", "nets", "max fanout"], repair_rows[:args.top]))
    if len(repair_rows) > args.top:
        rest = sum(int(row[0]) for row in repair_rows[args.top:])
        print(f"{len(repair_rows) - args.top} more repair groups with {rest:,} buffers")


if __name__ == "__main__":
    try:
        main()
    except (OSError, TableError, KeyError, ValueError) as error:
        print(f"buffer_table: {error}", file=sys.stderr)
        sys.exit(1)
