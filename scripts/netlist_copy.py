#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

EMPTY_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;\s*$")
INSTANCE_START = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
PASS_CELLS = ("BUF", "HB", "INV", "CKINV")


def fail(message):
    print(f"netlist copy: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    with open(path) as handle:
        return handle.readlines()


def functional(args):
    lines = read_lines(args.netlist)
    removed = set(args.remove_output)
    found = Counter()
    dropped = Counter()
    out = []

    # port list of the first module
    header_end = next((i for i, line in enumerate(lines) if line.rstrip().endswith(");")), None)
    if header_end is None or not lines[0].startswith("module "):
        fail(f"{args.netlist} does not start with a module header")
    header = "".join(lines[: header_end + 1])
    match = re.match(r"module\s+(\S+)\s*\((.*)\);\s*$", header, re.S)
    if not match:
        fail(f"cannot read the module header of {args.netlist}")
    ports = [port.strip() for port in match.group(2).split(",")]
    kept = [port for port in ports if port not in removed]
    for port in removed:
        if port not in ports:
            fail(f"{args.netlist} has no port {port}")
    out.append(f"module {match.group(1)} (" + ",\n    ".join(kept) + ");\n")

    for line in lines[header_end + 1 :]:
        declaration = re.match(r"^(\s*)output(\s+\[[^\]]+\])?\s+(\S+)\s*;", line)
        if declaration and declaration.group(3) in removed:
            found[declaration.group(3)] += 1
            out.append(f"{declaration.group(1)}wire{declaration.group(2) or ''} {declaration.group(3)};\n")
            continue
        empty = EMPTY_INSTANCE.match(line)
        if empty and empty.group(1) not in ("module", "assign"):
            dropped[empty.group(1)] += 1
            continue
        out.append(line)

    for port in removed:
        if found[port] != 1:
            fail(f"output {port} is declared {found[port]} times in {args.netlist}")
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"outputs made internal: {' '.join(sorted(removed))}")
    print(f"unconnected instances dropped: {sum(dropped.values())}")
    for cell, count in sorted(dropped.items()):
        print(f"  {cell} {count}")


def instances(lines):
    found = []
    index = 0
    while index < len(lines):
        match = INSTANCE_START.match(lines[index])
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            index += 1
            continue
        end = index
        while not lines[end].rstrip().endswith(";"):
            end += 1
        pins = {}
        for pin in PIN.finditer("".join(lines[index : end + 1])):
            pins[pin.group(1)] = [net.strip() for net in pin.group(2).strip("{} \n").split(",") if net.strip()]
        found.append((match.group(1), match.group(2), index, end, pins))
        index = end + 1
    return found


def reaches_only(net, cell, loads):
    # through buffers and inverters to loads that are all of the given cell
    pending = [net]
    seen = set()
    reached = False
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if not loads[current]:
            return False
        for load_cell, load_pins in loads[current]:
            if load_cell == cell:
                reached = True
            elif load_cell.startswith(PASS_CELLS):
                pending.extend(load_pins.get("Y", []))
            else:
                return False
    return reached


def swap(args):
    lines = read_lines(args.netlist)
    found = instances(lines)
    loads = defaultdict(list)
    if args.reaching:
        for cell, _, _, _, pins in found:
            for pin, nets in pins.items():
                if pin not in OUTPUT_PINS:
                    for net in nets:
                        loads[net].append((cell, pins))

    chosen = None
    for cell, name, start, end, pins in found:
        if cell != args.cell or (args.instance and name != args.instance):
            continue
        if args.reaching and not reaches_only(pins.get("Y", [""])[0], args.reaching, loads):
            continue
        chosen = (name, start, end)
        break
    if chosen is None:
        fail(f"no instance of {args.cell} that fits in {args.netlist}")
    name, start, end = chosen
    text = "".join(lines[start : end + 1])

    nets = {}
    for pin in (args.first, args.second):
        pin_match = re.search(r"\." + re.escape(pin) + r"\(([^()]*)\)", text)
        if not pin_match:
            fail(f"{name} has no pin {pin}")
        nets[pin] = pin_match.group(1)
    if nets[args.first].strip() == nets[args.second].strip():
        fail(f"pins {args.first} and {args.second} of {name} share a net")

    # placeholders keep the second substitution off the first one's result
    text = re.sub(r"\." + re.escape(args.first) + r"\([^()]*\)", "." + args.first + "(@SECOND@)", text)
    text = re.sub(r"\." + re.escape(args.second) + r"\([^()]*\)", "." + args.second + "(@FIRST@)", text)
    text = text.replace("@SECOND@", nets[args.second]).replace("@FIRST@", nets[args.first])
    lines[start : end + 1] = [text]
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"{args.cell} {name}: {args.first} now takes {nets[args.second].strip()}, "
          f"{args.second} takes {nets[args.first].strip()}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    functional_parser = commands.add_parser(
        "functional", help="named outputs become wires, instances without connections are dropped")
    functional_parser.add_argument("netlist")
    functional_parser.add_argument("out")
    functional_parser.add_argument("--remove-output", action="append", default=[])

    swap_parser = commands.add_parser("swap", help="two input pins of one instance exchange their nets")
    swap_parser.add_argument("netlist")
    swap_parser.add_argument("out")
    swap_parser.add_argument("--cell", required=True)
    swap_parser.add_argument("--instance")
    swap_parser.add_argument("--reaching")
    swap_parser.add_argument("--first", required=True)
    swap_parser.add_argument("--second", required=True)

    args = parser.parse_args()
    {"functional": functional, "swap": swap}[args.command](args)


if __name__ == "__main__":
    main()
