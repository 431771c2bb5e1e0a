#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LINKS = 4
LANES = 8
CORE_PERIOD_PS = 689.655
LANE_PERIOD_PS = 2559.74
TX_PERIOD_PS = 2560.0
CORE_RESET_CYCLES = 32
LANE_RESET_CYCLES = 8
TX_RESET_CYCLES = 8
RUN_CYCLES = 200

# control outputs of the top, sampled on core_clk
TOP_CONTROLS = ["req_ready", "rsp_valid", "fence_valid", "fence_error", "fence_domain", "cfg_ack"]

# control outputs of each partition, read through its instance, on core_clk
LINK_CONTROLS = ["sts_link_up", "sts_init", "sts_deskewed", "sts_lanes_locked", "sts_epoch",
                 "sts_credits", "egress_credit_hdr", "egress_credit_line", "egress_credit_stage",
                 "rsp_valid", "rsp_last", "cpl_valid"]

# the sync header of each transmitted block, bits [1:0] of phy<n>_tx_data<k>,
# sampled on its own tx clock
SYNC_HEADER = "[1:0]"

# data outputs, counted but not failed
TOP_DATA = ["rsp_hdr", "rsp_data", "cfg_rdata"]


def lane_offset(link, lane):
    return 0.061 * lane + 0.013 * link


def read_ports(source, module):
    ports = []
    inside = False
    declaration = re.compile(r"\s*(input|output)\s+(?:logic\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*[,;]?\s*$")
    with open(source) as text:
        for line in text:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                continue
            if inside and re.match(r"\s*endmodule\b", line):
                break
            match = declaration.match(line) if inside else None
            if match:
                width = 1 if match.group(2) is None else int(match.group(2)) - int(match.group(3)) + 1
                ports.append((match.group(1), match.group(4), width))
    if not ports:
        raise SystemExit(f"reset check: no ports of {module} in {source}")
    return ports


