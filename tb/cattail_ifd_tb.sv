`timescale 1ns / 1ps

module cattail_ifd_tb;
  import ifd_model_pkg::*;
  import ifd_bench_pkg::*;

  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  desc_data;
  logic         ref_valid;
  logic         ref_ready;
  logic [159:0] ref_data;
  logic         src_valid;
  logic         src_ready;
  logic [79:0]  src_data;
  logic         dec_valid;
  logic         dec_ready;
  logic [63:0]  dec_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  cattail_ifd dut (.*);

  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_RATE0 = 12'h100;

  localparam int OFFER_CHOICE [4] = '{100, 70, 25, 0};

  string test_name;
  int seed;
  int unit_seed;
  bench_random core_random;
  bench_random axi_random;
  unit_maker maker;
  int mid_lowest;
  int mid_highest;
  int prediction_lowest;
  int prediction_highest;
  int first_transfer_wait;
  int commit_ones_seen;
  bit phase_seen [256];
  longint cycle;
  int errors;

  // watchdog
  initial begin
    while (cycle < 400000)
      @(negedge clk);
    fail("watchdog");
  end

  // clocks
  initial begin
    real period_ns;
    int period_ps;
    int high_ps;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    clk = 0;
    axi_clk = 0;
    cycle = 0;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1;
      axi_clk = ~axi_clk;
      cycle++;
      #(high_ps / 1000.0);
      clk = 0;
    end
  end

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL at cycle %0d (%s seed %0d): %s", cycle, test_name, seed, message);
    $error("%s", message);
    $finish;
  endtask

  // stream and decision state
  ifd_unit units [$];
  int units_total;
  int desc_next;
  int ref_next;
  int ref_row;
  int src_next;
  int src_row;
  int entered;
  int entered_count;
  int next_decision;
  int expected [$];
  longint entry_cycle [int];
  int decided;
  int discarded;
  int ties_seen;
  int ties_against_order;
  int multi_version_units;
  longint first_decision_cycle;
  longint last_decision_cycle;
  longint stalled_cycles;
  longint first_decision_stalled;
  longint last_decision_stalled;
  logic [63:0] decision_digest;
  longint last_progress_cycle;

  // driver settings, written by the test sequences between edges
  int offer_percent [3];
  bit vary_offers;
  bit offer_gaps;
  bit random_ready;
  int ready_burst_max;
  bit mixed_bursts;
  bit hold_ready_low;
  int reset_request;
  bit check_first_transfer;

  // receiver and reset state
  int ready_low_left;
  int ready_low_run;
  int reset_left;
  bit core_reset_q;
  bit ready_q;
  int power_up_edges;
  bit held_valid;
  logic [63:0] held_word;
  longint first_offer_cycle;
  bit first_offer_pending [3];
  int offer_change_left;
  bit transferred [3];
  int resets_done;

  rate_version versions [$];
  rate_table_t axi_table;

  // hand-checked units
  logic [23:0] case_memory [0:8191];
  logic [63:0] known_word [int];

  task automatic load_cases(string file_name);
    int count;
    int n;
    rate_table_t rates;
    reset_table(rates);
    for (int i = 0; i < 8192; i++)
      case_memory[i] = '1;
    $readmemh(file_name, case_memory);
    count = case_memory[0];
    if (count < 1 || count > 20)
      fail($sformatf("%s: bad unit count", file_name));
    n = 1;
    for (int k = 0; k < count; k++) begin
      ifd_unit unit;
      ifd_result result;
      logic [63:0] word;
      unit = new();
      unit.hphase = case_memory[n];
      unit.vphase = case_memory[n + 1];
      unit.lambda = case_memory[n + 2];
      unit.step = case_memory[n + 3];
      unit.tag = case_memory[n + 4];
      n += 5;
      for (int y = 0; y < 15; y++)
        for (int x = 0; x < 16; x++)
          unit.ref_pixel[y][x] = case_memory[n++];
      for (int y = 0; y < 8; y++)
        for (int x = 0; x < 8; x++)
          unit.src_pixel[y][x] = case_memory[n++];
      word = decision_word(unit.tag, case_memory[n], case_memory[n + 3], case_memory[n + 1],
                           case_memory[n + 2]);
      n += 4;
      if ($isunknown(word) || case_memory[n - 1] === 24'hffffff)
        fail($sformatf("%s: unit %0d is incomplete", file_name, k));
      result = evaluate(unit, rates);
      if (result.word !== word)
        fail($sformatf("%s unit %0d: model gives %h, hand value %h", file_name, k,
                       result.word, word));
      known_word[units.size()] = word;
      units.push_back(unit);
    end
    $display("%s: %0d units agree with the model", file_name, count);
  endtask

  function automatic int sent_upto();
    int upto;
    upto = desc_next;
    if (ref_next + (ref_row > 0) > upto)
      upto = ref_next + (ref_row > 0);
    if (src_next + (src_row > 0) > upto)
      upto = src_next + (src_row > 0);
    return upto;
  endfunction

  function automatic void ensure_unit(int index);
    while (units.size() <= index)
      units.push_back(maker.make_unit(units.size()));
  endfunction

  function automatic void push_version(rate_table_t rates, longint request_cycle,
                                       longint done_cycle);
    rate_version version;
    version = new();
    version.rates = rates;
    version.request_cycle = request_cycle;
    version.done_cycle = done_cycle;
    versions.push_back(version);
  endfunction

  function automatic string fields(logic [63:0] word);
    return $sformatf("tag %0d pair %0d cost %0d satd %0d rate %0d", word[7:0], word[11:8],
                     word[32:12], word[51:33], word[63:52]);
  endfunction

  // the versions that can apply: from the last one seen loaded before the unit was
  // complete to the last one asked for before its decision
  task automatic check_decision(logic [63:0] word);
    int index;
    int lowest;
    int highest;
    bit matched;
    ifd_result result;
    string report;

    if (expected.size() == 0)
      fail($sformatf("decision with no unit outstanding: %s", fields(word)));
    index = expected.pop_front();
    next_decision = index + 1;

    lowest = 0;
    highest = 0;
    foreach (versions[k]) begin
      if (versions[k].done_cycle < entry_cycle[index])
        lowest = k;
      if (versions[k].request_cycle < cycle)
        highest = k;
    end
    if (highest > lowest)
      multi_version_units++;

    matched = 0;
    report = "";
    for (int k = highest; k >= lowest; k--) begin
      if (!matched) begin
        result = evaluate(units[index], versions[k].rates);
        if (!$isunknown(word) && result.word === word) begin
          matched = 1;
          if (tied_pairs(result) > 1)
            ties_seen++;
          if (tie_against_order(result))
            ties_against_order++;
        end else begin
          report = {report, $sformatf("\n  expected (table %0d): %s", k, fields(result.word))};
        end
      end
    end

    if (known_word.exists(index) && word !== known_word[index])
      fail($sformatf("unit %0d: %s, hand value %s", index, fields(word),
                     fields(known_word[index])));
    if (!matched)
      fail($sformatf("unit %0d (phases %0d/%0d lambda %0d step %0d, tables %0d to %0d) decision %h\n  actual: %s%s",
                     index, units[index].hphase, units[index].vphase, units[index].lambda,
                     units[index].step, lowest, highest, word, fields(word), report));
    decided++;
    entry_cycle.delete(index);
    if (first_decision_cycle < 0) begin
      first_decision_cycle = cycle;
      first_decision_stalled = stalled_cycles;
    end
    last_decision_cycle = cycle;
    last_decision_stalled = stalled_cycles;
    decision_digest = {decision_digest[62:0], decision_digest[63]} ^ word;
    last_progress_cycle = cycle;
  endtask

  task automatic note_unit_complete();
    int complete;
    complete = desc_next;
    if (ref_next < complete)
      complete = ref_next;
    if (src_next < complete)
      complete = src_next;
    while (entered < complete) begin
      int mid [15][8];
      expected.push_back(entered);
      entry_cycle[entered] = cycle;
      phase_seen[16 * units[entered].vphase + units[entered].hphase] = 1;
      horizontal_pass(units[entered], 2, mid);
      if (test_name == "extremes") begin
        int lowest;
        int highest;
        ifd_model::unclipped_range(units[entered], lowest, highest);
        if (lowest < prediction_lowest)
          prediction_lowest = lowest;
        if (highest > prediction_highest)
          prediction_highest = highest;
      end
      foreach (mid[y, x]) begin
        if (mid[y][x] < mid_lowest)
          mid_lowest = mid[y][x];
        if (mid[y][x] > mid_highest)
          mid_highest = mid[y][x];
      end
      entered++;
      entered_count++;
    end
  endtask

  // a core reset discards every undelivered unit, and the streams restart together
  task automatic discard_units();
    int restart;
    discarded += expected.size();
    foreach (expected[i])
      entry_cycle.delete(expected[i]);
    expected.delete();
    restart = sent_upto();
    desc_next = restart;
    ref_next = restart;
    ref_row = 0;
    src_next = restart;
    src_row = 0;
    entered = restart;
    next_decision = restart;
    held_valid = 0;
    if (units_total < restart + 4)
      units_total = restart + 4;
  endtask

  // single cycles and short, medium and long bursts, the longest within the receiver rule
  function automatic int burst_cycles();
    int kind;
    kind = core_random.below(10);
    if (kind < 4)
      return 1;
    if (kind < 7)
      return core_random.between(2, 8);
    if (kind < 9)
      return core_random.between(9, 60);
    return core_random.between(61, 400);
  endfunction

  function automatic bit offer(int stream, bit forced);
    if (forced)
      return 1;
    if (offer_gaps && transferred[stream])
      return 0;
    return core_random.below(100) < offer_percent[stream];
  endfunction

  // core side: checks at each edge, then the drive for the next cycle
  always @(posedge clk) begin
    bit rst_n_now;
    bit forced;
    rst_n_now = rst_n;

    if (power_up_edges < 1000)
      power_up_edges++;

    // registered reset and the outputs that it holds low
    if (core_reset_q && power_up_edges > 2) begin
      if (desc_ready !== 1'b0 || ref_ready !== 1'b0 || src_ready !== 1'b0 || dec_valid !== 1'b0)
        fail($sformatf("readies %b%b%b or dec_valid %b not low in core reset", desc_ready,
                       ref_ready, src_ready, dec_valid));
    end
    if (!core_reset_q && power_up_edges > 8) begin
      if ($isunknown({desc_ready, ref_ready, src_ready, dec_valid}))
        fail("unknown ready or dec_valid after reset");
      if (!ready_q && {desc_ready, ref_ready, src_ready} !== 3'b000)
        fail($sformatf("input readies %b high in a cycle after dec_ready was low", {desc_ready,
                       ref_ready, src_ready}));
    end

    // a stalled cycle is counted at the edge that the stall register held back
    if (!ready_q)
      stalled_cycles++;
    ready_q = dec_ready;

    // decision port
    if (power_up_edges > 8 && !core_reset_q) begin
      if (held_valid && (dec_valid !== 1'b1 || dec_data !== held_word))
        fail($sformatf("decision not held while dec_ready low: was %h, now valid %b data %h",
                       held_word, dec_valid, dec_data));
      if (dec_valid === 1'b1 && expected.size() == 0)
        fail($sformatf("dec_valid with no unit outstanding: %s", fields(dec_data)));
      if (dec_valid === 1'b1 && dec_ready)
        check_decision(dec_data);
      held_valid = (dec_valid === 1'b1) && !dec_ready;
      held_word = dec_data;
    end else begin
      held_valid = 0;
    end

    // receiver rule
    if (!dec_ready && dec_valid !== 1'b1 && sent_upto() > next_decision && rst_n_now)
      ready_low_run++;
    else
      ready_low_run = 0;
    if (ready_low_run > 512)
      fail("bench receiver held dec_ready low for more than 512 cycles");

    // input transfers
    if (first_offer_cycle >= 0
        && (first_offer_pending[0] || first_offer_pending[1] || first_offer_pending[2])
        && cycle - first_offer_cycle > first_transfer_wait)
      first_transfer_wait = int'(cycle - first_offer_cycle);
    transferred[0] = desc_valid && desc_ready === 1'b1;
    transferred[1] = ref_valid && ref_ready === 1'b1;
    transferred[2] = src_valid && src_ready === 1'b1;
    if (desc_valid && desc_ready === 1'b1) begin
      desc_next++;
      first_offer_pending[0] = 0;
    end
    if (ref_valid && ref_ready === 1'b1) begin
      first_offer_pending[1] = 0;
      if (ref_row == 14) begin
        ref_row = 0;
        ref_next++;
      end else begin
        ref_row++;
      end
    end
    if (src_valid && src_ready === 1'b1) begin
      first_offer_pending[2] = 0;
      if (src_row == 7) begin
        src_row = 0;
        src_next++;
      end else begin
        src_row++;
      end
    end
    note_unit_complete();
    if (first_offer_cycle >= 0 && cycle > first_offer_cycle + 6) begin
      if (first_offer_pending[0] || first_offer_pending[1] || first_offer_pending[2])
        fail($sformatf("transfer offered in the first cycle after reset not taken (%b%b%b)",
                       first_offer_pending[0], first_offer_pending[1], first_offer_pending[2]));
      first_offer_cycle = -1;
    end

    // progress
    if (expected.size() == 0 || !dec_ready)
      last_progress_cycle = cycle;
    if (cycle > last_progress_cycle + 6000)
      fail($sformatf("no decision for 6000 cycles with %0d units outstanding", expected.size()));

    // core reset taken at this edge; the shadow copies the AXI table meanwhile
    if (!rst_n_now) begin
      if (expected.size() > 0 || sent_upto() > entered)
        discard_units();
      if (!core_reset_q)
        push_version(axi_table, cycle, cycle);
    end

    // an offer in the first cycle after the registered reset falls must be taken
    forced = core_reset_q && rst_n_now && check_first_transfer && dec_ready;
    core_reset_q = !rst_n_now;

    // next reset level
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n <= 1;
        resets_done++;
      end
    end else if (reset_request > 0) begin
      rst_n <= 0;
      reset_left = reset_request;
      reset_request = 0;
    end

    // decision ready
    if (hold_ready_low) begin
      dec_ready <= 0;
      ready_low_left = 0;
    end else if (ready_low_left > 0) begin
      ready_low_left--;
      dec_ready <= 0;
    end else if (mixed_bursts && dec_ready && core_random.below(50) == 0) begin
      ready_low_left = burst_cycles() - 1;
      dec_ready <= 0;
    end else if (random_ready && dec_ready && core_random.below(100) < 4) begin
      ready_low_left = (core_random.below(10) == 0) ? core_random.between(100, ready_burst_max)
                                                   : core_random.between(1, 12);
      dec_ready <= 0;
    end else begin
      dec_ready <= 1;
    end

    // offers change now and then, so that each stream runs ahead on its own
    if (vary_offers) begin
      if (offer_change_left > 0) begin
        offer_change_left--;
      end else begin
        offer_change_left = core_random.between(50, 600);
        offer_percent[core_random.below(3)] = OFFER_CHOICE[core_random.below(4)];
      end
    end

    // input streams: withdraw in reset, else hold or offer the next item
    if (!rst_n_now || reset_left > 0) begin
      desc_valid <= 0;
      ref_valid <= 0;
      src_valid <= 0;
    end else begin
      if (desc_valid && desc_ready !== 1'b1) begin
        // held
      end else if (desc_next < units_total && offer(0, forced)) begin
        ensure_unit(desc_next);
        desc_valid <= 1;
        desc_data <= units[desc_next].descriptor() | {24'(core_random.below(1 << 24)), 40'h0};
        if (forced) begin
          first_offer_pending[0] = 1;
          first_offer_cycle = cycle;
        end
      end else begin
        desc_valid <= 0;
        desc_data <= 'x;
      end

      if (ref_valid && ref_ready !== 1'b1) begin
        // held
      end else if (ref_next < units_total && offer(1, forced)) begin
        ensure_unit(ref_next);
        ref_valid <= 1;
        ref_data <= units[ref_next].ref_row(ref_row);
        if (forced) begin
          first_offer_pending[1] = 1;
          first_offer_cycle = cycle;
        end
      end else begin
        ref_valid <= 0;
        ref_data <= 'x;
      end

      if (src_valid && src_ready !== 1'b1) begin
        // held
      end else if (src_next < units_total && offer(2, forced)) begin
        ensure_unit(src_next);
        src_valid <= 1;
        src_data <= units[src_next].src_row(src_row);
        if (forced) begin
          first_offer_pending[2] = 1;
          first_offer_cycle = cycle;
        end
      end else begin
        src_valid <= 0;
        src_data <= 'x;
      end
    end
  end

  // AXI side

  bit axi_reset_q;
  int axi_edges;
  int write_outstanding;
  int read_outstanding;
  int write_latency;
  int read_latency;
  longint write_accept_cycle;
  longint read_accept_cycle;
  logic [1:0] held_bresp;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;
  bit held_bvalid;
  bit held_rvalid;
  bit both_valid_q;
  bit write_ready_q;
  logic seen_awready;
  logic seen_wready;
  logic seen_bvalid;
  logic [1:0] seen_bresp;
  logic seen_arready;
  logic seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0] seen_rresp;

  always @(posedge axi_clk) begin
    axi_edges++;
    if (axi_reset_q && axi_edges > 2) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail($sformatf("AXI readies or valids %b not low in AXI reset",
                       {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}));
    end
    if (!axi_reset_q && axi_edges > 6) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("unknown AXI ready or valid");
      if (s_axi_awready !== s_axi_wready)
        fail("awready and wready differ");
      if (s_axi_awready && !both_valid_q)
        fail("write readies high without both valids in the cycle before");
      if (s_axi_awready && write_ready_q)
        fail("write readies high for more than one cycle");
      if (s_axi_rvalid === 1'b0 && s_axi_arready !== 1'b1)
        fail("arready low with no read data waiting");
      if (s_axi_bvalid && write_outstanding == 0)
        fail("bvalid with no write outstanding");
      if (s_axi_rvalid && read_outstanding == 0)
        fail("rvalid with no read outstanding");
      if (held_bvalid && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_bresp))
        fail("write response not held while bready low");
      if (held_rvalid && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== held_rdata
                          || s_axi_rresp !== held_rresp))
        fail("read data not held while rready low");
      if (s_axi_bvalid && !s_axi_bready && s_axi_awvalid && s_axi_wvalid && s_axi_awready)
        fail("write accepted while a response waits");
      if (s_axi_rvalid && !s_axi_rready && s_axi_arvalid && s_axi_arready)
        fail("read accepted while read data waits");
    end
    if (!axi_reset_q) begin
      write_outstanding += int'(s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1);
      write_outstanding -= int'(s_axi_bvalid === 1'b1 && s_axi_bready);
      read_outstanding += int'(s_axi_arvalid && s_axi_arready === 1'b1);
      read_outstanding -= int'(s_axi_rvalid === 1'b1 && s_axi_rready);
      if (write_outstanding > 1 || read_outstanding > 1)
        fail("more than one AXI transaction of a kind in progress");
    end
    held_bvalid = !axi_reset_q && s_axi_bvalid === 1'b1 && !s_axi_bready;
    held_bresp = s_axi_bresp;
    held_rvalid = !axi_reset_q && s_axi_rvalid === 1'b1 && !s_axi_rready;
    both_valid_q = s_axi_awvalid && s_axi_wvalid;
    write_ready_q = s_axi_awready === 1'b1;
    held_rdata = s_axi_rdata;
    held_rresp = s_axi_rresp;
    axi_reset_q = !axi_rst_n;
    if (axi_reset_q) begin
      write_outstanding = 0;
      read_outstanding = 0;
    end
  end

  function automatic logic [31:0] rate_register(rate_table_t rates, int n);
    logic [31:0] value;
    value = '0;
    for (int k = 0; k < 4; k++)
      value[8 * k +: 6] = rates[4 * n + k][5:0];
    return value;
  endfunction

  task automatic axi_idle();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    s_axi_awprot = '0;
    s_axi_arprot = '0;
  endtask

  // the AXI side samples the outputs at the edge and drives 50 ps later, because
  // tasks called from an initial block cannot rely on nonblocking assignments
  task automatic axi_edge();
    @(posedge axi_clk);
    seen_awready = s_axi_awready;
    seen_wready = s_axi_wready;
    seen_bvalid = s_axi_bvalid;
    seen_bresp = s_axi_bresp;
    seen_arready = s_axi_arready;
    seen_rvalid = s_axi_rvalid;
    seen_rdata = s_axi_rdata;
    seen_rresp = s_axi_rresp;
    #0.05;
  endtask

  // starts at an axi_clk edge, ends at the edge that takes the response
  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                           output logic [1:0] response, input int bready_delay = 0);
    int waited;
    s_axi_awaddr = address;
    s_axi_awprot = 3'(axi_random.below(8));
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    waited = 0;
    do begin
      axi_edge();
      waited++;
      if (waited > 64)
        fail($sformatf("write to %h not accepted", address));
    end while (!(seen_awready === 1'b1 && seen_wready === 1'b1));
    write_latency = waited;
    write_accept_cycle = cycle;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = (bready_delay == 0);
    axi_edge();
    if (seen_bvalid !== 1'b1)
      fail($sformatf("no write response in the cycle after the write to %h", address));
    while (!(seen_bvalid === 1'b1 && s_axi_bready)) begin
      bready_delay--;
      s_axi_bready = (bready_delay <= 0);
      axi_edge();
    end
    response = seen_bresp;
    s_axi_bready = 0;
    apply_write(address, data, strobe, response);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response, input int rready_delay = 0);
    int waited;
    s_axi_araddr = address;
    s_axi_arprot = 3'(axi_random.below(8));
    s_axi_arvalid = 1;
    waited = 0;
    do begin
      axi_edge();
      waited++;
      if (waited > 64)
        fail($sformatf("read of %h not accepted", address));
    end while (seen_arready !== 1'b1);
    read_latency = waited;
    read_accept_cycle = cycle;
    s_axi_arvalid = 0;
    s_axi_rready = (rready_delay == 0);
    axi_edge();
    if (seen_rvalid !== 1'b1)
      fail($sformatf("no read data in the cycle after the read of %h", address));
    while (!(seen_rvalid === 1'b1 && s_axi_rready)) begin
      rready_delay--;
      s_axi_rready = (rready_delay <= 0);
      axi_edge();
    end
    data = seen_rdata;
    response = seen_rresp;
    s_axi_rready = 0;
  endtask

  // valid held high from one transfer to the next
  task automatic axi_write_stream(int count);
    int accepted;
    int answered;
    int waited;
    longint start;
    start = cycle;
    s_axi_bready = 1;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_awaddr = ADDR_RATE0;
    s_axi_wdata = 32'h0101_0101;
    s_axi_wstrb = 4'hf;
    accepted = 0;
    answered = 0;
    waited = 0;
    while (answered < count) begin
      axi_edge();
      waited++;
      if (waited > 20 * count)
        fail("back-to-back writes stalled");
      if (seen_bvalid === 1'b1) begin
        if (seen_bresp !== 2'(RESP_OKAY))
          fail("back-to-back write failed");
        answered++;
      end
      if (s_axi_awvalid && seen_awready === 1'b1) begin
        apply_write(s_axi_awaddr, s_axi_wdata, 4'hf, RESP_OKAY);
        accepted++;
        if (accepted < count) begin
          s_axi_awaddr = ADDR_RATE0 + 12'(4 * (accepted % 12));
          s_axi_wdata = 32'h0101_0101 * ((accepted % 6) + 1);
        end else begin
          s_axi_awvalid = 0;
          s_axi_wvalid = 0;
        end
      end
    end
    s_axi_bready = 0;
    $display("%0d back-to-back writes in %0d core cycles", count, cycle - start);
  endtask

  task automatic axi_read_stream(int count, logic [11:0] first, bit fixed);
    logic [31:0] wanted [$];
    int accepted;
    int answered;
    int waited;
    longint start;
    start = cycle;
    s_axi_rready = 1;
    s_axi_arvalid = 1;
    s_axi_araddr = first;
    accepted = 0;
    answered = 0;
    waited = 0;
    while (answered < count) begin
      axi_edge();
      waited++;
      if (waited > 20 * count)
        fail("back-to-back reads stalled");
      if (seen_rvalid === 1'b1) begin
        if (seen_rresp !== 2'(RESP_OKAY) || wanted.size() == 0
            || seen_rdata !== wanted.pop_front())
          fail($sformatf("back-to-back read %0d returned %h", answered, seen_rdata));
        answered++;
      end
      if (s_axi_arvalid && seen_arready === 1'b1) begin
        wanted.push_back(expected_register(s_axi_araddr));
        accepted++;
        if (accepted < count)
          s_axi_araddr = fixed ? first : first + 12'(4 * accepted);
        else
          s_axi_arvalid = 0;
      end
    end
    s_axi_rready = 0;
    $display("%0d back-to-back reads in %0d core cycles", count, cycle - start);
  endtask

  // the bench's copy of the registers after an accepted write
  function automatic void apply_write(logic [11:0] address, logic [31:0] data,
                                      logic [3:0] strobe, logic [1:0] response);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word >= ADDR_RATE0 && word <= ADDR_RATE0 + 12'h02c && response == RESP_OKAY) begin
      int n;
      n = (word - ADDR_RATE0) / 4;
      for (int k = 0; k < 4; k++)
        if (strobe[k])
          axi_table[4 * n + k] = data[8 * k +: 6];
    end
    if (word == ADDR_CONTROL && strobe[0] && data[0] && response == RESP_OKAY)
      push_version(axi_table, cycle, 64'h7fff_ffff_ffff_ffff);
  endfunction

  function automatic logic [31:0] expected_register(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == ADDR_ID)
      return 32'hca71_0001;
    if (word >= ADDR_RATE0 && word <= ADDR_RATE0 + 12'h02c)
      return rate_register(axi_table, (word - ADDR_RATE0) / 4);
    return '0;
  endfunction

  task automatic expect_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                              int response_wanted);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== 2'(response_wanted))
      fail($sformatf("write %h to %h gave response %b", data, address, response));
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value, int response_wanted);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== 2'(response_wanted) || data !== value)
      fail($sformatf("read of %h gave %h response %b, expected %h response %0d", address,
                     data, response, value, response_wanted));
  endtask

  // COMMIT reads 1 until the load and then 0, never 1 again
  task automatic wait_commit_done(int limit = 400);
    logic [31:0] data;
    logic [1:0] response;
    int reads;
    reads = 0;
    do begin
      axi_read(ADDR_CONTROL, data, response);
      reads++;
      if (response !== 2'(RESP_OKAY) || data[31:1] !== '0)
        fail($sformatf("CONTROL read %h response %b", data, response));
      if (reads > limit)
        fail("COMMIT did not clear");
      commit_ones_seen += int'(data[0]);
    end while (data[0]);
    versions[versions.size() - 1].done_cycle = cycle;
    repeat (2) begin
      axi_read(ADDR_CONTROL, data, response);
      if (data !== 32'h0)
        fail($sformatf("COMMIT reads %h after it cleared", data));
    end
  endtask

  task automatic write_table(rate_table_t rates);
    for (int n = 0; n < 12; n++)
      expect_write(ADDR_RATE0 + 12'(4 * n), rate_register(rates, n), 4'hf, RESP_OKAY);
  endtask

  task automatic commit_table(rate_table_t rates);
    write_table(rates);
    expect_write(ADDR_CONTROL, 32'h1, 4'h1, RESP_OKAY);
    wait_commit_done();
  endtask

  function automatic logic [31:0] random_word();
    logic [31:0] value;
    value[31:16] = 16'(axi_random.below(65536));
    value[15:0] = 16'(axi_random.below(65536));
    return value;
  endfunction

  function automatic void random_table(output rate_table_t rates, input bit uniform);
    int level;
    level = axi_random.below(64);
    for (int t = 0; t < 48; t++)
      rates[t] = uniform ? level : axi_random.below(64);
  endfunction

  task automatic check_reset_registers();
    rate_table_t rates;
    logic [31:0] data;
    logic [1:0] response;
    reset_table(rates);
    expect_read(ADDR_ID, 32'hca71_0001, RESP_OKAY);
    axi_read(ADDR_CONFIG, data, response);
    if (response !== 2'(RESP_OKAY) || (data !== 32'd1 && data !== 32'd2))
      fail($sformatf("CONFIG reads %h", data));
    for (int n = 0; n < 12; n++)
      expect_read(ADDR_RATE0 + 12'(4 * n), rate_register(rates, n), RESP_OKAY);
  endtask

  // AXI reset for some axi_clk cycles, with an access in the first cycle after it
  task automatic axi_reset_pulse(int length, bit write_first);
    rate_table_t rates;
    logic [31:0] data;
    logic [1:0] response;
    axi_rst_n = 0;
    axi_idle();
    reset_table(rates);
    axi_edge();
    axi_table = rates;
    push_version(rates, cycle, 64'h7fff_ffff_ffff_ffff);
    repeat (length - 1)
      axi_edge();
    axi_rst_n = 1;
    axi_edge();
    if (write_first) begin
      axi_write(ADDR_CONTROL, 32'h0, 4'hf, response);
      if (response !== 2'(RESP_OKAY))
        fail("write in the first cycle after AXI reset failed");
    end else begin
      axi_read(ADDR_ID, data, response);
      if (response !== 2'(RESP_OKAY) || data !== 32'hca71_0001)
        fail("read in the first cycle after AXI reset failed");
    end
    if (write_latency > 1 && write_first || read_latency > 1 && !write_first)
      $display("note: first access after AXI reset took %0d cycles",
               write_first ? write_latency : read_latency);
    wait_commit_done();
  endtask

  // sequences

  task automatic core_wait(int cycles);
    repeat (cycles)
      @(negedge clk);
  endtask

  task automatic core_reset(int cycles, bit first_transfer);
    @(negedge clk);
    check_first_transfer = first_transfer;
    reset_request = cycles;
    while (reset_request > 0 || reset_left > 0)
      @(negedge clk);
    core_wait(8);
    check_first_transfer = 0;
  endtask

  // dec_ready high one cycle in three until a decision waits behind it, then low;
  // the block moves only in the cycle after dec_ready is high, so a decision then
  // arrives in a cycle in which dec_ready is low
  task automatic wait_held_decision();
    int waited;
    waited = 0;
    while (!(dec_valid === 1'b1 && !dec_ready)) begin
      @(negedge clk);
      hold_ready_low = (waited % 3 != 0);
      waited++;
      if (waited > 4000)
        fail("no decision was held behind dec_ready");
    end
    hold_ready_low = 1;
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (!(desc_next >= units_total && ref_next >= units_total && src_next >= units_total
             && expected.size() == 0)) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("units not drained: %0d of %0d decided, %0d outstanding", decided,
                       units_total, expected.size()));
    end
  endtask

  task automatic read_columns(output int columns);
    logic [31:0] data;
    logic [1:0] response;
    axi_edge();
    axi_read(ADDR_CONFIG, data, response);
    columns = data;
    if (response !== 2'(RESP_OKAY) || (columns != 1 && columns != 2))
      fail($sformatf("CONFIG reads %h", data));
  endtask

  task automatic run_workload();
    int columns;
    int per_unit;
    int limit;
    units_total = 48;
    read_columns(columns);
    wait_drained(units_total * 400 + 2000);
    if (decided < 2)
      fail("no decisions");
    per_unit = int'((last_decision_cycle - first_decision_cycle + (decided - 1) / 2)
                    / (decided - 1));
    limit = 360 / columns;
    $display("workload: %0d units from cycle %0d to %0d at COLUMNS %0d, decision digest %h",
             decided, first_decision_cycle, last_decision_cycle, columns, decision_digest);
    $display("FIGURE cycles_per_unit %0d", per_unit);
    if (decided < 40)
      fail("fewer than 40 units decided");
    if (per_unit > limit)
      fail($sformatf("%0d cycles per unit, more than %0d", per_unit, limit));
  endtask

  // the workload's units with every stream offered and dec_ready in random bursts
  task automatic run_backpressure();
    int columns;
    longint window;
    longint stalled;
    real per_unit;
    real net_per_unit;
    units_total = 48;
    mixed_bursts = 1;
    read_columns(columns);
    wait_drained(units_total * 800 + 2000);
    mixed_bursts = 0;
    if (decided < 40)
      fail("fewer than 40 units decided");
    window = last_decision_cycle - first_decision_cycle;
    stalled = last_decision_stalled - first_decision_stalled;
    per_unit = real'(window) / real'(decided - 1);
    net_per_unit = real'(window - stalled) / real'(decided - 1);
    $display("backpressure: %0d units from cycle %0d to %0d at COLUMNS %0d, decision digest %h",
             decided, first_decision_cycle, last_decision_cycle, columns, decision_digest);
    $display("backpressure: %0d cycles, stall register low in %0d of them", window, stalled);
    $display("backpressure: %.2f cycles per unit, %.2f net of stalled cycles (%0d over %0d)",
             per_unit, net_per_unit, window - stalled, decided - 1);
    if (stalled * 5 < window)
      fail("dec_ready low in less than a fifth of the cycles");
    if (net_per_unit > real'(360 / columns) + 0.5)
      fail($sformatf("%.2f cycles per unit net of stalls, more than %0d", net_per_unit,
                     360 / columns));
  endtask

  // one stream offered alone fills the block's buffering for it and then stops
  task automatic check_run_ahead(int stream, int lowest, int highest);
    int taken;
    int idle;
    int start;
    string name;
    start = (stream == 0) ? desc_next : (stream == 1) ? 15 * ref_next + ref_row
                                                      : 8 * src_next + src_row;
    offer_percent = '{0, 0, 0};
    offer_percent[stream] = 100;
    idle = 0;
    while (idle < 64) begin
      @(negedge clk);
      if ((stream == 0) ? desc_ready : (stream == 1) ? ref_ready : src_ready)
        idle = 0;
      else
        idle++;
      if (idle == 0 && cycle > 200000)
        fail("run-ahead check did not settle");
    end
    taken = ((stream == 0) ? desc_next : (stream == 1) ? 15 * ref_next + ref_row
                                                       : 8 * src_next + src_row) - start;
    name = (stream == 0) ? "descriptors" : (stream == 1) ? "reference rows" : "source rows";
    $display("%s alone: %0d taken before the block stopped", name, taken);
    if (taken < lowest || taken > highest)
      fail($sformatf("%0d %s taken alone, expected %0d to %0d", taken, name, lowest, highest));
  endtask

  // a core reset while a decision waits behind dec_ready, which stays low through it
  task automatic run_reset_stall();
    units_total = 200;
    for (int n = 0; n < 3; n++) begin
      core_wait(700);
      wait_held_decision();
      core_wait(30 * n);
      core_reset(1 + 2 * n, 0);
      core_wait(20);
      hold_ready_low = 0;
    end
    @(negedge clk);
    units_total = sent_upto() + 4;
    wait_drained(20000);
  endtask

  // every stream alone from empty, and then after each other stream
  task automatic run_buffering();
    int orders [6][2] = '{'{0, 1}, '{0, 2}, '{1, 0}, '{1, 2}, '{2, 0}, '{2, 1}};
    int lowest [3] = '{4, 120, 32};
    units_total = 1000;
    foreach (orders[i]) begin
      offer_percent = '{0, 0, 0};
      core_reset(2, 0);
      for (int k = 0; k < 2; k++)
        check_run_ahead(orders[i][k], lowest[orders[i][k]], lowest[orders[i][k]] + 2);
    end

    // each stream alone again, with a gap after every transfer
    offer_gaps = 1;
    for (int stream = 0; stream < 3; stream++) begin
      offer_percent = '{0, 0, 0};
      core_reset(2, 0);
      check_run_ahead(stream, lowest[stream], lowest[stream] + 2);
    end
    offer_gaps = 0;
    core_reset(2, 0);
    offer_percent = '{100, 100, 100};
    @(negedge clk);
    units_total = sent_upto() + 8;
    wait_drained(20000);
  endtask

  task automatic run_stalls();
    units_total = 70;
    random_ready = 1;
    vary_offers = 1;
    wait_drained(units_total * 1200);
  endtask

  task automatic run_core_reset();
    rate_table_t rates;
    int first_unit;
    int old_pair;
    int tries;
    int decisions_before;
    int waited;
    units_total = 200;
    offer_percent = '{90, 90, 90};

    // dec_ready low through the reset and for a while after it
    core_wait(1200);
    hold_ready_low = 1;
    core_wait(60);
    core_reset(4, 0);
    core_wait(20);
    hold_ready_low = 0;
    core_wait(900);

    // dec_ready low into the reset, high again before it ends
    hold_ready_low = 1;
    core_wait(40);
    @(negedge clk);
    reset_request = 5;
    core_wait(3);
    hold_ready_low = 0;
    check_first_transfer = 1;
    while (reset_left > 0)
      @(negedge clk);
    core_wait(10);
    check_first_transfer = 0;
    core_wait(900);

    // in the middle of a unit's reference rows, then with the rows slow, so that a
    // window taken as complete too early is read before it is written
    while (!(ref_row >= 4 && ref_row <= 10 && ref_next > next_decision))
      @(negedge clk);
    core_reset(3, 1);
    offer_percent = '{100, 3, 100};
    core_wait(2500);
    offer_percent = '{90, 90, 90};
    core_wait(600);

    // the same for the source rows
    while (!(src_row >= 2 && src_row <= 6 && src_next > next_decision))
      @(negedge clk);
    core_reset(2, 1);
    offer_percent = '{100, 100, 3};
    core_wait(2000);
    offer_percent = '{90, 90, 90};
    core_wait(600);

    // a table written but not committed is copied during a core reset
    random_table(rates, 0);
    write_table(rates);
    core_reset(2, 1);
    expect_read(ADDR_RATE0 + 12'h014, rate_register(rates, 5), RESP_OKAY);
    core_wait(900);

    // no unit lies between its lookups after a core reset, so a commit before the
    // next unit loads at once, and that unit takes the new table
    offer_percent = '{0, 0, 0};
    core_reset(2, 0);
    first_unit = sent_upto();
    ensure_unit(first_unit);

    // the unit is drawn again until a table can change its pair
    tries = 0;
    do begin
      if (tries % 20 == 19)
        units[first_unit] = maker.make_unit(first_unit);
      old_pair = evaluate(units[first_unit], axi_table).pair;
      random_table(rates, 0);
      tries++;
      if (tries > 400)
        fail("no random table changes the pair of the first unit");
    end while (evaluate(units[first_unit], rates).pair == old_pair);
    $display("core_reset: unit %0d takes pair %0d with the old table, %0d with the new",
             first_unit, old_pair, evaluate(units[first_unit], rates).pair);
    axi_edge();
    write_table(rates);
    expect_write(ADDR_CONTROL, 32'h1, 4'h1, RESP_OKAY);

    // the load takes one core edge and the clear one axi_clk edge, so the second
    // read leaves a register stage of slack on each side
    wait_commit_done(2);
    if (sent_upto() != first_unit)
      fail("a unit was sent before the commit");
    offer_percent = '{90, 90, 90};
    core_wait(900);

    // single cycles stepping through the rows of a unit, each followed by a decision,
    // because a later reset would hide a block left stuck
    offer_percent = '{100, 100, 100};
    for (int delay = 20; delay < 420; delay += 11) begin
      core_reset(1, 1);
      core_wait(delay);
      core_reset(1, 1);
      decisions_before = decided;
      waited = 0;
      while (decided == decisions_before) begin
        @(negedge clk);
        waited++;
        if (waited > 2000)
          fail($sformatf("no decision after a reset %0d cycles into the traffic", delay));
      end
    end
    offer_percent = '{90, 90, 90};
    core_wait(600);

    // a single cycle, with random backpressure before it
    random_ready = 1;
    core_wait(500);
    random_ready = 0;
    core_wait(20);
    core_reset(1, 1);

    @(negedge clk);
    units_total = sent_upto() + 6;
    wait_drained(20000);
    if (resets_done < 81)
      fail("not every core reset was taken");
  endtask

  task automatic run_axi_reset();
    rate_table_t rates;
    logic [1:0] response;
    logic [31:0] data;
    units_total = 60;
    random_ready = 1;
    ready_burst_max = 200;
    fork
      wait_drained(units_total * 900);
      begin
        axi_edge();
        wait_commit_done();
        core_wait(600);
        random_table(rates, 0);
        commit_table(rates);
        core_wait(300);

        // a write whose response waits, abandoned by the reset
        s_axi_awaddr = ADDR_RATE0 + 12'h014;
        s_axi_wdata = 32'h1515_1515;
        s_axi_wstrb = 4'hf;
        s_axi_awvalid = 1;
        s_axi_wvalid = 1;
        do
          axi_edge();
        while (seen_awready !== 1'b1);
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        repeat (3)
          axi_edge();
        axi_reset_pulse(3, 0);
        check_reset_registers();

        core_wait(700);
        random_table(rates, 0);
        commit_table(rates);
        core_wait(400);

        // a read whose data waits
        s_axi_araddr = ADDR_RATE0;
        s_axi_arvalid = 1;
        do
          axi_edge();
        while (seen_arready !== 1'b1);
        s_axi_arvalid = 0;
        repeat (2)
          axi_edge();
        axi_reset_pulse(4, 1);
        check_reset_registers();

        // a short one while the core runs
        core_wait(500);
        axi_edge();
        axi_reset_pulse(1, 0);
        axi_read(ADDR_CONTROL, data, response);
      end
    join
  endtask

  task automatic run_tables();
    rate_table_t rates;
    int commits;
    units_total = 90;
    random_ready = 1;
    ready_burst_max = 150;
    vary_offers = 1;
    commits = 0;
    fork
      wait_drained(units_total * 1000);
      begin
        axi_edge();
        wait_commit_done();
        while (desc_next < units_total - 4) begin
          core_wait(axi_random.between(100, 1200));
          random_table(rates, axi_random.below(2) == 0);
          axi_edge();
          commit_table(rates);
          commits++;
        end
      end
    join
    $display("tables: %0d commits, %0d units were in flight across a commit", commits,
             multi_version_units);
    if (commits < 5 || multi_version_units < 5)
      fail("too few commits during traffic");
  endtask

  task automatic run_axi();
    rate_table_t rates;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0] response;
    int lag;
    logic [11:0] unmapped [8] = '{12'h00c, 12'h010, 12'h0fc, 12'h130, 12'h134, 12'h200, 12'h800,
                                  12'hffc};
    units_total = 16;
    axi_edge();

    // map and reset values
    wait_commit_done();
    check_reset_registers();
    expect_read(ADDR_CONTROL, 32'h0, RESP_OKAY);
    expect_read(ADDR_ID + 12'h003, 32'hca71_0001, RESP_OKAY);

    // field widths and strobes
    expect_write(ADDR_RATE0, 32'hffff_ffff, 4'hf, RESP_OKAY);
    expect_read(ADDR_RATE0, 32'h3f3f_3f3f, RESP_OKAY);
    for (int strobe = 0; strobe < 16; strobe++) begin
      logic [31:0] value;
      value = random_word();
      expect_write(ADDR_RATE0 + 12'h008, value, 4'(strobe), RESP_OKAY);
      expect_read(ADDR_RATE0 + 12'h008, expected_register(ADDR_RATE0 + 12'h008), RESP_OKAY);
    end
    expect_write(ADDR_RATE0 + 12'h00d, 32'h0102_0304, 4'hf, RESP_OKAY);
    expect_read(ADDR_RATE0 + 12'h00e, 32'h0102_0304, RESP_OKAY);

    // unmapped addresses and read-only registers
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'h0, RESP_SLVERR);
      expect_write(unmapped[i], 32'hffff_ffff, 4'hf, RESP_SLVERR);
    end
    expect_write(ADDR_ID, 32'h0, 4'hf, RESP_SLVERR);
    expect_write(ADDR_CONFIG, 32'hffff_ffff, 4'hf, RESP_SLVERR);
    expect_read(ADDR_ID, 32'hca71_0001, RESP_OKAY);
    for (int n = 0; n < 12; n++)
      expect_read(ADDR_RATE0 + 12'(4 * n), expected_register(ADDR_RATE0 + 12'(4 * n)),
                  RESP_OKAY);

    // address and data offered apart are not taken until both are there
    for (int order = 0; order < 2; order++) begin
      s_axi_awaddr = ADDR_RATE0 + 12'h01c;
      s_axi_wdata = 32'h2a2a_2a2a;
      s_axi_wstrb = 4'hf;
      s_axi_awvalid = (order == 0);
      s_axi_wvalid = (order == 1);
      s_axi_bready = 1;
      repeat (4) begin
        axi_edge();
        if (seen_awready === 1'b1 || seen_wready === 1'b1)
          fail("write taken before both address and data were offered");
      end
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
      do
        axi_edge();
      while (seen_awready !== 1'b1);
      apply_write(ADDR_RATE0 + 12'h01c, 32'h2a2a_2a2a, 4'hf, RESP_OKAY);
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      axi_edge();
      if (seen_bvalid !== 1'b1 || seen_bresp !== 2'(RESP_OKAY))
        fail("no response to a write offered apart");
      s_axi_bready = 0;
      expect_read(ADDR_RATE0 + 12'h01c, 32'h2a2a_2a2a, RESP_OKAY);
    end

    // addresses, data and strobes on the bus without a valid change nothing
    for (int n = 0; n < 12; n++) begin
      s_axi_awaddr = ADDR_RATE0 + 12'(4 * n);
      s_axi_wdata = random_word();
      s_axi_wstrb = 4'hf;
      s_axi_araddr = ADDR_RATE0 + 12'(4 * n);
      repeat (2)
        axi_edge();
    end
    for (int n = 0; n < 12; n++)
      expect_read(ADDR_RATE0 + 12'(4 * n), expected_register(ADDR_RATE0 + 12'(4 * n)),
                  RESP_OKAY);

    // CONTROL: only bit 0 is kept, and writing 0 does nothing
    expect_write(ADDR_CONTROL, 32'hffff_fffe, 4'hf, RESP_OKAY);
    expect_read(ADDR_CONTROL, 32'h0, RESP_OKAY);
    expect_write(ADDR_CONTROL, 32'h1, 4'he, RESP_OKAY);
    expect_read(ADDR_CONTROL, 32'h0, RESP_OKAY);
    expect_write(ADDR_CONTROL, 32'h1, 4'h1, RESP_OKAY);
    wait_commit_done();

    // a read and a write of one register accepted in the same cycle
    for (int attempt = 0; attempt < 2; attempt++) begin
      logic [11:0] address;
      logic [31:0] value;
      address = ADDR_RATE0 + 12'(4 * (4 + attempt));
      old_value = expected_register(address);
      value = random_word() & 32'h3f3f_3f3f;
      lag = write_latency - read_latency;
      fork
        begin
          if (lag < 0)
            repeat (-lag)
              axi_edge();
          axi_write(address, value, 4'hf, response);
        end
        begin
          if (lag > 0)
            repeat (lag)
              axi_edge();
          axi_read(address, data, response);
        end
      join
      if (write_accept_cycle != read_accept_cycle)
        fail("read and write were not accepted in the same cycle");
      if (data !== old_value)
        fail($sformatf("read beside a write returned %h, expected the old value %h", data,
                       old_value));
      expect_read(address, value, RESP_OKAY);
    end

    // back to back, with bready and rready held high
    fork
      axi_write_stream(12);
      axi_read_stream(12, ADDR_ID, 1);
    join
    axi_read_stream(12, ADDR_RATE0, 0);

    // responses held while bready and rready are low, no new transfer meanwhile
    axi_write(ADDR_RATE0 + 12'h028, 32'h0a0b_0c0d, 4'hf, response, 7);
    axi_read(ADDR_RATE0 + 12'h028, data, response, 6);
    if (data !== 32'h0a0b_0c0d)
      fail("read with rready held low");
    s_axi_awaddr = ADDR_RATE0 + 12'h02c;
    s_axi_wdata = 32'h0102_0304;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_bready = 0;
    do
      axi_edge();
    while (seen_awready !== 1'b1);
    apply_write(ADDR_RATE0 + 12'h02c, 32'h0102_0304, 4'hf, RESP_OKAY);
    s_axi_awaddr = ADDR_RATE0 + 12'h028;
    s_axi_wdata = 32'h3f3f_3f3f;
    repeat (5) begin
      axi_edge();
      if (seen_awready === 1'b1)
        fail("second write accepted while the first response waits");
    end
    s_axi_bready = 1;
    do
      axi_edge();
    while (seen_awready !== 1'b1);
    apply_write(ADDR_RATE0 + 12'h028, 32'h3f3f_3f3f, 4'hf, RESP_OKAY);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    axi_edge();
    s_axi_bready = 0;
    for (int n = 10; n < 12; n++)
      expect_read(ADDR_RATE0 + 12'(4 * n), expected_register(ADDR_RATE0 + 12'(4 * n)),
                  RESP_OKAY);

    // a second read offered while read data waits is taken only after the data
    s_axi_araddr = ADDR_ID;
    s_axi_arvalid = 1;
    s_axi_rready = 0;
    do
      axi_edge();
    while (seen_arready !== 1'b1);
    s_axi_araddr = ADDR_CONFIG;
    repeat (5) begin
      axi_edge();
      if (seen_arready === 1'b1)
        fail("second read accepted while read data waits");
    end
    s_axi_rready = 1;
    axi_edge();
    if (seen_rvalid !== 1'b1 || seen_rdata !== 32'hca71_0001)
      fail("first read data lost behind a second read");
    do
      axi_edge();
    while (seen_arready !== 1'b1);
    s_axi_arvalid = 0;
    axi_edge();
    if (seen_rvalid !== 1'b1 || (seen_rdata !== 32'd1 && seen_rdata !== 32'd2))
      fail($sformatf("second read returned %h", seen_rdata));
    s_axi_rready = 0;

    // a table the units can use
    random_table(rates, 0);
    commit_table(rates);
    wait_drained(units_total * 600);
  endtask

  task automatic run_extremes();
    units_total = 288;
    wait_drained(units_total * 400);
    $display("extremes: sharp intermediate from %0d to %0d, %0d ties, %0d against the completion order",
             mid_lowest, mid_highest, ties_seen, ties_against_order);
    $display("extremes: predictions before the clip from %0d to %0d", prediction_lowest,
             prediction_highest);
    if (mid_lowest != -7161 || mid_highest != 23529)
      fail("the intermediate range was not reached at both ends");
    if (prediction_lowest >= 0 || prediction_highest <= 1023)
      fail("no prediction was clipped at one of the ends");
    foreach (phase_seen[i])
      if (!phase_seen[i])
        fail($sformatf("phase pair %0d/%0d not covered", i % 16, i / 16));
    if (ties_against_order < 4)
      fail("too few ties against the completion order");
  endtask

  task automatic run_cases();
    load_cases("tests/cases/flat.hex");
    load_cases("tests/cases/fullpel.hex");
    load_cases("tests/cases/edges.hex");
    units_total = units.size();
    wait_drained(units_total * 600);
  endtask

  initial begin
    rate_table_t rates;

    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));

    // backpressure takes the workload's units, and its seed drives dec_ready alone
    unit_seed = (test_name == "backpressure") ? 1 : seed;
    maker = new((test_name == "backpressure") ? "workload" : test_name,
                32'h9e37_79b9 ^ 32'(unit_seed * 7919));
    core_random = new(32'h85eb_ca6b ^ 32'(seed * 104729));
    axi_random = new(32'hc2b2_ae35 ^ 32'(seed * 15485863));

    errors = 0;
    units_total = 0;
    desc_next = 0;
    ref_next = 0;
    ref_row = 0;
    src_next = 0;
    src_row = 0;
    entered = 0;
    entered_count = 0;
    next_decision = 0;
    decided = 0;
    discarded = 0;
    ties_seen = 0;
    ties_against_order = 0;
    multi_version_units = 0;
    foreach (phase_seen[i])
      phase_seen[i] = 0;
    first_decision_cycle = -1;
    last_decision_cycle = -1;
    last_progress_cycle = 0;
    offer_percent = '{100, 100, 100};
    vary_offers = 0;
    offer_gaps = 0;
    transferred = '{0, 0, 0};
    random_ready = 0;
    ready_burst_max = 400;
    mixed_bursts = 0;
    stalled_cycles = 0;
    first_decision_stalled = 0;
    last_decision_stalled = 0;
    decision_digest = '0;
    hold_ready_low = 0;
    reset_request = 0;
    check_first_transfer = 1;
    ready_low_left = 0;
    ready_low_run = 0;
    core_reset_q = 0;
    ready_q = 1;
    power_up_edges = 0;
    held_valid = 0;
    first_offer_cycle = -1;
    first_offer_pending = '{0, 0, 0};
    offer_change_left = 0;
    resets_done = 0;
    mid_lowest = 0;
    mid_highest = 0;
    prediction_lowest = 0;
    prediction_highest = 0;
    first_transfer_wait = 0;
    commit_ones_seen = 0;
    axi_reset_q = 0;
    axi_edges = 0;
    write_outstanding = 0;
    read_outstanding = 0;
    held_bvalid = 0;
    held_rvalid = 0;
    both_valid_q = 0;
    write_ready_q = 0;
    write_latency = 1;
    read_latency = 1;
    reset_table(rates);
    axi_table = rates;
    push_version(rates, 0, 0);

    // power-up reset of both domains
    rst_n = 0;
    axi_rst_n = 0;
    reset_left = 8;
    dec_ready = 1;
    desc_valid = 0;
    ref_valid = 0;
    src_valid = 0;
    scan_en = 0;
    scan_in = '0;
    axi_idle();
    fork
      begin
        repeat (6)
          axi_edge();
        axi_rst_n = 1;
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "stalls": run_stalls();
      "buffering": run_buffering();
      "reset_stall": run_reset_stall();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "tables": run_tables();
      "axi": run_axi();
      "extremes": run_extremes();
      "cases": run_cases();
      default: fail({"unknown test ", test_name});
    endcase

    // nothing may follow the last unit
    random_ready = 0;
    core_wait(600);
    if (decided + discarded != entered_count)
      fail($sformatf("%0d units in, %0d decided and %0d discarded", entered_count, decided,
                     discarded));
    $display("%s: %0d decisions checked, %0d units discarded by resets, %0d ties, %0d cycles",
             test_name, decided, discarded, ties_seen, cycle);
    $display("%s: first transfers after a core reset waited at most %0d cycles, COMMIT read 1 %0d times",
             test_name, first_transfer_wait, commit_ones_seen);
    $display("BENCH PASS");
    $finish;
  end

endmodule
