#!/usr/bin/env python3
"""Crete-SLL four-state check after reset."""

import argparse
import os
import sys

from netlist_sim import model_files, port_declarations, simulate, top_ports, write_file_list

TESTBENCH = """\
// Crete-SLL four-state testbench after reset (generated)

`timescale 1ns/1ps

module crete_sll_x_tb;

  localparam int RESET_EDGES = {reset_edges};
  localparam int FIRST_STAGE = 1;
  localparam int ACTED = 1 + {pipeline};
  localparam int EDGES = RESET_EDGES + {cycles};

{ports}

  int first_unknown [string];
  int unknown_cycles [string];
  int data_unknown [string];
  int low_misses;
  int ready_cycle;

  crete_sll dut (.*);

  // Functional clock, 8.5 ns
  always #4.25 clk = ~clk;

  // Note an output that is unknown from the edge after which it must be known
  task automatic watch(string name, logic [63:0] value, int width, int cycle, int from_cycle);
    logic [63:0] mask;
    mask = (64'd1 << width) - 64'd1;
    if (cycle >= from_cycle && $isunknown(value & mask)) begin
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_unknown[name] = cycle;
        $display("unknown: %s is %0b after edge %0d", name, value & mask, cycle);
      end
      unknown_cycles[name]++;
    end
  endtask

  // Count a data output that is unknown after reset. Data outputs are reported, not
  // judged: bist_dout shows SRAM read data and scan_out a chain's last flop.
  task automatic note_data(string name, logic [63:0] value, int width, int cycle);
    logic [63:0] mask;
    mask = (64'd1 << width) - 64'd1;
    if (cycle >= ACTED && $isunknown(value & mask)) begin
      if (!data_unknown.exists(name))
        data_unknown[name] = 0;
      data_unknown[name]++;
    end
  endtask

  initial begin
    low_misses = 0;
    ready_cycle = 0;
    $display("reset: rst_n low for %0d edges, the minimum, ahead of a %0d-stage pipeline, then %0d cycles",
             RESET_EDGES, {pipeline}, {cycles});

    // Sample every output between edges; edge 1 is the first edge with rst_n low
    for (int cycle = 1; cycle <= EDGES; cycle++) begin
      @(posedge clk);
      if (cycle == RESET_EDGES)
        #1 rst_n = 1'b1;
      @(negedge clk);
      watch("evt_ready", 64'(evt_ready), 1, cycle, FIRST_STAGE);
      watch("res_valid", 64'(res_valid), 1, cycle, FIRST_STAGE);
      watch("res_last", 64'(res_last), 1, cycle, ACTED);
      note_data("bist_dout", 64'(bist_dout), $bits(bist_dout), cycle);
      note_data("scan_out", 64'(scan_out), $bits(scan_out), cycle);
      if (cycle >= FIRST_STAGE && cycle < RESET_EDGES && (evt_ready !== 1'b0 || res_valid !== 1'b0)) begin
        if (low_misses == 0)
          $display("check: evt_ready %b and res_valid %b after edge %0d, in reset", evt_ready, res_valid, cycle);
        low_misses++;
      end
      if (ready_cycle == 0 && evt_ready === 1'b1) begin
        ready_cycle = cycle;
        $display("check: evt_ready rises after edge %0d, %0d after reset ends", cycle, cycle - RESET_EDGES);
      end
      if (cycle % 250 == 0)
        $display("cycle %0d of %0d", cycle, EDGES);
    end

    // Report each data output that went unknown, for information
    foreach (data_unknown[name])
      $display("data output unknown (reported only): %s in %0d cycles", name, data_unknown[name]);

    // Report each control output that went unknown
    foreach (unknown_cycles[name])
      $display("unknown: %s in %0d cycles, first after edge %0d", name, unknown_cycles[name], first_unknown[name]);
    if (unknown_cycles.num() != 0 || low_misses != 0) begin
      $display("X CHECK FAIL");
      $error("%0d outputs unknown after reset, %0d cycles with a stream valid or ready during reset",
             unknown_cycles.num(), low_misses);
    end else begin
      $display("X CHECK PASS");
    end
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Simulate a netlist from unknown state through reset and check its control outputs.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reset-cycles", type=int, default=4, help="the specification's minimum reset length")
    parser.add_argument("--pipeline", type=int, default=3, help="reset pipeline stages")
    parser.add_argument("--cycles", type=int, default=600, help="cycles checked after reset")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--srams", required=True, help="folder of the kit's SRAM models")
    parser.add_argument("--sram", action="append", default=[], help="SRAM master used by the netlist")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    ports = top_ports(args.netlist, "crete_sll")
    names = {name for _, _, name in ports}
    missing = {"clk", "rst_n", "scan_en", "evt_ready", "res_valid", "res_last", "bist_dout", "scan_out"} - names
    if missing:
        sys.exit(f"error: the netlist lacks the ports {sorted(missing)}")
    print(f"four-state check of {args.netlist}: every flop and SRAM word starts unknown")

    # Write the testbench: rst_n low from the start, scan_en and bist_* low
    testbench = os.path.join(args.out, "crete_sll_x_tb.sv")
    with open(testbench, "w") as handle:
        handle.write(TESTBENCH.format(
            reset_edges=args.reset_cycles, pipeline=args.pipeline, cycles=args.cycles,
            ports=port_declarations(ports, {"clk": "1'b0", "rst_n": "1'b0", "res_ready": "1'b1"})))

    # Simulate the netlist with the kit's models
    file_list = os.path.join(args.out, "files.f")
    write_file_list(file_list, model_files(args.cells, args.srams, args.sram) + [args.netlist, testbench])
    log = os.path.join(args.out, "x_check.log")
    if not simulate(args.simulator, file_list, "crete_sll_x_tb", args.seed, log, "X CHECK PASS"):
        sys.exit(1)
    print("four-state check passed: no control output unknown after reset")


if __name__ == "__main__":
    main()
