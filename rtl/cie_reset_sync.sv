// Reset synchronizer giving a domain reset and a wider port reset.
module cie_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_n,
  output logic port_rst_n
);

  // SYNCHRONIZER
  logic meta;
  logic synced;

  always_ff @(posedge clk) begin
    meta   <= rst_n_pin;
    synced <= meta;
  end

  // DOMAIN AND PORT RESETS
  // The port reset enters one cycle before the domain reset and leaves one
  // cycle after it, so no port flop offers or takes a transfer while any
  // logic behind it is in reset.
  logic delayed;
  logic domain_n;
  logic port_n;

  always_ff @(posedge clk) begin
    delayed  <= synced;
    domain_n <= delayed;
    port_n   <= synced & delayed & domain_n;
  end

  assign rst_n      = domain_n;
  assign port_rst_n = port_n;

endmodule
