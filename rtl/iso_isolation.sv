// Pileup-corrected isolation and threshold flags of one candidate per cycle
//
// A candidate enters with its cone request and its cone sums follow seven cycles later.
// Meanwhile the correction D * AREA[eta] * count is formed in a carry-save multiplier
// from the region density, so that it is ready when the neutral part is. The two
// threshold products are formed from the candidate's pT in the last stages.

module iso_isolation
  import columnar_iso_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cand_valid,
  input  logic [15:0]           cand_pt,
  input  logic [4:0]            cand_eta,
  input  logic [4:0]            cand_phi,
  input  logic [5:0]            cand_index,
  input  logic                  cand_charged,
  input  logic [15:0]           cand_share,
  input  logic [3:0]            cand_count,
  input  logic [19:0]           cone_neutral,
  input  logic [19:0]           cone_primary,
  input  logic [REGIONS*21-1:0] region_density,
  input  logic [255:0]          cfg_area,
  input  logic [7:0]            cfg_loose,
  input  logic [7:0]            cfg_tight,
  output logic                  result_valid,
  output logic [63:0]           result_word
);

  localparam int LAST = 10;
  localparam int REGION_BITS = 6 - TILES_PER_REGION_LOG2;
  localparam int WIDE = 33;

  logic [LAST:1]     valid;
  logic [15:0]       pt [1:LAST];
  logic [4:0]        eta [1:LAST];
  logic [4:0]        phi [1:LAST];
  logic [5:0]        index [1:LAST];
  logic [7:1]        charged;
  logic [15:0]       share [1:7];
  logic [3:0]        count [1:4];
  logic [7:0]        area;
  logic [20:0]       density;
  logic [11:0]       weight;
  logic [11:0][WIDE-1:0] density_rows;
  logic [7:0][WIDE-1:0]  density_level_a;
  logic [5:0][WIDE-1:0]  density_level_b;
  logic [3:0][WIDE-1:0]  density_level_c;
  logic [3:0][WIDE-1:0]  correction_rows;
  logic [2:0][WIDE-1:0]  correction_level_d;
  logic [WIDE-1:0]   correction_sum;
  logic [WIDE-1:0]   correction_carry;
  logic [22:0]       correction;
  logic [20:0]       primary_left;
  logic [20:0]       neutral_left;
  logic [19:0]       charged_part;
  logic [19:0]       neutral_part;
  // verilator lint_off UNUSEDSIGNAL
  logic [23:0]       neutral_corrected;
  // verilator lint_on UNUSEDSIGNAL
  logic [19:0]       neutral_final;
  logic [19:0]       charged_final;
  logic [20:0]       iso_total;
  logic [15:0]       iso;
  logic [7:0][WIDE-1:0] loose_rows;
  logic [7:0][WIDE-1:0] tight_rows;
  logic [2*WIDE-1:0] loose_reduced;
  logic [2*WIDE-1:0] tight_reduced;
  logic [WIDE-1:0]   loose_sum;
  logic [WIDE-1:0]   loose_carry;
  logic [WIDE-1:0]   tight_sum;
  logic [WIDE-1:0]   tight_carry;
  logic [23:0]       loose_limit;
  logic [23:0]       tight_limit;
  logic [22:0]       iso_scaled;
  logic              loose;
  logic              tight;

  // three rows in, sum and carry rows out, modulo 2^WIDE
  function automatic logic [2*WIDE-1:0] carry_save(input logic [WIDE-1:0] a, input logic [WIDE-1:0] b, input logic [WIDE-1:0] c);
    logic [WIDE-1:0] carry;
    carry = (a & b) | (a & c) | (b & c);
    return {carry << 1, a ^ b ^ c};
  endfunction

  // eight rows to carry and sum in four carry-save levels
  function automatic logic [2*WIDE-1:0] reduce_eight(input logic [7:0][WIDE-1:0] rows);
    logic [5:0][WIDE-1:0] level_1;
    logic [3:0][WIDE-1:0] level_2;
    logic [2:0][WIDE-1:0] level_3;
    level_1[1:0] = carry_save(rows[0], rows[1], rows[2]);
    level_1[3:2] = carry_save(rows[3], rows[4], rows[5]);
    level_1[5:4] = rows[7:6];
    level_2[1:0] = carry_save(level_1[0], level_1[1], level_1[2]);
    level_2[3:2] = carry_save(level_1[3], level_1[4], level_1[5]);
    level_3[1:0] = carry_save(level_2[0], level_2[1], level_2[2]);
    level_3[2] = level_2[3];
    return carry_save(level_3[0], level_3[1], level_3[2]);
  endfunction

  // candidate pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST-1:1], cand_valid};
    end
  end

  always_ff @(posedge clk) begin
    pt[1] <= cand_pt;
    eta[1] <= cand_eta;
    phi[1] <= cand_phi;
    index[1] <= cand_index;
    charged[1] <= cand_charged;
    share[1] <= cand_share;
    count[1] <= cand_count;
    for (int s = 2; s <= LAST; s++) begin
      pt[s] <= pt[s-1];
      eta[s] <= eta[s-1];
      phi[s] <= phi[s-1];
      index[s] <= index[s-1];
    end
    for (int s = 2; s <= 7; s++) begin
      charged[s] <= charged[s-1];
      share[s] <= share[s-1];
    end
    for (int s = 2; s <= 4; s++) begin
      count[s] <= count[s-1];
    end
  end

  // area and density of the candidate
  always_ff @(posedge clk) begin
    area <= cfg_area[8*eta[3] +: 8];
    density <= region_density[21*eta[4][4 -: REGION_BITS] +: 21];
    weight <= 12'(area) * 12'(count[4]);
  end

  // correction product, twelve rows reduced to four, then to two, then added
  for (genvar i = 0; i < 12; i++) begin : g_correction_row
    assign density_rows[i] = weight[i] ? WIDE'(density) << i : '0;
  end

  for (genvar g = 0; g < 4; g++) begin : g_correction_level_a
    assign {density_level_a[2*g+1], density_level_a[2*g]} = carry_save(density_rows[3*g], density_rows[3*g+1], density_rows[3*g+2]);
  end

  for (genvar g = 0; g < 2; g++) begin : g_correction_level_b
    assign {density_level_b[2*g+1], density_level_b[2*g]} = carry_save(density_level_a[3*g], density_level_a[3*g+1], density_level_a[3*g+2]);
  end
  assign density_level_b[5:4] = density_level_a[7:6];

  for (genvar g = 0; g < 2; g++) begin : g_correction_level_c
    assign {density_level_c[2*g+1], density_level_c[2*g]} = carry_save(density_level_b[3*g], density_level_b[3*g+1], density_level_b[3*g+2]);
  end

  always_ff @(posedge clk) begin
    correction_rows <= density_level_c;
  end

  assign {correction_level_d[1], correction_level_d[0]} = carry_save(correction_rows[0], correction_rows[1], correction_rows[2]);
  assign correction_level_d[2] = correction_rows[3];

  always_ff @(posedge clk) begin
    {correction_carry, correction_sum} <= carry_save(correction_level_d[0], correction_level_d[1], correction_level_d[2]);
  end

  always_ff @(posedge clk) begin
    correction <= 23'((correction_sum + correction_carry) >> 10);
  end

  // own share removed, each part clamped at zero
  assign primary_left = 21'(cone_primary) - 21'(share[7]);
  assign neutral_left = 21'(cone_neutral) - 21'(pt[7]);

  always_ff @(posedge clk) begin
    if (charged[7]) begin
      charged_part <= primary_left[20] ? '0 : primary_left[19:0];
      neutral_part <= cone_neutral;
    end else begin
      charged_part <= cone_primary;
      neutral_part <= neutral_left[20] ? '0 : neutral_left[19:0];
    end
  end

  // pileup correction of the neutral part
  assign neutral_corrected = 24'(neutral_part) - 24'(correction);

  always_ff @(posedge clk) begin
    neutral_final <= neutral_corrected[23] ? '0 : neutral_corrected[19:0];
    charged_final <= charged_part;
  end

  // threshold products, eight rows reduced to two, then added
  for (genvar i = 0; i < 8; i++) begin : g_threshold_row
    assign loose_rows[i] = cfg_loose[i] ? WIDE'(pt[8]) << i : '0;
    assign tight_rows[i] = cfg_tight[i] ? WIDE'(pt[8]) << i : '0;
  end

  always_comb begin
    loose_reduced = reduce_eight(loose_rows);
    tight_reduced = reduce_eight(tight_rows);
  end

  always_ff @(posedge clk) begin
    {loose_carry, loose_sum} <= loose_reduced;
    {tight_carry, tight_sum} <= tight_reduced;
  end

  always_ff @(posedge clk) begin
    loose_limit <= 24'(loose_sum + loose_carry);
    tight_limit <= 24'(tight_sum + tight_carry);
  end

  // isolation sum, saturating
  assign iso_total = 21'(charged_final) + 21'(neutral_final);

  always_ff @(posedge clk) begin
    iso <= iso_total > 21'hFFFF ? 16'hFFFF : iso_total[15:0];
  end

  // thresholds and result word
  assign iso_scaled = {iso, 7'd0};
  assign loose = 24'(iso_scaled) <= loose_limit;
  assign tight = 24'(iso_scaled) <= tight_limit;
  assign result_valid = valid[LAST];
  assign result_word = {14'd0, tight, loose, iso, index[LAST], eta[LAST], phi[LAST], pt[LAST]};

endmodule
