// Formal model of the fakeram_256x128 macro

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // Leave the stored word and the idle output undriven, so that the proof
  // script makes both free in every cycle. A miter ties the stored words of
  // its two copies together where they read one address of equal contents.
  logic [127:0] stored;
  logic [127:0] unknown;

  always_ff @(posedge clk) begin
    rd_out <= ce_in ? stored : unknown;
  end

endmodule
