module ifd_desc_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        run,
  input  logic        scan_en,
  input  logic        push,
  input  logic [39:0] push_data,
  input  logic        pop,
  output logic [39:0] head_data,
  output logic        head_valid,
  output logic        space_q
);

  logic [39:0] entries_q [4];
  logic [1:0]  write_pointer_q;
  logic [1:0]  read_pointer_q;
  logic [2:0]  count_q;
  logic [2:0]  count_next;
  logic        clk_control;
  logic        clk_entries;

  ifd_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (run | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  ifd_clock_gate u_gate_entries (
    .clk         (clk),
    .enable      ((run & push) | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_entries)
  );

  assign count_next = count_q + 3'(push) - 3'(pop);

  // space for the port register and for a transfer in this cycle
  always_ff @(posedge clk_control) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      head_valid <= 1'b0;
      space_q <= 1'b1;
    end else begin
      write_pointer_q <= write_pointer_q + 2'(push);
      read_pointer_q <= read_pointer_q + 2'(pop);
      count_q <= count_next;
      head_valid <= count_next != 3'd0;
      space_q <= 4'(count_next) + 4'(space_q) <= 4'd3;
    end
  end

  always_ff @(posedge clk_entries) begin
    entries_q[write_pointer_q] <= push_data;
  end

  assign head_data = entries_q[read_pointer_q];

  no_overflow: assert property (@(posedge clk) disable iff (reset) !(run && push && !pop && count_q == 3'd4));
  no_underflow: assert property (@(posedge clk) disable iff (reset) !(run && pop && count_q == 3'd0));

endmodule
