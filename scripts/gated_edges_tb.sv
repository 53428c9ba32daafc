`timescale 1ns / 1ps

module gated_edges_tb;

  cattail_ifd_tb bench ();

  `include "regfile_pins.svh"

  string label;
  string check;
  bit report_only;
  int cycle_edges [PIN_COUNT];
  logic enable_q [PIN_COUNT];
  longint edges [PIN_COUNT];
  longint enable_cycles [PIN_COUNT];
  longint unknown_cycles [PIN_COUNT];
  bit known [PIN_COUNT];
  longint differing_cycles [PIN_COUNT];
  longint first_difference [PIN_COUNT];
  int first_edges [PIN_COUNT];
  logic first_enable [PIN_COUNT];
  longint cycles;

  initial begin
    if (!$value$plusargs("label=%s", label))
      label = "design";
    if (!$value$plusargs("check=%s", check))
      check = "gated-edges";
    report_only = check != "gated-edges";
    foreach (edges[i]) begin
      cycle_edges[i] = 0;
      edges[i] = 0;
      enable_cycles[i] = 0;
      unknown_cycles[i] = 0;
      known[i] = 0;
      differing_cycles[i] = 0;
      first_difference[i] = -1;
      enable_q[i] = 'x;
    end
    cycles = 0;
  end

  for (genvar i = 0; i < PIN_COUNT; i++) begin : g_pin
    always @(posedge gated_pin[i])
      cycle_edges[i]++;
  end

  // A cycle is closed at the falling edge of clk, and the enables are sampled there for the
  // next rising edge. In a netlist without delays they change in the time step of the rising
  // edge itself, so a sample at that edge would race the flip-flops. Cycles before an
  // enable is first known (power-up, before the reset is registered) are counted apart.
  always @(negedge bench.clk iff bench.cycle > 0) begin
    cycles++;
    foreach (edges[i]) begin
      if ($isunknown(enable_q[i]) && !known[i]) begin
        unknown_cycles[i]++;
      end else begin
        known[i] = 1;
        edges[i] += cycle_edges[i];
        enable_cycles[i] += int'(enable_q[i] === 1'b1);
        if ($isunknown(enable_q[i]) || cycle_edges[i] != int'(enable_q[i])) begin
          differing_cycles[i]++;
          if (first_difference[i] < 0) begin
            first_difference[i] = bench.cycle;
            first_edges[i] = cycle_edges[i];
            first_enable[i] = enable_q[i];
          end
        end
      end
      cycle_edges[i] = 0;
      enable_q[i] = pin_enable[i];
    end
  end

  function automatic string per_unit(longint count, int units);
    return units > 0 ? $sformatf("%0.2f", real'(count) / units) : "-";
  endfunction

  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  final begin
    int units;
    int failed;
    units = bench.decided;
    failed = 0;
    $display("%s %7s %7s %7s %6s %9s %9s %9s %7s", padded("pin", 36), "edges", "enabled",
             "unknown", "units", "edges/u", "enabled/u", "plan/u", "cycles");
    foreach (edges[i])
      $display("%s %7d %7d %7d %6d %9s %9s %9s %7d", padded(PIN_NAME[i], 36), edges[i],
               enable_cycles[i], unknown_cycles[i], units, per_unit(edges[i], units),
               per_unit(enable_cycles[i], units), PIN_PLAN[i], cycles);

    if (bench.errors > 0) begin
      $display("FAIL %s: %s, the testbench failed", check, label);
      failed++;
    end
    if (units == 0) begin
      $display("FAIL %s: %s, no unit decided in %0d cycles", check, label, cycles);
      failed++;
    end
    foreach (edges[i]) begin
      if (enable_cycles[i] == 0) begin
        $display("FAIL %s: %s, %s enabled in no cycle", check, label, PIN_NAME[i]);
        failed++;
      end
      if (!report_only && differing_cycles[i] > 0) begin
        $display("FAIL %s: %s, %s: %0d edges against %0d enabled cycles, %0d cycles differ, the first at cycle %0d (%0d edges, enable %b)",
                 check, label, PIN_NAME[i], edges[i], enable_cycles[i], differing_cycles[i],
                 first_difference[i], first_edges[i], first_enable[i]);
        failed++;
      end
    end

    if (failed == 0 && report_only)
      $display("REPORT %s: %s, enabled cycles of %0d register-file clock pins over %0d cycles, %0d units decided",
               check, label, PIN_COUNT, cycles, units);
    else if (failed == 0)
      $display("PASS %s: %s, edges equal to enabled cycles at each of %0d register-file clock pins, cycle by cycle over %0d cycles, %0d units decided",
               check, label, PIN_COUNT, cycles, units);
  end

endmodule
