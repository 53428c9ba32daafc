module ifd_ref_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         run,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [149:0] write_data,
  input  logic         read_request,
  input  logic [6:0]   read_address,
  input  logic         read_last,
  output logic [149:0] read_data,
  output logic         window_done,
  output logic         space_q
);

  logic [6:0]  write_address_q;
  logic [3:0]  write_row_q;
  logic [6:0]  rows_used_q;
  logic [6:0]  rows_used_next;
  logic        write_enable;
  logic        read_enable;
  logic        release_window;
  logic [63:0] read_word [3];
  logic [63:0] write_word [3];
  logic [63:0] write_mask [3];
  logic        clk_control;

  assign write_enable = run & write_valid;
  assign read_enable = run & read_request;
  assign release_window = read_enable & read_last;

  ifd_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (run | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  // slots follow each other, so 15*slot+row is a plain count to 119
  assign rows_used_next = rows_used_q + 7'(write_enable) - (release_window ? 7'd15 : 7'd0);

  always_ff @(posedge clk_control) begin
    if (reset) begin
      write_address_q <= '0;
      write_row_q <= '0;
      rows_used_q <= '0;
      window_done <= 1'b0;
      space_q <= 1'b1;
    end else begin
      if (write_enable) begin
        write_address_q <= (write_address_q == 7'd119) ? 7'd0 : write_address_q + 7'd1;
        write_row_q <= (write_row_q == 4'd14) ? 4'd0 : write_row_q + 4'd1;
      end
      rows_used_q <= rows_used_next;
      window_done <= write_enable & (write_row_q == 4'd14);
      space_q <= 8'(rows_used_next) + 8'(space_q) <= 8'd119;
    end
  end

  // row bits 63:0, 127:64 and 149:128 in macros 0, 1 and 2
  assign write_word[0] = write_data[63:0];
  assign write_word[1] = write_data[127:64];
  assign write_word[2] = {42'd0, write_data[149:128]};
  assign write_mask[0] = '1;
  assign write_mask[1] = '1;
  assign write_mask[2] = {42'd0, 22'h3fffff};

  ifd_sram_128x64 u_ref_mem0 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_word[0]),
    .write_enable  (write_enable),
    .write_address (write_address_q),
    .write_data    (write_word[0]),
    .write_mask    (write_mask[0])
  );

  ifd_sram_128x64 u_ref_mem1 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_word[1]),
    .write_enable  (write_enable),
    .write_address (write_address_q),
    .write_data    (write_word[1]),
    .write_mask    (write_mask[1])
  );

  ifd_sram_128x64 u_ref_mem2 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_word[2]),
    .write_enable  (write_enable),
    .write_address (write_address_q),
    .write_data    (write_word[2]),
    .write_mask    (write_mask[2])
  );

  assign read_data = {read_word[2][21:0], read_word[1], read_word[0]};

  no_overrun: assert property (@(posedge clk) disable iff (reset) !(write_enable && rows_used_q == 7'd120));

endmodule
