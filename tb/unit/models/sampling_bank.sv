// Behavioral single-port 256x128 pixel bank for the sampling testbench.
module sampling_bank (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [127:0] memory [256];

  // A cycle without an access leaves random data on the outputs, so that a
  // capture in the wrong cycle shows up as a wrong intensity.
  always @(posedge clk) begin
    if (enable) begin
      read_data <= memory[address];
      if (write) begin
        memory[address] <= write_data;
      end
    end else begin
      read_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

endmodule
