`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 12;
  localparam int CHECK_FROM = 6;
  localparam int STALL_CYCLES = 8;
  localparam int WINDOW = 40;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic dec_ready = 1'b0;

  // axi_clk rises with every other rising edge of clk
  always begin
    #5 clk = 1'b1;
    axi_clk = ~axi_clk;
    #5 clk = 1'b0;
  end

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic [11:0] s_axi_araddr = '0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;

  wire       desc_ready;
  wire       ref_ready;
  wire       src_ready;
  wire       dec_valid;
  wire       s_axi_awready;
  wire       s_axi_wready;
  wire       s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire       s_axi_arready;
  wire       s_axi_rvalid;
  wire [1:0] s_axi_rresp;

  cattail_ifd dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .desc_valid(1'b0),
    .desc_ready(desc_ready),
    .desc_data(64'd0),
    .ref_valid(1'b0),
    .ref_ready(ref_ready),
    .ref_data(160'd0),
    .src_valid(1'b0),
    .src_ready(src_ready),
    .src_data(80'd0),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(3'd0),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(3'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out()
  );

  string label;
  int checked = 0;
  int unknown = 0;
  int responses = 0;
  logic checking = 1'b0;

  task automatic expect_known(string name, logic [1:0] value, int width, int cycle);
    if ($isunknown(value)) begin
      if (unknown < 20) begin
        $display("cycle %0d: %s is %s", cycle, name, width == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value));
      end
      unknown++;
    end
    checked++;
  endtask

  // control outputs, sampled between rising edges of clk
  int cycle = 0;
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      expect_known("desc_ready", desc_ready, 1, cycle);
      expect_known("ref_ready", ref_ready, 1, cycle);
      expect_known("src_ready", src_ready, 1, cycle);
      expect_known("dec_valid", dec_valid, 1, cycle);
      expect_known("s_axi_awready", s_axi_awready, 1, cycle);
      expect_known("s_axi_wready", s_axi_wready, 1, cycle);
      expect_known("s_axi_bvalid", s_axi_bvalid, 1, cycle);
      expect_known("s_axi_arready", s_axi_arready, 1, cycle);
      expect_known("s_axi_rvalid", s_axi_rvalid, 1, cycle);
      if (s_axi_bvalid === 1'b1) begin
        expect_known("s_axi_bresp", s_axi_bresp, 2, cycle);
        responses++;
      end
      if (s_axi_rvalid === 1'b1) begin
        expect_known("s_axi_rresp", s_axi_rresp, 2, cycle);
        responses++;
      end
    end
  end

  // one write to the read-only ID register and one read of it, to see both responses
  initial begin
    @(posedge axi_rst_n);
    repeat (4) @(negedge axi_clk);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_wstrb = 4'hf;
    s_axi_wdata = 32'h1234_5678;
    do @(posedge axi_clk); while (s_axi_awready !== 1'b1);
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
  end

  initial begin
    if (!$value$plusargs("label=%s", label)) begin
      label = "design";
    end

    // Both resets are asserted from time 0 with dec_ready low, so every gated bank must
    // take its reset through a stalled clock gate.
    repeat (CHECK_FROM) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (STALL_CYCLES) @(negedge clk);
    dec_ready = 1'b1;
    repeat (WINDOW - STALL_CYCLES) @(negedge clk);
    checking = 1'b0;

    if (unknown == 0 && responses > 0) begin
      $display("PASS reset-x: %s, control outputs known in %0d cycles (%0d samples, %0d with a response), dec_ready high from cycle %0d after reset", label, WINDOW + RESET_CYCLES - CHECK_FROM, checked, responses, STALL_CYCLES);
    end else begin
      if (responses == 0) begin
        $display("no AXI response was seen");
      end
      $display("FAIL reset-x: %s, %0d of %0d samples unknown", label, unknown, checked);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
