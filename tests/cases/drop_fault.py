#!/usr/bin/env python3
# Deliberate faults in the drop count and revision field of the release 1.3 RTL

import sys

COUNT = "assign drop_count = {1'b0, stage1_drop};"
REVISION = "localparam logic [3:0] REVISION = 4'd1;"
STATUS_FRAME = "assign status_frame = {{(FRAME_BITS - 24){1'b0}}, REVISION, status_q};"
REPLAY = "shift_next = {replay_top, {(FRAME_BITS - REPLAY){1'b0}}};"

FAULTS = {
    # Strobes of a configured core that are not accepted (a restart) counted again
    "count_restart": ("frame_ctrl.sv", COUNT,
                      "assign drop_count = {1'b0, stage1_drop} + {1'b0, strobe & cfg_ready & !accept};"),
    # Strobes before the post-reset transfer is captured counted again
    "count_unconfigured": ("frame_ctrl.sv", COUNT,
                           "assign drop_count = {1'b0, stage1_drop} + {1'b0, strobe & !cfg_ready};"),
    # Overrun discards no longer counted
    "count_no_overrun": ("frame_ctrl.sv", COUNT, "assign drop_count = 2'd0;"),
    # One bit of the revision value flipped
    "revision_bit0": ("ring_ctrl.sv", REVISION, "localparam logic [3:0] REVISION = 4'd0;"),
    "revision_bit1": ("ring_ctrl.sv", REVISION, "localparam logic [3:0] REVISION = 4'd3;"),
    "revision_bit2": ("ring_ctrl.sv", REVISION, "localparam logic [3:0] REVISION = 4'd5;"),
    "revision_bit3": ("ring_ctrl.sv", REVISION, "localparam logic [3:0] REVISION = 4'd9;"),
    # The field one bit too high
    "revision_position": ("ring_ctrl.sv", STATUS_FRAME,
                          "assign status_frame = {{(FRAME_BITS - 25){1'b0}}, REVISION, 1'b0, status_q};"),
    # The replayed frame after a ring reset carries the field
    "revision_replayed": ("ring_ctrl.sv", REPLAY,
                          "shift_next = {replay_top, {(FRAME_BITS - REPLAY - 24){1'b0}}, REVISION, 20'd0};"),
}


def main():
    if len(sys.argv) == 2 and sys.argv[1] == "--list":
        print(" ".join(FAULTS))
        return
    fault, source_dir, target_dir = sys.argv[1:]
    if fault not in FAULTS:
        sys.exit("FAIL unknown fault %s" % fault)
    name, line, replacement = FAULTS[fault]
    text = open("%s/%s" % (source_dir, name)).read()
    if text.count(line) != 1:
        sys.exit("FAIL %s/%s does not hold the line of fault %s once" % (source_dir, name, fault))
    open("%s/%s" % (target_dir, name), "w").write(text.replace(line, replacement))
    print("wrote %s/%s with fault %s" % (target_dir, name, fault))


if __name__ == "__main__":
    main()
