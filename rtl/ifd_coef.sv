module ifd_coef (
  input  logic         clk,
  input  logic         reset,
  input  logic         run,
  input  logic         scan_en,
  input  logic         horizontal_load,
  input  logic [3:0]   horizontal_phase,
  input  logic         vertical_load,
  input  logic [3:0]   vertical_phase,
  output logic [159:0] bcast_coef_h_q,
  output logic [159:0] bcast_coef_v_q
);

  // Subpel_Filters rows 0 to 2, AV1 Bitstream and Decoding Process Specification, section 7.11.3.4
  localparam int FILTER [3][16][8] = '{
    '{
      '{0, 0, 0, 128, 0, 0, 0, 0},
      '{0, 2, -6, 126, 8, -2, 0, 0},
      '{0, 2, -10, 122, 18, -4, 0, 0},
      '{0, 2, -12, 116, 28, -8, 2, 0},
      '{0, 2, -14, 110, 38, -10, 2, 0},
      '{0, 2, -14, 102, 48, -12, 2, 0},
      '{0, 2, -16, 94, 58, -12, 2, 0},
      '{0, 2, -14, 84, 66, -12, 2, 0},
      '{0, 2, -14, 76, 76, -14, 2, 0},
      '{0, 2, -12, 66, 84, -14, 2, 0},
      '{0, 2, -12, 58, 94, -16, 2, 0},
      '{0, 2, -12, 48, 102, -14, 2, 0},
      '{0, 2, -10, 38, 110, -14, 2, 0},
      '{0, 2, -8, 28, 116, -12, 2, 0},
      '{0, 0, -4, 18, 122, -10, 2, 0},
      '{0, 0, -2, 8, 126, -6, 2, 0}
    },
    '{
      '{0, 0, 0, 128, 0, 0, 0, 0},
      '{0, 2, 28, 62, 34, 2, 0, 0},
      '{0, 0, 26, 62, 36, 4, 0, 0},
      '{0, 0, 22, 62, 40, 4, 0, 0},
      '{0, 0, 20, 60, 42, 6, 0, 0},
      '{0, 0, 18, 58, 44, 8, 0, 0},
      '{0, 0, 16, 56, 46, 10, 0, 0},
      '{0, -2, 16, 54, 48, 12, 0, 0},
      '{0, -2, 14, 52, 52, 14, -2, 0},
      '{0, 0, 12, 48, 54, 16, -2, 0},
      '{0, 0, 10, 46, 56, 16, 0, 0},
      '{0, 0, 8, 44, 58, 18, 0, 0},
      '{0, 0, 6, 42, 60, 20, 0, 0},
      '{0, 0, 4, 40, 62, 22, 0, 0},
      '{0, 0, 4, 36, 62, 26, 0, 0},
      '{0, 0, 2, 34, 62, 28, 2, 0}
    },
    '{
      '{0, 0, 0, 128, 0, 0, 0, 0},
      '{-2, 2, -6, 126, 8, -2, 2, 0},
      '{-2, 6, -12, 124, 16, -6, 4, -2},
      '{-2, 8, -18, 120, 26, -10, 6, -2},
      '{-4, 10, -22, 116, 38, -14, 6, -2},
      '{-4, 10, -22, 108, 48, -18, 8, -2},
      '{-4, 10, -24, 100, 60, -20, 8, -2},
      '{-4, 10, -24, 90, 70, -22, 10, -2},
      '{-4, 12, -24, 80, 80, -24, 12, -4},
      '{-2, 10, -22, 70, 90, -24, 10, -4},
      '{-2, 8, -20, 60, 100, -24, 10, -4},
      '{-2, 8, -18, 48, 108, -22, 10, -4},
      '{-2, 6, -14, 38, 116, -22, 10, -4},
      '{-2, 6, -10, 26, 120, -18, 8, -2},
      '{-2, 4, -6, 16, 124, -12, 6, -2},
      '{0, 2, -2, 8, 126, -6, 2, -2}
    }
  };

  // every tap is even, so half taps fit 8 bits with sign. regular and smooth
  // taps 0 and 7 are zero at every phase and are left out: taps 1 to 6 of types
  // 0 and 1 at bits 47:0 and 95:48, taps 0 to 7 of type 2 at bits 159:96
  function automatic logic [159:0] half_taps(input logic [3:0] phase);
    logic [159:0] taps;
    for (int t = 0; t < 2; t++) begin
      for (int k = 1; k < 7; k++) begin
        taps[t*48 + (k-1)*8 +: 8] = 8'(FILTER[t][phase][k] / 2);
      end
    end
    for (int k = 0; k < 8; k++) begin
      taps[96 + k*8 +: 8] = 8'(FILTER[2][phase][k] / 2);
    end
    return taps;
  endfunction

  logic clk_horizontal;
  logic clk_vertical;

  ifd_clock_gate u_gate_horizontal (
    .clk         (clk),
    .enable      ((run & horizontal_load) | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_horizontal)
  );

  ifd_clock_gate u_gate_vertical (
    .clk         (clk),
    .enable      ((run & vertical_load) | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_vertical)
  );

  always_ff @(posedge clk_horizontal) begin
    bcast_coef_h_q <= half_taps(horizontal_phase);
  end

  always_ff @(posedge clk_vertical) begin
    bcast_coef_v_q <= half_taps(vertical_phase);
  end

endmodule
