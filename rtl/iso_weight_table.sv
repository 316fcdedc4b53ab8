// Double-buffered table of vertex weights, 2 halves of 64 entries with a valid flag each.
// Vertex words go into the back half and lookups read the front half. An accepted first
// word swaps the halves at once. Writes and clears are registered per half and act one
// edge after the swap, and the vertex lane is delayed by the same edge, so writes and
// clears keep their order relative to the swap and the wide fan-out starts from flops.

module iso_weight_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       write_enable,
  input  logic [5:0] write_index,
  input  logic [8:0] write_weight,
  input  logic       swap,
  input  logic       drop,
  input  logic [5:0] read_index,
  output logic [8:0] read_weight
);

  logic        front;
  logic        next_front;
  logic [1:0]  half_write;
  logic [1:0]  half_clear;
  logic [1:0]  half_enable;
  logic [1:0]  half_clk;
  logic [5:0]  write_index_q;
  logic [8:0]  write_weight_q;
  logic [63:0] write_row;
  logic [8:0]  half_weight [2];
  logic [1:0]  half_valid;

  // half select
  assign next_front = front ^ swap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front <= 1'b0;
    end
    else begin
      front <= next_front;
    end
  end

  // Commands go to the half that is back after the swap edge. A clear from an accepted or
  // dropped first word spares the entry written on its own edge, the vertex word of the
  // first word's cycle. The inputs carry the registered reset, so these flops need none.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      half_write[h] <= write_enable & (next_front ^ (h == 1));
      half_clear[h] <= (swap | drop) & (next_front ^ (h == 1));
    end
    write_index_q <= write_index;
    write_weight_q <= write_weight;
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      write_row[i] = write_index_q == 6'(i);
    end
  end

  // halves
  for (genvar h = 0; h < 2; h++) begin : half
    logic [8:0]  weight [64];
    logic [63:0] valid;

    assign half_enable[h] = half_write[h] | half_clear[h] | ~rst_n;

    iso_clock_gate u_half_gate (
      .clk        (clk),
      .enable     (half_enable[h]),
      .test_enable(scan_en),
      .gated_clk  (half_clk[h])
    );

    always_ff @(posedge half_clk[h]) begin
      for (int i = 0; i < 64; i++) begin
        if (half_write[h] && write_row[i]) begin
          weight[i] <= write_weight_q;
        end
      end
    end

    always_ff @(posedge half_clk[h]) begin
      for (int i = 0; i < 64; i++) begin
        if (!rst_n) begin
          valid[i] <= 1'b0;
        end
        else if (half_write[h] && write_row[i]) begin
          valid[i] <= 1'b1;
        end
        else if (half_clear[h]) begin
          valid[i] <= 1'b0;
        end
      end
    end

    assign half_weight[h] = weight[read_index];
    assign half_valid[h] = valid[read_index];
  end

  // front lookup
  assign read_weight = half_valid[front] ? half_weight[front] : 9'd0;

endmodule
