#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

MARGIN = 64
LINKS = 4
LINK_CHAINS = 32
SCAN_PERIOD_NS = 10
SEED = 20261224


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if not line.startswith("chain "):
            if line.strip() and not line.startswith("  "):
                raise SystemExit(f"scan shift: unparsed line in {path}: {line}")
            if line.strip() and chains:
                chains[-1]["members"].append(line.strip().replace("\\[", "[").replace("\\]", "]"))
            continue
        fields = line.split()
        if len(fields) != 6:
            raise SystemExit(f"scan shift: unparsed line in {path}: {line}")
        input_match = re.fullmatch(r"scan_in\[(\d+)\]", fields[2])
        output_match = re.fullmatch(r"scan_out\[(\d+)\]", fields[3])
        if not input_match or not output_match:
            raise SystemExit(f"scan shift: unparsed line in {path}: {line}")
        chains.append({
            "input": int(input_match.group(1)),
            "output": int(output_match.group(1)),
            "length": int(fields[5]),
            "members": [],
            "through": "",
        })
    for chain in chains:
        if len(chain["members"]) != chain["length"]:
            raise SystemExit(f"scan shift: {path} lists {len(chain['members'])} flip-flops "
                             f"for scan_out[{chain['output']}], which it says holds {chain['length']}")
    if not chains:
        raise SystemExit(f"scan shift: no chain in {path}")
    return chains


