"""Scan shift simulation of a placed or stitched dtc_engine database."""
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CHAINS = 8
PERIOD_NS = 10.0

BENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  localparam integer CYCLES = {cycles};
  reg clk = 1'b0;
  reg [7:0] scan_in;
  wire [7:0] scan_out;
  wire trig_valid;
  wire [63:0] trig_data;
  reg [7:0] stimulus [0:CYCLES-1];
  integer cycle;
  integer log;

  dtc_engine dut (
    .clk(clk),
    .rst_n(1'b0),
    .trk_valid(1'b0),
    .trk_eoe(1'b0),
    .trk_data(96'b0),
    .trig_valid(trig_valid),
    .trig_data(trig_data),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    $readmemb("{stimulus}", stimulus);
    log = $fopen("{log}", "w");
    scan_in = stimulus[0];
    for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin
      #({half}) clk = 1'b1;
      #({half}) clk = 1'b0;
      $fdisplay(log, "%0d %b", cycle, scan_out);
      if (cycle < CYCLES)
        scan_in = stimulus[cycle];
    end
    $fdisplay(log, "done");
    $fclose(log);
    $finish;
  end
endmodule
"""


def fail(message):
    print(f"SCAN CHECK FAIL: {message}")
    sys.exit(1)


def run(command, log, deadline):
    remaining = deadline - time.monotonic()
    if remaining <= 0:
        fail(f"time-out before {command[0]}")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=remaining)
    except subprocess.TimeoutExpired:
        fail(f"time-out in {command[0]}, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            header = re.fullmatch(r"chain (\d+) length (\d+) inverting ([01])(?: clock_net_changes \d+)?", line.rstrip("\n"))
            member = re.fullmatch(r"  (\S+)", line.rstrip("\n"))
            if header:
                if int(header.group(1)) != len(chains):
                    fail(f"{path}:{number}: chain {header.group(1)} out of order")
                chains.append({"length": int(header.group(2)), "inverting": int(header.group(3)), "flops": []})
            elif member and chains:
                chains[-1]["flops"].append(re.sub(r"\\(.)", r"\1", member.group(1)))
            else:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if len(chains) != CHAINS:
        fail(f"{path} lists {len(chains)} chains, not {CHAINS}")
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {index} lists {len(chain['flops'])} flops for length {chain['length']}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", default="build/scan_check")
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one from the database")
    parser.add_argument("--margin", type=int, default=48)
    parser.add_argument("--timeout", type=float, default=900)
    args = parser.parse_args()
    deadline = time.monotonic() + args.timeout
    start = time.monotonic()

    # Tools and files
    for tool in ["iverilog", "vvp"] + ([] if args.netlist else ["openroad"]):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    cells = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    models = [os.path.join(cells, name) for name in (
        "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
        "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
        "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")]
    models.append("rtl/models/fakeregfile_128x64.sv")
    for path in models + [args.netlist or args.database, args.chains]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(args.work, exist_ok=True)
    chains = read_chains(args.chains)

    # Netlist
    netlist = args.netlist
    if not netlist:
        netlist = os.path.join(args.work, "netlist.v")
        script = os.path.join(args.work, "write_netlist.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {args.database}\nwrite_verilog {netlist}\n")
        run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
            os.path.join(args.work, "write_netlist.log"), deadline)

    # The kit has Verilog models of the RVT cells only, so the LVT and SLVT
    # instances are renamed to their RVT twins, which have the same function.
    flops = set()
    renamed = os.path.join(args.work, "netlist_rvt.v")
    cell = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(L|SL|R)(\s+)(\\\S+|\S+)(\s)")
    with open(netlist) as source, open(renamed, "w") as target:
        for line in source:
            match = cell.match(line)
            if match:
                if match.group(2).startswith("SDFH"):
                    flops.add(match.group(5).lstrip("\\"))
                line = f"{match.group(1)}{match.group(2)}_ASAP7_75t_R{line[match.end(3):]}"
            target.write(line)

    # Chain file against the netlist
    listed = [name for chain in chains for name in chain["flops"]]
    if len(set(listed)) != len(listed):
        fail(f"{args.chains} lists a flop twice")
    if set(listed) != flops:
        fail(f"{len(flops - set(listed))} scan flops of the netlist are in no chain, "
             f"{len(set(listed) - flops)} chain entries are not in the netlist")
    print(f"{len(flops)} scan flops in {CHAINS} chains, lengths {[chain['length'] for chain in chains]}")

    # Stimulus
    # A single one enters each chain at its own cycle, so that swapped
    # outputs show, and is followed by an alternating burst and then zeros.
    # The zeros keep the netlist quiet, which is most of the run time.
    cycles = max(chain["length"] for chain in chains) + args.margin
    walk = [3 * index for index in range(CHAINS)]
    burst = range(3 * CHAINS, 3 * CHAINS + 16)
    if burst[-1] >= args.margin:
        fail(f"margin {args.margin} is shorter than the pattern")
    stimulus = []
    for cycle in range(cycles):
        stimulus.append([int(cycle == walk[index] or (cycle in burst and (cycle + index) % 2 == 0))
                         for index in range(CHAINS)])
    stimulus_file = os.path.join(args.work, "stimulus.mem")
    with open(stimulus_file, "w") as handle:
        for bits in stimulus:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    # Simulation
    log = os.path.join(args.work, "shift.log")
    if os.path.exists(log):
        os.remove(log)
    bench = os.path.join(args.work, "scan_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write(BENCH.format(cycles=cycles, stimulus=stimulus_file, log=log, half=PERIOD_NS / 2))
    image = os.path.join(args.work, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image, bench, renamed] + models,
        os.path.join(args.work, "iverilog.log"), deadline)
    run(["vvp", "-n", image], os.path.join(args.work, "vvp.log"), deadline)

    # Outputs
    # Every flop starts unknown, so a chain of length L shows X until cycle L
    # and from then on the bit that entered L cycles earlier, inverted when
    # the chain inverts.
    seen = {}
    finished = False
    with open(log) as handle:
        for line in handle:
            if line.strip() == "done":
                finished = True
                continue
            match = re.fullmatch(r"(\d+) ([01xz]{8})", line.strip())
            if not match:
                fail(f"{log}: unparsed line: {line.rstrip()}")
            seen[int(match.group(1))] = match.group(2)[::-1]
    if not finished or len(seen) != cycles:
        fail(f"{log} holds {len(seen)} of {cycles} cycles")

    failed = 0
    for index, chain in enumerate(chains):
        length = chain["length"]
        errors = []
        for cycle in range(1, cycles + 1):
            got = seen[cycle][index]
            if cycle < length:
                want = "x"
            else:
                want = str(stimulus[cycle - length][index] ^ chain["inverting"])
            if got != want:
                errors.append((cycle, want, got))
        arrival = walk[index] + length
        if errors:
            failed += 1
            cycle, want, got = errors[0]
            print(f"chain {index} length {length} inverting {chain['inverting']}: FAIL, {len(errors)} cycles wrong, "
                  f"first at cycle {cycle} (expected {want}, got {got})")
        else:
            print(f"chain {index} length {length} inverting {chain['inverting']}: pass, "
                  f"walking one out at cycle {arrival}")

    print(f"{cycles} shift cycles at {PERIOD_NS:g} ns in {time.monotonic() - start:.0f} s")
    if failed:
        fail(f"{failed} of {CHAINS} chains")
    print("SCAN CHECK PASS")


if __name__ == "__main__":
    main()
