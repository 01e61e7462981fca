// Reset synchronizer
module hht_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n
);

  logic meta;

  // The pin is sampled as data because the scan flops have no asynchronous
  // reset. Registers of the domain take their reset value from the third
  // rising edge after the pin falls until the third after it rises.
  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    rst_n <= meta;
  end

endmodule
