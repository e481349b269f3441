#!/usr/bin/env python3
"""Crete-SLL scan shift check."""

import argparse
import os
import re
import sys

from netlist_sim import model_files, port_declarations, simulate, top_ports, write_file_list

TESTBENCH = """\
// Crete-SLL scan shift testbench (generated)

`timescale 1ns/1ps

module crete_sll_scan_tb;

  localparam int CHAINS = {chains};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam int CYCLES = {cycles};
  localparam int SEED = {seed};

{ports}

  logic sent [CHAINS][CYCLES];
  logic [31:0] state [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];

  crete_sll dut (.*);

  // Shift clock, 50 ns
  always #25 clk = ~clk;

  // Step a chain's xorshift generator and return its next bit
  function automatic logic next_bit(int chain);
    logic [31:0] value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (SEED * 32'h01000193) ^ (chain * 32'h2545f491);
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end

    // Compare each output with the input of exactly its chain length earlier, then drive the next bit
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
            if (unknowns[chain] <= 3)
              $display("unknown: scan_out[%0d] is %b in cycle %0d", chain, scan_out[chain], cycle);
          end else if (scan_out[chain] !== sent[chain][cycle - LENGTH[chain]]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("mismatch: scan_out[%0d] is %b in cycle %0d, expected %b sent in cycle %0d",
                       chain, scan_out[chain], cycle, sent[chain][cycle - LENGTH[chain]], cycle - LENGTH[chain]);
          end
        end
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 500 == 0)
        $display("cycle %0d of %0d", cycle, CYCLES);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches, %0d unknown",
               chain, LENGTH[chain], compared[chain], mismatches[chain], unknowns[chain]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || unknowns[chain] != 0 || compared[chain] == 0) begin
        $display("SCAN SHIFT FAIL");
        $error("scan chain %0d does not shift its pattern through %0d flops", chain, LENGTH[chain]);
        $finish;
      end
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
"""


def chain_lengths(report, chains):
    """Read each chain's flop count from the stitch report lines ("chain N: M flops")."""
    lengths = {}
    with open(report) as handle:
        for line in handle:
            match = re.match(r"^\s*chain\s+(\d+):\s+(\d+)\s+flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(chains)):
        sys.exit(f"error: {report} reports chains {sorted(lengths)}, expected 0 to {chains - 1}")
    return [lengths[chain] for chain in range(chains)]


def main():
    parser = argparse.ArgumentParser(description="Shift a pseudo-random pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-report", required=True, help="log that holds the chain lines of the stitch step")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--srams", required=True, help="folder of the kit's SRAM models")
    parser.add_argument("--sram", action="append", default=[], help="SRAM master used by the netlist")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--longest", type=int, help="flops that no chain may exceed, so that a load keeps its cycles")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    lengths = chain_lengths(args.stitch_report, args.chains)
    print(f"scan shift check of {args.netlist}")
    print(f"chain lengths from {args.stitch_report}: {', '.join(map(str, lengths))}")
    if args.longest is not None:
        if max(lengths) > args.longest:
            print(f"FAIL  chain {lengths.index(max(lengths))} has {max(lengths)} flops, over the {args.longest} allowed")
            sys.exit(1)
        print(f"PASS  no chain over {args.longest} flops")

    # Write the testbench, shifting twice the longest chain so every flop carries known bits
    ports = top_ports(args.netlist, "crete_sll")
    names = {name for _, _, name in ports}
    for needed in ("clk", "scan_en", "scan_in", "scan_out"):
        if needed not in names:
            sys.exit(f"error: the netlist has no port {needed}")
    testbench = os.path.join(args.out, "crete_sll_scan_tb.sv")
    with open(testbench, "w") as handle:
        handle.write(TESTBENCH.format(
            chains=args.chains, lengths=", ".join(map(str, lengths)), cycles=2 * max(lengths), seed=args.seed,
            ports=port_declarations(ports, {"clk": "1'b0", "scan_en": "1'b1", "rst_n": "1'b1"})))

    # Simulate the netlist with the kit's models
    file_list = os.path.join(args.out, "files.f")
    write_file_list(file_list, model_files(args.cells, args.srams, args.sram) + [args.netlist, testbench])
    log = os.path.join(args.out, "scan_check.log")
    if not simulate(args.simulator, file_list, "crete_sll_scan_tb", args.seed, log, "SCAN SHIFT PASS"):
        sys.exit(1)
    print(f"scan shift check passed: {args.chains} chains, {sum(lengths)} flops")


if __name__ == "__main__":
    main()
