#!/usr/bin/env python3
# SRAM access rate and power

import argparse
import re
import sys
import tomllib

MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Total typical power at tc_1d20V_25C, from the data sheet of
# RM_IHPSG13_1P_256x48_c2_bm_bist (IHP SG13G2 SRAM), section Power
# Characteristics. The unit is uW/MHz, so it is the energy of one access in pJ.
ACCESS_PJ = 55.14

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_activity(path):
    duty = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            # The sign-off's own code that applies the table follows it
            if line.startswith("foreach "):
                break
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            pin = match.group(1).replace("\\", "")
            try:
                duty[pin] = float(match.group(3))
            except ValueError:
                fail(f"{path}:{number}: duty is not a number")
    print(f"read the activity of {len(duty)} pins from {path}")
    return duty


def read_window(path):
    figures = {}
    with open(path) as lines:
        for line in lines:
            match = re.match(r"FIGURE (power_from_ns|power_to_ns) (\d+)$", line.strip())
            if match:
                figures[match.group(1)] = int(match.group(2))
    if len(figures) != 2:
        fail(f"{path} gives no power window")
    return figures["power_from_ns"], figures["power_to_ns"]


def read_period(path):
    with open(path) as text:
        match = re.search(r"\+period_ns=([0-9.]+)", text.read())
    if not match:
        fail(f"{path} gives no clock period")
    return float(match.group(1))


def read_internal(path):
    internal = {}
    with open(path) as lines:
        header = lines.readline().split()
        if header[:3] != ["instance", "cell", "internal_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(lines, 2):
            fields = line.split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: unparsed line")
            if fields[1] == MACRO:
                internal[fields[0]] = float(fields[2])
    print(f"read {len(internal)} instances of {MACRO} from {path}")
    return internal


# Turn a duty into whole clock edges
# The bench's enables change only at rising edges, so time high over the
# window is a whole number of cycles. A fraction means an access straddles a
# window edge or the pin is not registered, and the count would not be exact.
def edges(duty, window_ns, period_ns, pin):
    count = duty * window_ns / period_ns
    if abs(count - round(count)) > 0.02:
        fail(f"{pin}: {count:.3f} cycles high, not a whole number")
    return round(count)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    parser.add_argument("--instances", type=int, required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    # Added power that the sign-off configuration gives each macro
    with open(args.config, "rb") as stream:
        try:
            configured = tomllib.load(stream)["power"]["macro_mw"][MACRO]
        except (tomllib.TOMLDecodeError, KeyError) as error:
            fail(f"{args.config} gives no [power] macro_mw for {MACRO}: {error}")

    duty = read_activity(f"{args.signoff_dir}/activity/activity.tcl")
    from_ns, to_ns = read_window(f"{args.signoff_dir}/activity/run.log")
    period_ns = read_period(f"{args.signoff_dir}/activity/run.log.cmd")
    internal = read_internal(f"{args.signoff_dir}/power/instances.tsv")

    # Check the instance lists
    window_ns = to_ns - from_ns
    cycles = round(window_ns / period_ns)
    if len(internal) != args.instances:
        fail(f"{len(internal)} instances of {MACRO}, expected {args.instances}")
    for instance in internal:
        for pin in ("A_MEN", "A_REN", "A_WEN"):
            if f"{instance}.{pin}" not in duty:
                fail(f"{instance}.{pin} has no activity")
    clock_mhz = 1000.0 / period_ns
    print(f"window {from_ns} to {to_ns} ns, {cycles} cycles of {period_ns} ns ({clock_mhz:.3f} MHz)")

    # Rate and power of each instance
    print(f"{'instance':32} {'reads':>6} {'writes':>6} {'rate':>8} {'sheet mW':>9} {'Liberty mW':>10} {'added mW':>9}")
    added = {}
    rates = {}
    for instance in sorted(internal):
        accesses = edges(duty[f"{instance}.A_MEN"], window_ns, period_ns, f"{instance}.A_MEN")
        reads = edges(duty[f"{instance}.A_REN"], window_ns, period_ns, f"{instance}.A_REN")
        writes = edges(duty[f"{instance}.A_WEN"], window_ns, period_ns, f"{instance}.A_WEN")
        if reads + writes != accesses:
            fail(f"{instance}: {reads} reads and {writes} writes in {accesses} accesses")
        rates[instance] = accesses / cycles
        sheet_mw = ACCESS_PJ * clock_mhz * rates[instance] * 1e-3
        liberty_mw = internal[instance] * 1e3
        added[instance] = sheet_mw - liberty_mw
        name = instance.removesuffix(".u_macro")
        print(f"{name:32} {reads:6d} {writes:6d} {rates[instance]:8.5f} {sheet_mw:9.4f} {liberty_mw:10.4f} "
              f"{added[instance]:9.4f}")

    # Summary for the sign-off's macro power
    worst = max(added, key=added.get)
    mean_rate = sum(rates.values()) / len(rates)
    mean_added = sum(added.values()) / len(added)
    print(f"mean rate {mean_rate:.5f}, mean added {mean_added:.4f} mW")
    print(f"worst {worst.removesuffix('.u_macro')}, rate {rates[worst]:.5f}, added {added[worst]:.4f} mW")
    print(f"added over {len(added)} instances at the worst figure: {len(added) * added[worst]:.3f} mW")
    if configured < added[worst]:
        fail(f"{args.config} adds {configured} mW to each macro, below the worst {added[worst]:.4f} mW")
    print(f"PASS {len(added)} instances measured, each within the {configured} mW that {args.config} adds")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")
