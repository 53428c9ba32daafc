module ifd_sched #(
  parameter int COLUMNS = 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        run,
  input  logic        scan_en,
  input  logic        desc_valid,
  input  logic [39:0] desc_data,
  output logic        desc_pop,
  input  logic        ref_window_done,
  input  logic        src_window_done,
  output logic        coef_h_load_q,
  output logic [3:0]  coef_h_phase_q,
  output logic        coef_v_load_q,
  output logic [3:0]  coef_v_phase_q,
  output logic        ref_read_q,
  output logic [6:0]  ref_read_address_q,
  output logic        ref_read_last_q,
  output logic        hstep_valid_q,
  output logic        hstep_first_q,
  output logic [1:0]  hstep_type_q,
  output logic [2:0]  hstep_group_q,
  output logic [3:0]  hstep_row_q,
  output logic        hstep_buffer_q,
  input  logic        plane_write,
  input  logic        plane_write_buffer,
  input  logic [6:0]  plane_write_address,
  output logic        vread_valid_q,
  output logic        vread_first_q,
  output logic        vread_last_q,
  output logic [1:0]  vread_type_q,
  output logic [2:0]  vread_group_q,
  output logic [3:0]  vread_row_q,
  output logic        vread_buffer_q,
  output logic [6:0]  vread_address_q,
  output logic [1:0]  vread_slot_q,
  output logic [11:0] unit_lambda_q,
  output logic [11:0] unit_step_q,
  output logic [7:0]  unit_tag_q
);

  localparam int GROUPS = 8 / COLUMNS;
  localparam int WORD_GROUPS = 4 / COLUMNS;
  localparam int ROW_STEPS = 3 * GROUPS;
  localparam int UNIT_STEPS = 15 * ROW_STEPS;
  localparam int LEAD = (COLUMNS == 2) ? 156 : 326;
  localparam int PREPARE_AFTER = 16;

  // horizontal pass state
  logic        hprep_valid_q;
  logic [39:0] hprep_desc_q;
  logic [8:0]  h_index_q;
  logic [3:0]  h_row_q;
  logic [1:0]  h_type_q;
  logic [2:0]  h_group_q;
  logic [1:0]  h_unit_q;
  logic [6:0]  ref_base_q;
  logic [3:0]  ref_avail_q;
  logic [2:0]  src_avail_q;
  logic [1:0]  src_next_slot_q;
  logic [35:0] buffer_desc_q [2];
  logic [1:0]  buffer_slot_q [2];

  // plane write port
  logic [8:0]  w_count_q;
  logic [1:0]  w_unit_q;

  // vertical pass state
  logic        vprep_valid_q;
  logic [1:0]  vprep_slot_q;
  logic [8:0]  v_index_q;
  logic [3:0]  v_row_q;
  logic [1:0]  v_type_q;
  logic [2:0]  v_group_q;
  logic [1:0]  v_unit_q;
  logic [1:0]  vread_unit_q;

  logic        h_started;
  logic        h_unit_ready;
  logic        h_previous_read;
  logic        h_go;
  logic        h_start;
  logic        h_group_end;
  logic        h_row_end;
  logic        h_unit_end;
  logic        hprep_load;
  logic        v_started;
  logic [1:0]  v_target;
  logic [1:0]  h_lead_units;
  logic        v_target_begun;
  logic        vprep_load;
  logic        v_written;
  logic        v_go;
  logic        v_start;
  logic        v_column_end;
  logic        v_type_end;
  logic        v_unit_end;
  logic        w_unit_end;

  logic clk_control;
  logic clk_hprep;
  logic clk_hstep;
  logic clk_buffer;
  logic clk_vprep;
  logic clk_vread;

  // horizontal issue
  assign h_started = h_index_q != 9'd0;
  assign h_unit_ready = hprep_valid_q & ~coef_h_load_q & (ref_avail_q != 4'd0) & (src_avail_q != 3'd0);
  assign h_previous_read = (v_unit_q != h_unit_q - 2'd2) | (10'(v_index_q) >= 10'(h_index_q) + 10'(LEAD));
  assign h_go = run & h_previous_read & (h_started | h_unit_ready);
  assign h_start = h_go & ~h_started;
  assign h_group_end = h_group_q == 3'(GROUPS - 1);
  assign h_row_end = h_group_end & (h_type_q == 2'd2);
  assign h_unit_end = h_row_end & (h_row_q == 4'd14);

  // next unit taken from the queue while the current one runs
  assign hprep_load = run & desc_valid & ~hprep_valid_q & (~h_started | (h_index_q >= 9'(PREPARE_AFTER)));
  assign desc_pop = hprep_load;

  // vertical issue
  assign v_started = v_index_q != 9'd0;
  assign v_target = v_started ? v_unit_q + 2'd1 : v_unit_q;
  assign h_lead_units = h_unit_q - v_target;
  assign v_target_begun = (h_lead_units == 2'd1) | ((h_lead_units == 2'd0) & h_started);
  assign vprep_load = run & ~vprep_valid_q & v_target_begun & (~v_started | (v_index_q >= 9'(PREPARE_AFTER)));
  assign v_written = (w_unit_q != v_unit_q) | (10'(w_count_q) >= 10'(v_index_q) + 10'(LEAD));
  assign v_go = run & v_written & (v_started | (vprep_valid_q & ~coef_v_load_q));
  assign v_start = v_go & ~v_started;
  assign v_column_end = v_row_q == 4'd14;
  assign v_type_end = v_column_end & (v_group_q == 3'(GROUPS - 1));
  assign v_unit_end = v_type_end & (v_type_q == 2'd2);

  assign w_unit_end = w_count_q == 9'(UNIT_STEPS - 1);

  ifd_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (run | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  ifd_clock_gate u_gate_hprep (
    .clk         (clk),
    .enable      (hprep_load | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_hprep)
  );

  ifd_clock_gate u_gate_hstep (
    .clk         (clk),
    .enable      (h_go | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_hstep)
  );

  ifd_clock_gate u_gate_buffer (
    .clk         (clk),
    .enable      (h_start | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_buffer)
  );

  ifd_clock_gate u_gate_vprep (
    .clk         (clk),
    .enable      (vprep_load | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_vprep)
  );

  ifd_clock_gate u_gate_vread (
    .clk         (clk),
    .enable      (v_go | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_vread)
  );

  // counters and flags
  always_ff @(posedge clk_control) begin
    if (reset) begin
      hprep_valid_q <= 1'b0;
      coef_h_load_q <= 1'b0;
      h_index_q <= '0;
      h_row_q <= '0;
      h_type_q <= '0;
      h_group_q <= '0;
      h_unit_q <= '0;
      ref_base_q <= '0;
      ref_avail_q <= '0;
      src_avail_q <= '0;
      src_next_slot_q <= '0;
      ref_read_q <= 1'b0;
      hstep_valid_q <= 1'b0;
      w_count_q <= '0;
      w_unit_q <= '0;
      vprep_valid_q <= 1'b0;
      coef_v_load_q <= 1'b0;
      v_index_q <= '0;
      v_row_q <= '0;
      v_type_q <= '0;
      v_group_q <= '0;
      v_unit_q <= '0;
      vread_valid_q <= 1'b0;
    end else begin
      coef_h_load_q <= hprep_load;
      if (hprep_load) begin
        hprep_valid_q <= 1'b1;
      end else if (h_start) begin
        hprep_valid_q <= 1'b0;
      end

      if (h_go) begin
        h_index_q <= h_unit_end ? 9'd0 : h_index_q + 9'd1;
        h_group_q <= h_group_end ? 3'd0 : h_group_q + 3'd1;
        if (h_group_end) begin
          h_type_q <= (h_type_q == 2'd2) ? 2'd0 : h_type_q + 2'd1;
        end
        if (h_row_end) begin
          h_row_q <= h_unit_end ? 4'd0 : h_row_q + 4'd1;
        end
      end
      if (h_go & h_unit_end) begin
        h_unit_q <= h_unit_q + 2'd1;
        ref_base_q <= (ref_base_q == 7'd105) ? 7'd0 : ref_base_q + 7'd15;
      end

      ref_avail_q <= ref_avail_q + 4'(ref_window_done) - 4'(h_start);
      src_avail_q <= src_avail_q + 3'(src_window_done) - 3'(h_start);
      src_next_slot_q <= src_next_slot_q + 2'(h_start);
      ref_read_q <= h_go & (h_group_q == 3'd0) & (h_type_q == 2'd0);
      hstep_valid_q <= h_go;

      if (plane_write) begin
        w_count_q <= w_unit_end ? 9'd0 : w_count_q + 9'd1;
        w_unit_q <= w_unit_q + 2'(w_unit_end);
      end

      coef_v_load_q <= vprep_load;
      if (vprep_load) begin
        vprep_valid_q <= 1'b1;
      end else if (v_start) begin
        vprep_valid_q <= 1'b0;
      end

      if (v_go) begin
        v_index_q <= v_unit_end ? 9'd0 : v_index_q + 9'd1;
        v_row_q <= v_column_end ? 4'd0 : v_row_q + 4'd1;
        if (v_column_end) begin
          v_group_q <= (v_group_q == 3'(GROUPS - 1)) ? 3'd0 : v_group_q + 3'd1;
        end
        if (v_type_end) begin
          v_type_q <= (v_type_q == 2'd2) ? 2'd0 : v_type_q + 2'd1;
        end
        v_unit_q <= v_unit_q + 2'(v_unit_end);
      end
      vread_valid_q <= v_go;
    end
  end

  // prepared descriptor
  always_ff @(posedge clk_hprep) begin
    hprep_desc_q <= desc_data;
  end

  assign coef_h_phase_q = hprep_desc_q[3:0];

  // descriptor and source slot of each plane buffer
  always_ff @(posedge clk_buffer) begin
    buffer_desc_q[h_unit_q[0]] <= hprep_desc_q[39:4];
    buffer_slot_q[h_unit_q[0]] <= src_next_slot_q;
  end

  // horizontal step and reference read
  always_ff @(posedge clk_hstep) begin
    hstep_first_q <= ~h_started;
    hstep_type_q <= h_type_q;
    hstep_group_q <= h_group_q;
    hstep_row_q <= h_row_q;
    hstep_buffer_q <= h_unit_q[0];
    ref_read_address_q <= ref_base_q + 7'(h_row_q);
    ref_read_last_q <= h_row_q == 4'd14;
  end

  // unit fields held from preparation until the next unit passes sixteen reads
  always_ff @(posedge clk_vprep) begin
    coef_v_phase_q <= buffer_desc_q[v_target[0]][3:0];
    unit_lambda_q <= buffer_desc_q[v_target[0]][15:4];
    unit_step_q <= buffer_desc_q[v_target[0]][27:16];
    unit_tag_q <= buffer_desc_q[v_target[0]][35:28];
    vprep_slot_q <= buffer_slot_q[v_target[0]];
  end

  // vertical read
  always_ff @(posedge clk_vread) begin
    vread_first_q <= ~v_started;
    vread_last_q <= v_unit_end;
    vread_type_q <= v_type_q;
    vread_group_q <= v_group_q;
    vread_row_q <= v_row_q;
    vread_buffer_q <= v_unit_q[0];
    vread_unit_q <= v_unit_q;
    vread_address_q <= 7'(30 * v_type_q) + 7'(2 * v_row_q) + 7'(v_group_q / 3'(WORD_GROUPS));
    vread_slot_q <= v_started ? vread_slot_q : vprep_slot_q;
  end

  // plane word checks at the ports, with the index of the last write of the
  // word now read and of the last read of the word now written
  logic [9:0] read_word_last_write;
  logic [9:0] write_word_last_read;

  assign read_word_last_write = 10'(int'(vread_row_q) * ROW_STEPS + int'(vread_type_q) * GROUPS +
                                    (int'(vread_group_q) / WORD_GROUPS + 1) * WORD_GROUPS - 1);
  assign write_word_last_read = 10'((int'(plane_write_address) / 30) * 15 * GROUPS +
                                    ((int'(plane_write_address) % 2 + 1) * WORD_GROUPS - 1) * 15 +
                                    (int'(plane_write_address) % 30) / 2);

  read_after_write: assert property (@(posedge clk) disable iff (reset)
    !(run && vread_valid_q) ||
      ((w_unit_q - vread_unit_q) inside {2'd1, 2'd2}) ||
      ((w_unit_q == vread_unit_q) && (10'(w_count_q) > read_word_last_write)))
    else $error("plane word read before its last write");

  // reads of the previous unit in the buffer, made before this edge
  write_after_read: assert property (@(posedge clk) disable iff (reset)
    !(run && plane_write) ||
      (plane_write_buffer == w_unit_q[0]) &&
      ((v_unit_q - w_unit_q == 2'd0) ||
       ((v_unit_q - w_unit_q == 2'd3) && (v_started || !vread_valid_q)) ||
       ((v_unit_q - w_unit_q == 2'd3) && (10'(UNIT_STEPS - 1) > write_word_last_read)) ||
       ((v_unit_q - w_unit_q == 2'd2) && v_started &&
        (10'(v_index_q) - 10'(vread_valid_q) > write_word_last_read))))
    else $error("plane word written before its last read");

endmodule
