module ifd_cost (
  input  logic            clk,
  input  logic            reset,
  input  logic            run,
  input  logic            scan_en,

  input  logic            sum_valid,
  input  logic [1:0]      sum_filter,
  input  logic            sum_last,
  input  logic [3*19-1:0] sum_satd,
  input  logic [3*12-1:0] sum_rate,
  input  logic [11:0]     sum_lambda,
  input  logic [7:0]      sum_tag,

  output logic            decision_valid,
  output logic [63:0]     decision_data
);

  // pipeline control
  logic [2:0] select_q;
  logic       q1_valid_q;
  logic       q2_valid_q;
  logic       decision_pending_q;
  logic       q2_final_q;
  logic       control_clk;

  ifd_clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((run & (sum_valid | (|select_q) | q1_valid_q | q2_valid_q | decision_pending_q)) | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      select_q <= 3'b000;
      q1_valid_q <= 1'b0;
      q2_valid_q <= 1'b0;
      decision_pending_q <= 1'b0;
    end else begin
      select_q <= {select_q[1:0], sum_valid};
      q1_valid_q <= |select_q;
      q2_valid_q <= q1_valid_q;
      decision_pending_q <= q2_valid_q & q2_final_q;
    end
  end

  // a frozen pending decision is offered once, in the first cycle with run high
  assign decision_valid = decision_pending_q & run;

  // group capture
  logic [3*19-1:0] hold_satd_q;
  logic [3*12-1:0] hold_rate_q;
  logic [11:0]     bcast_lambda_q;
  logic [7:0]      hold_tag_q;
  logic [1:0]      hold_filter_q;
  logic            hold_last_q;
  logic            hold_clk;

  ifd_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      ((run & sum_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_satd_q <= sum_satd;
    hold_rate_q <= sum_rate;
    bcast_lambda_q <= sum_lambda;
    hold_tag_q <= sum_tag;
    hold_filter_q <= sum_filter;
    hold_last_q <= sum_last;
  end

  // q1: one pair a cycle, lambda times rate in two halves
  logic [18:0] select_satd;
  logic [11:0] select_rate;
  logic [1:0]  select_vertical;
  logic [17:0] q1_low_q;
  logic [17:0] q1_high_q;
  logic [18:0] q1_satd_q;
  logic [11:0] q1_rate_q;
  logic [3:0]  q1_pair_q;
  logic        q1_final_q;
  logic [7:0]  q1_tag_q;
  logic        q1_clk;

  always_comb begin
    select_satd = ({19{select_q[0]}} & hold_satd_q[0 +: 19])
                | ({19{select_q[1]}} & hold_satd_q[19 +: 19])
                | ({19{select_q[2]}} & hold_satd_q[38 +: 19]);
    select_rate = ({12{select_q[0]}} & hold_rate_q[0 +: 12])
                | ({12{select_q[1]}} & hold_rate_q[12 +: 12])
                | ({12{select_q[2]}} & hold_rate_q[24 +: 12]);
    select_vertical = {select_q[2], select_q[1]};
  end

  ifd_clock_gate u_q1_gate (
    .clk         (clk),
    .enable      ((run & (|select_q)) | reset),
    .test_enable (scan_en),
    .gated_clk   (q1_clk)
  );

  always_ff @(posedge q1_clk) begin
    q1_low_q <= 18'(bcast_lambda_q) * 18'(select_rate[5:0]);
    q1_high_q <= 18'(bcast_lambda_q) * 18'(select_rate[11:6]);
    q1_satd_q <= select_satd;
    q1_rate_q <= select_rate;
    q1_pair_q <= 4'(3 * select_vertical) + 4'(hold_filter_q);
    q1_final_q <= hold_last_q & select_q[2];
    q1_tag_q <= hold_tag_q;
  end

  // q2: cost, the low half has no bits below 2**4 to carry out of the shift
  logic [20:0] q2_cost_q;
  logic [18:0] q2_satd_q;
  logic [11:0] q2_rate_q;
  logic [3:0]  q2_pair_q;
  logic [7:0]  q2_tag_q;
  logic        q2_clk;

  ifd_clock_gate u_q2_gate (
    .clk         (clk),
    .enable      ((run & q1_valid_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (q2_clk)
  );

  always_ff @(posedge q2_clk) begin
    q2_cost_q <= 21'(q1_satd_q) + 21'(q1_low_q >> 4) + (21'(q1_high_q) << 2);
    q2_satd_q <= q1_satd_q;
    q2_rate_q <= q1_rate_q;
    q2_pair_q <= q1_pair_q;
    q2_final_q <= q1_final_q;
    q2_tag_q <= q1_tag_q;
  end

  // q3: running minimum, lower pair wins a tie
  logic [20:0] best_cost_q;
  logic [18:0] best_satd_q;
  logic [11:0] best_rate_q;
  logic [3:0]  best_pair_q;
  logic [7:0]  best_tag_q;
  logic        take;
  logic        best_clk;

  assign take = (q2_pair_q == 4'd0)
              | (q2_cost_q < best_cost_q)
              | ((q2_cost_q == best_cost_q) & (q2_pair_q < best_pair_q));

  ifd_clock_gate u_best_gate (
    .clk         (clk),
    .enable      ((run & q2_valid_q & take) | reset),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_cost_q <= q2_cost_q;
    best_satd_q <= q2_satd_q;
    best_rate_q <= q2_rate_q;
    best_pair_q <= q2_pair_q;
    best_tag_q <= q2_tag_q;
  end

  assign decision_data = {best_rate_q, best_satd_q, best_cost_q, best_pair_q, best_tag_q};

  // groups come at least four blocks apart
  always_ff @(posedge clk) begin
    if (!reset && run && sum_valid) begin
      assert (select_q == 3'b000)
        else $error("ifd_cost: group arrived before the previous one was taken");
    end
  end

endmodule
