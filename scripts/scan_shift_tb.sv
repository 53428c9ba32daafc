`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int EXTRA_SHIFTS = 200;

  // one scan clock drives both clock ports
  logic scan_clock = 1'b0;
  always #2.5 scan_clock = ~scan_clock;

  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  cattail_ifd dut (
    .clk(scan_clock),
    .rst_n(1'b1),
    .axi_clk(scan_clock),
    .axi_rst_n(1'b1),
    .desc_valid(1'b0),
    .desc_ready(),
    .desc_data(64'd0),
    .ref_valid(1'b0),
    .ref_ready(),
    .ref_data(160'd0),
    .src_valid(1'b0),
    .src_ready(),
    .src_data(80'd0),
    .dec_valid(),
    .dec_ready(1'b0),
    .dec_data(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr(12'd0),
    .s_axi_awprot(3'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr(12'd0),
    .s_axi_arprot(3'd0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int longest;
  int shifts;
  int compared;
  int flops;
  int latches;
  int wrong [CHAIN_COUNT];
  int first_wrong [CHAIN_COUNT];
  logic history [CHAIN_COUNT][$];

  initial begin
    longest = 0;
    flops = 0;
    latches = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      flops += CHAIN_LENGTH[chain];
      latches += CHAIN_LATCHES[chain];
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    shifts = longest + EXTRA_SHIFTS;
    compared = 0;

    // Data is driven and the outputs are sampled on the falling edge. After shift k
    // the last flip-flop of a chain of length n holds the bit driven before shift
    // k - n + 1, inverted once per flip-flop and inverter. A lockup latch adds neither
    // a shift nor an inversion.
    for (int shift = 1; shift <= shifts; shift++) begin
      @(negedge scan_clock);
      if (shift > 1) begin
        foreach (CHAIN_LENGTH[chain]) begin
          int source;
          logic expected;
          source = shift - 1 - CHAIN_LENGTH[chain];
          if (source >= 0) begin
            expected = history[chain][source] ^ CHAIN_INVERSIONS[chain][0];
            compared++;
            if (scan_out[chain] !== expected) begin
              if (wrong[chain] == 0) begin
                first_wrong[chain] = shift - 1;
                $display("chain %0d: after shift %0d scan_out is %b, expected %b", chain, shift - 1, scan_out[chain], expected);
              end
              wrong[chain]++;
            end
          end
        end
      end
      foreach (CHAIN_LENGTH[chain]) begin
        logic bit_in;
        bit_in = $urandom_range(1, 0);
        history[chain].push_back(bit_in);
        scan_in[chain] = bit_in;
      end
    end

    begin
      int failed;
      failed = 0;
      foreach (wrong[chain]) begin
        if (wrong[chain] != 0) begin
          failed++;
          $display("chain %0d: %0d of %0d bits wrong, length %0d", chain, wrong[chain], shifts - CHAIN_LENGTH[chain], CHAIN_LENGTH[chain]);
        end
      end
      if (failed == 0) begin
        $display("PASS scan-shift: %0d chains, %0d flip-flops, lockup latches: %0d, %0d shifts at 5 ns, %0d bits compared", CHAIN_COUNT, flops, latches, shifts, compared);
      end else begin
        $display("FAIL scan-shift: %0d of %0d chains shift wrongly", failed, CHAIN_COUNT);
        $error("scan shift failed");
      end
    end
    $finish;
  end

endmodule
