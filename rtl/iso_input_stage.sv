// Pin registers of the object and vertex streams, the reset and bist_start, and the
// accept and drop rules. Each word is judged in the cycle after it is sampled, with the
// registered reset, so a word and the reset level of its own cycle are seen together.
// Taken words leave in the word registers, one cycle behind the judgement.

module iso_input_stage
  import columnar_iso_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        obj_valid,
  input  logic [63:0] obj_data,
  input  logic        vtx_valid,
  input  logic [31:0] vtx_data,
  input  logic        bist_start,
  input  logic        engine_busy,
  input  logic        bist_running,
  output logic        core_rst_n,
  output logic        event_accept,
  output logic        event_drop,
  output logic        engine_claim,
  output logic        event_start,
  output logic [5:0]  error_pulse,
  output logic [6:0]  cand_count,
  output logic        bist_start_level,
  output logic        vertex_write,
  output logic [5:0]  vertex_index,
  output logic [8:0]  vertex_weight,
  output logic        word_track,
  output logic        word_neutral,
  output logic        word_candidate,
  output logic [4:0]  word_eta,
  output logic [4:0]  word_phi,
  output logic [15:0] word_pt,
  output logic [5:0]  word_vertex,
  output logic        word_charged,
  output logic [5:0]  word_cand_index
);

  logic        obj_valid_q;
  logic        obj_first_q;
  logic [1:0]  obj_kind_q;
  logic        obj_charged_q;
  logic [5:0]  obj_vertex_q;
  logic [4:0]  obj_eta_q;
  logic [4:0]  obj_phi_q;
  logic [15:0] obj_pt_q;
  logic        vtx_valid_q;
  logic [5:0]  vtx_index_q;
  logic [8:0]  vtx_weight_q;
  logic [6:0]  reset_age;
  logic        reset_ready;
  logic [7:0]  window_count;
  logic        window_open;
  logic        dropping;
  logic        first_word;
  logic        other_word;
  logic        take;
  logic        candidate_full;
  logic        weight_high;
  logic [5:0]  errors;

  // pin registers
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    obj_valid_q <= obj_valid;
    obj_first_q <= obj_data[63];
    obj_kind_q <= obj_data[34:33];
    obj_charged_q <= obj_data[32];
    obj_vertex_q <= obj_data[31:26];
    obj_eta_q <= obj_data[25:21];
    obj_phi_q <= obj_data[20:16];
    obj_pt_q <= obj_data[15:0];
    vtx_valid_q <= vtx_valid;
    vtx_index_q <= vtx_data[21:16];
    vtx_weight_q <= vtx_data[8:0];
    bist_start_level <= bist_start;
  end

  // reset window
  assign reset_ready = reset_age[6];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_age <= '0;
    end
    else if (!reset_ready) begin
      reset_age <= reset_age + 7'd1;
    end
  end

  // accept and drop
  assign first_word = core_rst_n & obj_valid_q & obj_first_q;
  assign other_word = core_rst_n & obj_valid_q & ~obj_first_q;
  assign window_open = |window_count;

  assign event_accept = first_word & ~engine_busy & ~bist_running & reset_ready;
  assign event_drop = first_word & (engine_busy | bist_running | ~reset_ready);
  assign engine_claim = engine_busy | event_accept;
  assign take = event_accept | (other_word & window_open & ~dropping);
  assign candidate_full = cand_count[6];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      window_count <= '0;
      dropping <= 1'b0;
      cand_count <= '0;
    end
    else begin
      if (event_accept) begin
        window_count <= 8'd1;
      end
      else if (window_open) begin
        window_count <= window_count + 8'd1;
      end

      if (event_accept) begin
        dropping <= 1'b0;
      end
      else if (event_drop) begin
        dropping <= 1'b1;
      end

      if (event_accept) begin
        cand_count <= {6'd0, obj_kind_q == KIND_CANDIDATE};
      end
      else if (take && obj_kind_q == KIND_CANDIDATE && !candidate_full) begin
        cand_count <= cand_count + 7'd1;
      end
    end
  end

  // word registers
  always_ff @(posedge clk) begin
    word_track <= take & (obj_kind_q == KIND_TRACK);
    word_neutral <= take & (obj_kind_q == KIND_NEUTRAL);
    word_candidate <= take & (obj_kind_q == KIND_CANDIDATE) & (event_accept | ~candidate_full);
    word_eta <= obj_eta_q;
    word_phi <= obj_phi_q;
    word_pt <= obj_pt_q;
    word_vertex <= obj_vertex_q;
    word_charged <= obj_charged_q;
    word_cand_index <= event_accept ? 6'd0 : cand_count[5:0];
  end

  // vertex lane
  assign weight_high = vtx_weight_q[8] & (|vtx_weight_q[7:0]);
  assign vertex_write = core_rst_n & vtx_valid_q;
  assign vertex_index = vtx_index_q;
  assign vertex_weight = weight_high ? 9'd256 : vtx_weight_q;

  // errors
  always_comb begin
    errors = '0;
    errors[ERR_EVENT_BUSY] = first_word & engine_busy;
    errors[ERR_EVENT_BIST] = first_word & bist_running;
    errors[ERR_EVENT_RESET] = first_word & ~reset_ready;
    errors[ERR_WORD] = other_word & ~window_open & ~dropping;
    errors[ERR_CANDIDATE] = take & ~event_accept & (obj_kind_q == KIND_CANDIDATE) & candidate_full;
    errors[ERR_WEIGHT] = vertex_write & weight_high;
  end

  // Every term above includes the registered reset, so these flops need none.
  always_ff @(posedge clk) begin
    error_pulse <= errors;
    event_start <= event_accept;
  end

endmodule
