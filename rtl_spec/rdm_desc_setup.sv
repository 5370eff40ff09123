module rdm_desc_setup (
  input  logic clk,
  input  logic rst_n,

  input  logic desc_valid,
  output logic desc_ready,
  input  logic desc_bg,
  input  logic [8:0] desc_zc,
  input  logic [3:0] desc_qm,
  input  logic [1:0] desc_rv,
  input  logic [19:0] desc_e,
  input  logic [14:0] desc_ncb,
  input  logic [13:0] desc_filler,
  input  logic desc_new,
  input  logic desc_half,

  output logic setup_valid,
  input  logic setup_take,
  output logic setup_reject,
  output logic setup_empty,
  output logic [19:0] setup_e,
  output logic setup_new,
  output logic setup_half,
  output logic [3:0] setup_qm,
  output logic [8:0] setup_zc,
  output logic [4:0] setup_fe_col,
  output logic [255:0] setup_position,
  output logic [63:0] setup_threshold_low,
  output logic [63:0] setup_threshold_high,
  output logic [31:0] setup_step_stay,
  output logic [63:0] setup_step_cross,
  output logic [31:0] setup_step_wrap
);

  // schedule, in cycles after the descriptor is taken
  localparam logic [5:0] AT_RATE_DONE = 6'd11;
  localparam logic [5:0] AT_DELTA_START = 6'd14;
  localparam logic [5:0] AT_DELTA_READY = 6'd19;
  localparam logic [5:0] AT_CONST_LAST = 6'd33;
  localparam logic [5:0] AT_BASE_LAST = 6'd34;
  localparam logic [5:0] AT_LANES = 6'd41;
  localparam logic [5:0] AT_DONE = 6'd56;

  logic busy;
  logic full;
  logic [5:0] cycle;
  logic take_desc;

  // descriptor
  logic bg;
  logic [8:0] zc;
  logic [3:0] qm;
  logic [19:0] e;
  logic [14:0] ncb;
  logic [13:0] filler;
  logic new_data;
  logic half;

  // block constants, linear
  logic qm6;
  logic static_legal;
  logic divisible;
  logic [4:0] fe_col;
  logic [14:0] fe_lin;
  logic [14:0] fs_lin;
  logic [14:0] m_lin;

  // block constants, column and offset
  logic [8:0] ncb_col;
  logic [8:0] ncb_off;
  logic [8:0] fill_col;
  logic [8:0] fill_off;
  logic [8:0] fs_col;
  logic [8:0] fs_off;
  logic [8:0] m_col;
  logic [8:0] m_off;
  logic [8:0] nf_col;
  logic [8:0] nf_off;
  logic [6:0] da_col;
  logic [8:0] da_off;
  logic [6:0] db_col;
  logic [8:0] db_off;

  // shared modular adders and the running stream base
  logic [15:0] modular_x;
  logic [15:0] modular_y;
  logic modular_double;
  logic [15:0] modular_z;
  logic [14:0] modular_first;
  logic [14:0] modular_second;
  logic [14:0] base_next;

  assign take_desc = desc_valid && desc_ready;

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      full <= 1'b0;
      desc_ready <= 1'b0;
      cycle <= '0;
    end else begin
      if (take_desc) begin
        busy <= 1'b1;
        cycle <= '0;
        desc_ready <= 1'b0;
      end else if (busy) begin
        cycle <= cycle + 6'd1;
        if (cycle == AT_DONE) begin
          busy <= 1'b0;
          full <= 1'b1;
        end
      end else if (full) begin
        if (setup_take) begin
          full <= 1'b0;
          desc_ready <= 1'b1;
        end
      end else begin
        desc_ready <= 1'b1;
      end
    end
  end

  assign setup_valid = full;

  always_ff @(posedge clk) begin
    if (take_desc) begin
      bg <= desc_bg;
      zc <= desc_zc;
      qm <= desc_qm;
      e <= desc_e;
      ncb <= desc_ncb;
      filler <= desc_filler;
      new_data <= desc_new;
      half <= desc_half;
    end
  end

  // derived sizes and static checks
  logic [15:0] n_size;
  logic [14:0] fe_size;
  logic [8:0] zc_low_bit;
  logic zc_legal;
  logic qm_legal;
  logic [15:0] m_signed;
  logic [5:0] k0_factor;
  logic [15:0] zc_wide;

  always_comb begin
    zc_wide = {7'd0, zc};
    n_size = bg ? (zc_wide << 5) + (zc_wide << 4) + (zc_wide << 1) : (zc_wide << 6) + (zc_wide << 1);
    fe_size = bg ? zc_wide[14:0] << 3 : (zc_wide[14:0] << 4) + (zc_wide[14:0] << 2);
    // a lifting size is a x 2^j with odd a <= 15, so zc is below 16 times its lowest set bit
    zc_low_bit = zc & (~zc + 9'd1);
    zc_legal = (zc >= 9'd2) && (zc <= 9'd384) && ({4'd0, zc} < {zc_low_bit, 4'd0});
    qm_legal = (qm == 4'd1) || (qm == 4'd2) || (qm == 4'd4) || (qm == 4'd6) || (qm == 4'd8);
    m_signed = {1'b0, ncb} - {2'b0, filler};

    // numerator factor of k0 for the redundancy version
    case ({desc_bg, desc_rv})
      3'b001: k0_factor = 6'd17;
      3'b010: k0_factor = 6'd33;
      3'b011: k0_factor = 6'd56;
      3'b101: k0_factor = 6'd13;
      3'b110: k0_factor = 6'd25;
      3'b111: k0_factor = 6'd43;
      default: k0_factor = 6'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (busy && cycle == 6'd0) begin
      qm6 <= qm == 4'd6;
      fe_col <= bg ? 5'd8 : 5'd20;
      fe_lin <= fe_size;
      fs_lin <= fe_size - {1'b0, filler};
      m_lin <= m_signed[14:0];
      static_legal <= zc_legal && qm_legal && (e != 20'd0) && (fe_size <= ncb) && ({1'b0, ncb} <= n_size)
                      && ({1'b0, filler} < fe_size) && !m_signed[15] && (m_signed >= 16'd33);
    end
  end

  // E / Qm mod M, two quotient bits a cycle, with E / 6 taken as (E / 2) / 3
  logic [19:0] rate_bits;
  logic [1:0] rate_rem3;
  logic [14:0] rate;
  logic [1:0] rem3_mid;
  logic [1:0] rem3_next;
  logic quotient_mid;
  logic quotient_next;
  logic [19:0] rate_source;

  function automatic logic [2:0] rate_bit(input logic is_qm6, input logic [1:0] rem3, input logic dividend_bit);
    logic [2:0] trial;
    trial = {rem3, dividend_bit};
    if (!is_qm6) begin
      rate_bit = {2'b00, dividend_bit};
    end else if (trial >= 3'd3) begin
      rate_bit = {trial[1:0] - 2'd3, 1'b1};
    end else begin
      rate_bit = {trial[1:0], 1'b0};
    end
  endfunction

  // value mod modulus for value < 2 modulus
  function automatic logic [14:0] reduce(input logic [15:0] value, input logic [14:0] modulus);
    logic [15:0] difference;
    difference = value - {1'b0, modulus};
    reduce = difference[15] ? value[14:0] : difference[14:0];
  endfunction

  always_comb begin
    case (qm)
      4'd2: rate_source = {1'b0, e[19:1]};
      4'd4: rate_source = {2'b0, e[19:2]};
      4'd6: rate_source = {1'b0, e[19:1]};
      4'd8: rate_source = {3'b0, e[19:3]};
      default: rate_source = e;
    endcase
    {rem3_mid, quotient_mid} = rate_bit(qm6, rate_rem3, rate_bits[19]);
    {rem3_next, quotient_next} = rate_bit(qm6, rem3_mid, rate_bits[18]);
  end

  always_ff @(posedge clk) begin
    if (busy && cycle == 6'd0) begin
      rate_bits <= rate_source;
      rate_rem3 <= '0;
      rate <= '0;
    end else if (busy && cycle < AT_RATE_DONE) begin
      rate_bits <= {rate_bits[17:0], 2'b00};
      rate_rem3 <= rem3_next;
      rate <= modular_second;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && cycle == AT_RATE_DONE) begin
      case (qm)
        4'd2: divisible <= !e[0];
        4'd4: divisible <= e[1:0] == 2'd0;
        4'd6: divisible <= !e[0] && rate_rem3 == 2'd0;
        4'd8: divisible <= e[2:0] == 3'd0;
        default: divisible <= 1'b1;
      endcase
    end
  end

  // k0 = floor(c Ncb / N) Zc: multiply, divide, multiply, one bit a cycle
  logic [21:0] k0_partial;
  logic [21:0] k0_divisor;
  logic [22:0] k0_difference;
  logic [5:0] k0_quotient;
  logic [15:0] k0;
  logic [14:0] v0_raw;

  assign k0_difference = {1'b0, k0_partial} - {1'b0, k0_divisor};

  always_ff @(posedge clk) begin
    if (take_desc) begin
      k0_partial <= '0;
      k0_quotient <= k0_factor;
      k0 <= '0;
    end else if (busy && cycle <= 6'd5) begin
      k0_partial <= {k0_partial[20:0], 1'b0} + (k0_quotient[5] ? {7'd0, ncb} : 22'd0);
      k0_quotient <= {k0_quotient[4:0], 1'b0};
      k0_divisor <= {1'b0, n_size, 5'd0};
    end else if (busy && cycle <= 6'd11) begin
      if (!k0_difference[22]) begin
        k0_partial <= k0_difference[21:0];
      end
      k0_quotient <= {k0_quotient[4:0], !k0_difference[22]};
      k0_divisor <= k0_divisor >> 1;
    end else if (busy && cycle <= 6'd17) begin
      k0 <= {k0[14:0], 1'b0} + (k0_quotient[5] ? {7'd0, zc} : 16'd0);
      k0_quotient <= {k0_quotient[4:0], 1'b0};
    end
  end

  // first virtual index, k0 inside the filler range starts at its end
  always_comb begin
    if (k0 < {1'b0, fs_lin}) begin
      v0_raw = k0[14:0];
    end else if (k0 < {1'b0, fe_lin}) begin
      v0_raw = fs_lin;
    end else begin
      v0_raw = k0[14:0] - {1'b0, filler};
    end
  end

  // per-beat advances, virtual
  logic [14:0] twice_rate;
  logic [14:0] four_rate;
  logic [14:0] delta_a;
  logic [14:0] delta_b;
  logic [4:0] plain_advance;

  always_comb begin
    case (qm)
      4'd2: plain_advance = 5'd8;
      4'd4: plain_advance = 5'd4;
      4'd8: plain_advance = 5'd2;
      default: plain_advance = 5'd16;
    endcase
  end

  always_ff @(posedge clk) begin
    if (busy && cycle == AT_RATE_DONE) begin
      twice_rate <= modular_first;
      four_rate <= modular_second;
    end
    if (busy && cycle == AT_RATE_DONE + 6'd1) begin
      delta_a <= modular_first;
      if (!qm6) begin
        delta_b <= modular_first;
      end else if (twice_rate <= 15'd3) begin
        delta_b <= 15'd3 - twice_rate;
      end else begin
        delta_b <= m_lin + 15'd3 - twice_rate;
      end
    end
  end

  // two modular adders in series, shared by the steps above and below
  always_comb begin
    modular_x = {1'b0, base_next};
    modular_y = {1'b0, rate};
    modular_double = 1'b0;
    modular_z = {1'b0, rate};
    if (busy && cycle < AT_RATE_DONE) begin
      modular_x = {rate, quotient_mid};
      modular_y = '0;
      modular_double = 1'b1;
      modular_z = {15'd0, quotient_next};
    end else if (busy && cycle == AT_RATE_DONE) begin
      modular_x = {1'b0, rate};
      modular_double = 1'b1;
      modular_z = '0;
    end else if (busy && cycle == AT_RATE_DONE + 6'd1) begin
      modular_x = qm6 ? {1'b0, four_rate} : {11'd0, plain_advance};
      modular_y = qm6 ? 16'd2 : 16'd0;
    end else if (busy && cycle == AT_DELTA_READY - 6'd1) begin
      modular_x = {1'b0, v0_raw};
      modular_y = '0;
    end
    modular_first = reduce(modular_x + modular_y, m_lin);
    modular_second = reduce((modular_double ? {modular_first, 1'b0} : {1'b0, modular_first}) + modular_z, m_lin);
  end

  // stream bases, two a round
  logic [14:0] base_a;
  logic [14:0] base_b;
  logic [14:0] base_after;
  logic [14:0] phys_a;
  logic [14:0] phys_b;
  logic base_round;

  always_comb begin
    base_a = base_next;
    base_b = modular_first;
    base_after = modular_second;
    phys_a = base_a < fs_lin ? base_a : base_a + {1'b0, filler};
    phys_b = base_b < fs_lin ? base_b : base_b + {1'b0, filler};
    base_round = busy && cycle >= AT_DELTA_READY && cycle <= AT_BASE_LAST
                 && (cycle == AT_DELTA_READY || cycle == AT_DELTA_READY + 6'd5
                     || cycle == AT_DELTA_READY + 6'd10 || cycle == AT_BASE_LAST);
  end

  always_ff @(posedge clk) begin
    if (busy && cycle == AT_DELTA_READY - 6'd1) begin
      base_next <= modular_first;
    end else if (base_round) begin
      base_next <= base_after;
    end
  end

  // linear to column and offset
  logic divider_start;
  logic [14:0] divide_a;
  logic [14:0] divide_b;
  logic [6:0] quotient_a;
  logic [8:0] remainder_a;
  logic [6:0] quotient_b;
  logic [8:0] remainder_b;

  always_comb begin
    divider_start = take_desc || (busy && cycle == AT_DELTA_START) || base_round;
    if (take_desc) begin
      divide_a = desc_ncb;
      divide_b = {1'b0, desc_filler};
    end else if (busy && cycle == AT_DELTA_START) begin
      divide_a = delta_a;
      divide_b = delta_b;
    end else begin
      divide_a = phys_a;
      divide_b = phys_b;
    end
  end

  rdm_zc_divider u_divider_a (
    .clk(clk),
    .start(divider_start),
    .dividend(divide_a),
    .zc(take_desc ? desc_zc : zc),
    .quotient(quotient_a),
    .remainder(remainder_a)
  );

  rdm_zc_divider u_divider_b (
    .clk(clk),
    .start(divider_start),
    .dividend(divide_b),
    .zc(take_desc ? desc_zc : zc),
    .quotient(quotient_b),
    .remainder(remainder_b)
  );

  // column and offset arithmetic, one operation a cycle
  logic [8:0] alu_a_col;
  logic [8:0] alu_a_off;
  logic [8:0] alu_b_col;
  logic [8:0] alu_b_off;
  logic alu_subtract;
  logic [8:0] alu_col;
  logic [8:0] alu_off;
  logic [9:0] alu_off_raw;
  logic [9:0] alu_off_fixed;
  logic alu_carry;
  logic [15:0] alu_threshold;
  logic [15:0] alu_step;
  logic [2:0] const_op;
  logic const_set;
  logic const_phase;
  logic [8:0] delta_col;
  logic [8:0] delta_off;

  always_comb begin
    const_phase = busy && cycle > AT_DELTA_READY && cycle <= AT_CONST_LAST;
    const_set = cycle > AT_DELTA_READY + 6'd7;
    const_op = const_set ? 3'(cycle - AT_DELTA_READY - 6'd8) : 3'(cycle - AT_DELTA_READY - 6'd1);
    delta_col = const_set ? {2'b0, db_col} : {2'b0, da_col};
    delta_off = const_set ? db_off : da_off;

    alu_a_col = delta_col;
    alu_a_off = delta_off;
    alu_b_col = delta_col;
    alu_b_off = delta_off;
    alu_subtract = 1'b1;
    if (!const_phase) begin
      // fs = fe - F, M = Ncb - F, Ncb + fs
      case (cycle)
        6'd5: begin
          alu_a_col = {4'd0, fe_col};
          alu_a_off = '0;
          alu_b_col = {2'b0, quotient_b};
          alu_b_off = remainder_b;
        end
        6'd6: begin
          alu_a_col = {2'b0, quotient_a};
          alu_a_off = remainder_a;
          alu_b_col = {2'b0, quotient_b};
          alu_b_off = remainder_b;
        end
        default: begin
          alu_a_col = ncb_col;
          alu_a_off = ncb_off;
          alu_b_col = fs_col;
          alu_b_off = fs_off;
          alu_subtract = 1'b0;
        end
      endcase
    end else begin
      case (const_op)
        3'd0: begin
          alu_a_col = fs_col;
          alu_a_off = fs_off;
        end
        3'd1: begin
          alu_a_col = m_col;
          alu_a_off = m_off;
        end
        3'd2: begin
          alu_a_col = ncb_col;
          alu_a_off = ncb_off;
        end
        3'd3: begin
          alu_a_col = nf_col;
          alu_a_off = nf_off;
        end
        3'd4: begin
          alu_b_col = fill_col;
          alu_b_off = fill_off;
          alu_subtract = 1'b0;
        end
        3'd5: begin
          alu_b_col = ncb_col;
          alu_b_off = ncb_off;
        end
        default: begin
          alu_b_col = m_col;
          alu_b_off = m_off;
        end
      endcase
    end

    if (alu_subtract) begin
      alu_off_raw = {1'b0, alu_a_off} - {1'b0, alu_b_off};
      alu_carry = alu_off_raw[9];
      alu_off_fixed = alu_off_raw + {1'b0, zc};
      alu_off = alu_carry ? alu_off_fixed[8:0] : alu_off_raw[8:0];
      alu_col = alu_a_col - alu_b_col - {8'd0, alu_carry};
    end else begin
      alu_off_raw = {1'b0, alu_a_off} + {1'b0, alu_b_off};
      alu_off_fixed = alu_off_raw - {1'b0, zc};
      alu_carry = !alu_off_fixed[9];
      alu_off = alu_carry ? alu_off_fixed[8:0] : alu_off_raw[8:0];
      alu_col = alu_a_col + alu_b_col + {8'd0, alu_carry};
    end

    // a negative threshold is never reached
    alu_threshold = alu_col[8] ? 16'd0 : {alu_col[6:0], alu_off};
    alu_step = {alu_col[6:0], alu_off};
  end

  always_ff @(posedge clk) begin
    if (busy && cycle == 6'd5) begin
      ncb_col <= {2'b0, quotient_a};
      ncb_off <= remainder_a;
      fill_col <= {2'b0, quotient_b};
      fill_off <= remainder_b;
      fs_col <= alu_col;
      fs_off <= alu_off;
    end
    if (busy && cycle == 6'd6) begin
      m_col <= alu_col;
      m_off <= alu_off;
    end
    if (busy && cycle == 6'd7) begin
      nf_col <= alu_col;
      nf_off <= alu_off;
    end
    if (busy && cycle == AT_DELTA_READY) begin
      da_col <= quotient_a;
      da_off <= remainder_a;
      db_col <= quotient_b;
      db_off <= remainder_b;
    end
  end

  // shadow constants, set a in the low half and set b in the high half
  logic [15:0] const_low [4];
  logic [15:0] const_high [4];
  logic [15:0] const_cross [4];
  logic [15:0] const_stay [2];
  logic [15:0] const_wrap [2];

  always_ff @(posedge clk) begin
    if (const_phase) begin
      case (const_op)
        3'd0: begin
          const_low[{const_set, 1'b0}] <= alu_threshold;
          const_stay[const_set] <= {delta_col[6:0], delta_off};
        end
        3'd1: const_high[{const_set, 1'b0}] <= alu_threshold;
        3'd2: const_low[{const_set, 1'b1}] <= alu_threshold;
        3'd3: const_high[{const_set, 1'b1}] <= alu_threshold;
        3'd4: const_cross[{const_set, 1'b0}] <= alu_step;
        3'd5: const_cross[{const_set, 1'b1}] <= alu_step;
        default: const_wrap[const_set] <= alu_step;
      endcase
    end
  end

  assign setup_threshold_low = {const_low[3], const_low[2], const_low[1], const_low[0]};
  assign setup_threshold_high = {const_high[3], const_high[2], const_high[1], const_high[0]};
  assign setup_step_cross = {const_cross[3], const_cross[2], const_cross[1], const_cross[0]};
  assign setup_step_stay = {const_stay[1], const_stay[0]};
  assign setup_step_wrap = {const_wrap[1], const_wrap[0]};

  // lane start positions: stream bases first, then each lane one step past lane j - Qm
  logic [255:0] lane_chain;
  logic [15:0] lane_tap;
  logic [15:0] lane_inc;
  logic [8:0] inc_off;
  logic [6:0] inc_col;
  logic lane_shift;
  logic [15:0] lane_in;
  logic [5:0] lane_index;

  always_comb begin
    case (qm)
      4'd2: lane_tap = lane_chain[31:16];
      4'd4: lane_tap = lane_chain[63:48];
      4'd6: lane_tap = lane_chain[95:80];
      4'd8: lane_tap = lane_chain[127:112];
      default: lane_tap = lane_chain[15:0];
    endcase

    inc_off = lane_tap[8:0] + 9'd1;
    inc_col = lane_tap[15:9];
    if (inc_off == zc) begin
      inc_off = '0;
      inc_col = inc_col + 7'd1;
    end
    if ({2'b0, inc_col} == fs_col && inc_off == fs_off) begin
      inc_col = {2'b0, fe_col};
      inc_off = '0;
    end
    if ({2'b0, inc_col} == ncb_col && inc_off == ncb_off) begin
      inc_col = '0;
      inc_off = '0;
    end
    lane_inc = {inc_col, inc_off};

    // base rounds end at 24, 29, 34 and 39: lanes 2k then 2k + 1
    lane_index = '0;
    lane_shift = 1'b0;
    lane_in = lane_inc;
    if (busy && cycle >= 6'd24 && cycle <= 6'd40) begin
      case (cycle)
        6'd24: lane_index = 6'd0;
        6'd25: lane_index = 6'd1;
        6'd29: lane_index = 6'd2;
        6'd30: lane_index = 6'd3;
        6'd34: lane_index = 6'd4;
        6'd35: lane_index = 6'd5;
        6'd39: lane_index = 6'd6;
        6'd40: lane_index = 6'd7;
        default: lane_index = 6'd63;
      endcase
      lane_in = lane_index[0] ? {quotient_b, remainder_b} : {quotient_a, remainder_a};
      lane_shift = lane_index < {2'b0, qm};
    end else if (busy && cycle >= AT_LANES) begin
      lane_index = cycle - AT_LANES + {2'b0, qm};
      lane_shift = lane_index < 6'd16;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_shift) begin
      lane_chain <= {lane_chain[239:0], lane_in};
    end
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      setup_position[16 * j +: 16] = lane_chain[16 * (15 - j) +: 16];
    end
  end

  // results
  assign setup_reject = !(static_legal && divisible);
  assign setup_empty = e == 20'd0;
  assign setup_e = e;
  assign setup_new = new_data;
  assign setup_half = half;
  assign setup_qm = qm;
  assign setup_zc = zc;
  assign setup_fe_col = fe_col;

endmodule
