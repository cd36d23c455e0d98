#!/usr/bin/env python3
"""Report the packed LUT, FF and EBR counts of each variant against the budget."""
import re
import sys

BUDGET = {"a": (49100, 134), "b": (43200, 112)}


def packed(log_path):
    text = open(log_path).read()
    if "Program finished normally" not in text:
        sys.exit(f"{log_path}: nextpnr did not finish packing")
    used = {}
    for name, count, _ in re.findall(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)", text):
        used[name] = int(count)
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
        if name not in used:
            sys.exit(f"{log_path}: no utilisation line for {name}")
    return used


def main():
    print("variant   LUT4s   budget     FFs  EBRs  budget")
    multipliers = []
    for path in sys.argv[1:]:
        variant = re.search(r"pack_(\w)\.log$", path).group(1)
        used = packed(path)
        luts, ebrs = BUDGET[variant]
        print(f"{variant:7s} {used['TRELLIS_COMB']:7d} {luts:8d} {used['TRELLIS_FF']:7d} "
              f"{used['DP16KD']:5d} {ebrs:7d}")
        if used["MULT18X18D"]:
            multipliers.append(f"{variant}: {used['MULT18X18D']}")
    # the design is specified without multipliers
    if multipliers:
        sys.exit("multipliers packed: " + ", ".join(multipliers))


if __name__ == "__main__":
    main()
