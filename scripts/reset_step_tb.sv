`timescale 1ns / 1ps

module reset_step_tb;
  import ifd_model_pkg::*;
  import ifd_bench_pkg::*;

  localparam int POWER_UP_CYCLES = 8;
  localparam int POST_UNITS = 2;
  localparam int POOL_UNITS = 24;
  localparam int CALIBRATION_UNITS = 3;
  localparam int PAST_DECISION = 6;
  localparam int STALL_LEAD = 3;
  localparam int STALL_TRAIL = 3;
  localparam int DRAIN_CYCLES = 8;
  localparam int FINAL_DRAIN = 1200;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  // axi_clk rises with every other rising edge of clk
  always begin
    #5 clk = 1'b1;
    axi_clk = ~axi_clk;
    #5 clk = 1'b0;
  end

  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic [63:0]  desc_data = '0;
  logic         ref_valid = 1'b0;
  logic [159:0] ref_data = '0;
  logic         src_valid = 1'b0;
  logic [79:0]  src_data = '0;
  logic         dec_ready = 1'b1;

  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b0;
  logic [11:0] s_axi_araddr = '0;

  wire        desc_ready;
  wire        ref_ready;
  wire        src_ready;
  wire        dec_valid;
  wire [63:0] dec_data;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire        s_axi_bvalid;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_arready;
  wire        s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;

  cattail_ifd dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_data(ref_data),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(12'd0),
    .s_axi_awprot(3'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(3'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out()
  );

  longint edges = 0;

  always @(posedge clk)
    edges++;

  string label;
  string pass_name;
  int stride;
  int stall_stride;
  int reset_cycles;
  unit_maker maker;
  bench_random junk;
  rate_table_t rates;

  // units of the traffic before the reset, the same for every position
  ifd_unit pool [POOL_UNITS];
  logic [63:0] pool_word [POOL_UNITS];
  int made;
  int next_tag;

  // units that the streams send in the current phase
  ifd_unit send_unit [$];
  logic [63:0] send_word [$];
  int send_total;
  bit after_reset;
  int desc_index;
  int ref_index;
  int ref_row;
  int src_index;
  int src_row;
  int completed;
  int expected [$];
  int decided_in_phase;

  // schedule of the current position, as edges
  bit offering;
  longint start_edge;
  longint reset_edge;
  longint stall_from;
  longint stall_to;
  longint restart_edge;
  longint first_decision_edge;
  int position;
  bit stalling;

  // model of the registered reset and of the registered dec_ready
  bit armed;
  bit reset_q;
  bit reset_q_last;
  bit run_q;
  bit taken [3];
  bit first_offer [3];

  // results
  int first_decision;
  int idle_latency [2];
  int restart_latency [2];
  int positions_tried;
  int decisions_before;
  int decisions_after;
  int units_discarded;
  int first_offers_taken;

  task automatic fail(string message);
    string place;
    place = $sformatf("cycle %0d", int'(edges));
    if (offering)
      place = $sformatf("cycle %0d after traffic start", int'(edges - start_edge));
    if (offering && position >= 0)
      place = $sformatf("position %0d, %s", position, place);
    $display("FAIL reset-step: %s, %s, %s: %s", label, pass_name, place, message);
    $error("reset-step failed");
    $finish;
  endtask

  function automatic void note_latency(ref int range [2], input int latency);
    if (latency < range[0])
      range[0] = latency;
    if (latency > range[1])
      range[1] = latency;
  endfunction

  function automatic string every(int cycles);
    if (cycles == 0)
      return "not run";
    return cycles == 1 ? "every cycle" : $sformatf("every %0d cycles", cycles);
  endfunction

  function automatic string fields(logic [63:0] word);
    return $sformatf("tag %0d pair %0d cost %0d satd %0d rate %0d", word[7:0], word[11:8],
                     word[32:12], word[51:33], word[63:52]);
  endfunction

  function automatic logic [63:0] with_tag(logic [63:0] word, int tag);
    return {word[63:8], 8'(tag)};
  endfunction

  // tags 0 to 127 before a reset and 128 to 255 after it
  function automatic int take_tag(bit after);
    next_tag++;
    return (after ? 128 : 0) + next_tag % 128;
  endfunction

  task automatic load_before_units();
    send_unit.delete();
    send_word.delete();
    for (int k = 0; k < POOL_UNITS; k++) begin
      ifd_unit unit;
      unit = new pool[k];
      unit.tag = take_tag(0);
      send_unit.push_back(unit);
      send_word.push_back(with_tag(pool_word[k], unit.tag));
    end
    send_total = POOL_UNITS;
    after_reset = 0;
  endtask

  task automatic load_after_units(int count);
    send_unit.delete();
    send_word.delete();
    for (int k = 0; k < count; k++) begin
      ifd_unit unit;
      unit = maker.make_unit(made++);
      unit.tag = take_tag(1);
      send_unit.push_back(unit);
      send_word.push_back(evaluate(unit, rates).word);
    end
    send_total = count;
    after_reset = 1;
  endtask

  task automatic restart_streams();
    desc_index = 0;
    ref_index = 0;
    ref_row = 0;
    src_index = 0;
    src_row = 0;
    completed = 0;
    expected.delete();
    decided_in_phase = 0;
  endtask

  task automatic check_decision(logic [63:0] word);
    int index;
    if ($isunknown(word))
      fail($sformatf("dec_data %h unknown with dec_valid high", word));
    if (after_reset && word[7] == 1'b0)
      fail($sformatf("decision of a unit sent before the reset left %0d cycles after it: %s",
                     int'(edges + 1 - reset_edge), fields(word)));
    if (expected.size() == 0)
      fail($sformatf("decision with no unit outstanding (%0d of %0d %s the reset decided): %s",
                     decided_in_phase, send_total, after_reset ? "after" : "before",
                     fields(word)));
    index = expected.pop_front();
    if (word !== send_word[index])
      fail($sformatf("unit %0d %s the reset: decision %s, model %s", index,
                     after_reset ? "after" : "before", fields(word), fields(send_word[index])));
    decided_in_phase++;
    if (after_reset)
      decisions_after++;
    else
      decisions_before++;
    if (first_decision_edge < 0)
      first_decision_edge = edges + 1;
  endtask

  // data of an idle stream, which the block must ignore
  function automatic logic [159:0] junk_bits();
    logic [159:0] bits;
    for (int k = 0; k < 10; k++)
      bits[16 * k +: 16] = 16'(junk.below(1 << 16));
    return bits;
  endfunction

  // one cycle: outputs of this cycle checked at the falling edge, inputs for the next
  // rising edge driven, and the transfers that edge will make accounted
  task automatic step();
    logic [2:0] ready;
    bit restart;
    bit offer [3];
    @(negedge clk);

    reset_q_last = reset_q;
    reset_q = !rst_n;
    run_q = dec_ready;
    ready = {src_ready, ref_ready, desc_ready};

    if (armed) begin
      if (reset_q && {ready, dec_valid} !== 4'b0000)
        fail($sformatf("desc_ready %b ref_ready %b src_ready %b dec_valid %b with the registered reset high",
                       ready[0], ready[1], ready[2], dec_valid));
      if (!reset_q && $isunknown({ready, dec_valid}))
        fail($sformatf("desc_ready %b ref_ready %b src_ready %b dec_valid %b unknown",
                       ready[0], ready[1], ready[2], dec_valid));
    end

    // the reset discards every unit not yet delivered
    if (reset_q && !reset_q_last && offering) begin
      units_discarded += expected.size();
      restart_streams();
      send_total = 0;
      after_reset = 1;
    end

    // senders restart with new units in the first cycle after the registered reset falls
    restart = offering && !reset_q && reset_q_last;
    if (restart) begin
      if (first_decision_edge >= 0 && !stalling)
        note_latency(idle_latency, int'(first_decision_edge - start_edge));
      load_after_units(POST_UNITS);
      restart_edge = edges + 1;
      first_decision_edge = -1;
      first_offer = '{1, 1, 1};
    end

    // port levels for the next edge
    rst_n = !(edges + 1 >= reset_edge && edges + 1 < reset_edge + reset_cycles);
    dec_ready = !(edges + 1 >= stall_from && edges + 1 < stall_to);

    // streams hold an offer until it is taken and withdraw it in reset
    for (int s = 0; s < 3; s++) begin
      bit holding;
      holding = (s == 0 ? desc_valid : s == 1 ? ref_valid : src_valid) && !taken[s];
      offer[s] = 0;
      if (offering && !reset_q && edges + 1 >= start_edge) begin
        if (holding && !restart)
          offer[s] = 1;
        else if (s == 0)
          offer[s] = desc_index < send_total;
        else if (s == 1)
          offer[s] = ref_index < send_total;
        else
          offer[s] = src_index < send_total;
      end
    end
    desc_valid = offer[0];
    ref_valid = offer[1];
    src_valid = offer[2];
    desc_data = 64'(junk_bits());
    ref_data = junk_bits();
    src_data = 80'(junk_bits());
    if (offer[0])
      desc_data = send_unit[desc_index].descriptor() | {desc_data[63:41], 41'h0};
    if (offer[1])
      ref_data = send_unit[ref_index].ref_row(ref_row);
    if (offer[2])
      src_data = send_unit[src_index].src_row(src_row);

    // transfers at the next edge
    for (int s = 0; s < 3; s++) begin
      taken[s] = offer[s] && ready[s] === 1'b1;
      if (first_offer[s]) begin
        if (!offer[s])
          fail($sformatf("no offer on stream %0d in the first cycle after the reset", s));
        if (taken[s]) begin
          first_offer[s] = 0;
          first_offers_taken++;
        end else if (run_q) begin
          fail($sformatf("%s offered in the first cycle after the registered reset fell, not taken (ready %b)",
                         s == 0 ? "descriptor" : s == 1 ? "reference row 0" : "source row 0",
                         ready[s]));
        end
      end
    end
    if (taken[0])
      desc_index++;
    if (taken[1]) begin
      ref_row = (ref_row + 1) % 15;
      ref_index += int'(ref_row == 0);
    end
    if (taken[2]) begin
      src_row = (src_row + 1) % 8;
      src_index += int'(src_row == 0);
    end
    while (completed < desc_index && completed < ref_index && completed < src_index)
      expected.push_back(completed++);
    if (!after_reset && position >= 0
        && (desc_index == send_total || ref_index == send_total || src_index == send_total))
      fail("the traffic before the reset ran out of units");

    if (!reset_q && dec_valid === 1'b1 && dec_ready)
      check_decision(dec_data);
  endtask

  // traffic from idle with a reset at position (none if negative), until the units after
  // it are decided and the block is idle again
  task automatic run_position(int reset_at, bit stall, int units_wanted);
    longint limit;
    position = reset_at;
    stalling = stall;
    load_before_units();
    if (reset_at < 0)
      send_total = units_wanted;
    restart_streams();
    first_decision_edge = -1;
    start_edge = edges + 2;
    reset_edge = (reset_at < 0) ? -100 : start_edge + reset_at;

    // dec_ready low into the reset, and at odd positions for a few cycles after it
    stall_from = stall ? reset_edge - STALL_LEAD : -100;
    stall_to = stall ? reset_edge + reset_cycles + reset_at % 2 * STALL_TRAIL : -100;
    limit = start_edge + reset_at + 3 * (first_decision > 0 ? first_decision : 2000)
            + 400 * units_wanted;
    offering = 1;
    while (reset_at < 0 ? decided_in_phase < units_wanted
                        : !(after_reset && send_total > 0 && decided_in_phase == send_total)) begin
      step();
      if (edges > limit)
        fail($sformatf("%0d of %0d units %s the reset decided", decided_in_phase, send_total,
                       after_reset ? "after" : "before"));
    end
    if (reset_at >= 0 && !stall)
      note_latency(restart_latency, int'(first_decision_edge - restart_edge));
    offering = 0;
    repeat (DRAIN_CYCLES)
      step();
    positions_tried += int'(reset_at >= 0);
  endtask

  // AXI4-Lite read, handshakes sampled between rising edges of axi_clk
  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (s_axi_arready !== 1'b1) begin
      @(negedge axi_clk);
      if (++waited > 50)
        fail("read address not taken");
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (s_axi_rvalid !== 1'b1) begin
      @(negedge axi_clk);
      if (++waited > 50)
        fail("no read data");
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    s_axi_rready = 1'b1;
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
  endtask

  initial begin
    logic [31:0] config_word;
    logic [1:0] response;
    int seed;
    int last_position;

    if (!$value$plusargs("label=%s", label))
      label = "design";
    if (!$value$plusargs("stride=%d", stride))
      stride = 1;
    if (!$value$plusargs("stall_stride=%d", stall_stride))
      stall_stride = stride;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 1;
    pass_name = "power-up";
    position = -1;
    if (stride < 1 || stall_stride < 0 || reset_cycles < 1)
      fail("stride or reset length out of range");

    maker = new("workload", 32'h9e37_79b9 ^ 32'(seed * 7919));
    junk = new(32'h2545_f491 ^ 32'(seed));
    reset_table(rates);
    made = 0;
    next_tag = 0;
    for (int k = 0; k < POOL_UNITS; k++) begin
      pool[k] = maker.make_unit(made++);
      pool_word[k] = evaluate(pool[k], rates).word;
    end

    armed = 0;
    offering = 0;
    reset_q = 1;
    taken = '{0, 0, 0};
    first_offer = '{0, 0, 0};
    start_edge = 0;
    reset_edge = -100;
    stall_from = -100;
    stall_to = -100;
    first_decision = -1;
    idle_latency = '{1 << 30, -1};
    restart_latency = '{1 << 30, -1};
    positions_tried = 0;
    decisions_before = 0;
    decisions_after = 0;
    units_discarded = 0;
    first_offers_taken = 0;

    // power-up reset of both domains, then C read back
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (POWER_UP_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    armed = 1;
    reset_q = 0;
    axi_read(ADDR_CONFIG, config_word, response);
    if (response !== 2'b00 || config_word !== 32'd1)
      fail($sformatf("CONFIG reads %h (response %b), the bench is written for C = 1", config_word,
                     response));
    repeat (4)
      step();

    // first decision from idle, without a reset
    pass_name = "calibration";
    run_position(-1, 0, CALIBRATION_UNITS);
    first_decision = int'(first_decision_edge - start_edge);
    note_latency(idle_latency, first_decision);
    last_position = first_decision + PAST_DECISION;

    pass_name = "dec_ready high";
    for (int at = 0; at <= last_position; at += stride)
      run_position(at, 0, POST_UNITS);

    // the stall holds the pipeline, so its reach moves by the lead
    pass_name = "dec_ready low around the reset";
    if (stall_stride > 0)
      for (int at = 0; at <= last_position + STALL_LEAD; at += stall_stride)
        run_position(at, 1, POST_UNITS);

    // a unit left in the block would leave within a unit's latency
    pass_name = "final drain";
    position = -1;
    repeat (FINAL_DRAIN)
      step();

    // the block after a reset behaves as from idle
    if (restart_latency[0] != first_decision || restart_latency[1] != first_decision)
      fail($sformatf("first decision %0d to %0d cycles after the restart, %0d from idle",
                     restart_latency[0], restart_latency[1], first_decision));
    $display("PASS reset-step: %s, C = 1, first decision %0d cycles after traffic start (%0d to %0d from idle, %0d to %0d after a reset), %0d-cycle reset at %0d positions (0 to %0d %s with dec_ready high, 0 to %0d %s with it low around the reset), %0d decisions before and %0d after the resets checked, %0d units discarded, %0d first transfers taken",
             label, first_decision, idle_latency[0], idle_latency[1], restart_latency[0],
             restart_latency[1], reset_cycles, positions_tried, last_position, every(stride),
             last_position + STALL_LEAD, every(stall_stride), decisions_before, decisions_after,
             units_discarded, first_offers_taken);
    $finish;
  end

endmodule
