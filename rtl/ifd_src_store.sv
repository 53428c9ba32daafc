module ifd_src_store (
  input  logic        clk,
  input  logic        reset,
  input  logic        run,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [79:0] write_data,
  input  logic        read_request,
  input  logic [4:0]  read_address,
  input  logic        read_last,
  output logic [79:0] read_data,
  output logic        window_done,
  output logic        space_q
);

  logic [4:0]  write_address_q;
  logic [5:0]  rows_used_q;
  logic [5:0]  rows_used_next;
  logic        write_enable;
  logic        read_enable;
  logic        release_window;
  logic [45:0] read_word [2];
  logic [45:0] write_word [2];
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

  assign rows_used_next = rows_used_q + 6'(write_enable) - (release_window ? 6'd8 : 6'd0);

  // address 8*slot+row counts through all 32 rows
  always_ff @(posedge clk_control) begin
    if (reset) begin
      write_address_q <= '0;
      rows_used_q <= '0;
      window_done <= 1'b0;
      space_q <= 1'b1;
    end else begin
      if (write_enable) begin
        write_address_q <= write_address_q + 5'd1;
      end
      rows_used_q <= rows_used_next;
      window_done <= write_enable & (write_address_q[2:0] == 3'd7);
      space_q <= 7'(rows_used_next) + 7'(space_q) <= 7'd31;
    end
  end

  // row bits 45:0 and 79:46 in macros 0 and 1
  assign write_word[0] = write_data[45:0];
  assign write_word[1] = {12'd0, write_data[79:46]};

  ifd_sram_32x46 u_src_mem0 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_word[0]),
    .write_enable  (write_enable),
    .write_address (write_address_q),
    .write_data    (write_word[0])
  );

  ifd_sram_32x46 u_src_mem1 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_word[1]),
    .write_enable  (write_enable),
    .write_address (write_address_q),
    .write_data    (write_word[1])
  );

  assign read_data = {read_word[1][33:0], read_word[0]};

  no_overrun: assert property (@(posedge clk) disable iff (reset) !(write_enable && rows_used_q == 6'd32));

endmodule
