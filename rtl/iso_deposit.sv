// Deposit pipeline: weight lookup, pT split, and one read-modify-write of a grid bin per
// cycle, plus the candidate SRAM write. A sum reaches its SRAM up to four edges after a
// later deposit's read, the last of them on the read's own edge, so each read is compared
// with the four deposits ahead of it. On a match the read is held off and the newest
// matching sum is used instead, from the sum register inside the loop or from a holding
// register ahead of the loop's select.

module iso_deposit (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          word_track,
  input  logic          word_neutral,
  input  logic          word_candidate,
  input  logic [4:0]    word_eta,
  input  logic [4:0]    word_phi,
  input  logic [15:0]   word_pt,
  input  logic          word_charged,
  input  logic [5:0]    word_cand_index,
  input  logic [8:0]    word_weight,
  input  logic [767:0]  grid_rdata,
  input  logic [15:0]   grid_occupied,
  output logic [15:0]   grid_read_enable,
  output logic [5:0]    grid_read_address,
  output logic [15:0]   grid_write_enable,
  output logic [5:0]    grid_write_address,
  output logic [47:0]   grid_write_data,
  output logic          cand_write_enable,
  output logic [5:0]    cand_write_address,
  output logic [63:0]   cand_write_data
);

  function automatic logic [15:0] add_saturate(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total[16] ? 16'hFFFF : total[15:0];
  endfunction

  function automatic logic [47:0] add_word(input logic [47:0] a, input logic [47:0] b);
    return {add_saturate(a[47:32], b[47:32]), add_saturate(a[31:16], b[31:16]), add_saturate(a[15:0], b[15:0])};
  endfunction

  // stage 2: weight
  logic        s2_grid;
  logic        s2_track;
  logic        s2_neutral;
  logic        s2_candidate;
  logic [9:0]  s2_bin;
  logic [15:0] s2_pt;
  logic [8:0]  s2_weight;
  logic        s2_charged;
  logic [5:0]  s2_cand_index;

  // stage 3: read and partial products
  logic        s3_grid;
  logic        s3_track;
  logic        s3_neutral;
  logic        s3_candidate;
  logic [9:0]  s3_bin;
  logic [15:0] s3_pt;
  logic        s3_full_weight;
  logic [15:0] s3_product_high;
  logic [7:0]  s3_product_low;
  logic        s3_charged;
  logic [5:0]  s3_cand_index;
  logic [3:0]  s3_source;

  // stage 4: share
  logic        s4_grid;
  logic        s4_track;
  logic        s4_neutral;
  logic        s4_candidate;
  logic [9:0]  s4_bin;
  logic [15:0] s4_pt;
  logic [15:0] s4_share;
  logic        s4_charged;
  logic [5:0]  s4_cand_index;
  logic [3:0]  s4_source;

  // stage 5: old word and deltas
  logic        s5_grid;
  logic [9:0]  s5_bin;
  logic [47:0] s5_delta;
  logic [47:0] s5_stored;
  logic [3:0]  s5_source;

  // stage 6: sum, and older sums on their way to the SRAM
  logic        s6_grid;
  logic [9:0]  s6_bin;
  logic [47:0] sum_q;
  logic [47:0] held_2;
  logic [47:0] held_3;
  logic [47:0] held_4;

  logic [3:0]  s2_bank;
  logic [5:0]  s2_address;
  logic [3:0]  s4_bank;
  logic [3:0]  s6_bank;
  logic [5:0]  s6_address;
  logic [3:0]  match;
  logic [3:0]  source;
  logic [15:0] product_high;
  logic [7:0]  product_low;
  logic [15:0] share;
  logic [47:0] bank_word;
  logic        bank_occupied;
  logic [47:0] older_word;
  logic [47:0] loop_sum;
  logic [47:0] older_sum;

  // stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_grid <= 1'b0;
      s2_candidate <= 1'b0;
    end
    else begin
      s2_grid <= word_track | word_neutral;
      s2_candidate <= word_candidate;
    end
  end

  always_ff @(posedge clk) begin
    s2_track <= word_track;
    s2_neutral <= word_neutral;
    s2_bin <= {word_eta, word_phi};
    s2_pt <= word_pt;
    s2_weight <= word_weight;
    s2_charged <= word_charged;
    s2_cand_index <= word_cand_index;
  end

  // Bin {eta, phi} is in bank {eta[1:0], phi[1:0]} at address {eta[4:2], phi[4:2]}
  assign s2_bank = {s2_bin[6:5], s2_bin[1:0]};
  assign s2_address = {s2_bin[9:7], s2_bin[4:2]};
  assign s4_bank = {s4_bin[6:5], s4_bin[1:0]};
  assign s6_bank = {s6_bin[6:5], s6_bin[1:0]};
  assign s6_address = {s6_bin[9:7], s6_bin[4:2]};

  // Hazard check against the deposits one to four cycles ahead, newest first
  assign match[0] = s3_grid & (s3_bin == s2_bin);
  assign match[1] = s4_grid & (s4_bin == s2_bin);
  assign match[2] = s5_grid & (s5_bin == s2_bin);
  assign match[3] = s6_grid & (s6_bin == s2_bin);

  always_comb begin
    source = '0;
    for (int d = 3; d >= 0; d--) begin
      if (match[d]) begin
        source = 4'(1 << d);
      end
    end
  end

  // grid read
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      grid_read_enable[b] = s2_grid & ~(|match) & (s2_bank == 4'(b));
    end
  end

  assign grid_read_address = s2_address;

  // partial products
  assign product_high = s2_pt[15:8] * s2_weight[7:0];
  assign product_low = 8'((16'(s2_pt[7:0]) * 16'(s2_weight[7:0])) >> 8);

  // stage 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_grid <= 1'b0;
      s3_candidate <= 1'b0;
    end
    else begin
      s3_grid <= s2_grid;
      s3_candidate <= s2_candidate;
    end
  end

  always_ff @(posedge clk) begin
    s3_track <= s2_track;
    s3_neutral <= s2_neutral;
    s3_bin <= s2_bin;
    s3_pt <= s2_pt;
    s3_full_weight <= s2_weight[8];
    s3_product_high <= product_high;
    s3_product_low <= product_low;
    s3_charged <= s2_charged;
    s3_cand_index <= s2_cand_index;
    s3_source <= source;
  end

  // Weights above 256 are clamped at the input, so bit 8 alone means 1.0.
  assign share = s3_full_weight ? s3_pt : s3_product_high + {8'd0, s3_product_low};

  // stage 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_grid <= 1'b0;
      s4_candidate <= 1'b0;
    end
    else begin
      s4_grid <= s3_grid;
      s4_candidate <= s3_candidate;
    end
  end

  always_ff @(posedge clk) begin
    s4_track <= s3_track;
    s4_neutral <= s3_neutral;
    s4_bin <= s3_bin;
    s4_pt <= s3_pt;
    s4_share <= share;
    s4_charged <= s3_charged;
    s4_cand_index <= s3_cand_index;
    s4_source <= s3_source;
  end

  // candidate write
  assign cand_write_enable = s4_candidate;
  assign cand_write_address = s4_cand_index;
  assign cand_write_data = {21'd0, s4_share, s4_charged, s4_bin, s4_pt};

  // read data of the bin's bank
  always_comb begin
    bank_word = grid_rdata[48*s4_bank +: 48];
    bank_occupied = grid_occupied[s4_bank];
  end

  // stage 5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_grid <= 1'b0;
    end
    else begin
      s5_grid <= s4_grid;
    end
  end

  always_ff @(posedge clk) begin
    s5_bin <= s4_bin;
    s5_delta[15:0] <= s4_track ? s4_share : 16'd0;
    s5_delta[31:16] <= s4_track ? s4_pt - s4_share : 16'd0;
    s5_delta[47:32] <= s4_neutral ? s4_pt : 16'd0;
    s5_stored <= bank_occupied ? bank_word : 48'd0;
    s5_source <= s4_source;
  end

  // older writes ahead of the loop
  always_comb begin
    older_word = s5_stored;
    if (s5_source[1]) begin
      older_word = held_2;
    end
    else if (s5_source[2]) begin
      older_word = held_3;
    end
    else if (s5_source[3]) begin
      older_word = held_4;
    end
  end

  assign loop_sum = add_word(sum_q, s5_delta);
  assign older_sum = add_word(older_word, s5_delta);

  // stage 6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_grid <= 1'b0;
    end
    else begin
      s6_grid <= s5_grid;
    end
  end

  always_ff @(posedge clk) begin
    s6_bin <= s5_bin;
    sum_q <= s5_source[0] ? loop_sum : older_sum;
    held_2 <= sum_q;
    held_3 <= held_2;
    held_4 <= held_3;
  end

  // grid write
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      grid_write_enable[b] = s6_grid & (s6_bank == 4'(b));
    end
  end

  assign grid_write_address = s6_address;
  assign grid_write_data = sum_q;

endmodule
