module event_counter #(
  parameter int STEP_W = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [STEP_W-1:0] step,
  output logic [15:0]       count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + 17'(step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= '1;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
