// Single-port map memory, sky130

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
  logic [1:0][63:0] macro_read_data;
  logic        read_pending_q;
  logic        read_half_q;
  logic [63:0] read_data_q;

  assign read_enable  = enable & ~write;
  assign write_enable = enable & write;

  // Split the depth by the top address bit and the width over two macros
  for (genvar half = 0; half < 2; half++) begin : gen_half
    logic write_select_n;
    logic read_select_n;

    assign write_select_n = ~(write_enable & (address[9] == half[0]));
    assign read_select_n  = ~(read_enable & (address[9] == half[0]));

    for (genvar word = 0; word < 2; word++) begin : gen_word
      logic [31:0] unused_write_port_data;

      // Write on the RW port, read on the R port
      sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (write_select_n),
        .web0   (1'b0),
        .wmask0 (write_strobe[4*word +: 4]),
        .addr0  (address[8:0]),
        .din0   (write_data[32*word +: 32]),
        .dout0  (unused_write_port_data),
        .clk1   (clk),
        .csb1   (read_select_n),
        .addr1  (address[8:0]),
        .dout1  (macro_read_data[half][32*word +: 32])
      );
    end
  end

  // Capture read data on the edge after the read
  // The macro drives its data after the falling edge and lets it go unknown after the
  // next rising edge, so load only on the edge after a read and hold otherwise.
  always_ff @(posedge clk) begin
    read_pending_q <= read_enable;
    read_half_q    <= address[9];
    if (read_pending_q) begin
      read_data_q <= macro_read_data[read_half_q];
    end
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
