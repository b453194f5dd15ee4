// =============================================================================
// wds_sync.sv  Two-flop synchronizer
// =============================================================================

module wds_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_q;
  logic [WIDTH-1:0] second_q;

  always_ff @(posedge clk) begin
    first_q  <= d;
    second_q <= first_q;
  end

  // Test mode passes the pin straight through, so that scan controls a
  // synchronized reset directly. Toggle synchronizers tie test_mode low.
  assign q = test_mode ? d : second_q;

endmodule
