#!/usr/bin/env python3
"""Judge the summaries of the flat timing of the whole hierarchy."""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(\S+) (-?\d+(?:\.\d+)?)$")


def parse_bound(text):
    match = re.fullmatch(r"([A-Za-z_]\w*)(?::(\w+))?=(\d+(?:\.\d+)?)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"'{text}' is not CLOCK[:CORNER]=PS")
    clock, corner, value = match.groups()
    return clock, corner.lower() if corner else None, float(value)


def expected_keys(clocks, lane_clocks, lanes):
    keys = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "unannotated_drivers",
            "unannotated_loaded_drivers"]
    for lane in lanes:
        for side in ("in", "out"):
            for check in ("setup", "hold"):
                keys.append(f"{lane}_{side}_{check}_ps")
    for clock in clocks:
        groups = [clock, f"{clock}_top"]
        if clock in lane_clocks:
            groups += [f"{clock}_{lane}" for lane in lanes]
        for group in groups:
            keys += [f"{group}_registers", f"{group}_latency_min_ps",
                     f"{group}_latency_max_ps", f"{group}_skew_ps"]
    return keys


def read_summary(path, faults):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = LINE.match(line)
        if not match:
            faults.append(f"{path}:{number}: unparsable line '{line}'")
            continue
        key, value = match.group(1), float(match.group(2))
        if key in figures:
            faults.append(f"{path}:{number}: {key} given twice")
        figures[key] = value
    return figures


def check_session(path, mode, corner, args, faults):
    if not path.is_file():
        faults.append(f"{path}: missing")
        return None
    figures = read_summary(path, faults)
    expected = expected_keys(args.clocks, args.lane_clocks, args.lanes)
    for key in expected:
        if key not in figures:
            faults.append(f"{path}: {key} missing")
    for key, value in figures.items():
        if key.endswith(("_setup_ps", "_hold_ps", "_wns_ps", "_tns_ps")) and value < 0:
            faults.append(f"{mode} {corner}: {key} {value:.1f} ps")
    if figures.get("unannotated_loaded_drivers", 0) > 0:
        faults.append(f"{mode} {corner}: {figures['unannotated_loaded_drivers']:.0f} drivers with loads have no parasitics")
    for clock, bound_corner, bound in args.max_skew:
        if bound_corner not in (None, corner):
            continue
        key = f"{clock}_skew_ps"
        if key not in figures:
            if key not in expected:
                faults.append(f"{path}: {key} missing for the bound of {bound:.0f} ps")
        elif figures[key] > bound:
            faults.append(f"{mode} {corner}: {key} {figures[key]:.1f} ps over {bound:.0f} ps")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path, help="folder with MODE_CORNER/summary.txt")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    parser.add_argument("--lane-clocks", nargs="+", default=["clk"])
    parser.add_argument("--lanes", nargs="+", default=[f"u_lane{index}" for index in range(4)])
    parser.add_argument("--max-skew", nargs="+", type=parse_bound, default=None,
                        metavar="CLOCK[:CORNER]=PS", help="skew bound over all registers (default clk:ss=60)")
    args = parser.parse_args()
    # Sign-off holds a port register to within 30 ps of the mean clock arrival
    # on ASAP7, so 60 ps is the widest spread that keeps every register in that band.
    if args.max_skew is None:
        args.max_skew = [("clk", "ss", 60.0)]

    faults = []
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            path = args.folder / f"{mode}_{corner}" / "summary.txt"
            figures = check_session(path, mode, corner, args, faults)
            if figures is not None:
                rows.append((mode, corner, figures))

    shown = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]
    shown += [f"{clock}_skew_ps" for clock in args.clocks]
    print("mode  corner " + " ".join(f"{key[:-3]:>14}" for key in shown))
    for mode, corner, figures in rows:
        values = [f"{figures[key]:14.1f}" if key in figures else f"{'-':>14}" for key in shown]
        print(f"{mode:<5} {corner:<6} " + " ".join(values))

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"hier timing: FAIL, {len(faults)} faults")
        return 1
    print("hier timing: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
