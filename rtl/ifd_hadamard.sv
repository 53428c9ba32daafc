module ifd_hadamard (
  input  logic               clk,
  input  logic               reset,
  input  logic               run,
  input  logic               scan_en,

  input  logic               resid_valid,
  input  logic [1:0]         resid_filter,
  input  logic [1:0]         resid_block,
  input  logic [1:0]         resid_row,
  input  logic               resid_last,
  input  logic [3*4*11-1:0]  resid_data,
  input  logic [11:0]        resid_lambda,
  input  logic [11:0]        resid_step,
  input  logic [7:0]         resid_tag,

  output logic               coef_valid,
  output logic [1:0]         coef_filter,
  output logic [1:0]         coef_block,
  output logic               coef_last,
  output logic [3*16*15-1:0] coef_data,
  output logic [11:0]        coef_lambda,
  output logic [11:0]        coef_step,
  output logic [7:0]         coef_tag
);

  // sequency-ordered 4-point transforms
  function automatic logic [51:0] row_transform(input logic [43:0] d);
    logic signed [11:0] sum01;
    logic signed [11:0] sum23;
    logic signed [11:0] diff01;
    logic signed [11:0] diff23;
    logic signed [12:0] f0;
    logic signed [12:0] f1;
    logic signed [12:0] f2;
    logic signed [12:0] f3;
    sum01 = $signed(d[10:0]) + $signed(d[21:11]);
    sum23 = $signed(d[32:22]) + $signed(d[43:33]);
    diff01 = $signed(d[10:0]) - $signed(d[21:11]);
    diff23 = $signed(d[32:22]) - $signed(d[43:33]);
    f0 = sum01 + sum23;
    f1 = sum01 - sum23;
    f2 = diff01 - diff23;
    f3 = diff01 + diff23;
    return {f3, f2, f1, f0};
  endfunction

  function automatic logic [59:0] column_transform(input logic [51:0] r);
    logic signed [13:0] sum01;
    logic signed [13:0] sum23;
    logic signed [13:0] diff01;
    logic signed [13:0] diff23;
    logic signed [14:0] c0;
    logic signed [14:0] c1;
    logic signed [14:0] c2;
    logic signed [14:0] c3;
    sum01 = $signed(r[12:0]) + $signed(r[25:13]);
    sum23 = $signed(r[38:26]) + $signed(r[51:39]);
    diff01 = $signed(r[12:0]) - $signed(r[25:13]);
    diff23 = $signed(r[38:26]) - $signed(r[51:39]);
    c0 = sum01 + sum23;
    c1 = sum01 - sum23;
    c2 = diff01 - diff23;
    c3 = diff01 + diff23;
    return {c3, c2, c1, c0};
  endfunction

  // row transform as each row arrives
  logic [3*4*13-1:0] row_coef;

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      row_coef[v*52 +: 52] = row_transform(resid_data[v*44 +: 44]);
    end
  end

  logic [3*4*13-1:0] rows [4];

  for (genvar i = 0; i < 4; i++) begin : g_row
    logic              row_clk;
    logic [3*4*13-1:0] row_q;

    ifd_clock_gate u_row_gate (
      .clk         (clk),
      .enable      ((run & resid_valid & (resid_row == 2'(i))) | reset),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= row_coef;
    end

    assign rows[i] = row_q;
  end

  // block fields, loaded with the fourth row
  logic info_clk;

  ifd_clock_gate u_info_gate (
    .clk         (clk),
    .enable      ((run & resid_valid & (resid_row == 2'd3)) | reset),
    .test_enable (scan_en),
    .gated_clk   (info_clk)
  );

  always_ff @(posedge info_clk) begin
    coef_filter <= resid_filter;
    coef_block <= resid_block;
    coef_last <= resid_last;
    coef_lambda <= resid_lambda;
    coef_step <= resid_step;
    coef_tag <= resid_tag;
  end

  // column transform once the block is complete
  logic              column_pending_q;
  logic [3*16*15-1:0] column_coef;

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      for (int f = 0; f < 4; f++) begin
        logic [59:0] column;
        column = column_transform({rows[3][v*52+f*13 +: 13], rows[2][v*52+f*13 +: 13],
                                   rows[1][v*52+f*13 +: 13], rows[0][v*52+f*13 +: 13]});
        for (int u = 0; u < 4; u++) begin
          column_coef[(v*16+4*u+f)*15 +: 15] = column[u*15 +: 15];
        end
      end
    end
  end

  logic coef_clk;

  ifd_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      ((run & column_pending_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  // coef_data holds until the next block, at least four cycles, and the rate stage reads it there
  always_ff @(posedge coef_clk) begin
    coef_data <= column_coef;
  end

  // stage valids
  logic valid_clk;

  ifd_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      ((run & (resid_valid | column_pending_q | coef_valid)) | reset),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset) begin
      column_pending_q <= 1'b0;
      coef_valid <= 1'b0;
    end else begin
      column_pending_q <= resid_valid & (resid_row == 2'd3);
      coef_valid <= column_pending_q;
    end
  end

endmodule
