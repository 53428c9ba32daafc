package ifd_model_pkg;

  // Subpel_Filters rows 0 (regular), 1 (smooth) and 2 (sharp), from the AV1 Bitstream
  // and Decoding Process Specification, section 7.11.3.4 (block inter prediction process)
  localparam int FILTER_TAP [3][16][8] = '{
    '{
      '{0, 0,   0, 128,   0,   0, 0, 0},
      '{0, 2,  -6, 126,   8,  -2, 0, 0},
      '{0, 2, -10, 122,  18,  -4, 0, 0},
      '{0, 2, -12, 116,  28,  -8, 2, 0},
      '{0, 2, -14, 110,  38, -10, 2, 0},
      '{0, 2, -14, 102,  48, -12, 2, 0},
      '{0, 2, -16,  94,  58, -12, 2, 0},
      '{0, 2, -14,  84,  66, -12, 2, 0},
      '{0, 2, -14,  76,  76, -14, 2, 0},
      '{0, 2, -12,  66,  84, -14, 2, 0},
      '{0, 2, -12,  58,  94, -16, 2, 0},
      '{0, 2, -12,  48, 102, -14, 2, 0},
      '{0, 2, -10,  38, 110, -14, 2, 0},
      '{0, 2,  -8,  28, 116, -12, 2, 0},
      '{0, 0,  -4,  18, 122, -10, 2, 0},
      '{0, 0,  -2,   8, 126,  -6, 2, 0}
    },
    '{
      '{0,  0,  0, 128,  0,  0,  0, 0},
      '{0,  2, 28,  62, 34,  2,  0, 0},
      '{0,  0, 26,  62, 36,  4,  0, 0},
      '{0,  0, 22,  62, 40,  4,  0, 0},
      '{0,  0, 20,  60, 42,  6,  0, 0},
      '{0,  0, 18,  58, 44,  8,  0, 0},
      '{0,  0, 16,  56, 46, 10,  0, 0},
      '{0, -2, 16,  54, 48, 12,  0, 0},
      '{0, -2, 14,  52, 52, 14, -2, 0},
      '{0,  0, 12,  48, 54, 16, -2, 0},
      '{0,  0, 10,  46, 56, 16,  0, 0},
      '{0,  0,  8,  44, 58, 18,  0, 0},
      '{0,  0,  6,  42, 60, 20,  0, 0},
      '{0,  0,  4,  40, 62, 22,  0, 0},
      '{0,  0,  4,  36, 62, 26,  0, 0},
      '{0,  0,  2,  34, 62, 28,  2, 0}
    },
    '{
      '{ 0,  0,   0, 128,   0,   0,  0,  0},
      '{-2,  2,  -6, 126,   8,  -2,  2,  0},
      '{-2,  6, -12, 124,  16,  -6,  4, -2},
      '{-2,  8, -18, 120,  26, -10,  6, -2},
      '{-4, 10, -22, 116,  38, -14,  6, -2},
      '{-4, 10, -22, 108,  48, -18,  8, -2},
      '{-4, 10, -24, 100,  60, -20,  8, -2},
      '{-4, 10, -24,  90,  70, -22, 10, -2},
      '{-4, 12, -24,  80,  80, -24, 12, -4},
      '{-2, 10, -22,  70,  90, -24, 10, -4},
      '{-2,  8, -20,  60, 100, -24, 10, -4},
      '{-2,  8, -18,  48, 108, -22, 10, -4},
      '{-2,  6, -14,  38, 116, -22, 10, -4},
      '{-2,  6, -10,  26, 120, -18,  8, -2},
      '{-2,  4,  -6,  16, 124, -12,  6, -2},
      '{ 0,  2,  -2,   8, 126,  -6,  2, -2}
    }
  };

  localparam int WALSH [4][4] = '{
    '{1,  1,  1,  1},
    '{1,  1, -1, -1},
    '{1, -1, -1,  1},
    '{1, -1,  1, -1}
  };

  // zig-zag scan as positions 4u + v
  localparam int ZIGZAG [16] = '{0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15};

  // order in which the pipeline completes its pairs
  localparam int COMPLETION_ORDER [9] = '{0, 3, 6, 1, 4, 7, 2, 5, 8};

  typedef int rate_table_t [48];

  class ifd_unit;
    int hphase;
    int vphase;
    int lambda;
    int step;
    int tag;
    int ref_pixel [15][16];
    int src_pixel [8][8];

    function logic [63:0] descriptor();
      logic [63:0] word;
      word = '0;
      word[3:0] = hphase[3:0];
      word[7:4] = vphase[3:0];
      word[19:8] = lambda[11:0];
      word[31:20] = step[11:0];
      word[39:32] = tag[7:0];
      return word;
    endfunction

    function logic [159:0] ref_row(int y);
      logic [159:0] row;
      for (int x = 0; x < 16; x++)
        row[10*x +: 10] = ref_pixel[y][x][9:0];
      return row;
    endfunction

    function logic [79:0] src_row(int y);
      logic [79:0] row;
      for (int x = 0; x < 8; x++)
        row[10*x +: 10] = src_pixel[y][x][9:0];
      return row;
    endfunction
  endclass

  class ifd_result;
    int satd [9];
    int rate [9];
    int cost [9];
    int pair;
    logic [63:0] word;
  endclass

  // the model lives in a class so that simulators compile each function once
  class ifd_model;

    static function int round2(int value, int bits);
      return (value + (1 << (bits - 1))) >>> bits;
    endfunction

    static function int clip_pixel(int value);
      if (value < 0)
        return 0;
      if (value > 1023)
        return 1023;
      return value;
    endfunction

    static function int rate_reset_entry(int index);
      int band;
      int level;
      int run;
      band = index / 16;
      level = (index / 4) % 4;
      run = index % 4;
      if (level == 0)
        return 1;
      return 4 * level + 2 + band + run;
    endfunction

    static function void reset_table(output rate_table_t rates);
      for (int t = 0; t < 48; t++)
        rates[t] = rate_reset_entry(t);
    endfunction

    static function logic [63:0] decision_word(int tag, int pair, int cost, int satd, int rate);
      logic [63:0] word;
      word[7:0] = tag[7:0];
      word[11:8] = pair[3:0];
      word[32:12] = cost[20:0];
      word[51:33] = satd[18:0];
      word[63:52] = rate[11:0];
      return word;
    endfunction

    // horizontal pass of one filter type
    static function void horizontal_pass(ifd_unit unit, int filter, output int mid [15][8]);
      for (int y = 0; y < 15; y++)
        for (int x = 0; x < 8; x++) begin
          int sum;
          sum = 0;
          for (int k = 0; k < 8; k++)
            sum += FILTER_TAP[filter][unit.hphase][k] * unit.ref_pixel[y][x + k];
          mid[y][x] = round2(sum, 3);
        end
    endfunction

    // vertical pass of one filter type
    static function void vertical_pass(int mid [15][8], int filter, int phase, output int pred [8][8]);
      for (int y = 0; y < 8; y++)
        for (int x = 0; x < 8; x++) begin
          int sum;
          sum = 0;
          for (int k = 0; k < 8; k++)
            sum += FILTER_TAP[filter][phase][k] * mid[y + k][x];
          pred[y][x] = clip_pixel(round2(sum, 11));
        end
    endfunction

    // lowest and highest prediction of any pair before the clip
    static function void unclipped_range(ifd_unit unit, output int lowest, output int highest);
      int mid [15][8];
      lowest = 0;
      highest = 0;
      for (int h = 0; h < 3; h++) begin
        horizontal_pass(unit, h, mid);
        for (int v = 0; v < 3; v++)
          for (int y = 0; y < 8; y++)
            for (int x = 0; x < 8; x++) begin
              int sum;
              int value;
              sum = 0;
              for (int k = 0; k < 8; k++)
                sum += FILTER_TAP[v][unit.vphase][k] * mid[y + k][x];
              value = round2(sum, 11);
              if (value < lowest)
                lowest = value;
              if (value > highest)
                highest = value;
            end
      end
    endfunction

    static function void predict(ifd_unit unit, int pair, output int pred [8][8]);
      int mid [15][8];
      horizontal_pass(unit, pair % 3, mid);
      vertical_pass(mid, pair / 3, unit.vphase, pred);
    endfunction

    static function int level_bin(int magnitude, int step);
      int t1;
      int t2;
      int t3;
      t1 = (step + 1) >> 1;
      t2 = step + t1;
      t3 = 2 * step + t1;
      if (magnitude < t1)
        return 0;
      if (magnitude < t2)
        return 1;
      if (magnitude < t3)
        return 2;
      return 3;
    endfunction

    // SATD and rate of one 8x8 residual
    static function void measure(int residual [8][8], int step, rate_table_t rates,
                                    output int satd, output int rate);
      satd = 0;
      rate = 0;
      for (int by = 0; by < 2; by++)
        for (int bx = 0; bx < 2; bx++) begin
          int coef [16];
          int total;
          int run;

          total = 0;
          for (int u = 0; u < 4; u++)
            for (int v = 0; v < 4; v++) begin
              int sum;
              sum = 0;
              for (int i = 0; i < 4; i++)
                for (int j = 0; j < 4; j++)
                  sum += WALSH[u][i] * WALSH[v][j] * residual[4 * by + i][4 * bx + j];
              coef[4 * u + v] = sum;
              total += (sum < 0) ? -sum : sum;
            end
          satd += round2(total, 1);

          run = 0;
          for (int n = 0; n < 16; n++) begin
            int position;
            int magnitude;
            int band;
            int level;
            position = ZIGZAG[n];
            magnitude = (coef[position] < 0) ? -coef[position] : coef[position];
            band = (position == 0) ? 0 : ((position / 4 + position % 4) <= 2) ? 1 : 2;
            level = level_bin(magnitude, step);
            rate += rates[16 * band + 4 * level + run];
            if (level == 0)
              run = (run < 3) ? run + 1 : 3;
            else
              run = 0;
          end
        end
    endfunction

    static function ifd_result evaluate(ifd_unit unit, rate_table_t rates);
      ifd_result result;
      int mid [3][15][8];
      result = new();

      for (int h = 0; h < 3; h++)
        horizontal_pass(unit, h, mid[h]);

      result.pair = 0;
      for (int pair = 0; pair < 9; pair++) begin
        int pred [8][8];
        int residual [8][8];
        vertical_pass(mid[pair % 3], pair / 3, unit.vphase, pred);
        for (int y = 0; y < 8; y++)
          for (int x = 0; x < 8; x++)
            residual[y][x] = unit.src_pixel[y][x] - pred[y][x];
        measure(residual, unit.step, rates, result.satd[pair], result.rate[pair]);
        result.cost[pair] = result.satd[pair] + ((unit.lambda * result.rate[pair]) >> 4);
        if (result.cost[pair] < result.cost[result.pair])
          result.pair = pair;
      end

      result.word = decision_word(unit.tag, result.pair, result.cost[result.pair],
                                  result.satd[result.pair], result.rate[result.pair]);
      return result;
    endfunction

    // pairs that share the lowest cost
    static function int tied_pairs(ifd_result result);
      int count;
      count = 0;
      for (int pair = 0; pair < 9; pair++)
        if (result.cost[pair] == result.cost[result.pair])
          count++;
      return count;
    endfunction

    // a tie that the pipeline meets in the other order: a higher index completes first
    static function bit tie_against_order(ifd_result result);
      for (int n = 0; n < 9; n++) begin
        int pair;
        pair = COMPLETION_ORDER[n];
        if (result.cost[pair] == result.cost[result.pair])
          return pair != result.pair;
      end
      return 0;
    endfunction

    // every row of taps sums to 128
    static function bit taps_sum_to_128();
      for (int t = 0; t < 3; t++)
        for (int p = 0; p < 16; p++) begin
          int sum;
          sum = 0;
          for (int k = 0; k < 8; k++)
            sum += FILTER_TAP[t][p][k];
          if (sum != 128)
            return 0;
        end
      return 1;
    endfunction

  endclass

  // package-level entry points
  function automatic int round2(int value, int bits);
    return ifd_model::round2(value, bits);
  endfunction

  function automatic int rate_reset_entry(int index);
    return ifd_model::rate_reset_entry(index);
  endfunction

  function automatic void reset_table(output rate_table_t rates);
    ifd_model::reset_table(rates);
  endfunction

  function automatic logic [63:0] decision_word(int tag, int pair, int cost, int satd, int rate);
    return ifd_model::decision_word(tag, pair, cost, satd, rate);
  endfunction

  function automatic void horizontal_pass(ifd_unit unit, int filter, output int mid [15][8]);
    ifd_model::horizontal_pass(unit, filter, mid);
  endfunction

  function automatic void predict(ifd_unit unit, int pair, output int pred [8][8]);
    ifd_model::predict(unit, pair, pred);
  endfunction

  function automatic ifd_result evaluate(ifd_unit unit, rate_table_t rates);
    return ifd_model::evaluate(unit, rates);
  endfunction

  function automatic int tied_pairs(ifd_result result);
    return ifd_model::tied_pairs(result);
  endfunction

  function automatic bit tie_against_order(ifd_result result);
    return ifd_model::tie_against_order(result);
  endfunction

  function automatic bit taps_sum_to_128();
    return ifd_model::taps_sum_to_128();
  endfunction

endpackage
