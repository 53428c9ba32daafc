module ifd_resid #(
  parameter int COLUMNS = 2
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    run,
  input  logic                    scan_en,

  input  logic                    pred_valid,
  input  logic [1:0]              pred_filter,
  input  logic [2:0]              pred_column,
  input  logic [2:0]              pred_row,
  input  logic                    pred_last,
  input  logic [3*COLUMNS*10-1:0] pred_data,
  input  logic [COLUMNS*10-1:0]   pred_source,
  input  logic [11:0]             pred_lambda,
  input  logic [11:0]             pred_step,
  input  logic [7:0]              pred_tag,

  output logic                    resid_valid,
  output logic [1:0]              resid_filter,
  output logic [1:0]              resid_block,
  output logic [1:0]              resid_row,
  output logic                    resid_last,
  output logic [3*4*11-1:0]       resid_data,
  output logic [11:0]             resid_lambda,
  output logic [11:0]             resid_step,
  output logic [7:0]              resid_tag
);

  localparam int GROUPS = 4 / COLUMNS;
  localparam int KEPT = GROUPS - 1;
  localparam int GROUP_BITS = 3 * COLUMNS * 11;
  localparam int GROUP_SHIFT = $clog2(COLUMNS);

  // residual of the incoming group
  logic [GROUP_BITS-1:0] fresh;

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      for (int k = 0; k < COLUMNS; k++) begin
        fresh[(v*COLUMNS+k)*11 +: 11] = {1'b0, pred_source[k*10 +: 10]} - {1'b0, pred_data[(v*COLUMNS+k)*10 +: 10]};
      end
    end
  end

  // place of the group within its four columns
  logic [1:0] group;
  logic       emit;

  assign group = pred_column[1:0] >> GROUP_SHIFT;
  assign emit = pred_valid & (group == 2'(KEPT));

  // earlier groups of each row
  logic [GROUP_BITS-1:0] kept [8][KEPT];

  for (genvar r = 0; r < 8; r++) begin : g_row
    for (genvar g = 0; g < KEPT; g++) begin : g_group
      logic                  keep_enable;
      logic                  keep_clk;
      logic [GROUP_BITS-1:0] kept_q;

      assign keep_enable = (run & pred_valid & (pred_row == 3'(r)) & (group == 2'(g))) | reset;

      ifd_clock_gate u_keep_gate (
        .clk         (clk),
        .enable      (keep_enable),
        .test_enable (scan_en),
        .gated_clk   (keep_clk)
      );

      always_ff @(posedge keep_clk) begin
        kept_q <= fresh;
      end

      assign kept[r][g] = kept_q;
    end
  end

  // assemble a row of four
  logic [3*4*11-1:0] row_data;

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      for (int g = 0; g < KEPT; g++) begin
        for (int k = 0; k < COLUMNS; k++) begin
          row_data[(v*4+g*COLUMNS+k)*11 +: 11] = kept[pred_row][g][(v*COLUMNS+k)*11 +: 11];
        end
      end
      for (int k = 0; k < COLUMNS; k++) begin
        row_data[(v*4+KEPT*COLUMNS+k)*11 +: 11] = fresh[(v*COLUMNS+k)*11 +: 11];
      end
    end
  end

  // output row
  logic row_clk;

  ifd_clock_gate u_row_gate (
    .clk         (clk),
    .enable      ((run & emit) | reset),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    resid_filter <= pred_filter;
    resid_block <= {pred_row[2], pred_column[2]};
    resid_row <= pred_row[1:0];
    resid_last <= pred_last;
    resid_data <= row_data;
    resid_lambda <= pred_lambda;
    resid_step <= pred_step;
    resid_tag <= pred_tag;
  end

  // output valid
  logic valid_clk;

  ifd_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      ((run & (emit | resid_valid)) | reset),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset) begin
      resid_valid <= 1'b0;
    end else begin
      resid_valid <= emit;
    end
  end

endmodule
