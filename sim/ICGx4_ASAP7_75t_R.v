// ============================================================================
// ICGx4_ASAP7_75t_R.v : simulation model of the kit's clock gate
// ============================================================================

module ICGx4_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  always @(*) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
