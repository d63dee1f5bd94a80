// Behavioural model of the kit's LVT integrated clock gate, for the project's
// own Icarus and Verilator runs (the kit ships a Verilog model of the RVT cell only)
module ICGx2_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
