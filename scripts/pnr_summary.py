#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 run: utilisation, Fmax per clock, verdict."""
import json
import re
import sys

RESOURCES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
             "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "CLKDIVF", "ECLKSYNCB",
             "ECLKBRIDGECS", "DCCA")


def main():
    log_path, report_path = sys.argv[1], sys.argv[2]
    text = open(log_path).read()
    if "Program finished normally" not in text:
        sys.exit(f"{log_path}: nextpnr did not finish")

    # utilisation, last block of the log
    used = {}
    for name, count, total in re.findall(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)", text):
        used[name] = (int(count), int(total))
    missing = [name for name in RESOURCES[:4] if name not in used]
    if missing:
        sys.exit(f"{log_path}: no utilisation line for {', '.join(missing)}")

    # fmax, last figure of each clock
    # nextpnr pads the clock names to one width, and every such line must parse
    fmax = {}
    pattern = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
    for line in text.splitlines():
        if "Max frequency for clock" not in line:
            continue
        match = pattern.search(line)
        if not match:
            sys.exit(f"{log_path}: unparsed line: {line.strip()}")
        clock, achieved, verdict, target = match.groups()
        fmax[clock] = (float(achieved), float(target), verdict)
    if not fmax:
        sys.exit(f"{log_path}: no clock was timed")

    report = json.load(open(report_path))
    if "fmax" not in report:
        sys.exit(f"{report_path}: no fmax section")

    print("resource         used    total")
    for name in RESOURCES:
        if name in used:
            count, total = used[name]
            print(f"{name:14s} {count:6d} {total:8d}  {100.0 * count / total:5.1f}%")
    print()
    print("clock                                        target  achieved  verdict")
    failed = False
    for clock, (achieved, target, verdict) in sorted(fmax.items()):
        print(f"{clock:44s} {target:6.1f}  {achieved:8.2f}  {verdict}")
        failed |= verdict != "PASS"
    print()

    # nextpnr prints its hold check only when it finds violations
    hold = re.findall(r"Info: (\d+) Hold/min time violations", text)
    hold_count = int(hold[-1]) if hold else 0
    worst = re.findall(r"Info:\s+hold\s+(-?[\d.]+)\s+(-?[\d.]+)", text)
    if hold_count:
        print(f"hold: {hold_count} violations, worst path total {min(float(total) for _, total in worst):.2f} ns")
    else:
        print("hold: no violation reported")
    failed |= hold_count > 0
    print("timing: " + ("FAIL" if failed else "PASS"))


if __name__ == "__main__":
    main()
