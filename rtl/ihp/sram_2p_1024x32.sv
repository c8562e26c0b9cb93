// Two-port table memory, IHP SG13G2

module sram_2p_1024x32 (
  input  logic        clk,

  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,

  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe
);

  logic [31:0] bit_mask;
  logic [31:0] macro_read_data;
  logic [31:0] unused_write_port_data;
  logic [31:0] read_data_q;

  // Expand byte strobes
  for (genvar byte_lane = 0; byte_lane < 4; byte_lane++) begin : gen_mask
    assign bit_mask[8*byte_lane +: 8] = {8{write_strobe[byte_lane]}};
  end

  // Read on port A, write on port B
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_address),
    .A_DIN       (32'h0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        (32'h0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'h0),
    .A_BIST_DIN  (32'h0),
    .A_BIST_BM   (32'h0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_write_port_data),
    .B_BM        (bit_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (10'h0),
    .B_BIST_DIN  (32'h0),
    .B_BIST_BM   (32'h0)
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

  always @(read_enable or read_address or write_enable or write_address or write_data or write_strobe) begin
    assert (edge_time < 0.0 || $realtime == edge_time)
      else $error("sram_2p_1024x32: a macro pin changed between clock edges");
  end

  // Check that a read never meets a write of its entry
  // The table ports serve such a read from their bypass and keep it off the macro.
  always @(posedge clk) begin
    assert (!(read_enable && write_enable && read_address == write_address))
      else $error("sram_2p_1024x32: a read and a write of entry %0d in one cycle", read_address);
  end
`endif

endmodule
