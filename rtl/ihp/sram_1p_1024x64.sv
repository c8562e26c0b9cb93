// Single-port map memory, IHP SG13G2

module sram_1p_1024x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_strobe,
  output logic [63:0] read_data
);

  logic        read_enable;
  logic        write_enable;
  logic [63:0] bit_mask;
  logic [63:0] macro_read_data;
  logic [63:0] read_data_q;

  assign read_enable  = enable & ~write;
  assign write_enable = enable & write;

  // Expand byte strobes
  for (genvar byte_lane = 0; byte_lane < 8; byte_lane++) begin : gen_mask
    assign bit_mask[8*byte_lane +: 8] = {8{write_strobe[byte_lane]}};
  end

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'h0),
    .A_BIST_DIN  (64'h0),
    .A_BIST_BM   (64'h0)
  );

  // Capture read data at the pins
  // The macro's output changes only after a read and holds otherwise, so the register loads
  // on every edge and still holds between reads, as the sky130 build does. Leaving out the
  // load enable keeps a multiplexer off the read path, whose access time leaves only about
  // 1.2 ns of the period for wire and skew. Place these flops at the output pins.
  always_ff @(posedge clk) begin
    read_data_q <= macro_read_data;
  end

  assign read_data = read_data_q;

  // Check that the pins move only at clock edges
  // The IHP macros sample their pins up to about 1 ns after the edge, so a pin that moves between
  // edges, as one moved by the reset's arrival would, has no defined outcome.
`ifndef SYNTHESIS
  realtime edge_time = -1.0;

  always @(posedge clk) begin
    edge_time = $realtime;
  end

  always @(enable or write or address or write_data or write_strobe) begin
    assert (edge_time < 0.0 || $realtime == edge_time)
      else $error("sram_1p_1024x64: a macro pin changed between clock edges");
  end
`endif

endmodule
