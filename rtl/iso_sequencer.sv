// Event slot counter and grid and candidate read scheduling
//
// The slot counter holds the event cycle from cycle 3 on. From it the sequencer issues
// the 64 tile reads, then one candidate SRAM read per stored candidate, and four cycles
// after each candidate read the grid read of that candidate's cone. The read windows are
// placed so that result k reaches the port in cycle FIRST_RESULT_CYCLE + k.

module iso_sequencer
  import columnar_iso_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               event_start,
  input  logic [6:0]         cand_count,
  output logic               engine_busy,

  output logic               cand_read_enable,
  output logic [5:0]         cand_read_address,
  // bits 63:43 of a candidate word are zero
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]        cand_rdata,
  // verilator lint_on UNUSEDSIGNAL

  output logic [4:0]         window_eta,
  output logic [4:0]         window_phi,
  input  logic [BANKS*6-1:0] window_address,
  input  logic [BANKS-1:0]   window_enable,
  input  logic [3:0]         window_count,

  output logic [BANKS-1:0]   grid_read_enable,
  output logic [BANKS*6-1:0] grid_read_address,
  output logic               tile_request,
  output logic               cone_request,
  output logic [15:0]        cone_pt,
  output logic [4:0]         cone_eta,
  output logic [4:0]         cone_phi,
  output logic [5:0]         cone_index,
  output logic               cone_charged,
  output logic [15:0]        cone_share,
  output logic [3:0]         cone_count
);

  // The last deposit write reaches its SRAM at the end of cycle 263. A cone request
  // leaves its result on the port 11 cycles later (read 2, tree 5, isolation 3,
  // output 1), and a candidate read is 4 cycles ahead of its cone request.
  localparam int TILE_READ_FIRST = 263;
  localparam int CONE_TO_RESULT = 11;
  localparam int CONE_READ_FIRST = FIRST_RESULT_CYCLE - CONE_TO_RESULT;
  localparam int CAND_TO_CONE = 4;
  localparam int CAND_READ_FIRST = CONE_READ_FIRST - CAND_TO_CONE;

  logic       active;
  logic [8:0] slot;
  logic       tile_load;
  logic [5:0] tile_offset;
  logic       cand_load;
  logic [8:0] cand_offset;
  logic [1:0] cand_pending;
  logic [5:0] pending_index [2];
  logic       cand_word_valid;
  logic [5:0] cand_word_index;
  logic [42:0] cand_word;

  // slot counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= '0;
    end else if (event_start) begin
      active <= 1'b1;
      slot <= 9'd3;
    end else if (active) begin
      active <= slot != 9'(BUSY_CYCLES);
      slot <= slot + 9'd1;
    end
  end

  // event_start is a flop, so busy still comes straight from flops
  assign engine_busy = active || event_start;

  // read windows, decided one cycle ahead of the request
  assign tile_offset = 6'(slot - 9'(TILE_READ_FIRST - 1));
  assign tile_load = active && slot >= 9'(TILE_READ_FIRST - 1) && slot <= 9'(TILE_READ_FIRST + TILES - 2);
  assign cand_offset = slot - 9'(CAND_READ_FIRST - 1);
  assign cand_load = active && slot >= 9'(CAND_READ_FIRST - 1) && cand_offset < 9'(cand_count);

  // candidate reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_read_enable <= 1'b0;
    end else begin
      cand_read_enable <= cand_load;
    end
  end

  always_ff @(posedge clk) begin
    cand_read_address <= cand_offset[5:0];
  end

  // candidate word, registered as it leaves the SRAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_pending <= '0;
      cand_word_valid <= 1'b0;
    end else begin
      cand_pending <= {cand_pending[0], cand_read_enable};
      cand_word_valid <= cand_pending[1];
    end
  end

  always_ff @(posedge clk) begin
    pending_index[0] <= cand_read_address;
    pending_index[1] <= pending_index[0];
    cand_word_index <= pending_index[1];
    cand_word <= cand_rdata[42:0];
  end

  assign window_eta = cand_word[25:21];
  assign window_phi = cand_word[20:16];

  // grid requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_read_enable <= '0;
      tile_request <= 1'b0;
      cone_request <= 1'b0;
    end else if (tile_load) begin
      grid_read_enable <= '1;
      tile_request <= 1'b1;
      cone_request <= 1'b0;
    end else begin
      grid_read_enable <= cand_word_valid ? window_enable : '0;
      tile_request <= 1'b0;
      cone_request <= cand_word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_load) begin
      grid_read_address <= {BANKS{tile_offset}};
    end else begin
      grid_read_address <= window_address;
    end
  end

  // candidate fields beside its cone request
  always_ff @(posedge clk) begin
    cone_pt <= cand_word[15:0];
    cone_phi <= cand_word[20:16];
    cone_eta <= cand_word[25:21];
    cone_charged <= cand_word[26];
    cone_share <= cand_word[42:27];
    cone_index <= cand_word_index;
    cone_count <= window_count;
  end

endmodule
