#!/usr/bin/env python3
"""Cells of each block of hi_core or hi_shell, from Yosys 'stat' after synth_ecp5 -noflatten."""
import argparse
import collections
import re
import sys

CELLS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD"]
HEADINGS = ["logic", "carry", "RAM", "LUTs", "FFs", "EBRs"]
IO_CELLS = {"CLKDIVF", "DELAYF", "ECLKSYNCB", "EHXPLLL", "IDDRX2F", "ODDRX1F", "ODDRX2F", "TRELLIS_IO",
            "IFS1P3DX", "OFS1P3DX", "OFS1P3BX", "BB", "OB"}

# Each instance path goes to the first block whose pattern matches it.
# Engines are given by lane, so one of them stands for all.
CORE_BLOCKS = [
    (r"^hi_core\.lane\[(\d+)\]\.decoder\.framing\.(in|out)_fifo", "engine {0}: framing FIFOs"),
    (r"^hi_core\.lane\[(\d+)\]\.decoder\.framing\.crc_unit", "engine {0}: framing CRC-32"),
    (r"^hi_core\.lane\[(\d+)\]\.decoder\.framing\.adler_unit", "engine {0}: framing Adler-32"),
    (r"^hi_core\.lane\[(\d+)\]\.decoder\.framing", "engine {0}: framing"),
    (r"^hi_core\.lane\[(\d+)\]\.decoder\.core\.builder", "engine {0}: table builder"),
    (r"^hi_core\.lane\[(\d+)\]\.decoder\.core", "engine {0}: decode core"),
    (r"^hi_core\.lane\[(\d+)\]\.decoder\.copier\.out_fifo", "engine {0}: copier FIFO"),
    (r"^hi_core\.lane\[(\d+)\]\.decoder\.copier", "engine {0}: copier"),
    (r"^hi_core\.lane\[(\d+)\]\.decoder", "engine {0}: engine top"),
    (r"^hi_core\.lane\[(\d+)\]\.port", "dispatch_engine {0}"),
    (r"^hi_core\.control\.(\w+_queue)", "dispatch_ctrl {0}"),
    (r"^hi_core\.control", "dispatch_ctrl"),
    (r"^hi_core\.outbound\.beats", "dispatch_tx beats FIFO"),
    (r"^hi_core\.outbound", "dispatch_tx"),
    (r"^hi_core\.inbound", "dispatch_rx"),
    (r"^hi_core\.statuses", "dispatch_status"),
    (r"^hi_core\.sequencing\.data_frames", "link_seq data_frames FIFO"),
    (r"^hi_core\.sequencing", "link_seq"),
    (r"^hi_core\.counters", "stats"),
    (r"^hi_core\.(rx|tx)_slice", "hi_core slices"),
    (r"^hi_core$", "hi_core own"),
]

SHELL_BLOCKS = [
    (r"^hi_shell\.receiver\.buffer", "link_rx frame buffer (cdc_fifo)"),
    (r"^hi_shell\.receiver\.frame", "link_rx_frame"),
    (r"^hi_shell\.receiver\.train", "link_rx_train"),
    (r"^hi_shell\.receiver", "link_rx other"),
    (r"^hi_shell\.receiver_lanes", "link_rx_lanes"),
    (r"^hi_shell\.transmitter\.crossing", "link_tx crossing (cdc_fifo)"),
    (r"^hi_shell\.transmitter\.frame", "link_tx_frame"),
    (r"^hi_shell\.transmitter\.retain", "link_tx_retain"),
    (r"^hi_shell\.transmitter", "link_tx other"),
    (r"^hi_shell\.transmitter_lanes", "link_tx_lanes"),
    (r"^hi_shell\.memory\.store\.record_fifo", "desc_store record FIFO (cdc_fifo)"),
    (r"^hi_shell\.memory\.store", "desc_store"),
    (r"^hi_shell\.memory\.(\w+_fifo)", "sdram_ctrl {0} (cdc_fifo)"),
    (r"^hi_shell\.memory", "sdram_ctrl"),
    (r"^hi_shell\.registers", "spi_regs"),
    (r"^hi_shell", "shell other (clocks, resets, bridge)"),
]


def parse(path):
    """Own cells of every module, keyed by instance path."""
    own = {}
    current = None
    for line in open(path):
        match = re.match(r"=== (.*) ===", line)
        if match:
            name = match.group(1)
            current = None if name == "design hierarchy" else name.split("$", 1)[-1]
            if current is not None:
                own[current] = collections.Counter()
            continue
        match = re.match(r"\s+(\d+)\s{2,}([$\w]+)\s*$", line)
        if match and current is not None:
            own[current][match.group(2)] += int(match.group(1))
    if not own:
        sys.exit(f"{path}: no module sections")
    return own


def block_of(path, blocks):
    for index, (pattern, label) in enumerate(blocks):
        match = re.match(pattern, path)
        if match:
            return index, label.format(*match.groups())
    sys.exit(f"no block for instance {path}")


def columns(counts):
    # LUTs as nextpnr counts them before packing: two a carry cell, four a 16x4 RAM cell
    logic, carry, ram = counts["LUT4"], 2 * counts["CCU2C"], 4 * counts["TRELLIS_DPR16X4"]
    return [logic, carry, ram, logic + carry + ram, counts["TRELLIS_FF"], counts["DP16KD"]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat")
    parser.add_argument("--top", choices=["hi_core", "hi_shell"], default="hi_core")
    parser.add_argument("--lane", default="0", help="engine lane to list, every lane counts in the total")
    arguments = parser.parse_args()

    blocks = CORE_BLOCKS if arguments.top == "hi_core" else SHELL_BLOCKS
    own = parse(arguments.stat)
    totals = {}
    for path, counts in own.items():
        key = block_of(path, blocks)
        totals.setdefault(key, collections.Counter()).update(counts)

    unknown = {cell for counts in own.values() for cell in counts
               if cell not in CELLS and cell not in IO_CELLS}
    if unknown:
        sys.exit(f"unexpected cells: {', '.join(sorted(unknown))}")

    grand = collections.Counter()
    print(f"{'block':44s}" + "".join(f"{heading:>8s}" for heading in HEADINGS))
    for key in sorted(totals):
        label, counts = key[1], totals[key]
        grand.update(counts)
        engine = re.match(r"engine (\d+):", label)
        if engine and engine.group(1) != arguments.lane:
            continue
        print(f"{label:44s}" + "".join(f"{value:8d}" for value in columns(counts)))
    print(f"{'total':44s}" + "".join(f"{value:8d}" for value in columns(grand)))


if __name__ == "__main__":
    main()