def write_bench(arguments):
    ports = read_ports(arguments.ports, "celle_d2d")
    names = {name for direction, name, width in ports}
    controls = TOP_CONTROLS + [f"phy{link}_tx_data{lane}" for link in range(LINKS) for lane in range(LANES)]
    for name in controls + TOP_DATA:
        if name not in names:
            raise SystemExit(f"reset check: the top has no port {name}")

    declarations = []
    connections = []
    for direction, name, width in ports:
        vector = "" if width == 1 else f"[{width - 1}:0] "
        if direction == "output":
            declarations.append(f"  wire {vector}{name};")
        # the fabric sends nothing and takes every response
        elif name == "rsp_ready":
            declarations.append(f"  logic {name} = 1'b1;")
        elif name != "scan_clk" and (name.endswith("clk") or re.search(r"clk\d$", name) or name.endswith("rst_n")):
            declarations.append(f"  logic {name};")
        else:
            declarations.append(f"  logic {vector}{name} = '0;")
        connections.append(f"    .{name}({name})")

    clocks = [f"  always #{CORE_PERIOD_PS / 2 / 1000:.6f} core_clk = ~core_clk;"]
    resets = [f"    core_rst_n = 1'b0;"]
    releases = []
    starts = ["    core_clk = 1'b0;"]
    checks = []
    for link in range(LINKS):
        for lane in range(LANES):
            clock = f"phy{link}_rx_clk{lane}"
            # lanes start apart, as recovered clocks do
            offset = lane_offset(link, lane)
            starts.append(f"    {clock} = 1'b0;")
            clocks.append(f"  initial #{offset:.3f} forever #{LANE_PERIOD_PS / 2 / 1000:.6f} {clock} = ~{clock};")
        tx_clock = f"phy{link}_tx_clk"
        starts.append(f"    {tx_clock} = 1'b0;")
        clocks.append(f"  initial #{0.11 * link:.3f} forever #{TX_PERIOD_PS / 2 / 1000:.6f} {tx_clock} = ~{tx_clock};")
        resets += [f"    phy{link}_rx_rst_n = 1'b0;", f"    phy{link}_tx_rst_n = 1'b0;"]
        releases.append(f"    fork #{LANE_RESET_CYCLES * LANE_PERIOD_PS / 1000 + lane_offset(link, LANES - 1):.6f} "
                        f"phy{link}_rx_rst_n = 1'b1; #{TX_RESET_CYCLES * TX_PERIOD_PS / 1000 + 0.11 * link:.6f} "
                        f"phy{link}_tx_rst_n = 1'b1; join_none")
        tx_checks = [f"      note(\"phy{link}_tx_data{lane}{SYNC_HEADER}\", phy{link}_tx_data{lane}{SYNC_HEADER});"
                     for lane in range(LANES)]
        checks.append(f"  always @(negedge {tx_clock}) begin\n" + "\n".join(tx_checks) + "\n  end")

    core_checks = [f"      note(\"{name}\", {name});" for name in TOP_CONTROLS]
    for link in range(LINKS):
        core_checks += [f"      note(\"u_link{link}.{name}\", dut.u_link{link}.{name});"
                        for name in LINK_CONTROLS]
    data_checks = [f"      if ($isunknown({name})) data_x[\"{name}\"]++;" for name in TOP_DATA]
    checks.append("  always @(negedge core_clk) begin\n" + "\n".join(core_checks)
                  + "\n    if (released) begin\n" + "\n".join(data_checks) + "\n      samples++;\n    end\n  end")

    longest_reset = max(CORE_RESET_CYCLES * CORE_PERIOD_PS / 1000,
                        LANE_RESET_CYCLES * LANE_PERIOD_PS / 1000 + lane_offset(LINKS - 1, LANES - 1),
                        TX_RESET_CYCLES * TX_PERIOD_PS / 1000 + 0.11 * (LINKS - 1))
    run = RUN_CYCLES * CORE_PERIOD_PS / 1000

    bench = f"""`timescale 1ns/1ps
module reset_x_tb;
{chr(10).join(declarations)}
  logic released = 1'b0;
  int samples = 0;
  int x_count [string];
  int x_in_reset [string];
  string last_value [string];
  realtime first_x [string];
  int data_x [string];
  string control_names [$];

  celle_d2d dut (
{("," + chr(10)).join(connections)}
  );

{chr(10).join(clocks)}

  // a control is sampled from the start, but only samples after the last
  // release count against it
  function automatic void note(string name, logic [15:0] value);
    if (!x_count.exists(name)) begin
      x_count[name] = 0;
      x_in_reset[name] = 0;
      control_names.push_back(name);
    end
    last_value[name] = $sformatf("%0h", value);
    if (!$isunknown(value)) return;
    if (!released) begin
      x_in_reset[name]++;
    end else begin
      if (x_count[name] == 0) first_x[name] = $realtime;
      x_count[name]++;
    end
  endfunction

{chr(10).join(checks)}

  // every reset is asserted at once and held for its own minimum
  initial begin
{chr(10).join(starts)}
{chr(10).join(resets)}
{chr(10).join(releases)}
    #{CORE_RESET_CYCLES * CORE_PERIOD_PS / 1000:.6f} core_rst_n = 1'b1;
    #{max(0.0, longest_reset - CORE_RESET_CYCLES * CORE_PERIOD_PS / 1000):.6f};
    released = 1'b1;
    #{run:.6f};
    report();
  end

  task automatic report();
    int unknown = 0;
    foreach (control_names[index]) begin
      string name = control_names[index];
      if (x_count[name] > 0) begin
        unknown++;
        $display("X    %s: first at %.3f ns, in %0d samples after release", name, first_x[name], x_count[name]);
      end else begin
        $display("ok   %s: %0d samples unknown during reset, ends at %s", name, x_in_reset[name], last_value[name]);
      end
    end
    foreach (data_x[name]) $display("data %s: unknown in %0d of %0d core samples, not a control", name, data_x[name], samples);
    $display("reset check: %0d control outputs, %0d core samples after release, %0d with X or Z",
             control_names.size(), samples, unknown);
    if (samples == 0 || control_names.size() == 0) begin
      $error("reset check: nothing was sampled");
    end else if (unknown > 0) begin
      $error("RESET CHECK FAIL");
    end else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  endtask
endmodule
"""
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "reset_x_tb.sv").write_text(bench)
    print(f"reset bench: {len(controls)} top controls, {len(LINK_CONTROLS)} on each of {LINKS} partitions, "
          f"{RUN_CYCLES} core cycles after the last release")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True)
    parser.add_argument("--out", required=True)
    write_bench(parser.parse_args())
    return 0


if __name__ == "__main__":
    sys.exit(main())
