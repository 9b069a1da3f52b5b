#!/usr/bin/env python3
"""Check the top's early derate on the partition copies against the partition's views.

The partition's timing model holds one value for each clock-to-output arc, its latest arrival, and the top
times hold on that value too. flow/ccm_group/views.tcl writes, beside each corner's model, the early ratio
of the partition's outputs (the earliest arrival over the latest, worst over every output and edge). The
top's constraints derate each copy's delay arcs early; the factor must be at most the partition's own early
cell derate times the smallest early ratio of every views folder and corner given.

Usage: check_views_early.py --top-sdc SDC [SDC ...] --partition-sdc SDC [SDC ...] --views DIR [DIR ...]
Prints one line per finding and 'views-early: PASS' or 'views-early: FAIL, ...'; exits 1 on any failure.
"""
import argparse
import pathlib
import re
import sys

CORNERS = ("SS", "TT", "FF")
TOP_DERATE = re.compile(
    r'^\s*set_timing_derate\s+-early\s+([0-9.]+)\s+-cell_delay\s+'
    r'\[get_cells\s+-filter\s+"ref_name == ccm_group"\s+\*\]\s*$')
GLOBAL_EARLY = re.compile(r'^\s*set_timing_derate\s+-early\s+([0-9.]+)\s+-cell_delay\s*$')


class Failure(Exception):
    pass


def read_ratio(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] in ("corner", "early_ratio", "worst", "outputs"):
            found[words[0]] = words[1:]
        else:
            raise Failure(f"{path} line {number}: unknown line '{line}'")
    for key in ("corner", "early_ratio", "outputs"):
        if key not in found:
            raise Failure(f"{path}: no {key} line")
    corner = found["corner"][0]
    if path.name != f"ccm_group_{corner}.early":
        raise Failure(f"{path} states corner {corner}")
    try:
        ratio = float(found["early_ratio"][0])
        outputs = int(found["outputs"][0])
    except ValueError as error:
        raise Failure(f"{path}: {error}")
    if not 0.0 < ratio <= 1.0 or outputs <= 0:
        raise Failure(f"{path}: early ratio {ratio} over {outputs} outputs")
    return ratio, " ".join(found.get("worst", []))


def one_value(paths, pattern, what):
    values = set()
    for path in paths:
        path = pathlib.Path(path)
        if not path.is_file():
            raise Failure(f"{path} is missing")
        matches = [float(m.group(1)) for m in map(pattern.match, path.read_text().splitlines()) if m]
        if len(matches) != 1:
            raise Failure(f"{path}: {len(matches)} lines of {what}, not one")
        values.add(matches[0])
    if len(values) != 1:
        raise Failure(f"{what} differs between {', '.join(map(str, paths))}: {sorted(values)}")
    return values.pop()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-sdc", nargs="+", required=True)
    parser.add_argument("--partition-sdc", nargs="+", required=True)
    parser.add_argument("--views", nargs="+", required=True)
    args = parser.parse_args()
    try:
        factor = one_value(args.top_sdc, TOP_DERATE, "the early derate on the partition copies")
        own = one_value(args.partition_sdc, GLOBAL_EARLY, "the partition's early cell derate")
        worst = None
        for folder in args.views:
            for corner in CORNERS:
                path = pathlib.Path(folder) / f"ccm_group_{corner}.early"
                ratio, where = read_ratio(path)
                print(f"views-early: {path}: early ratio {ratio:.4f} ({where})")
                if worst is None or ratio < worst[0]:
                    worst = (ratio, path)
        limit = own * worst[0]
        print(f"views-early: the top derates the copies early by {factor}; at most {own} x {worst[0]:.4f} = "
              f"{limit:.4f} ({worst[1]})")
        if factor > limit + 1e-9:
            raise Failure(f"the top's early derate {factor} on the partition copies is kinder than {limit:.4f}")
    except Failure as failure:
        print(f"views-early: FAIL, {failure}")
        return 1
    print("views-early: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
