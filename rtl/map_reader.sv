// Subcarrier map reader

module map_reader (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic        beat_in_window,
  // Bit 0 of a beat index is always 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] beat_index,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  map_entry [2],

  input  logic        host_request,
  input  logic        host_write,
  input  logic [10:0] host_word,
  input  logic [31:0] host_write_data,
  input  logic [3:0]  host_strobe,
  output logic        host_done,
  output logic [31:0] host_read_data
);

  logic        pipe_read;
  logic        host_active;
  logic        host_grant;
  logic        host_read_pending_q;
  logic        host_done_q;

  logic        map_enable;
  logic        map_write;
  logic [9:0]  map_address;
  logic [63:0] map_write_data;
  logic [7:0]  map_write_strobe;
  logic [63:0] map_read_data;

  // Read the word with the first beat of every four
  assign pipe_read = beat_valid & beat_in_window & (beat_index[2:1] == 2'd0);

  // Give the host the cycles the pipeline leaves free
  assign host_active = host_request & ~host_read_pending_q & ~host_done_q;
  assign host_grant  = host_active & ~pipe_read;

  // Drive the macro
  // A host word is one half of a map word, so it is written through that half's strobes.
  assign map_enable       = pipe_read | host_grant;
  assign map_write        = host_grant & host_write;
  assign map_address      = pipe_read ? beat_index[12:3] : host_word[10:1];
  assign map_write_data   = {host_write_data, host_write_data};
  assign map_write_strobe = host_word[0] ? {host_strobe, 4'h0} : {4'h0, host_strobe};

  sram_1p_1024x64 u_map (
    .clk          (clk),
    .enable       (map_enable),
    .write        (map_write),
    .address      (map_address),
    .write_data   (map_write_data),
    .write_strobe (map_write_strobe),
    .read_data    (map_read_data)
  );

  // Follow the beat to its data
  logic       pipe_read_q1;
  logic       pipe_read_q2;
  logic [1:0] pair_q1;
  logic [1:0] pair_q2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_read_q1 <= 1'b0;
      pipe_read_q2 <= 1'b0;
      pair_q1      <= 2'd0;
      pair_q2      <= 2'd0;
    end else begin
      pipe_read_q1 <= pipe_read;
      pipe_read_q2 <= pipe_read_q1;
      pair_q1      <= beat_index[2:1];
      pair_q2      <= pair_q1;
    end
  end

  // Keep the rest of the word for the next three beats
  // The copy is taken from the read register while it still holds the pipeline's word,
  // because a host read may reload that register on the same edge.
  logic [2:0][15:0] held_pairs_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_pairs_q <= '0;
    end else if (pipe_read_q2) begin
      held_pairs_q <= map_read_data[63:16];
    end
  end

  // Select the beat's two entries
  logic [3:0][15:0] word_pairs;
  logic [15:0]      entry_pair;

  assign word_pairs   = {held_pairs_q, map_read_data[15:0]};
  assign entry_pair   = word_pairs[pair_q2];
  assign map_entry[0] = entry_pair[7:0];
  assign map_entry[1] = entry_pair[15:8];

  // Complete host accesses
  // The flags take part in the grant, which drives the macro's enables, so they are cleared at
  // the edges in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_read_pending_q <= 1'b0;
      host_done_q         <= 1'b0;
    end else begin
      host_read_pending_q <= host_grant & ~host_write;
      host_done_q         <= (host_grant & host_write) | host_read_pending_q;
    end
  end

  assign host_done      = host_done_q;
  assign host_read_data = host_word[0] ? map_read_data[63:32] : map_read_data[31:0];

endmodule
