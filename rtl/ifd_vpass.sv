module ifd_vpass #(
  parameter int COLUMNS = 2
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      run,
  input  logic                      scan_en,
  input  logic                      read_valid,
  input  logic                      read_first,
  input  logic                      read_last,
  input  logic [1:0]                read_type,
  input  logic [2:0]                read_group,
  input  logic [3:0]                read_row,
  input  logic                      read_buffer,
  input  logic [6:0]                read_address,
  input  logic [1:0]                read_slot,
  input  logic [11:0]               unit_lambda,
  input  logic [11:0]               unit_step,
  input  logic [7:0]                unit_tag,
  input  logic [159:0]              bcast_coef_v_q,
  output logic [1:0]                plane_read_enable,
  output logic [6:0]                plane_read_address,
  input  logic [63:0]               plane_read_data0,
  input  logic [63:0]               plane_read_data1,
  output logic                      src_read_request,
  output logic [4:0]                src_read_address,
  output logic                      src_read_last,
  input  logic [79:0]               src_read_data,
  output logic                      pred_valid,
  output logic [1:0]                pred_filter,
  output logic [2:0]                pred_column,
  output logic [2:0]                pred_row,
  output logic                      pred_last,
  output logic [3*COLUMNS*10-1:0]   pred_data,
  output logic [COLUMNS*10-1:0]     pred_source,
  output logic [11:0]               pred_lambda,
  output logic [11:0]               pred_step,
  output logic [7:0]                pred_tag
);

  localparam int LANES = 3 * COLUMNS;
  localparam int WORD_GROUPS = 4 / COLUMNS;

  logic                   v1_valid_q;
  logic                   v1_first_q;
  logic                   v1_last_q;
  logic [1:0]             v1_type_q;
  logic [2:0]             v1_group_q;
  logic [3:0]             v1_row_q;
  logic                   v1_buffer_q;
  logic [1:0]             v1_slot_q;

  logic                   v2_valid_q;
  logic                   v2_first_q;
  logic                   v2_last_q;
  logic [1:0]             v2_type_q;
  logic [2:0]             v2_group_q;
  logic [3:0]             v2_row_q;
  logic [1:0]             v2_slot_q;
  logic [16*COLUMNS-1:0]  bcast_plane_src_q;

  logic                   v3_valid_q;
  logic                   v3_first_q;
  logic                   v3_last_q;
  logic [1:0]             v3_type_q;
  logic [2:0]             v3_group_q;
  logic [3:0]             v3_row_q;
  logic [1:0]             v3_slot_q;
  logic [16*COLUMNS-1:0]  bcast_plane_lane_q [3];
  logic [159:0]           bcast_coef_vlane_q;

  logic                   v4_valid_q;
  logic                   v4_first_q;
  logic                   v4_last_q;
  logic [1:0]             v4_type_q;
  logic [2:0]             v4_group_q;
  logic [3:0]             v4_row_q;
  logic [1:0]             v4_slot_q;

  logic                   v5_valid_q;
  logic                   v5_first_q;
  logic                   v5_last_q;
  logic [1:0]             v5_type_q;
  logic [2:0]             v5_group_q;
  logic [3:0]             v5_row_q;
  logic [22:0]            v5_sum [LANES];

  logic [63:0]            plane_word;
  logic [16*COLUMNS-1:0]  word_group [WORD_GROUPS];
  logic [2:0]             v5_column;
  logic                   v4_output_row;
  logic                   v5_output_row;
  logic [9:0]             source_pixel [8];

  logic clk_control;
  logic clk_v1;
  logic clk_v2;
  logic clk_v3;
  logic clk_coef;
  logic clk_v4;
  logic clk_v5;
  logic clk_pred;
  logic clk_unit;

  ifd_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (run | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  ifd_clock_gate u_gate_v1 (
    .clk         (clk),
    .enable      ((run & read_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_v1)
  );

  ifd_clock_gate u_gate_v2 (
    .clk         (clk),
    .enable      ((run & v1_valid_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_v2)
  );

  ifd_clock_gate u_gate_v3 (
    .clk         (clk),
    .enable      ((run & v2_valid_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_v3)
  );

  ifd_clock_gate u_gate_coef (
    .clk         (clk),
    .enable      ((run & v2_valid_q & v2_first_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_coef)
  );

  ifd_clock_gate u_gate_v4 (
    .clk         (clk),
    .enable      ((run & v3_valid_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_v4)
  );

  ifd_clock_gate u_gate_v5 (
    .clk         (clk),
    .enable      ((run & v4_valid_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_v5)
  );

  ifd_clock_gate u_gate_pred (
    .clk         (clk),
    .enable      ((run & v5_valid_q & v5_output_row) | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_pred)
  );

  ifd_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      ((run & v5_valid_q & v5_first_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_unit)
  );

  // plane read
  assign plane_read_enable[0] = run & read_valid & ~read_buffer;
  assign plane_read_enable[1] = run & read_valid & read_buffer;
  assign plane_read_address = read_address;

  // stage valids
  always_ff @(posedge clk_control) begin
    if (reset) begin
      v1_valid_q <= 1'b0;
      v2_valid_q <= 1'b0;
      v3_valid_q <= 1'b0;
      v4_valid_q <= 1'b0;
      v5_valid_q <= 1'b0;
      pred_valid <= 1'b0;
    end else begin
      v1_valid_q <= read_valid;
      v2_valid_q <= v1_valid_q;
      v3_valid_q <= v2_valid_q;
      v4_valid_q <= v3_valid_q;
      v5_valid_q <= v4_valid_q;
      pred_valid <= v5_valid_q & v5_output_row;
    end
  end

  always_ff @(posedge clk_v1) begin
    v1_first_q <= read_first;
    v1_last_q <= read_last;
    v1_type_q <= read_type;
    v1_group_q <= read_group;
    v1_row_q <= read_row;
    v1_buffer_q <= read_buffer;
    v1_slot_q <= read_slot;
  end

  // first broadcast register, beside the plane macros
  assign plane_word = v1_buffer_q ? plane_read_data1 : plane_read_data0;
  always_comb begin
    for (int i = 0; i < WORD_GROUPS; i++) begin
      word_group[i] = plane_word[i*16*COLUMNS +: 16*COLUMNS];
    end
  end

  always_ff @(posedge clk_v2) begin
    v2_first_q <= v1_first_q;
    v2_last_q <= v1_last_q;
    v2_type_q <= v1_type_q;
    v2_group_q <= v1_group_q;
    v2_row_q <= v1_row_q;
    v2_slot_q <= v1_slot_q;
    bcast_plane_src_q <= word_group[v1_group_q[$clog2(WORD_GROUPS)-1:0]];
  end

  // second broadcast register, in the lane array, one copy per vertical type to split the fanout
  always_ff @(posedge clk_v3) begin
    v3_first_q <= v2_first_q;
    v3_last_q <= v2_last_q;
    v3_type_q <= v2_type_q;
    v3_group_q <= v2_group_q;
    v3_row_q <= v2_row_q;
    v3_slot_q <= v2_slot_q;
    for (int v = 0; v < 3; v++) begin
      bcast_plane_lane_q[v] <= bcast_plane_src_q;
    end
  end

  // unit coefficients, switched with the unit's first read
  always_ff @(posedge clk_coef) begin
    bcast_coef_vlane_q <= bcast_coef_v_q;
  end

  // stage controls of the products and the filter
  always_ff @(posedge clk_v4) begin
    v4_first_q <= v3_first_q;
    v4_last_q <= v3_last_q;
    v4_type_q <= v3_type_q;
    v4_group_q <= v3_group_q;
    v4_row_q <= v3_row_q;
    v4_slot_q <= v3_slot_q;
  end

  always_ff @(posedge clk_v5) begin
    v5_first_q <= v4_first_q;
    v5_last_q <= v4_last_q;
    v5_type_q <= v4_type_q;
    v5_group_q <= v4_group_q;
    v5_row_q <= v4_row_q;
  end

  // widths of the half taps over all phases, one hex digit a tap with tap 0
  // lowest, zero where a tap is always zero
  function automatic int tap_bits(input int filter, input int tap);
    logic [31:0] digits;
    case (filter)
      0: digits = 32'h0247_8420;
      1: digits = 32'h0256_8520;
      default: digits = 32'h2457_8542;
    endcase
    return int'(digits[4*tap +: 4]);
  endfunction

  function automatic int tap_offset(input int filter, input int tap);
    return (filter == 2) ? 96 + 8 * tap : 48 * filter + 8 * (tap - 1);
  endfunction

  // lane v*COLUMNS+k filters column k with type v
  for (genvar v = 0; v < 3; v++) begin : g_type
    for (genvar k = 0; k < COLUMNS; k++) begin : g_lane
      logic [15:0] sample;
      logic [22:0] product [8];
      logic [22:0] sum_q;

      assign sample = bcast_plane_lane_q[v][k*16 +: 16];
      assign v5_sum[v*COLUMNS+k] = sum_q;

      for (genvar j = 0; j < 8; j++) begin : g_tap
        if (tap_bits(v, j) == 0) begin : g_zero
          assign product[j] = '0;
        end else begin : g_product
          localparam int BITS = tap_bits(v, j);
          localparam int WIDTH = 15 + BITS;
          logic [WIDTH-1:0] product_q;

          always_ff @(posedge clk_v4) begin
            product_q <= WIDTH'($signed(sample) * $signed(bcast_coef_vlane_q[tap_offset(v, j) +: BITS]));
          end

          assign product[j] = 23'($signed(product_q));
        end
      end

      // transposed filter, rounding constant of Round2(x, 10) enters at the tail
      if (v == 2) begin : g_eight
        logic [22:0] chain_q [7];

        always_ff @(posedge clk_v5) begin
          sum_q <= product[7] + chain_q[0];
          for (int i = 0; i < 6; i++) begin
            chain_q[i] <= product[6-i] + chain_q[i+1];
          end
          chain_q[6] <= product[0] + 23'd512;
        end
      end else begin : g_six
        logic [22:0] chain_q [6];

        always_ff @(posedge clk_v5) begin
          sum_q <= chain_q[0];
          for (int i = 0; i < 5; i++) begin
            chain_q[i] <= product[6-i] + chain_q[i+1];
          end
          chain_q[5] <= product[1] + 23'd512;
        end
      end
    end
  end

  // source row for the output row now in the filter
  assign v4_output_row = v4_row_q >= 4'd7;
  assign src_read_request = v4_valid_q & v4_output_row;
  assign src_read_address = {v4_slot_q, 3'(v4_row_q - 4'd7)};
  assign src_read_last = v4_last_q;

  // clipped predictions
  assign v5_output_row = v5_row_q >= 4'd7;
  assign v5_column = 3'(v5_group_q * COLUMNS);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      source_pixel[i] = src_read_data[i*10 +: 10];
    end
  end

  always_ff @(posedge clk_pred) begin
    pred_filter <= v5_type_q;
    pred_column <= v5_column;
    pred_row <= 3'(v5_row_q - 4'd7);
    pred_last <= v5_last_q;
    for (int l = 0; l < LANES; l++) begin
      if (v5_sum[l][22]) begin
        pred_data[l*10 +: 10] <= 10'd0;
      end else if (v5_sum[l][21:20] != 2'd0) begin
        pred_data[l*10 +: 10] <= 10'd1023;
      end else begin
        pred_data[l*10 +: 10] <= v5_sum[l][19:10];
      end
    end
    for (int k = 0; k < COLUMNS; k++) begin
      pred_source[k*10 +: 10] <= source_pixel[v5_column + 3'(k)];
    end
  end

  // unit fields, taken when the unit's first read leaves the filter
  always_ff @(posedge clk_unit) begin
    pred_lambda <= unit_lambda;
    pred_step <= unit_step;
    pred_tag <= unit_tag;
  end

endmodule
