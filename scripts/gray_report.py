#!/usr/bin/env python3

import argparse
import math
import re
import sys

LANES = range(8)
PARTITIONS = ["u_link0", "u_link1", "u_link2", "u_link3"]


def package_value(package, name):
    values = {}
    with open(package) as file:
        for line in file:
            match = re.match(r"\s*localparam\s+int\s+(\w+)\s*=\s*([^;]+);", line)
            if match:
                expression = match.group(2)
                for known, value in values.items():
                    expression = re.sub(r"\b%s\b" % known, str(value), expression)
                if re.fullmatch(r"[0-9 +*()-]+", expression):
                    values[match.group(1)] = eval(expression)
    if name not in values:
        raise SystemExit("gray report: %s not found in %s" % (name, package))
    return values[name]


def expected_buses(level, package):
    entries = package_value(package, "LANE_BUFFER_ENTRIES")
    fifo_depth = package_value(package, "TX_FIFO_DEPTH")
    lane_bits = math.ceil(math.log2(2 * entries))
    fifo_bits = math.ceil(math.log2(fifo_depth)) + 1
    buses = {}
    for lane in LANES:
        for side in ("write", "read"):
            buses["u_rx_path.g_lane[%d].u_lane.u_buffer.u_%s_sync" % (lane, side)] = lane_bits
    for side in ("write", "read"):
        buses["u_tx_path.u_tx_fifo.u_%s_pointer_sync" % side] = fifo_bits
    if level == "d2d_link":
        return buses
    return {"%s/%s" % (partition, bus): bits for partition in PARTITIONS for bus, bits in buses.items()}


def read_bits(path):
    bits = {}
    missing = []
    verdict = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "bit" and len(fields) == 8:
                bus, flop, start, launch, capture, delay, latency = fields[1:]
                latency = None if latency == "-" else float(latency)
                bits.setdefault(bus, []).append((flop, start, launch, capture, float(delay), latency))
            elif fields[0] == "missing" and len(fields) == 2:
                missing.append((fields[1], "no first-stage flip-flop found"))
            elif fields[0] == "untimed" and len(fields) == 4:
                missing.append((fields[1], "%s of %s bits have no timed path" % (fields[2], fields[3])))
            elif fields[0] == "verdict" and len(fields) == 4:
                verdict = int(fields[3])
            else:
                raise SystemExit("gray report: %s:%d not understood: %s" % (path, number, line.strip()))
    return bits, missing, verdict


def bit_name(bus, flop):
    short = flop[len(bus) + 1:] if flop.startswith(bus + ".") else flop
    return short.split("$")[0]