def read_ports(netlist, module):
    ports = []
    inside = False
    with open(netlist) as text:
        for line in text:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                width = 1 if match.group(2) is None else int(match.group(2)) - int(match.group(3)) + 1
                ports.append((match.group(1), match.group(4), width))
            elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+\s+\\?\S+\s*\(", line):
                if ports:
                    break
    if not ports:
        raise SystemExit(f"scan shift: no ports of {module} in {netlist}")
    return ports


def reference(scope, name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return f"{scope}.{name}.QN"
    return f"{scope}.\\{name} .QN"


def expected_chains(level, chain_file, link_chain_file):
    chains = read_chains(chain_file)
    if level == "celle_d2d":
        link_chains = read_chains(link_chain_file)
        if len(link_chains) != LINK_CHAINS:
            raise SystemExit(f"scan shift: {len(link_chains)} partition chains, {LINK_CHAINS} expected")
        through = []
        for link in range(LINKS):
            for chain in link_chains:
                if chain["input"] != chain["output"]:
                    raise SystemExit("scan shift: a partition chain changes its port index")
                port = LINK_CHAINS * link + chain["input"]
                through.append({"input": port, "output": port, "length": chain["length"],
                                "members": chain["members"], "through": f"u_link{link}"})
        chains = through + chains
    for chain in chains:
        if chain["input"] != chain["output"]:
            raise SystemExit(f"scan shift: scan_in[{chain['input']}] feeds scan_out[{chain['output']}], "
                             "the bench expects one index a chain")
    return sorted(chains, key=lambda chain: chain["output"])


def write_bench(arguments):
    chains = expected_chains(arguments.level, arguments.chains, arguments.link_chains)
    ports = read_ports(arguments.netlist, arguments.level)
    widths = {name: width for direction, name, width in ports}
    scan_width = widths.get("scan_out")
    if scan_width is None or widths.get("scan_in") != scan_width:
        raise SystemExit("scan shift: the level has no matching scan_in and scan_out")
    outputs = sorted(chain["output"] for chain in chains)
    if outputs != list(range(scan_width)):
        missing = sorted(set(range(scan_width)) - set(outputs))
        raise SystemExit(f"scan shift: the chain lists leave scan_out bits without a chain: {missing[:8]}")

    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + MARGIN
    generator = random.Random(SEED)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "pattern.mem", "w") as pattern:
        for cycle in range(cycles):
            pattern.write("".join(generator.choice("01") for bit in range(scan_width)) + "\n")

    held_high = re.compile(r"^(test_mode|scan_en|.*rst_n)$")
    # inputs that the tester holds in shift mode toggle in every shift cycle here
    toggled = re.compile(r"^(req_valid|req_hdr|req_data|rsp_ready|cfg_addr|cfg_write|cfg_wdata)$")
    toggles = []
    declarations = []
    connections = []
    for direction, name, width in ports:
        if name in ("scan_in", "scan_out", "scan_clk"):
            connections.append(f"    .{name}({name})")
            continue
        vector = "" if width == 1 else f"[{width - 1}:0] "
        if direction == "output":
            declarations.append(f"  wire {vector}{name};")
        else:
            value = "'1" if held_high.match(name) else "'0"
            declarations.append(f"  logic {vector}{name} = {value};")
            if toggled.match(name):
                words = (width + 31) // 32
                toggles.append(f"      {name} = {width}'({{{', '.join(['$urandom'] * words)}}});")
        connections.append(f"    .{name}({name})")

    # every chain's flip-flops in listed order, read after the last shift
    readouts = []
    for chain in chains:
        scope = "dut" + (f".{chain['through']}" if chain["through"] else "")
        members = ", ".join(reference(scope, name) for name in chain["members"])
        readouts.append(f'    $fdisplay(dump, "flops {chain["output"]} %b", {{{members}}});')

    half = SCAN_PERIOD_NS / 2
    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};
  logic [{scan_width - 1}:0] scan_in;
  wire [{scan_width - 1}:0] scan_out;
  logic scan_clk = 1'b0;
{chr(10).join(declarations)}
  logic [{scan_width - 1}:0] pattern [0:CYCLES - 1];
  integer dump;

  {arguments.level} dut (
{("," + chr(10)).join(connections)}
  );

  // each pattern bit is set at the falling edge, and scan_out is sampled
  // just ahead of the next rising edge
  initial begin
    $readmemb("pattern.mem", pattern);
    dump = $fopen("scan_out.txt", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
{chr(10).join(toggles)}
      #{half - 1};
      $fdisplay(dump, "%b", scan_out);
      #1 scan_clk = 1'b1;
      #{half} scan_clk = 1'b0;
    end
    $fdisplay(dump, "end %0d", CYCLES);
{chr(10).join(readouts)}
    $fclose(dump);
    $finish;
  end
endmodule
"""
    (out / "scan_shift_tb.sv").write_text(bench)

    with open(out / "chains.txt", "w") as listing:
        for chain in chains:
            listing.write(f"{chain['output']} {chain['length']} {chain['through'] or '-'}\n")
    with open(out / "members.txt", "w") as listing:
        for chain in chains:
            listing.write(f"{chain['output']} {' '.join(chain['members'])}\n")
    print(f"scan shift bench of {arguments.level}: {len(chains)} chains, longest {longest}, {cycles} cycles")


def shift_delays(sent, seen, cycles):
    inverted = sent.translate(str.maketrans("01", "10"))
    found = []
    for delay in range(0, cycles - MARGIN + 1):
        window = seen[delay:]
        if "x" in window or "z" in window:
            continue
        if window == sent[:cycles - delay]:
            found.append((delay, 0))
        elif window == inverted[:cycles - delay]:
            found.append((delay, 1))
    return found


def check(arguments):
    out = Path(arguments.out)
    chains = []
    for line in (out / "chains.txt").read_text().splitlines():
        output, length, through = line.split()
        chains.append((int(output), int(length), through))
    pattern = (out / "pattern.mem").read_text().split()
    dump_path = out / "scan_out.txt"
    if not dump_path.exists():
        print("scan shift: FAIL, the simulation wrote no scan_out.txt")
        return 1
    lines = dump_path.read_text().split("\n")
    cycles = len(pattern)
    if len(lines) < cycles + 1 or lines[cycles] != f"end {cycles}":
        print(f"scan shift: FAIL, scan_out.txt ends before cycle {cycles}")
        return 1
    width = len(pattern[0])
    samples = [sample.lower() for sample in lines[:cycles]]
    if any(len(sample) != width or not re.fullmatch(r"[01xz]+", sample) for sample in samples):
        print("scan shift: FAIL, unparsed line in scan_out.txt")
        return 1

    flops = {}
    for line in lines[cycles + 1:]:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "flops":
            flops[int(fields[1])] = fields[2].lower()
        elif line.strip():
            print(f"scan shift: FAIL, unparsed line in scan_out.txt: {line[:60]}")
            return 1
    members = {}
    for line in (out / "members.txt").read_text().splitlines():
        fields = line.split()
        members[int(fields[0])] = fields[1:]

    failed = 0
    for output, length, through in chains:
        column = width - 1 - output
        sent = "".join(row[column] for row in pattern)
        seen = "".join(row[column] for row in samples)
        found = shift_delays(sent, seen, cycles)
        parity = length % 2
        route = f" through {through}" if through != "-" else ""
        # the flip-flop at place j of a chain holds the bit sent j cycles
        # before the end, inverted j times
        held = flops.get(output, "")
        wrong = [place for place in range(1, length + 1)
                 if len(held) != length or held[place - 1] != str(int(sent[cycles - place]) ^ (place % 2))]
        if found == [(length, parity)] and not wrong:
            verdict = "pass"
        elif found == [(length, parity)]:
            failed += 1
            place = wrong[0]
            verdict = (f"FAIL shifts by its length, but {len(wrong)} of its listed flip-flops hold the "
                       f"wrong bit, first at place {place} ({members[output][place - 1]})")
        else:
            failed += 1
            if not found:
                known = len(seen) - seen.count("x") - seen.count("z")
                verdict = f"FAIL does not shift ({known} of {cycles} samples known)"
            else:
                measured = ", ".join(f"{delay} inverting {bit}" for delay, bit in found)
                verdict = f"FAIL measured {measured}"
        print(f"chain scan_out[{output}]{route}: length {length}, inverting {parity}: {verdict}")
    print(f"scan shift: {len(chains) - failed} of {len(chains)} chains shift by their listed length through their listed flip-flops, {failed} fail")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("bench", "check"))
    parser.add_argument("--level")
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--link-chains")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.step == "bench":
        write_bench(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
