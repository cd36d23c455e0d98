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
        "cut <= rx_lost || (rx_up_q && !rx_up);",
        "cut <= 1'b0;",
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
    "keeps_suspended": (
        "rtl/core/context_mgr.sv",
        "assign in_sdram = read_entry.state inside {ST_SAVING, ST_SUSPENDED, ST_RESTORING};",
        "assign in_sdram = read_entry.state inside {ST_SAVING, ST_RESTORING};",
        "an SDRAM loss leaves suspended streams suspended",
    ),
    "r1_binding": (
        "rtl/core/dispatch_ctrl.sv",
        "hit[e] = bound[e] && bound_stream[e] == new_desc.stream;",
        "hit[e] = bound[e] && bound_stream[e] == new_desc.stream && !CONTEXT;",
        "in B a job of a stream that an engine holds is bound like one of an unbound stream",
    ),
    "pending_distance_lost": (
        "rtl/engine/decode_core.sv",
        "pending_distance <= ctx_request.state.pending_distance;",
        "pending_distance <= 1'b0;",
        "a restore forgets that the next lookup reads the distance table",
    ),
    "header_restarts": (
        "rtl/engine/decode_core.sv",
        "resume_symbols <= ctx_request.state.block == context_pkg::BLOCK_CL_SYMBOLS;",
        "resume_symbols <= 1'b0;",
        "a restore inside the code length symbols counts the lengths from zero again",
    ),
    "slice_kept": (
        "rtl/engine/stream_framing.sv",
        "assign slice_clear = rst || stream_reset || core_flush || ctx_load;",
        "assign slice_clear = rst || stream_reset || core_flush;",
        "a restore keeps bytes that an ended stream left in framing's input slice",
    ),
    "poison_uncleared": (
        "rtl/engine/engine_context.sv",
        "assign clear = clear_q || poison;",
        "assign clear = clear_q;",
        "a poison leaves the units as the dropped restore left them",
    ),
    "end_mark_kept": (
        "rtl/engine/stream_framing.sv",
        "      job_is_end    <= 1'b0;\n",
        "",
        "a restored core sees the end mark of the engine's last job as its own",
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
