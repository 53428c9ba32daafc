module ifd_rate (
  input  logic               clk,
  input  logic               reset,
  input  logic               run,
  input  logic               scan_en,

  input  logic               coef_valid,
  input  logic [1:0]         coef_filter,
  input  logic [1:0]         coef_block,
  input  logic               coef_last,
  input  logic [3*16*15-1:0] coef_data,
  input  logic [11:0]        coef_lambda,
  input  logic [11:0]        coef_step,
  input  logic [7:0]         coef_tag,

  input  logic [287:0]       table_bits,
  input  logic               commit_request,
  output logic               commit_done,

  output logic               sum_valid,
  output logic [1:0]         sum_filter,
  output logic               sum_last,
  output logic [3*19-1:0]    sum_satd,
  output logic [3*12-1:0]    sum_rate,
  output logic [11:0]        sum_lambda,
  output logic [7:0]         sum_tag
);

  // zig-zag scan as positions 4u+v
  localparam logic [3:0] SCAN [16] = '{4'd0, 4'd1, 4'd4, 4'd8, 4'd5, 4'd2, 4'd3, 4'd6,
                                        4'd9, 4'd12, 4'd13, 4'd10, 4'd7, 4'd11, 4'd14, 4'd15};

  function automatic logic [1:0] band_of(input int position);
    int frequency;
    frequency = position / 4 + position % 4;
    if (frequency == 0) begin
      return 2'd0;
    end else if (frequency <= 2) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  // pipeline control
  logic [2:0]  select_q;
  logic        p1_valid_q;
  logic        p2_valid_q;
  logic        p3_valid_q;
  logic        p4_valid_q;
  logic [1:0]  p1_pair_q;
  logic [1:0]  p2_pair_q;
  logic [1:0]  p3_pair_q;
  logic [1:0]  p4_pair_q;
  logic [1:0]  p1_block_q;
  logic [1:0]  p2_block_q;
  logic [1:0]  p3_block_q;
  logic [1:0]  p4_block_q;
  logic [1:0]  p1_filter_q;
  logic [1:0]  p2_filter_q;
  logic [1:0]  p3_filter_q;
  logic [1:0]  p4_filter_q;
  logic        p1_last_q;
  logic        p2_last_q;
  logic        p3_last_q;
  logic        p4_last_q;
  logic        group_done;
  logic        control_clk;

  assign group_done = p4_valid_q & (p4_pair_q == 2'd2) & (p4_block_q == 2'd3);

  ifd_clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((run & (coef_valid | (|select_q) | p1_valid_q | p2_valid_q | p3_valid_q | p4_valid_q | sum_valid)) | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      select_q <= 3'b000;
      p1_valid_q <= 1'b0;
      p2_valid_q <= 1'b0;
      p3_valid_q <= 1'b0;
      p4_valid_q <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      select_q <= {select_q[1:0], coef_valid};
      p1_valid_q <= |select_q;
      p2_valid_q <= p1_valid_q;
      p3_valid_q <= p2_valid_q;
      p4_valid_q <= p3_valid_q;
      sum_valid <= group_done;
    end
  end

  // block capture
  logic [11:0] bcast_step_q;
  logic [1:0]  block_filter_q;
  logic [1:0]  block_index_q;
  logic        block_last_q;
  logic [11:0] block_lambda_q;
  logic [7:0]  block_tag_q;
  logic        block_clk;

  ifd_clock_gate u_block_gate (
    .clk         (clk),
    .enable      ((run & coef_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    bcast_step_q <= coef_step;
    block_filter_q <= coef_filter;
    block_index_q <= coef_block;
    block_last_q <= coef_last;
    block_lambda_q <= coef_lambda;
    block_tag_q <= coef_tag;
  end

  // p1: one pair a cycle, magnitudes and thresholds
  logic [16*15-1:0] pair_coef;
  logic [1:0]       select_pair;
  logic [12:0]      threshold1;
  logic [12:0]      threshold2;
  logic [13:0]      threshold3;
  logic [13:0]      magnitude [16];
  logic [13:0]      magnitude_q [16];
  logic [38:0]      bcast_step_bin_q;
  logic             p1_clk;

  // coef_data still holds this block, because the next one is at least four cycles behind
  always_comb begin
    pair_coef = ({240{select_q[0]}} & coef_data[0 +: 240])
              | ({240{select_q[1]}} & coef_data[240 +: 240])
              | ({240{select_q[2]}} & coef_data[480 +: 240]);
    select_pair = {select_q[2], select_q[1]};
    for (int i = 0; i < 16; i++) begin
      logic [14:0] coef;
      coef = pair_coef[i*15 +: 15];
      magnitude[i] = 14'(coef[14] ? -coef : coef);
    end
  end

  assign threshold1 = ({1'b0, bcast_step_q} + 13'd1) >> 1;
  assign threshold2 = {1'b0, bcast_step_q} + threshold1;
  assign threshold3 = {1'b0, threshold2} + {2'b00, bcast_step_q};

  ifd_clock_gate u_p1_gate (
    .clk         (clk),
    .enable      ((run & (|select_q)) | reset),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    magnitude_q <= magnitude;
    bcast_step_bin_q <= {threshold3, threshold2[12:0], threshold1[11:0]};
    p1_pair_q <= select_pair;
    p1_block_q <= block_index_q;
    p1_filter_q <= block_filter_q;
    p1_last_q <= block_last_q;
  end

  // group fields, taken while the group's last block is in p1
  logic fields_clk;

  ifd_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      ((run & select_q[0] & (block_index_q == 2'd3)) | reset),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    sum_lambda <= block_lambda_q;
    sum_tag <= block_tag_q;
  end

  // p2: level bins and satd partial sums
  logic [11:0] t1;
  logic [12:0] t2;
  logic [13:0] t3;
  logic [1:0]  level_bin [16];
  logic [1:0]  bin_q [16];
  logic [15:0] satd_part [4];
  logic [15:0] satd_part_q [4];
  logic        p2_clk;

  assign t1 = bcast_step_bin_q[11:0];
  assign t2 = bcast_step_bin_q[24:12];
  assign t3 = bcast_step_bin_q[38:25];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (magnitude_q[i] >= t3) begin
        level_bin[i] = 2'd3;
      end else if (magnitude_q[i] >= 14'(t2)) begin
        level_bin[i] = 2'd2;
      end else if (magnitude_q[i] >= 14'(t1)) begin
        level_bin[i] = 2'd1;
      end else begin
        level_bin[i] = 2'd0;
      end
    end
    for (int g = 0; g < 4; g++) begin
      satd_part[g] = 16'(magnitude_q[4*g]) + 16'(magnitude_q[4*g+1]) + 16'(magnitude_q[4*g+2]) + 16'(magnitude_q[4*g+3]);
    end
  end

  ifd_clock_gate u_p2_gate (
    .clk         (clk),
    .enable      ((run & p1_valid_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    bin_q <= level_bin;
    satd_part_q <= satd_part;
    p2_pair_q <= p1_pair_q;
    p2_block_q <= p1_block_q;
    p2_filter_q <= p1_filter_q;
    p2_last_q <= p1_last_q;
  end

  // p3: run classes and table lookup in the shadow
  // every coefficient of a block has the parity of the residual sum, so the sum of the 16
  // magnitudes is even and Round2 by 1 needs no rounding add
  logic [287:0] shadow_q;
  logic [18:0]  zero_before;
  logic [5:0]   entry [16];
  logic [5:0]   entry_q [16];
  logic [17:0]  satd_sum;
  logic [16:0]  satd_block_q;
  logic         p3_clk;

  always_comb begin
    zero_before[2:0] = 3'b000;
    for (int k = 0; k < 16; k++) begin
      zero_before[k+3] = (bin_q[SCAN[k]] == 2'd0);
    end
    for (int k = 0; k < 16; k++) begin
      logic [1:0] zero_run;
      logic [5:0] index;
      if (zero_before[k+2] & zero_before[k+1] & zero_before[k]) begin
        zero_run = 2'd3;
      end else if (zero_before[k+2] & zero_before[k+1]) begin
        zero_run = 2'd2;
      end else if (zero_before[k+2]) begin
        zero_run = 2'd1;
      end else begin
        zero_run = 2'd0;
      end
      index = {band_of(int'(SCAN[k])), bin_q[SCAN[k]], zero_run};
      entry[k] = shadow_q[index*6 +: 6];
    end
    satd_sum = 18'(satd_part_q[0]) + 18'(satd_part_q[1]) + 18'(satd_part_q[2]) + 18'(satd_part_q[3]);
  end

  ifd_clock_gate u_p3_gate (
    .clk         (clk),
    .enable      ((run & p2_valid_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    entry_q <= entry;
    satd_block_q <= 17'(satd_sum >> 1);
    p3_pair_q <= p2_pair_q;
    p3_block_q <= p2_block_q;
    p3_filter_q <= p2_filter_q;
    p3_last_q <= p2_last_q;
  end

  // unit busy from its first lookup to its last
  logic busy_q;
  logic busy_clk;

  ifd_clock_gate u_busy_gate (
    .clk         (clk),
    .enable      ((run & p2_valid_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (busy_clk)
  );

  always_ff @(posedge busy_clk) begin
    if (reset) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= ~(p2_last_q & (p2_pair_q == 2'd2));
    end
  end

  // shadow load between units
  logic shadow_load;
  logic shadow_clk;

  assign shadow_load = run & commit_request & ~commit_done & ~busy_q & ~p2_valid_q;

  ifd_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load | reset),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_q <= table_bits;
  end

  // done is cleared without run, so that a stall cannot hold it against a new commit
  logic done_clk;

  ifd_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (shadow_load | (commit_done & ~commit_request) | reset),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (reset) begin
      commit_done <= 1'b0;
    end else begin
      commit_done <= shadow_load;
    end
  end

  // p4: rate partial sums
  logic [7:0]  rate_part [4];
  logic [7:0]  rate_part_q [4];
  logic [16:0] p4_satd_q;
  logic        p4_clk;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      rate_part[g] = 8'(entry_q[4*g]) + 8'(entry_q[4*g+1]) + 8'(entry_q[4*g+2]) + 8'(entry_q[4*g+3]);
    end
  end

  ifd_clock_gate u_p4_gate (
    .clk         (clk),
    .enable      ((run & p3_valid_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (p4_clk)
  );

  always_ff @(posedge p4_clk) begin
    rate_part_q <= rate_part;
    p4_satd_q <= satd_block_q;
    p4_pair_q <= p3_pair_q;
    p4_block_q <= p3_block_q;
    p4_filter_q <= p3_filter_q;
    p4_last_q <= p3_last_q;
  end

  // p5: per-pair sums over the four blocks
  logic [9:0] rate_block;

  assign rate_block = 10'(rate_part_q[0]) + 10'(rate_part_q[1]) + 10'(rate_part_q[2]) + 10'(rate_part_q[3]);

  for (genvar v = 0; v < 3; v++) begin : g_pair
    logic [18:0] satd_q;
    logic [11:0] rate_q;
    logic [18:0] satd_base;
    logic [11:0] rate_base;
    logic        sum_clk;

    assign satd_base = (p4_block_q == 2'd0) ? 19'd0 : satd_q;
    assign rate_base = (p4_block_q == 2'd0) ? 12'd0 : rate_q;

    ifd_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      ((run & p4_valid_q & (p4_pair_q == 2'(v))) | reset),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      satd_q <= satd_base + 19'(p4_satd_q);
      rate_q <= rate_base + 12'(rate_block);
    end

    assign sum_satd[v*19 +: 19] = satd_q;
    assign sum_rate[v*12 +: 12] = rate_q;
  end

  logic group_clk;

  ifd_clock_gate u_group_gate (
    .clk         (clk),
    .enable      ((run & group_done) | reset),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    sum_filter <= p4_filter_q;
    sum_last <= p4_last_q;
  end

  // a new block must not arrive before the last pair is taken
  always_ff @(posedge clk) begin
    if (!reset && run && coef_valid) begin
      assert (select_q == 3'b000)
        else $error("ifd_rate: block arrived before the previous one was taken");
    end
  end

endmodule
