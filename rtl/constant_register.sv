module constant_register #(
  parameter int               WIDTH = 16,
  parameter logic [WIDTH-1:0] DEFAULT_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  // the gate also opens in reset so that the default is loaded
  clock_gate u_gate (
    .clk         (clk),
    .enable      (write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      value <= DEFAULT_VALUE;
    end else begin
      value <= data;
    end
  end

endmodule