def links_compared(bits):
    delays = {}
    for bus, entries in bits.items():
        partition, local = bus.split("/", 1)
        for entry in entries:
            delays.setdefault((local, bit_name(bus, entry[0])), {})[partition] = entry[4]
    differing = [key for key, values in delays.items() if max(values.values()) - min(values.values()) > 0.01]
    if not differing:
        return ("The four partition instances carry the same netlist and parasitics, and every bit's "
                "delay is the same in all four to 0.01 ps, so ties for the worst bit go to ``u_link0``.")
    return "The four partition instances differ by more than 0.01 ps on %d bits." % len(differing)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--inputs", required=True, help="checksums of the layout files read")
    parser.add_argument("--package", default="rtl/d2d_pkg.sv")
    parser.add_argument("--delay-limit", type=float, default=480.0)
    parser.add_argument("--skew-limit", type=float, default=200.0)
    parser.add_argument("--session", nargs=4, action="append", required=True,
                        metavar=("LEVEL", "CORNER", "BITS", "REPORT"))
    options = parser.parse_args()

    failures = []
    summary = []
    sections = []
    for level, corner, bits_path, report_path in options.session:
        session = "%s %s" % (level, corner)
        try:
            bits, missing, verdict = read_bits(bits_path)
        except OSError as error:
            failures.append("%s: no bit file (%s)" % (session, error.strerror))
            continue
        try:
            with open(report_path) as file:
                check_lines = [line.rstrip() for line in file if line.startswith("FAIL")]
        except OSError as error:
            failures.append("%s: no report of the check (%s)" % (session, error.strerror))
            check_lines = []
        if verdict is None:
            failures.append("%s: the check ended without a verdict" % session)
        elif verdict > 0:
            failures.append("%s: the check failed %d items" % (session, verdict))
            failures += ["%s: check %s" % (session, line) for line in check_lines]
        for bus, reason in missing:
            failures.append("%s: %s: %s" % (session, bus, reason))

        expected = expected_buses(level, options.package)
        for bus in sorted(set(bits) - set(expected)):
            failures.append("%s: %s is not a Gray bus of %s" % (session, bus, level))
        rows = []
        bit_rows = []
        worst_delay = (-1.0, "")
        worst_skew = (-1.0, "")
        worst_arrival_skew = -1.0
        found = 0
        for bus, width in expected.items():
            if bus not in bits:
                if bus not in [name for name, reason in missing]:
                    failures.append("%s: %s not found" % (session, bus))
                rows.append((bus, "-", "-", "-", "-", "-", "-", "missing"))
                continue
            found += 1
            entries = bits[bus]
            if len(entries) != width:
                failures.append("%s: %s has %d bits, %d expected" % (session, bus, len(entries), width))
            low = min(entry[4] for entry in entries)
            worst = max(entries, key=lambda entry: entry[4])
            skew = worst[4] - low
            arrivals = [entry[4] + entry[5] for entry in entries if entry[5] is not None]
            arrival_skew = "-"
            if len(arrivals) == len(entries):
                arrival_skew = "%.1f" % (max(arrivals) - min(arrivals))
                worst_arrival_skew = max(worst_arrival_skew, max(arrivals) - min(arrivals))
            verdicts = []
            if worst[4] > options.delay_limit:
                verdicts.append("delay over")
                failures.append("%s: %s bit %s at %.1f ps, limit %.0f ps"
                                % (session, bus, bit_name(bus, worst[0]), worst[4], options.delay_limit))
            if skew > options.skew_limit:
                verdicts.append("skew over")
                failures.append("%s: %s skew %.1f ps, limit %.0f ps" % (session, bus, skew, options.skew_limit))
            rows.append((bus, len(entries), "%.1f" % low, "%.1f" % worst[4], "%.1f" % skew,
                         bit_name(bus, worst[0]), arrival_skew, ", ".join(verdicts) or "met"))
            for flop, start, launch, capture, delay, latency in sorted(entries):
                bit_rows.append((bus, bit_name(bus, flop), start, "%s to %s" % (launch, capture), "%.1f" % delay,
                                 "-" if latency is None else "%.1f" % latency))
            if worst[4] > worst_delay[0]:
                worst_delay = (worst[4], "%s %s" % (bus, bit_name(bus, worst[0])))
            if skew > worst_skew[0]:
                worst_skew = (skew, bus)
        summary.append((level, corner, "%d of %d" % (found, len(expected)),
                        "%.1f" % worst_delay[0] if found else "-", worst_delay[1] or "-",
                        "%.1f" % worst_skew[0] if found else "-", worst_skew[1] or "-",
                        "%.1f" % worst_arrival_skew if worst_arrival_skew >= 0 else "-"))
        sections.append((level, corner, rows, bit_rows, links_compared(bits) if level != "d2d_link" else ""))

    with open(options.inputs) as file:
        sums = [line.split() for line in file if line.strip()]

    title = "Celle-D2D Gray pointer report"
    lines = [title, "=" * len(title), ""]
    lines += [
        "Generated by scripts/gray_report.py from the timing sessions of scripts/check_gray.tcl,",
        "one corner each, mode func. Every Gray bus of the partition ``d2d_link`` and of the top",
        "``celle_d2d`` is listed: the lane buffers' write and read pointers of every lane and the",
        "transmit FIFO's pointer pair of every link. The top is timed flat, with the partition's",
        "netlist and parasitics under each of its four instances.",
        "",
        "A bit's delay runs from the clock pin of the register that launches it to the D pin of its",
        "synchroniser's first stage, as the crossing bound of the constraints counts it (clock",
        "latency left out). A bus's skew is its latest bit less its earliest. The limits are",
        "%.0f ps a bit and %.0f ps a bus, at SS and at FF." % (options.delay_limit, options.skew_limit),
        "",
        "Each bit's launch clock arrival (the latency at its launching register's clock pin, from",
        "the clock's port) is listed beside it. The column \"With launch clock\" gives the bus skew",
        "with that arrival added to each bit, for information. It is held to no limit.",
        "",
        "Summary",
        "-------",
        "",
    ]
    lines += table(("Level", "Corner", "Buses", "Worst bit ps", "Worst bit", "Worst skew ps", "Bus",
                    "With launch clock ps"), summary)
    lines += ["", "Verdict: %s." % ("every bus within its limits" if not failures else
                                     "%d failures" % len(failures)), ""]
    if failures:
        lines += ["Failures", "--------", ""] + ["- %s" % failure for failure in failures] + [""]
    lines += ["Inputs", "------", "", "SHA-256 of the layout files read (first 16 digits).", ""]
    lines += table(("File", "SHA-256"), [(name, digest[:16]) for digest, name in sums])
    lines.append("")
    for level, corner, rows, bit_rows, links in sections:
        heading = "%s at %s" % (level, corner)
        lines += [heading, "-" * len(heading), ""]
        if links:
            lines += [links, ""]
        lines += table(("Bus", "Bits", "First ps", "Last ps", "Skew ps", "Worst bit", "With launch clock ps", "Verdict"),
                       rows)
        lines += ["", "Every bit:", ""]
        lines += table(("Bus", "Bit", "Launched by", "Clocks", "Delay ps", "Launch clock ps"), bit_rows)
        lines.append("")
    with open(options.output, "w") as file:
        file.write("\n".join(lines))

    for line in summary:
        print("%-9s %-2s buses %-9s worst bit %7s ps %s, worst skew %7s ps %s (%s ps with launch clock)" % line)
    for failure in failures:
        print("FAIL %s" % failure)
    print("gray report: %d failed" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
