#!/usr/bin/env python3
# Deliberate faults in the output range clamp of the patched RTL

import re
import sys

CAP_TEST = "if (stage_cap_data[stage][12 * part +: 12] == 12'h800) begin"
RES_TEST = "if (link_data[3][12 * part +: 12] == 12'h800) begin"


def faulty(text, fault):
    # A bit of the compared constant flipped
    match = re.fullmatch(r"(cap|res)_bit(\d+)", fault)
    if match:
        line = CAP_TEST if match.group(1) == "cap" else RES_TEST
        constant = "12'h%03x" % (0x800 ^ (1 << int(match.group(2))))
        return text.replace(line, line.replace("12'h800", constant))

    # The clamp left off for one captured value
    match = re.fullmatch(r"off_cap(\d)_(0|12)", fault)
    if match:
        stage, part = int(match.group(1)) - 1, int(match.group(2)) // 12
        return text.replace(CAP_TEST, CAP_TEST.replace(") begin", " && !(stage == %d && part == %d)) begin" % (stage, part)))

    # The clamp left off for one residual value
    match = re.fullmatch(r"off_res_(\d+)", fault)
    if match:
        part = int(match.group(1)) // 12
        return text.replace(RES_TEST, RES_TEST.replace(") begin", " && part != %d) begin" % part))

    sys.exit("FAIL unknown fault %s" % fault)


def main():
    fault, source, target = sys.argv[1:]
    text = open(source).read()
    if CAP_TEST not in text or RES_TEST not in text:
        sys.exit("FAIL %s holds no clamp to damage" % source)
    changed = faulty(text, fault)
    if changed == text:
        sys.exit("FAIL fault %s changed nothing" % fault)
    open(target, "w").write(changed)
    print("wrote %s with fault %s" % (target, fault))


if __name__ == "__main__":
    main()
