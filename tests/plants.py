#!/usr/bin/env python3
import argparse
import os
import shutil
import sys

# Faults planted in a copy of the RTL, for a test that must be seen to fail on each.
# name: (file, original text, planted text, what the fault does)
PLANTS = {
    "status_early": (
        "rtl/core/dispatch_status.sv",
        "assign data_acked = !send_meta.has_data ||",
        "assign data_acked = 1'b1 ||",
        "a status leaves without waiting for its DATA frames' acknowledge",
    ),
    "status_twice": (
        "rtl/core/dispatch_status.sv",
        "send_ptr   <= rewind || void_event ? release_ptr : send_ptr + 1'b1;",
        "send_ptr   <= rewind || void_event ? release_ptr : send_ptr;",
        "the status of a job that releases its engine is sent twice",
    ),
    "no_cut": (
        "rtl/core/hi_core.sv",
        "assign cut = rx_lost_q || (rx_up_qq && !rx_up_q);",
        "assign cut = 1'b0;",
        "a loss of the receiver cuts no job",
    ),
    "same_tap": (
        "rtl/shell/link_rx_train.sv",
        "lane_tap <= {7'(best_start[0] + best_length[0][7:1]), lane_tap[NL-1:1]};",
        "lane_tap <= {NL{7'(best_start[0] + best_length[0][7:1])}};",
        "every lane takes the centre found for the last lane of the rotation",
    ),
    "bridge_answers_swapped": (
        "rtl/shell/spi_regs.sv",
        ".dom_req(dom_req[d]), .dom_ack(dom_ack[d]), .dom_rdata(dom_rdata[d]));",
        ".dom_req(dom_req[d]), .dom_ack(dom_ack[d]), .dom_rdata(dom_rdata[d ^ (d >> 1)]));",
        "the rx port takes its read data from the tx domain and the tx port from the rx domain",
    ),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="the repository to copy")
    parser.add_argument("--out", required=True, help="folder that receives the copy of rtl/")
    parser.add_argument("name", choices=sorted(PLANTS))
    args = parser.parse_args()

    path, original, planted, what = PLANTS[args.name]
    target = os.path.join(args.out, "rtl")
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(os.path.join(args.root, "rtl"), target)

    # The planted line must be there exactly once, or the plant fails.
    source = os.path.join(args.out, path)
    text = open(source).read()
    count = text.count(original)
    if count != 1:
        print(f"plant {args.name}: {path} holds the original line {count} times, not once")
        return 1
    open(source, "w").write(text.replace(original, planted))
    print(f"planted {args.name} in {path}: {what}")
    print(f"  - {original}")
    print(f"  + {planted}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
