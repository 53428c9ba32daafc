module ifd_hpass #(
  parameter int COLUMNS = 2
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    run,
  input  logic                    scan_en,
  input  logic                    step_valid,
  input  logic                    step_first,
  input  logic [1:0]              step_type,
  input  logic [2:0]              step_group,
  input  logic [3:0]              step_row,
  input  logic                    step_buffer,
  input  logic [149:0]            ref_data,
  input  logic [159:0]            bcast_coef_h_q,
  output logic [1:0]              plane_write_enable,
  output logic                    plane_write_valid_q,
  output logic                    plane_write_buffer_q,
  output logic [6:0]              plane_write_address_q,
  output logic [63:0]             plane_write_data_q,
  output logic [63:0]             plane_write_mask_q
);

  localparam int LANE_BITS = 16 * COLUMNS;

  logic         s1_valid_q;
  logic         s1_first_q;
  logic         s1_row_start_q;
  logic [1:0]   s1_type_q;
  logic [2:0]   s1_group_q;
  logic [3:0]   s1_row_q;
  logic         s1_buffer_q;

  logic [149:0] row_q;
  logic [159:0] bcast_coef_hlane_q;
  logic         s2_valid_q;
  logic [1:0]   s2_type_q;
  logic [2:0]   s2_group_q;
  logic [3:0]   s2_row_q;
  logic         s2_buffer_q;

  logic         s3_valid_q;
  logic [9:0]   s3_pixel_q [COLUMNS][8];
  logic [6:0]   s3_address_q;
  logic [1:0]   s3_position_q;
  logic         s3_buffer_q;

  logic         s4_valid_q;
  logic [17:0]  s4_product [COLUMNS][8];
  logic [6:0]   s4_address_q;
  logic [1:0]   s4_position_q;
  logic         s4_buffer_q;

  logic         s5_valid_q;
  logic [17:0]  s5_pair_q [COLUMNS][4];
  logic [6:0]   s5_address_q;
  logic [1:0]   s5_position_q;
  logic         s5_buffer_q;

  logic         s6_valid_q;
  logic [17:0]  s6_quad_q [COLUMNS][2];
  logic [6:0]   s6_address_q;
  logic [1:0]   s6_position_q;
  logic         s6_buffer_q;

  logic [9:0]   row_pixel [16];
  // each tap register takes only the low bits that its width needs
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  type_taps;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]   s2_column;
  logic [LANE_BITS-1:0] s6_samples;
  logic [17:0]  s6_sum [COLUMNS];

  logic clk_control;
  logic clk_s1;
  logic clk_s2;
  logic clk_row;
  logic clk_coef;
  logic clk_s3;
  logic clk_s4;
  logic clk_s5;
  logic clk_s6;
  logic clk_s7;

  ifd_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (run | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  ifd_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      ((run & step_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_s1)
  );

  ifd_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      ((run & s1_valid_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_s2)
  );

  ifd_clock_gate u_gate_row (
    .clk         (clk),
    .enable      ((run & s1_valid_q & s1_row_start_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_row)
  );

  ifd_clock_gate u_gate_coef (
    .clk         (clk),
    .enable      ((run & s1_valid_q & s1_first_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_coef)
  );

  ifd_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      ((run & s2_valid_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_s3)
  );

  ifd_clock_gate u_gate_s4 (
    .clk         (clk),
    .enable      ((run & s3_valid_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_s4)
  );

  ifd_clock_gate u_gate_s5 (
    .clk         (clk),
    .enable      ((run & s4_valid_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_s5)
  );

  ifd_clock_gate u_gate_s6 (
    .clk         (clk),
    .enable      ((run & s5_valid_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_s6)
  );

  ifd_clock_gate u_gate_s7 (
    .clk         (clk),
    .enable      ((run & s6_valid_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_s7)
  );

  // stage valids
  always_ff @(posedge clk_control) begin
    if (reset) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
      s5_valid_q <= 1'b0;
      s6_valid_q <= 1'b0;
      plane_write_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= step_valid;
      s2_valid_q <= s1_valid_q;
      s3_valid_q <= s2_valid_q;
      s4_valid_q <= s3_valid_q;
      s5_valid_q <= s4_valid_q;
      s6_valid_q <= s5_valid_q;
      plane_write_valid_q <= s6_valid_q;
    end
  end

  // reference read in flight
  always_ff @(posedge clk_s1) begin
    s1_first_q <= step_first;
    s1_row_start_q <= (step_type == 2'd0) & (step_group == 3'd0);
    s1_type_q <= step_type;
    s1_group_q <= step_group;
    s1_row_q <= step_row;
    s1_buffer_q <= step_buffer;
  end

  always_ff @(posedge clk_s2) begin
    s2_type_q <= s1_type_q;
    s2_group_q <= s1_group_q;
    s2_row_q <= s1_row_q;
    s2_buffer_q <= s1_buffer_q;
  end

  // row register, held for the row's steps
  always_ff @(posedge clk_row) begin
    row_q <= ref_data;
  end

  // unit coefficients, switched with the unit's first step
  always_ff @(posedge clk_coef) begin
    bcast_coef_hlane_q <= bcast_coef_h_q;
  end

  // column select
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      row_pixel[i] = row_q[i*10 +: 10];
    end
    row_pixel[15] = '0;
    case (s2_type_q)
      2'd0: type_taps = {8'd0, bcast_coef_hlane_q[47:0], 8'd0};
      2'd1: type_taps = {8'd0, bcast_coef_hlane_q[95:48], 8'd0};
      default: type_taps = bcast_coef_hlane_q[159:96];
    endcase
  end

  assign s2_column = 3'(s2_group_q * COLUMNS);

  always_ff @(posedge clk_s3) begin
    for (int c = 0; c < COLUMNS; c++) begin
      for (int k = 0; k < 8; k++) begin
        s3_pixel_q[c][k] <= row_pixel[4'(s2_column) + 4'(c) + 4'(k)];
      end
    end
    s3_address_q <= 7'(30 * s2_type_q) + 7'(2 * s2_row_q) + 7'(s2_column[2]);
    s3_position_q <= s2_column[1:0];
    s3_buffer_q <= s2_buffer_q;
  end

  // widths of the half taps over all phases and types, one hex digit a tap
  // with tap 0 lowest
  localparam logic [31:0] TAP_DIGITS = 32'h2457_8542;

  // taps and products, each of its own width
  for (genvar k = 0; k < 8; k++) begin : g_tap
    localparam int BITS = int'(TAP_DIGITS[4*k +: 4]);
    localparam int WIDTH = 10 + BITS;
    logic [BITS-1:0]  tap_q;
    logic [WIDTH-1:0] product_q [COLUMNS];

    always_ff @(posedge clk_s3) begin
      tap_q <= type_taps[k*8 +: BITS];
    end

    always_ff @(posedge clk_s4) begin
      for (int c = 0; c < COLUMNS; c++) begin
        product_q[c] <= WIDTH'($signed({1'b0, s3_pixel_q[c][k]}) * $signed(tap_q));
      end
    end

    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      assign s4_product[c][k] = 18'($signed(product_q[c]));
    end
  end

  always_ff @(posedge clk_s4) begin
    s4_address_q <= s3_address_q;
    s4_position_q <= s3_position_q;
    s4_buffer_q <= s3_buffer_q;
  end

  // adder tree, rounding constant of Round2(x, 2) on the half taps in the first pair
  always_ff @(posedge clk_s5) begin
    for (int c = 0; c < COLUMNS; c++) begin
      s5_pair_q[c][0] <= s4_product[c][0] + s4_product[c][1] + 18'd2;
      s5_pair_q[c][1] <= s4_product[c][2] + s4_product[c][3];
      s5_pair_q[c][2] <= s4_product[c][4] + s4_product[c][5];
      s5_pair_q[c][3] <= s4_product[c][6] + s4_product[c][7];
    end
    s5_address_q <= s4_address_q;
    s5_position_q <= s4_position_q;
    s5_buffer_q <= s4_buffer_q;
  end

  always_ff @(posedge clk_s6) begin
    for (int c = 0; c < COLUMNS; c++) begin
      s6_quad_q[c][0] <= s5_pair_q[c][0] + s5_pair_q[c][1];
      s6_quad_q[c][1] <= s5_pair_q[c][2] + s5_pair_q[c][3];
    end
    s6_address_q <= s5_address_q;
    s6_position_q <= s5_position_q;
    s6_buffer_q <= s5_buffer_q;
  end

  // every sum fits 18 bits, so the wrapped adds are exact
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      s6_sum[c] = s6_quad_q[c][0] + s6_quad_q[c][1];
      s6_samples[c*16 +: 16] = s6_sum[c][17:2];
    end
  end

  // plane write, the group repeated across the word under its mask
  always_ff @(posedge clk_s7) begin
    plane_write_buffer_q <= s6_buffer_q;
    plane_write_address_q <= s6_address_q;
    plane_write_data_q <= {(64 / LANE_BITS){s6_samples}};
    plane_write_mask_q <= 64'({LANE_BITS{1'b1}}) << (16 * s6_position_q);
  end

  assign plane_write_enable[0] = run & plane_write_valid_q & ~plane_write_buffer_q;
  assign plane_write_enable[1] = run & plane_write_valid_q & plane_write_buffer_q;

endmodule
