// Result port registers

module iso_output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_running,
  input  logic        result_valid,
  input  logic [63:0] result_word,
  output logic        res_valid,
  output logic [63:0] res_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_valid && !bist_running;
    end
  end

  // the word holds between results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_data <= '0;
    end else if (result_valid) begin
      res_data <= result_word;
    end
  end

endmodule
