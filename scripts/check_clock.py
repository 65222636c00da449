#!/usr/bin/env python3
"""Clock targets of the plan, read from the clock report that flow/report_cts.tcl writes at the slow corner."""
import argparse
import re
import sys

# Plan, section Clock tree
INSERTION_MAX_NS = 2.7
SKEW_MAX_NS = 0.6
SRAM_OFFSET_MAX_NS = 0.1
SRAM_SLEW_MAX_NS = 0.15

CLOCK_ROW = re.compile(r"^(\S+_clk)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")
SRAM_ROW = re.compile(r"^(\S+/[AB]_CLK)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)$")
OTHER_ROWS = (
    re.compile(r"^corner \S+, propagated clocks"),
    re.compile(r"^clock\s+sinks\s+late_min"),
    re.compile(r"^sram_clock_pin\s+late_ns"),
    re.compile(r"^clock_gates \d+ fanout_min"),
    re.compile(r"^(setup|hold)_\w+ -?[\d.]+$"),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        print(f"clock-check: FAIL, cannot read {args.report}: {error}")
        return 1

    failures = []
    clocks = 0
    srams = 0
    body = [line for line in lines if line.strip() and not line.startswith("#")]
    if not body or not body[0].startswith("corner slow,"):
        failures.append("the report is not from the slow corner")
    for line in lines:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = CLOCK_ROW.match(line)
        if match:
            clocks += 1
            name, sinks, late_min, late_max, late_mean, skew, ocv_skew = match.groups()
            print(f"{name}: {sinks} sinks, insertion {late_min} to {late_max} ns, skew with OCV {ocv_skew} ns")
            if float(late_max) > INSERTION_MAX_NS:
                failures.append(f"{name} insertion {late_max} ns over {INSERTION_MAX_NS}")
            if float(ocv_skew) > SKEW_MAX_NS:
                failures.append(f"{name} skew with OCV {ocv_skew} ns over {SKEW_MAX_NS}")
            continue
        match = SRAM_ROW.match(line)
        if match:
            srams += 1
            pin, late, slew, channel, registers = match.groups()
            offset = float(late) - float(channel)
            if int(registers) == 0:
                failures.append(f"{pin} has no registers in its channel")
            if abs(offset) > SRAM_OFFSET_MAX_NS:
                failures.append(f"{pin} {offset:+.3f} ns from its channel's registers, limit {SRAM_OFFSET_MAX_NS}")
            if float(slew) > SRAM_SLEW_MAX_NS:
                failures.append(f"{pin} slew {slew} ns over {SRAM_SLEW_MAX_NS}")
            continue
        if any(pattern.match(line) for pattern in OTHER_ROWS):
            continue
        failures.append(f"unparsed line: {line}")

    if clocks != 2:
        failures.append(f"{clocks} clock rows, expected core_clk and fabric_clk")
    if srams != 12:
        failures.append(f"{srams} SRAM clock pins, expected 12")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"clock-check: FAIL, {len(failures)} misses in {args.report}")
        return 1
    print(f"clock-check: PASS, {clocks} clocks and {srams} SRAM clock pins in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
