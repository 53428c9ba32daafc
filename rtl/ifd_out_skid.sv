module ifd_out_skid (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [63:0] in_data,

  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready
);

  logic        head_valid_q;
  logic        spare_valid_q;
  logic [63:0] spare_q;
  logic        pop;
  logic        head_load;
  logic        spare_load;

  // the registered reset masks the port from its first cycle
  assign out_valid = head_valid_q & ~reset;

  assign pop = out_valid & out_ready;
  assign head_load = (pop | ~head_valid_q) & (spare_valid_q | in_valid);
  assign spare_load = in_valid & head_valid_q & ~(pop & ~spare_valid_q);

  // occupancy
  logic valid_clk;

  ifd_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (in_valid | pop | reset),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      head_valid_q <= (head_valid_q & ~pop) | spare_valid_q | in_valid;
      spare_valid_q <= spare_load | (spare_valid_q & ~pop);
    end
  end

  // head entry drives the port
  logic head_clk;

  ifd_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= spare_valid_q ? spare_q : in_data;
  end

  // second entry
  logic spare_clk;

  ifd_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load | reset),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_q <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(in_valid && spare_valid_q && !pop))
        else $error("ifd_out_skid: decision arrived with both entries full");
    end
  end

endmodule
