#!/usr/bin/env python3
"""Check the out-of-context runs against their clock targets and print the
figures for the run record. A missing log, clock or count is a failure."""
import re
import sys
from pathlib import Path

TARGETS = {
    "video_port": {"sys_clk": 167.0, "dec_clk": 120.0},
    "stamp_marks": {"sys_clk": 167.0},
    "spi_regs": {"sys_clk": 167.0},
}

# Estimates per instance: LUT4 and DP16KD. The mark table counts with the
# video port's estimate.
ESTIMATES = {"video_port": (900, 6), "stamp_marks": (0, 0), "spi_regs": (2500, 2)}

FMAX = re.compile(r"Max frequency for clock '(\w+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
USED = re.compile(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)")
CELL = re.compile(r"^\s+(\d+)\s+(\w+)\s*$")


def synthesis_cells(stat_file):
    cells = {}
    for line in stat_file.read_text().splitlines():
        match = CELL.match(line)
        if match:
            cells[match.group(2)] = int(match.group(1))
    if "LUT4" not in cells:
        raise ValueError(f"{stat_file}: no LUT4 count")
    return cells


def place_and_route(log_file):
    """Last reported fmax per clock (the routed figure) and the placed cells."""
    fmax, used = {}, {}
    for line in log_file.read_text().splitlines():
        match = FMAX.search(line)
        if match:
            fmax[match.group(1)] = float(match.group(2))
        match = USED.match(line)
        if match:
            used[match.group(1)] = int(match.group(2))
    return fmax, used


def main():
    build = Path(sys.argv[1])
    passed = failed = 0
    for unit, clocks in TARGETS.items():
        log_file = build / f"{unit}.nextpnr.log"
        status_file = build / f"{unit}.nextpnr.status"
        if not log_file.exists() or not status_file.exists():
            print(f"FAIL {unit}: no nextpnr log or status")
            failed += 1
            continue
        fmax, used = place_and_route(log_file)
        status = int(status_file.read_text())

        for clock, target in clocks.items():
            if clock not in fmax:
                print(f"FAIL {unit} {clock}: no routed figure in the log")
                failed += 1
                continue
            met = fmax[clock] >= target
            passed += met
            failed += not met
            print(f"{'PASS' if met else 'FAIL'} {unit} {clock}: {fmax[clock]:.1f} MHz "
                  f"against {target:.0f} MHz")

        if status != 0 and all(fmax.get(c, 0) >= t for c, t in clocks.items()):
            print(f"FAIL {unit}: nextpnr exited with {status} for a reason other than timing")
            failed += 1

        cells = synthesis_cells(build / f"{unit}.stat")
        if "TRELLIS_COMB" not in used or ("DP16KD" not in used and ESTIMATES[unit][1]):
            print(f"FAIL {unit}: no utilisation in the nextpnr log")
            failed += 1
            continue
        luts = cells["LUT4"] + 2 * cells.get("CCU2C", 0) + 4 * cells.get("TRELLIS_DPR16X4", 0)
        lut_estimate, ram_estimate = ESTIMATES[unit]
        print(f"     {unit}: {cells['LUT4']} LUT4, {cells.get('CCU2C', 0)} CCU2C, "
              f"{cells.get('TRELLIS_DPR16X4', 0)} DPR16X4, {cells.get('TRELLIS_FF', 0)} FF, "
              f"{luts} LUT4 equivalents against {lut_estimate}; "
              f"{used['TRELLIS_COMB']} TRELLIS_COMB placed; "
              f"{used.get('DP16KD', 0)} DP16KD against {ram_estimate}")
    print(f"ooc: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
