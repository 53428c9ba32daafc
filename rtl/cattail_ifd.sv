module cattail_ifd #(
  parameter int COLUMNS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  // desc_data[63:40], ref_data[159:150] and scan_in are read by no logic of the design
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,
  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [159:0] ref_data,
  input  logic         src_valid,
  output logic         src_ready,
  input  logic [79:0]  src_data,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [63:0]  dec_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // registered resets, with a copy of the core reset for the input readies alone
  logic rst_q;
  logic rst_q_input;
  logic axi_rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
    rst_q_input <= ~rst_n;
  end

  always_ff @(posedge axi_clk) begin
    axi_rst_q <= ~axi_rst_n;
  end

  // copies of dec_ready, one per region, all loaded in the same cycle
  logic stall_run_q_input;
  logic stall_run_q_ref;
  logic stall_run_q_src;
  logic stall_run_q_sched;
  logic stall_run_q_coef;
  logic stall_run_q_hpass;
  logic stall_run_q_vpass;
  logic stall_run_q_resid;
  logic stall_run_q_hadamard;
  logic stall_run_q_rate;
  logic stall_run_q_cost;

  always_ff @(posedge clk) begin
    stall_run_q_input <= dec_ready;
    stall_run_q_ref <= dec_ready;
    stall_run_q_src <= dec_ready;
    stall_run_q_sched <= dec_ready;
    stall_run_q_coef <= dec_ready;
    stall_run_q_hpass <= dec_ready;
    stall_run_q_vpass <= dec_ready;
    stall_run_q_resid <= dec_ready;
    stall_run_q_hadamard <= dec_ready;
    stall_run_q_rate <= dec_ready;
    stall_run_q_cost <= dec_ready;
  end

  // input port registers
  logic         desc_space;
  logic         ref_space;
  logic         src_space;
  logic         desc_port_valid_q;
  logic [39:0]  desc_port_data_q;
  logic         ref_port_valid_q;
  logic [149:0] ref_port_data_q;
  logic         src_port_valid_q;
  logic [79:0]  src_port_data_q;
  logic         clk_port_control;
  logic         clk_desc_port;
  logic         clk_ref_port;
  logic         clk_src_port;

  assign desc_ready = stall_run_q_input & ~rst_q_input & desc_space;
  assign ref_ready = stall_run_q_input & ~rst_q_input & ref_space;
  assign src_ready = stall_run_q_input & ~rst_q_input & src_space;

  ifd_clock_gate u_gate_port_control (
    .clk         (clk),
    .enable      (stall_run_q_input | rst_q),
    .test_enable (scan_en),
    .gated_clk   (clk_port_control)
  );

  ifd_clock_gate u_gate_desc_port (
    .clk         (clk),
    .enable      (desc_ready | rst_q),
    .test_enable (scan_en),
    .gated_clk   (clk_desc_port)
  );

  ifd_clock_gate u_gate_ref_port (
    .clk         (clk),
    .enable      (ref_ready | rst_q),
    .test_enable (scan_en),
    .gated_clk   (clk_ref_port)
  );

  ifd_clock_gate u_gate_src_port (
    .clk         (clk),
    .enable      (src_ready | rst_q),
    .test_enable (scan_en),
    .gated_clk   (clk_src_port)
  );

  always_ff @(posedge clk_port_control) begin
    if (rst_q) begin
      desc_port_valid_q <= 1'b0;
      ref_port_valid_q <= 1'b0;
      src_port_valid_q <= 1'b0;
    end else begin
      desc_port_valid_q <= desc_valid & desc_ready;
      ref_port_valid_q <= ref_valid & ref_ready;
      src_port_valid_q <= src_valid & src_ready;
    end
  end

  // descriptor bits 63:40 and reference pixel 15 carry nothing
  always_ff @(posedge clk_desc_port) begin
    desc_port_data_q <= desc_data[39:0];
  end

  always_ff @(posedge clk_ref_port) begin
    ref_port_data_q <= ref_data[149:0];
  end

  always_ff @(posedge clk_src_port) begin
    src_port_data_q <= src_data;
  end

  // descriptor queue and stores
  logic         fifo_valid;
  logic [39:0]  fifo_data;
  logic         fifo_pop;
  logic         ref_window_done;
  logic         src_window_done;
  logic [149:0] ref_read_data;
  logic [79:0]  src_read_data;
  logic         ref_read;
  logic [6:0]   ref_read_address;
  logic         ref_read_last;
  logic         src_read;
  logic [4:0]   src_read_address;
  logic         src_read_last;

  ifd_desc_fifo u_desc_fifo (
    .clk        (clk),
    .reset      (rst_q),
    .run        (stall_run_q_input),
    .scan_en    (scan_en),
    .push       (desc_port_valid_q),
    .push_data  (desc_port_data_q),
    .pop        (fifo_pop),
    .head_data  (fifo_data),
    .head_valid (fifo_valid),
    .space_q    (desc_space)
  );

  ifd_ref_store u_ref_store (
    .clk          (clk),
    .reset        (rst_q),
    .run          (stall_run_q_ref),
    .scan_en      (scan_en),
    .write_valid  (ref_port_valid_q),
    .write_data   (ref_port_data_q),
    .read_request (ref_read),
    .read_address (ref_read_address),
    .read_last    (ref_read_last),
    .read_data    (ref_read_data),
    .window_done  (ref_window_done),
    .space_q      (ref_space)
  );

  ifd_src_store u_src_store (
    .clk          (clk),
    .reset        (rst_q),
    .run          (stall_run_q_src),
    .scan_en      (scan_en),
    .write_valid  (src_port_valid_q),
    .write_data   (src_port_data_q),
    .read_request (src_read),
    .read_address (src_read_address),
    .read_last    (src_read_last),
    .read_data    (src_read_data),
    .window_done  (src_window_done),
    .space_q      (src_space)
  );

  // scheduler and coefficients
  logic         coef_h_load;
  logic [3:0]   coef_h_phase;
  logic         coef_v_load;
  logic [3:0]   coef_v_phase;
  logic [159:0] bcast_coef_h;
  logic [159:0] bcast_coef_v;
  logic         hstep_valid;
  logic         hstep_first;
  logic [1:0]   hstep_type;
  logic [2:0]   hstep_group;
  logic [3:0]   hstep_row;
  logic         hstep_buffer;
  logic         vread_valid;
  logic         vread_first;
  logic         vread_last;
  logic [1:0]   vread_type;
  logic [2:0]   vread_group;
  logic [3:0]   vread_row;
  logic         vread_buffer;
  logic [6:0]   vread_address;
  logic [1:0]   vread_slot;
  logic [11:0]  unit_lambda;
  logic [11:0]  unit_step;
  logic [7:0]   unit_tag;
  logic [1:0]   plane_write_enable;
  logic         plane_write_valid;
  logic         plane_write_buffer;
  logic [6:0]   plane_write_address;
  logic [63:0]  plane_write_data;
  logic [63:0]  plane_write_mask;
  logic [1:0]   plane_read_enable;
  logic [6:0]   plane_read_address;
  logic [63:0]  plane_read_data [2];

  ifd_sched #(.COLUMNS(COLUMNS)) u_sched (
    .clk                 (clk),
    .reset               (rst_q),
    .run                 (stall_run_q_sched),
    .scan_en             (scan_en),
    .desc_valid          (fifo_valid),
    .desc_data           (fifo_data),
    .desc_pop            (fifo_pop),
    .ref_window_done     (ref_window_done),
    .src_window_done     (src_window_done),
    .coef_h_load_q       (coef_h_load),
    .coef_h_phase_q      (coef_h_phase),
    .coef_v_load_q       (coef_v_load),
    .coef_v_phase_q      (coef_v_phase),
    .ref_read_q          (ref_read),
    .ref_read_address_q  (ref_read_address),
    .ref_read_last_q     (ref_read_last),
    .hstep_valid_q       (hstep_valid),
    .hstep_first_q       (hstep_first),
    .hstep_type_q        (hstep_type),
    .hstep_group_q       (hstep_group),
    .hstep_row_q         (hstep_row),
    .hstep_buffer_q      (hstep_buffer),
    .plane_write         (plane_write_valid),
    .plane_write_buffer  (plane_write_buffer),
    .plane_write_address (plane_write_address),
    .vread_valid_q       (vread_valid),
    .vread_first_q       (vread_first),
    .vread_last_q        (vread_last),
    .vread_type_q        (vread_type),
    .vread_group_q       (vread_group),
    .vread_row_q         (vread_row),
    .vread_buffer_q      (vread_buffer),
    .vread_address_q     (vread_address),
    .vread_slot_q        (vread_slot),
    .unit_lambda_q       (unit_lambda),
    .unit_step_q         (unit_step),
    .unit_tag_q          (unit_tag)
  );

  ifd_coef u_coef (
    .clk              (clk),
    .reset            (rst_q),
    .run              (stall_run_q_coef),
    .scan_en          (scan_en),
    .horizontal_load  (coef_h_load),
    .horizontal_phase (coef_h_phase),
    .vertical_load    (coef_v_load),
    .vertical_phase   (coef_v_phase),
    .bcast_coef_h_q   (bcast_coef_h),
    .bcast_coef_v_q   (bcast_coef_v)
  );

  // horizontal pass and plane buffers
  ifd_hpass #(.COLUMNS(COLUMNS)) u_hpass (
    .clk                   (clk),
    .reset                 (rst_q),
    .run                   (stall_run_q_hpass),
    .scan_en               (scan_en),
    .step_valid            (hstep_valid),
    .step_first            (hstep_first),
    .step_type             (hstep_type),
    .step_group            (hstep_group),
    .step_row              (hstep_row),
    .step_buffer           (hstep_buffer),
    .ref_data              (ref_read_data),
    .bcast_coef_h_q        (bcast_coef_h),
    .plane_write_enable    (plane_write_enable),
    .plane_write_valid_q   (plane_write_valid),
    .plane_write_buffer_q  (plane_write_buffer),
    .plane_write_address_q (plane_write_address),
    .plane_write_data_q    (plane_write_data),
    .plane_write_mask_q    (plane_write_mask)
  );

  ifd_sram_128x64 u_plane_mem0 (
    .clk           (clk),
    .reset         (rst_q),
    .scan_en       (scan_en),
    .read_enable   (plane_read_enable[0]),
    .read_address  (plane_read_address),
    .read_data     (plane_read_data[0]),
    .write_enable  (plane_write_enable[0]),
    .write_address (plane_write_address),
    .write_data    (plane_write_data),
    .write_mask    (plane_write_mask)
  );

  ifd_sram_128x64 u_plane_mem1 (
    .clk           (clk),
    .reset         (rst_q),
    .scan_en       (scan_en),
    .read_enable   (plane_read_enable[1]),
    .read_address  (plane_read_address),
    .read_data     (plane_read_data[1]),
    .write_enable  (plane_write_enable[1]),
    .write_address (plane_write_address),
    .write_data    (plane_write_data),
    .write_mask    (plane_write_mask)
  );

  // vertical pass
  logic                   pred_valid;
  logic [1:0]             pred_filter;
  logic [2:0]             pred_column;
  logic [2:0]             pred_row;
  logic                   pred_last;
  logic [3*COLUMNS*10-1:0] pred_data;
  logic [COLUMNS*10-1:0]  pred_source;
  logic [11:0]            pred_lambda;
  logic [11:0]            pred_step;
  logic [7:0]             pred_tag;

  ifd_vpass #(.COLUMNS(COLUMNS)) u_vpass (
    .clk                (clk),
    .reset              (rst_q),
    .run                (stall_run_q_vpass),
    .scan_en            (scan_en),
    .read_valid         (vread_valid),
    .read_first         (vread_first),
    .read_last          (vread_last),
    .read_type          (vread_type),
    .read_group         (vread_group),
    .read_row           (vread_row),
    .read_buffer        (vread_buffer),
    .read_address       (vread_address),
    .read_slot          (vread_slot),
    .unit_lambda        (unit_lambda),
    .unit_step          (unit_step),
    .unit_tag           (unit_tag),
    .bcast_coef_v_q     (bcast_coef_v),
    .plane_read_enable  (plane_read_enable),
    .plane_read_address (plane_read_address),
    .plane_read_data0   (plane_read_data[0]),
    .plane_read_data1   (plane_read_data[1]),
    .src_read_request   (src_read),
    .src_read_address   (src_read_address),
    .src_read_last      (src_read_last),
    .src_read_data      (src_read_data),
    .pred_valid         (pred_valid),
    .pred_filter        (pred_filter),
    .pred_column        (pred_column),
    .pred_row           (pred_row),
    .pred_last          (pred_last),
    .pred_data          (pred_data),
    .pred_source        (pred_source),
    .pred_lambda        (pred_lambda),
    .pred_step          (pred_step),
    .pred_tag           (pred_tag)
  );

  // residual, transform, rate and cost
  logic               resid_valid;
  logic [1:0]         resid_filter;
  logic [1:0]         resid_block;
  logic [1:0]         resid_row;
  logic               resid_last;
  logic [3*4*11-1:0]  resid_data;
  logic [11:0]        resid_lambda;
  logic [11:0]        resid_step;
  logic [7:0]         resid_tag;
  logic               coef_valid;
  logic [1:0]         coef_filter;
  logic [1:0]         coef_block;
  logic               coef_last;
  logic [3*16*15-1:0] coef_data;
  logic [11:0]        coef_lambda;
  logic [11:0]        coef_step;
  logic [7:0]         coef_tag;
  logic [287:0]       table_bits;
  logic               commit_request;
  logic               commit_done;
  logic               sum_valid;
  logic [1:0]         sum_filter;
  logic               sum_last;
  logic [3*19-1:0]    sum_satd;
  logic [3*12-1:0]    sum_rate;
  logic [11:0]        sum_lambda;
  logic [7:0]         sum_tag;
  logic               decision_valid;
  logic [63:0]        decision_data;

  ifd_resid #(.COLUMNS(COLUMNS)) u_resid (
    .clk          (clk),
    .reset        (rst_q),
    .run          (stall_run_q_resid),
    .scan_en      (scan_en),
    .pred_valid   (pred_valid),
    .pred_filter  (pred_filter),
    .pred_column  (pred_column),
    .pred_row     (pred_row),
    .pred_last    (pred_last),
    .pred_data    (pred_data),
    .pred_source  (pred_source),
    .pred_lambda  (pred_lambda),
    .pred_step    (pred_step),
    .pred_tag     (pred_tag),
    .resid_valid  (resid_valid),
    .resid_filter (resid_filter),
    .resid_block  (resid_block),
    .resid_row    (resid_row),
    .resid_last   (resid_last),
    .resid_data   (resid_data),
    .resid_lambda (resid_lambda),
    .resid_step   (resid_step),
    .resid_tag    (resid_tag)
  );

  ifd_hadamard u_hadamard (
    .clk          (clk),
    .reset        (rst_q),
    .run          (stall_run_q_hadamard),
    .scan_en      (scan_en),
    .resid_valid  (resid_valid),
    .resid_filter (resid_filter),
    .resid_block  (resid_block),
    .resid_row    (resid_row),
    .resid_last   (resid_last),
    .resid_data   (resid_data),
    .resid_lambda (resid_lambda),
    .resid_step   (resid_step),
    .resid_tag    (resid_tag),
    .coef_valid   (coef_valid),
    .coef_filter  (coef_filter),
    .coef_block   (coef_block),
    .coef_last    (coef_last),
    .coef_data    (coef_data),
    .coef_lambda  (coef_lambda),
    .coef_step    (coef_step),
    .coef_tag     (coef_tag)
  );

  ifd_rate u_rate (
    .clk            (clk),
    .reset          (rst_q),
    .run            (stall_run_q_rate),
    .scan_en        (scan_en),
    .coef_valid     (coef_valid),
    .coef_filter    (coef_filter),
    .coef_block     (coef_block),
    .coef_last      (coef_last),
    .coef_data      (coef_data),
    .coef_lambda    (coef_lambda),
    .coef_step      (coef_step),
    .coef_tag       (coef_tag),
    .table_bits     (table_bits),
    .commit_request (commit_request),
    .commit_done    (commit_done),
    .sum_valid      (sum_valid),
    .sum_filter     (sum_filter),
    .sum_last       (sum_last),
    .sum_satd       (sum_satd),
    .sum_rate       (sum_rate),
    .sum_lambda     (sum_lambda),
    .sum_tag        (sum_tag)
  );

  ifd_cost u_cost (
    .clk            (clk),
    .reset          (rst_q),
    .run            (stall_run_q_cost),
    .scan_en        (scan_en),
    .sum_valid      (sum_valid),
    .sum_filter     (sum_filter),
    .sum_last       (sum_last),
    .sum_satd       (sum_satd),
    .sum_rate       (sum_rate),
    .sum_lambda     (sum_lambda),
    .sum_tag        (sum_tag),
    .decision_valid (decision_valid),
    .decision_data  (decision_data)
  );

  ifd_out_skid u_out_skid (
    .clk       (clk),
    .reset     (rst_q),
    .scan_en   (scan_en),
    .in_valid  (decision_valid),
    .in_data   (decision_data),
    .out_valid (dec_valid),
    .out_data  (dec_data),
    .out_ready (dec_ready)
  );

  // AXI4-Lite registers and rate table
  ifd_axi_regs #(.COLUMNS(COLUMNS)) u_axi_regs (
    .axi_clk        (axi_clk),
    .axi_reset      (axi_rst_q),
    .scan_en        (scan_en),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .table_bits     (table_bits),
    .commit_request (commit_request),
    .commit_done    (commit_done)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
