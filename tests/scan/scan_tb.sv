`timescale 1ns/1ps

module scan_tb;

  localparam integer CHAINS = 16;
  localparam integer MARKER_LENGTH = 5;
  localparam integer TAIL = 200;
  localparam real SCAN_HALF = 5.0;

  // INPUTS
  logic          core_clk = 1'b0;
  logic          host_clk = 1'b0;
  logic          fab_clk = 1'b0;
  logic          scan_clk = 1'b0;
  logic          core_rst_n = 1'b1;
  logic          host_rst_n = 1'b1;
  logic          fab_rst_n = 1'b1;
  logic          desc_valid = 1'b0;
  logic [127:0]  desc_data = '0;
  logic          resp_valid = 1'b0;
  logic [127:0]  resp_data = '0;
  logic          host_wr_ready = 1'b0;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = '0;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready = 1'b1;
  logic          test_mode = 1'b1;
  logic          scan_en = 1'b1;
  logic          scan_at_speed = 1'b0;
  logic          scan_trigger = 1'b0;
  logic [15:0]   scan_in = '0;

  // OUTPUTS
  wire           desc_ready;
  wire           desc_tag_valid;
  wire  [17:0]   desc_tag;
  wire           resp_ready;
  wire           host_wr_valid;
  wire  [47:6]   host_wr_addr;
  wire  [511:0]  host_wr_data;
  wire  [63:0]   host_wr_strb;
  wire           host_wr_kind;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire  [15:0]   scan_out;

  // The netlist has one port a bit, so the connections are generated.
  staysail_awb dut (
`include "ports.vh"
  );

  // FUNCTIONAL CLOCKS
  // They reach only the controllers' own flops in shift.
  always #0.5555 core_clk = ~core_clk;
  always #0.5 host_clk = ~host_clk;
  always #1.25 fab_clk = ~fab_clk;

  // CHAIN TABLE
  integer chain_length [CHAINS];
  bit     chain_inverted [CHAINS];

  initial begin
`include "chains.vh"
  end

  // PATTERN
  // Alternating 0011 with a run of five ones at a different place in each
  // chain, so that a connection taken from another chain shows. The marker
  // steps by 9 cycles, because a step of 4 would let the stream of one
  // chain pass for a delayed copy of its neighbour.
  function automatic integer marker_start(input integer chain);
    return 16 + 9 * chain;
  endfunction

  function automatic bit pattern(input integer chain, input integer cycle);
    integer marker;
    marker = marker_start(chain);
    if (cycle >= marker && cycle < marker + MARKER_LENGTH)
      return 1'b1;
    return cycle % 4 >= 2;
  endfunction

  // SHIFT
  bit [CHAINS-1:0] observed [];
  integer cycles;
  integer longest;
  integer failures;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    cycles = longest + TAIL;
    observed = new[cycles];

    // Leave the controllers a few functional cycles to settle their selects.
    #100;

    // Tester timing: scan_in changes 1 ns after the falling edge, and
    // scan_out is strobed 1 ns before the rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1.0;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, cycle);
      #(SCAN_HALF - 2.0);
      if (cycle > 0)
        observed[cycle - 1] = scan_out;
      #1.0 scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
    end
    #(SCAN_HALF - 1.0) observed[cycles - 1] = scan_out;

    // COMPARE
    // After edge k, scan_out shows the bit driven before edge k - length + 1.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      integer length;
      integer errors;
      integer first_error;
      integer measured;
      integer measured_polarity;
      length = chain_length[chain];
      errors = 0;
      first_error = -1;
      for (int cycle = length - 1; cycle < cycles; cycle++) begin
        if (observed[cycle][chain] !== (pattern(chain, cycle - length + 1) ^ chain_inverted[chain])) begin
          if (first_error < 0)
            first_error = cycle;
          errors++;
        end
      end

      // The delay and polarity that the chain really has, for the report.
      measured = -1;
      measured_polarity = 0;
      for (int delay = 1; delay <= cycles - marker_start(chain) - MARKER_LENGTH && measured < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && measured < 0; polarity++) begin
          bit matched;
          matched = 1'b1;
          for (int cycle = delay - 1; cycle < cycles && matched; cycle++) begin
            if (observed[cycle][chain] !== (pattern(chain, cycle - delay + 1) ^ polarity[0]))
              matched = 1'b0;
          end
          if (matched) begin
            measured = delay;
            measured_polarity = polarity;
          end
        end
      end

      if (errors == 0) begin
        $display("chain %2d: length %4d, %s, pattern arrived after %4d cycles with the expected polarity",
                 chain, length, chain_inverted[chain] ? "inverted" : "not inverted", measured);
      end else begin
        failures++;
        if (measured < 0)
          $display("chain %2d: length %4d, %0d wrong bits from cycle %0d, pattern not found at any delay",
                   chain, length, errors, first_error);
        else
          $display("chain %2d: length %4d, %0d wrong bits from cycle %0d, pattern found after %0d cycles %s",
                   chain, length, errors, first_error, measured, measured_polarity ? "inverted" : "not inverted");
      end
    end

    if (failures == 0)
      $display("RESULT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $display("RESULT FAIL: %0d of %0d chains wrong", failures, CHAINS);
    $finish;
  end

endmodule
