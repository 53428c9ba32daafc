module ifd_axi_regs #(
  parameter int COLUMNS = 2
) (
  input  logic         axi_clk,
  input  logic         axi_reset,
  input  logic         scan_en,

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

  output logic [287:0] table_bits,
  output logic         commit_request,
  input  logic         commit_done
);

  localparam logic [31:0] IDENTIFIER = 32'hCA71_0001;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [9:0]  WORD_ID = 10'h000;
  localparam logic [9:0]  WORD_CONFIG = 10'h001;
  localparam logic [9:0]  WORD_CONTROL = 10'h002;
  localparam logic [9:0]  WORD_RATE0 = 10'h040;

  // protection, byte offsets and the upper bits of each byte carry no meaning here
  logic unused;

  assign unused = ^{s_axi_awprot, s_axi_arprot, s_axi_awaddr[1:0], s_axi_araddr[1:0],
                    s_axi_wdata[31:30], s_axi_wdata[23:22], s_axi_wdata[15:14], s_axi_wdata[7:6]};

  function automatic logic [5:0] reset_entry(input int index);
    int band;
    int level;
    int zero_run;
    band = index / 16;
    level = (index / 4) % 4;
    zero_run = index % 4;
    if (level == 0) begin
      return 6'd1;
    end
    return 6'(4 * level + 2 + band + zero_run);
  endfunction

  // handshake state
  logic write_ready_q;
  logic bvalid_q;
  logic rvalid_q;
  logic commit_q;
  logic write_fire;
  logic read_fire;

  // A write needs both valids before its readies rise, so they follow them by a cycle. The
  // registered reset reaches the ports through one gate, so that they are low from its first cycle.
  assign s_axi_awready = write_ready_q & ~axi_reset;
  assign s_axi_wready = write_ready_q & ~axi_reset;
  assign s_axi_bvalid = bvalid_q & ~axi_reset;
  assign s_axi_arready = ~rvalid_q & ~axi_reset;
  assign s_axi_rvalid = rvalid_q & ~axi_reset;

  assign write_fire = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  assign read_fire = s_axi_arready & s_axi_arvalid;

  // write decode
  logic [9:0] write_word;
  logic       write_rate;
  logic [3:0] write_rate_index;
  logic       write_control;
  logic       write_error;

  assign write_word = s_axi_awaddr[11:2];
  assign write_rate = (write_word >= WORD_RATE0) & (write_word < WORD_RATE0 + 10'd12);
  assign write_rate_index = 4'(write_word - WORD_RATE0);
  assign write_control = (write_word == WORD_CONTROL);
  assign write_error = ~write_rate & ~write_control;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
      s_axi_bresp <= OKAY;
    end else begin
      write_ready_q <= s_axi_awvalid & s_axi_wvalid & ~write_ready_q & ~bvalid_q;
      if (write_fire) begin
        bvalid_q <= 1'b1;
        s_axi_bresp <= write_error ? SLVERR : OKAY;
      end else if (s_axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  // control, a write of 1 wins over the clear from the core
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      commit_q <= 1'b1;
    end else if (write_fire & write_control & s_axi_wstrb[0] & s_axi_wdata[0]) begin
      commit_q <= 1'b1;
    end else if (commit_done) begin
      commit_q <= 1'b0;
    end
  end

  // held low in reset so that the core drops its done flag and loads the reset table afterwards
  assign commit_request = commit_q & ~axi_reset;

  // rate table, one bank per entry
  for (genvar n = 0; n < 12; n++) begin : g_rate
    for (genvar k = 0; k < 4; k++) begin : g_entry
      logic       entry_enable;
      logic       entry_clk;
      logic [5:0] entry_q;

      assign entry_enable = (write_fire & write_rate & (write_rate_index == 4'(n)) & s_axi_wstrb[k]) | axi_reset;

      ifd_clock_gate u_entry_gate (
        .clk         (axi_clk),
        .enable      (entry_enable),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (axi_reset) begin
          entry_q <= reset_entry(4 * n + k);
        end else begin
          entry_q <= s_axi_wdata[8*k +: 6];
        end
      end

      assign table_bits[(4*n+k)*6 +: 6] = entry_q;
    end
  end

  // read decode
  logic [9:0]  read_word;
  logic [3:0]  read_rate_index;
  logic [31:0] read_value;
  logic        read_error;

  assign read_word = s_axi_araddr[11:2];
  assign read_rate_index = 4'(read_word - WORD_RATE0);

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    if (read_word == WORD_ID) begin
      read_value = IDENTIFIER;
    end else if (read_word == WORD_CONFIG) begin
      read_value = 32'(COLUMNS);
    end else if (read_word == WORD_CONTROL) begin
      read_value = {31'd0, commit_q};
    end else if ((read_word >= WORD_RATE0) & (read_word < WORD_RATE0 + 10'd12)) begin
      for (int n = 0; n < 12; n++) begin
        if (read_rate_index == 4'(n)) begin
          for (int k = 0; k < 4; k++) begin
            read_value[8*k +: 6] = table_bits[(4*n+k)*6 +: 6];
          end
        end
      end
    end else begin
      read_error = 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      rvalid_q <= 1'b0;
    end else begin
      if (read_fire) begin
        rvalid_q <= 1'b1;
      end else if (s_axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // read data
  logic data_clk;

  ifd_clock_gate u_data_gate (
    .clk         (axi_clk),
    .enable      (read_fire | axi_reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    s_axi_rdata <= read_value;
    s_axi_rresp <= read_error ? SLVERR : OKAY;
  end

endmodule
