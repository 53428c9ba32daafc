`timescale 1ns / 1ps

// accesses of one register file in the current cycle
module regfile_access_log #(
  parameter int ADDRESS_BITS = 7,
  parameter int DATA_BITS = 64
) (
  input logic                    rclk,
  input logic                    wclk,
  input logic                    ren_in,
  input logic                    wen_in,
  input logic [ADDRESS_BITS-1:0] raddr_in,
  input logic [ADDRESS_BITS-1:0] waddr_in,
  input logic [DATA_BITS-1:0]    wdata_in,
  input logic [DATA_BITS-1:0]    wmask_in
);

  logic                    read;
  int                      read_edges;
  logic [ADDRESS_BITS-1:0] read_address;
  logic                    write;
  int                      write_edges;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [DATA_BITS-1:0]    write_data;
  logic [DATA_BITS-1:0]    write_mask;

  // an edge with an unknown enable is kept as an unknown access
  always @(posedge rclk)
    if (ren_in !== 1'b0) begin
      read = ren_in;
      read_edges++;
      read_address = raddr_in;
    end

  always @(posedge wclk)
    if (wen_in !== 1'b0) begin
      write = wen_in;
      write_edges++;
      write_address = waddr_in;
      write_data = wdata_in;
      write_mask = wmask_in;
    end

  function automatic void clear();
    read = 1'b0;
    read_edges = 0;
    read_address = 'x;
    write = 1'b0;
    write_edges = 0;
    write_address = 'x;
    write_data = 'x;
    write_mask = 'x;
  endfunction

  initial
    clear();

endmodule

// one register file of release 1.1 (free clock) against the same one of release 1.4
// (gated clock pins), cycle by cycle
module regfile_access_compare #(
  parameter string MACRO = "",
  parameter int ADDRESS_BITS = 7,
  parameter int DATA_BITS = 64
) (
  input logic                    clk,
  input longint                  cycle,
  input logic                    free_rclk,
  input logic                    free_wclk,
  input logic                    free_ren,
  input logic                    free_wen,
  input logic [ADDRESS_BITS-1:0] free_raddr,
  input logic [ADDRESS_BITS-1:0] free_waddr,
  input logic [DATA_BITS-1:0]    free_wdata,
  input logic [DATA_BITS-1:0]    free_wmask,
  input logic [DATA_BITS-1:0]    free_rdata,
  input logic                    gated_rclk,
  input logic                    gated_wclk,
  input logic                    gated_ren,
  input logic                    gated_wen,
  input logic [ADDRESS_BITS-1:0] gated_raddr,
  input logic [ADDRESS_BITS-1:0] gated_waddr,
  input logic [DATA_BITS-1:0]    gated_wdata,
  input logic [DATA_BITS-1:0]    gated_wmask,
  input logic [DATA_BITS-1:0]    gated_rdata
);

  regfile_access_log #(.ADDRESS_BITS(ADDRESS_BITS), .DATA_BITS(DATA_BITS)) free_log (
    .rclk(free_rclk), .wclk(free_wclk), .ren_in(free_ren), .wen_in(free_wen),
    .raddr_in(free_raddr), .waddr_in(free_waddr), .wdata_in(free_wdata), .wmask_in(free_wmask)
  );

  regfile_access_log #(.ADDRESS_BITS(ADDRESS_BITS), .DATA_BITS(DATA_BITS)) gated_log (
    .rclk(gated_rclk), .wclk(gated_wclk), .ren_in(gated_ren), .wen_in(gated_wen),
    .raddr_in(gated_raddr), .waddr_in(gated_waddr), .wdata_in(gated_wdata), .wmask_in(gated_wmask)
  );

  string label;
  longint reads = 0;
  longint writes = 0;
  int differences = 0;

  initial
    if (!$value$plusargs("label=%s", label))
      label = "design";

  task automatic differ(string field, string free_value, string gated_value);
    $display("FAIL access-compare: %s, cycle %0d, %s, %s: release 1.1 %s, release 1.4 %s", label,
             cycle, MACRO, field, free_value, gated_value);
    differences++;
  endtask

  // the cycle's accesses were logged at its rising edge
  always @(negedge clk iff cycle > 0) begin
    if (free_log.read !== gated_log.read || free_log.read_edges != gated_log.read_edges)
      differ("read", $sformatf("%b (%0d enabled edges)", free_log.read, free_log.read_edges),
             $sformatf("%b (%0d enabled edges)", gated_log.read, gated_log.read_edges));
    else if (free_log.read !== 1'b0 && free_log.read_address !== gated_log.read_address)
      differ("read address", $sformatf("%0d", free_log.read_address),
             $sformatf("%0d", gated_log.read_address));
    if (free_rdata !== gated_rdata)
      differ("read data", $sformatf("%h", free_rdata), $sformatf("%h", gated_rdata));
    if (free_log.write !== gated_log.write || free_log.write_edges != gated_log.write_edges) begin
      differ("write", $sformatf("%b (%0d enabled edges)", free_log.write, free_log.write_edges),
             $sformatf("%b (%0d enabled edges)", gated_log.write, gated_log.write_edges));
    end else if (free_log.write !== 1'b0) begin
      if (free_log.write_address !== gated_log.write_address)
        differ("write address", $sformatf("%0d", free_log.write_address),
               $sformatf("%0d", gated_log.write_address));
      if (free_log.write_data !== gated_log.write_data)
        differ("write data", $sformatf("%h", free_log.write_data),
               $sformatf("%h", gated_log.write_data));
      if (free_log.write_mask !== gated_log.write_mask)
        differ("write mask", $sformatf("%h", free_log.write_mask),
               $sformatf("%h", gated_log.write_mask));
    end
    reads += int'(free_log.read === 1'b1);
    writes += int'(free_log.write === 1'b1);
    free_log.clear();
    gated_log.clear();
    if (differences > 0)
      $finish;
  end

endmodule

// the testbench drives release 1.4; a shadow of release 1.1 takes the same inputs
module access_compare_tb;

  cattail_ifd_tb bench ();

  wire        desc_ready;
  wire        ref_ready;
  wire        src_ready;
  wire        dec_valid;
  wire [63:0] dec_data;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire        s_axi_bvalid;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_arready;
  wire        s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire [15:0] scan_out;

  release_1_1_cattail_ifd shadow (
    .clk           (bench.dut.clk),
    .rst_n         (bench.dut.rst_n),
    .axi_clk       (bench.dut.axi_clk),
    .axi_rst_n     (bench.dut.axi_rst_n),
    .desc_valid    (bench.dut.desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (bench.dut.desc_data),
    .ref_valid     (bench.dut.ref_valid),
    .ref_ready     (ref_ready),
    .ref_data      (bench.dut.ref_data),
    .src_valid     (bench.dut.src_valid),
    .src_ready     (src_ready),
    .src_data      (bench.dut.src_data),
    .dec_valid     (dec_valid),
    .dec_ready     (bench.dut.dec_ready),
    .dec_data      (dec_data),
    .s_axi_awvalid (bench.dut.s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (bench.dut.s_axi_awaddr),
    .s_axi_awprot  (bench.dut.s_axi_awprot),
    .s_axi_wvalid  (bench.dut.s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (bench.dut.s_axi_wdata),
    .s_axi_wstrb   (bench.dut.s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (bench.dut.s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (bench.dut.s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (bench.dut.s_axi_araddr),
    .s_axi_arprot  (bench.dut.s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (bench.dut.s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (bench.dut.scan_en),
    .scan_in       (bench.dut.scan_in),
    .scan_out      (scan_out)
  );

`define REGFILE_COMPARE(instance, path, address_bits, data_bits) \
  regfile_access_compare #( \
    .MACRO(`"path`"), .ADDRESS_BITS(address_bits), .DATA_BITS(data_bits) \
  ) instance ( \
    .clk(bench.clk), .cycle(bench.cycle), \
    .free_rclk(shadow.path.u_macro.rclk), .free_wclk(shadow.path.u_macro.wclk), \
    .free_ren(shadow.path.u_macro.ren_in), .free_wen(shadow.path.u_macro.wen_in), \
    .free_raddr(shadow.path.u_macro.raddr_in), .free_waddr(shadow.path.u_macro.waddr_in), \
    .free_wdata(shadow.path.u_macro.wdata_in), .free_wmask(shadow.path.u_macro.wmask_in), \
    .free_rdata(shadow.path.u_macro.rdata_out), \
    .gated_rclk(bench.dut.path.u_macro.rclk), .gated_wclk(bench.dut.path.u_macro.wclk), \
    .gated_ren(bench.dut.path.u_macro.ren_in), .gated_wen(bench.dut.path.u_macro.wen_in), \
    .gated_raddr(bench.dut.path.u_macro.raddr_in), .gated_waddr(bench.dut.path.u_macro.waddr_in), \
    .gated_wdata(bench.dut.path.u_macro.wdata_in), .gated_wmask(bench.dut.path.u_macro.wmask_in), \
    .gated_rdata(bench.dut.path.u_macro.rdata_out) \
  );

  `REGFILE_COMPARE(u_ref_mem0, u_ref_store.u_ref_mem0, 7, 64)
  `REGFILE_COMPARE(u_ref_mem1, u_ref_store.u_ref_mem1, 7, 64)
  `REGFILE_COMPARE(u_ref_mem2, u_ref_store.u_ref_mem2, 7, 64)
  `REGFILE_COMPARE(u_plane_mem0, u_plane_mem0, 7, 64)
  `REGFILE_COMPARE(u_plane_mem1, u_plane_mem1, 7, 64)
  `REGFILE_COMPARE(u_src_mem0, u_src_store.u_src_mem0, 5, 46)
  `REGFILE_COMPARE(u_src_mem1, u_src_store.u_src_mem1, 5, 46)

  localparam int MACRO_COUNT = 7;

  string label;
  longint cycles = 0;
  int output_differences = 0;

  initial
    if (!$value$plusargs("label=%s", label))
      label = "design";

  task automatic differ(string name, string free_value, string gated_value);
    $display("FAIL access-compare: %s, cycle %0d, output %s: release 1.1 %s, release 1.4 %s", label,
             bench.cycle, name, free_value, gated_value);
    output_differences++;
  endtask

`define OUTPUT_COMPARE(name) \
  if (name !== bench.dut.name) \
    differ(`"name`", $sformatf("%h", name), $sformatf("%h", bench.dut.name));

  // outputs of both releases, in the middle of each cycle
  always @(negedge bench.clk iff bench.cycle > 0) begin
    cycles++;
    `OUTPUT_COMPARE(desc_ready)
    `OUTPUT_COMPARE(ref_ready)
    `OUTPUT_COMPARE(src_ready)
    `OUTPUT_COMPARE(dec_valid)
    `OUTPUT_COMPARE(dec_data)
    `OUTPUT_COMPARE(s_axi_awready)
    `OUTPUT_COMPARE(s_axi_wready)
    `OUTPUT_COMPARE(s_axi_bvalid)
    `OUTPUT_COMPARE(s_axi_bresp)
    `OUTPUT_COMPARE(s_axi_arready)
    `OUTPUT_COMPARE(s_axi_rvalid)
    `OUTPUT_COMPARE(s_axi_rdata)
    `OUTPUT_COMPARE(s_axi_rresp)
    `OUTPUT_COMPARE(scan_out)
    if (output_differences > 0)
      $finish;
  end

  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  final begin
    string names [MACRO_COUNT];
    longint reads [MACRO_COUNT];
    longint writes [MACRO_COUNT];
    int differences;
    int failed;
    longint read_total;
    longint write_total;

    names = '{u_ref_mem0.MACRO, u_ref_mem1.MACRO, u_ref_mem2.MACRO, u_plane_mem0.MACRO,
              u_plane_mem1.MACRO, u_src_mem0.MACRO, u_src_mem1.MACRO};
    reads = '{u_ref_mem0.reads, u_ref_mem1.reads, u_ref_mem2.reads, u_plane_mem0.reads,
              u_plane_mem1.reads, u_src_mem0.reads, u_src_mem1.reads};
    writes = '{u_ref_mem0.writes, u_ref_mem1.writes, u_ref_mem2.writes, u_plane_mem0.writes,
               u_plane_mem1.writes, u_src_mem0.writes, u_src_mem1.writes};
    differences = output_differences + u_ref_mem0.differences + u_ref_mem1.differences
                  + u_ref_mem2.differences + u_plane_mem0.differences + u_plane_mem1.differences
                  + u_src_mem0.differences + u_src_mem1.differences;

    $display("%s %7s %7s", padded("register file", 24), "reads", "writes");
    failed = 0;
    read_total = 0;
    write_total = 0;
    foreach (names[i]) begin
      $display("%s %7d %7d", padded(names[i], 24), reads[i], writes[i]);
      read_total += reads[i];
      write_total += writes[i];
      if (differences == 0 && (reads[i] == 0 || writes[i] == 0)) begin
        $display("FAIL access-compare: %s, %s: %0d reads and %0d writes", label, names[i],
                 reads[i], writes[i]);
        failed++;
      end
    end
    if (bench.errors > 0) begin
      $display("FAIL access-compare: %s, the testbench failed", label);
      failed++;
    end
    if (differences == 0 && bench.decided == 0) begin
      $display("FAIL access-compare: %s, no unit decided in %0d cycles", label, cycles);
      failed++;
    end
    if (differences == 0 && failed == 0)
      $display("PASS access-compare: %s, %0d register files read %0d and written %0d times in %0d cycles, every access and read data equal in both releases, outputs equal, %0d units decided",
               label, MACRO_COUNT, read_total, write_total, cycles, bench.decided);
  end

endmodule
