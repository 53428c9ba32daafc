`timescale 1ns / 1ps

module revision_read_tb;

  localparam int RESET_CYCLES = 12;
  localparam int TIMEOUT_CYCLES = 40;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // axi_clk rises with every other rising edge of clk
  always begin
    #5 clk = 1'b1;
    axi_clk = ~axi_clk;
    #5 clk = 1'b0;
  end

  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b0;
  logic [11:0] s_axi_araddr = '0;

  wire        s_axi_arready;
  wire        s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;

  cattail_ifd dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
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
    .dec_ready(1'b1),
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
    .s_axi_bready(1'b1),
    .s_axi_bresp(),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(3'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out()
  );

  string label;
  logic [31:0] expected;

  // inputs change on the falling edge of axi_clk, away from the rising edges of both clocks
  task automatic axi_cycle();
    @(negedge axi_clk);
  endtask

  initial begin
    int cycles;
    if (!$value$plusargs("label=%s", label))
      label = "design";
    if (!$value$plusargs("expect=%h", expected)) begin
      $display("FAIL revision-read: %s, no +expect=VALUE given", label);
      $finish;
    end

    repeat (RESET_CYCLES) axi_cycle();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) axi_cycle();

    // read of word 0, the identifier; the address is taken at the first rising edge with
    // arready high
    s_axi_araddr = 12'h000;
    s_axi_arvalid = 1'b1;
    cycles = 0;
    while (s_axi_arready !== 1'b1 && cycles < TIMEOUT_CYCLES) begin
      axi_cycle();
      cycles++;
    end
    axi_cycle();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (s_axi_rvalid !== 1'b1 && cycles < TIMEOUT_CYCLES) begin
      axi_cycle();
      cycles++;
    end

    if (cycles >= TIMEOUT_CYCLES)
      $display("FAIL revision-read: %s, no read response within %0d cycles of axi_clk", label, TIMEOUT_CYCLES);
    else if (s_axi_rresp !== 2'b00)
      $display("FAIL revision-read: %s, read of word 0 answered with response %b", label, s_axi_rresp);
    else if (s_axi_rdata !== expected)
      $display("FAIL revision-read: %s, word 0 reads 0x%h, expected 0x%h", label, s_axi_rdata, expected);
    else
      $display("PASS revision-read: %s, word 0 reads 0x%h after reset", label, s_axi_rdata);
    $finish;
  end

endmodule
