// Two-port table memory, sky130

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

  logic [1:0][31:0] macro_read_data;
  logic        read_pending_q;
  logic        read_half_q;
  logic [31:0] read_data_q;

  // Split the depth over two macros by the top address bit
  for (genvar half = 0; half < 2; half++) begin : gen_half
    logic        write_select_n;
    logic        read_select_n;
    logic [31:0] unused_write_port_data;

    assign write_select_n = ~(write_enable & (write_address[9] == half[0]));
    assign read_select_n  = ~(read_enable & (read_address[9] == half[0]));

    // Write on the RW port, read on the R port
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
      .clk0   (clk),
      .csb0   (write_select_n),
      .web0   (1'b0),
      .wmask0 (write_strobe),
      .addr0  (write_address[8:0]),
      .din0   (write_data),
      .dout0  (unused_write_port_data),
      .clk1   (clk),
      .csb1   (read_select_n),
      .addr1  (read_address[8:0]),
      .dout1  (macro_read_data[half])
    );
  end

  // Capture read data on the edge after the read
  // The macro drives its data after the falling edge and lets it go unknown after the
  // next rising edge, so load only on the edge after a read and hold otherwise.
  always_ff @(posedge clk) begin
    read_pending_q <= read_enable;
    read_half_q    <= read_address[9];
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
