module ifd_sram_32x46 (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data
);

  logic read_active;
  logic write_active;

  // enables stay low in shift and in reset
  assign read_active = read_enable & ~scan_en & ~reset;
  assign write_active = write_enable & ~scan_en & ~reset;

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_active),
    .wen_in    (write_active),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ('1),
    .rdata_out (read_data)
  );

  no_collision: assert property (@(posedge clk) disable iff (reset)
    !(read_active && write_active && read_address == write_address))
    else $error("read and write of word %0d in one cycle", read_address);

endmodule
