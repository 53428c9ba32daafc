package ifd_bench_pkg;
  import ifd_model_pkg::*;

  localparam int KIND_NATURAL = 0;
  localparam int KIND_NOISE = 1;
  localparam int KIND_BINARY = 2;
  localparam int KIND_EXTREME = 3;
  localparam int KIND_FLAT = 4;
  localparam int KIND_FULLPEL = 5;
  localparam int KIND_SYMMETRIC = 6;

  // xorshift, so that a seed gives the same run in every simulator
  class bench_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed | 1;
      void'(below(2));
    endfunction

    function int below(int range);
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return int'(state % range);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

  // one rate table with the cycles in which it was asked for and seen loaded
  class rate_version;
    rate_table_t rates;
    longint request_cycle;
    longint done_cycle;
  endclass

  class unit_maker;
    bench_random random;
    string test_name;

    function new(string name, int unsigned seed);
      test_name = name;
      random = new(seed);
    endfunction

    function int clip10(int value);
      return (value < 0) ? 0 : (value > 1023) ? 1023 : value;
    endfunction

    // source near the prediction of one pair, pair drawn first and then the noise
    function void fill_source_from_pair(ifd_unit unit, int noise_range);
      int pred [8][8];
      int noise;
      predict(unit, random.below(9), pred);
      noise = (noise_range > 0) ? random.below(noise_range) : 0;
      for (int y = 0; y < 8; y++)
        for (int x = 0; x < 8; x++)
          unit.src_pixel[y][x] = clip10(pred[y][x] + random.between(-noise, noise));
    endfunction

    function void fill_natural(ifd_unit unit);
      int base;
      int slope_x;
      int slope_y;
      int texture;
      base = random.between(100, 900);
      slope_x = random.between(-30, 30);
      slope_y = random.between(-30, 30);
      texture = 1 + random.below(120);
      for (int y = 0; y < 15; y++)
        for (int x = 0; x < 16; x++)
          unit.ref_pixel[y][x] = clip10(base + slope_x * (x - 7) + slope_y * (y - 7)
                                        + random.between(-texture, texture));
      if (random.below(8) == 0)
        for (int y = 0; y < 8; y++)
          for (int x = 0; x < 8; x++)
            unit.src_pixel[y][x] = random.below(1024);
      else
        fill_source_from_pair(unit, 12);
    endfunction

    function void fill_noise(ifd_unit unit);
      for (int y = 0; y < 15; y++)
        for (int x = 0; x < 16; x++)
          unit.ref_pixel[y][x] = random.below(1024);
      fill_source_from_pair(unit, 40);
    endfunction

    function void fill_binary(ifd_unit unit);
      for (int y = 0; y < 15; y++)
        for (int x = 0; x < 16; x++)
          unit.ref_pixel[y][x] = random.below(2) * 1023;
      if (random.below(2) == 0)
        for (int y = 0; y < 8; y++)
          for (int x = 0; x < 8; x++)
            unit.src_pixel[y][x] = random.below(2) * 1023;
      else
        fill_source_from_pair(unit, 0);
    endfunction

    // pixels at 0 and 1023 where the sharp taps of the unit's phases are positive (or
    // negative when inverted), so that sums reach the ends of the intermediate range
    function void fill_extreme(ifd_unit unit, bit inverted);
      int column_offset;
      int row_offset;
      row_offset = random.below(8);
      for (int y = 0; y < 15; y++) begin
        bit row_inverted;
        row_inverted = inverted ^ (FILTER_TAP[2][unit.vphase][(y - row_offset + 8) % 8] < 0);
        column_offset = random.below(8);
        for (int x = 0; x < 16; x++)
          unit.ref_pixel[y][x] = ((FILTER_TAP[2][unit.hphase][(x - column_offset + 8) % 8] > 0)
                                  ^ row_inverted) ? 1023 : 0;
      end
      if (random.below(2) == 0)
        for (int y = 0; y < 8; y++)
          for (int x = 0; x < 8; x++)
            unit.src_pixel[y][x] = random.below(2) * 1023;
      else
        fill_source_from_pair(unit, 3);
    endfunction

    function void fill_flat(ifd_unit unit);
      int level;
      int source_level;
      level = random.below(1024);
      source_level = clip10(level + random.between(-64, 64));
      for (int y = 0; y < 15; y++)
        for (int x = 0; x < 16; x++)
          unit.ref_pixel[y][x] = (x == 15) ? random.below(1024) : level;
      for (int y = 0; y < 8; y++)
        for (int x = 0; x < 8; x++)
          unit.src_pixel[y][x] = (random.below(4) == 0)
                                 ? clip10(source_level + random.between(-5, 5))
                                 : source_level;
    endfunction

    // a window that is symmetric about its diagonal, in multiples of 4 so that the
    // horizontal rounding is exact, and equal phases: pair (h, v) then predicts the
    // transpose of pair (v, h), and with lambda 0 the two tie on cost
    function void fill_symmetric(ifd_unit unit);
      int couples [3] = '{1, 2, 5};
      int pred [8][8];
      rate_table_t rates;
      reset_table(rates);
      unit.lambda = 0;
      for (int attempt = 0; attempt < 40; attempt++) begin
        int base;
        int texture;
        base = random.between(20, 200);
        texture = 1 + random.below(50);
        unit.hphase = 1 + random.below(15);
        unit.vphase = unit.hphase;
        for (int y = 0; y < 15; y++) begin
          for (int x = 0; x <= y; x++) begin
            unit.ref_pixel[y][x] = 4 * (base + random.below(texture));
            unit.ref_pixel[x][y] = unit.ref_pixel[y][x];
          end
          unit.ref_pixel[y][15] = random.below(1024);
        end
        predict(unit, couples[random.below(3)], pred);
        for (int y = 0; y < 8; y++)
          for (int x = 0; x < 8; x++)
            unit.src_pixel[y][x] = (pred[y][x] + pred[x][y] + 1) >> 1;
        if (tie_against_order(evaluate(unit, rates)))
          break;
      end
    endfunction

    function void fill_fullpel(ifd_unit unit);
      unit.hphase = 0;
      unit.vphase = (random.below(2) == 0) ? 0 : random.below(16);
      fill_natural(unit);
    endfunction

    function int pick_lambda(int n);
      case (n % 4)
        0: return 0;
        1: return 4095;
        default: return random.below(4096);
      endcase
    endfunction

    function int pick_step(int n);
      case (n % 5)
        0: return 0;
        1: return 1;
        2: return 4095;
        3: return random.between(2, 64);
        default: return random.between(8, 600);
      endcase
    endfunction

    // unit n of the run, by test
    function ifd_unit make_unit(int n);
      ifd_unit unit;
      int kind;
      unit = new();
      unit.tag = n % 256;
      unit.hphase = random.below(16);
      unit.vphase = random.below(16);
      unit.lambda = random.below(4096);
      unit.step = random.between(4, 400);
      kind = (random.below(4) == 0) ? KIND_NOISE : KIND_NATURAL;

      if (test_name == "extremes") begin
        if (n < 256) begin
          unit.hphase = n % 16;
          unit.vphase = n / 16;
          kind = KIND_EXTREME;
          if ((n + n / 16) % 4 == 2)
            kind = KIND_BINARY;
          if ((n + n / 16) % 8 == 3)
            kind = KIND_FLAT;
        end else begin
          kind = (n % 2 == 0) ? KIND_SYMMETRIC : (n % 4 == 1) ? KIND_FULLPEL : KIND_FLAT;
        end
        unit.lambda = pick_lambda(n);
        unit.step = pick_step(n);
      end

      case (kind)
        KIND_NOISE: fill_noise(unit);
        KIND_BINARY: fill_binary(unit);
        KIND_EXTREME: fill_extreme(unit, (n + n / 16) % 2 == 1);
        KIND_FLAT: fill_flat(unit);
        KIND_FULLPEL: fill_fullpel(unit);
        KIND_SYMMETRIC: fill_symmetric(unit);
        default: fill_natural(unit);
      endcase
      return unit;
    endfunction
  endclass

endpackage
