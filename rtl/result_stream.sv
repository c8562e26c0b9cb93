// Result stream

module result_stream (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   summary_valid,
  input  logic [63:0]            summary_beat0,
  input  logic [63:0]            summary_beat1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  mer_pkg::point_record_t point_record [2],
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                   res_tvalid,
  input  logic                   res_tready,
  output logic [63:0]            res_tdata,
  output logic                   res_tlast,

  input  logic                   drop_count_clear,
  output logic [15:0]            summary_drops,
  output logic [15:0]            point_drops
);

  // Track the point FIFO
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] fill;
  logic       fifo_empty;
  logic [2:0] write_slot [2];
  logic       point_accept [2];
  logic [1:0] point_lost;

  assign fill       = write_pointer - read_pointer;
  assign fifo_empty = (fill == 4'd0);

  // Admit up to two points, lane 0 first
  assign point_accept[0] = point_record[0].valid & ~fill[3];
  assign point_accept[1] = point_record[1].valid & (point_accept[0] ? (fill < 4'd7) : ~fill[3]);
  assign write_slot[0]   = write_pointer[2:0];
  assign write_slot[1]   = write_pointer[2:0] + {2'd0, point_accept[0]};
  assign point_lost      = {1'b0, point_record[0].valid & ~point_accept[0]}
                         + {1'b0, point_record[1].valid & ~point_accept[1]};

  // Store points behind per-entry clock gates
  // Only bits 52:0 of a point record vary, so the type and the zero field are not stored.
  logic [52:0] entry [8];

  for (genvar slot = 0; slot < 8; slot++) begin : gen_entry
    logic        from_lane0;
    logic        from_lane1;
    logic        entry_clk;
    logic [52:0] stored;

    assign from_lane0 = point_accept[0] & (write_slot[0] == slot[2:0]);
    assign from_lane1 = point_accept[1] & (write_slot[1] == slot[2:0]);

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (from_lane0 | from_lane1),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= 53'd0;
      end else begin
        stored <= from_lane0 ? point_record[0].data[52:0] : point_record[1].data[52:0];
      end
    end

    assign entry[slot] = stored;
  end

  // Arbitrate for the output register
  // The second beat of a record comes first, then a waiting summary, then a new one, then points.
  // The next beat is chosen from registered state alone, so res_tready only decides whether the
  // output register loads and drives no selection logic (its input budget leaves little time).
  logic        output_free;
  logic        second_valid;
  logic [63:0] second_beat;
  logic        held_valid;
  logic [63:0] held_beat0;
  logic [63:0] held_beat1;
  logic        take_second;
  logic        take_held;
  logic        take_summary;
  logic        take_point;
  logic        hold_summary;
  logic        summary_lost;
  logic        next_valid;
  logic [63:0] next_data;
  logic        next_last;

  assign output_free  = ~res_tvalid | res_tready;
  assign take_second  = output_free & second_valid;
  assign take_held    = output_free & ~second_valid & held_valid;
  assign take_summary = output_free & ~second_valid & ~held_valid & summary_valid;
  assign take_point   = output_free & ~second_valid & ~held_valid & ~summary_valid & ~fifo_empty;
  assign hold_summary = summary_valid & ~take_summary & (~held_valid | take_held);
  assign summary_lost = summary_valid & ~take_summary & ~hold_summary;

  always_comb begin
    next_valid = second_valid | held_valid | summary_valid | ~fifo_empty;
    if (second_valid) begin
      next_data = second_beat;
      next_last = 1'b1;
    end else if (held_valid) begin
      next_data = held_beat0;
      next_last = 1'b0;
    end else if (summary_valid) begin
      next_data = summary_beat0;
      next_last = 1'b0;
    end else if (!fifo_empty) begin
      next_data = {4'd3, 7'd0, entry[read_pointer[2:0]]};
      next_last = 1'b1;
    end else begin
      next_data = res_tdata;
      next_last = res_tlast;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      res_tdata  <= 64'd0;
      res_tlast  <= 1'b0;
    end else if (output_free) begin
      res_tvalid <= next_valid;
      res_tdata  <= next_data;
      res_tlast  <= next_last;
    end
  end

  // Hold the record's second beat
  // While no second beat waits, the register follows the beat that would become one, so its
  // load does not wait for res_tready: the waiting summary's, else the new summary's.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else if (take_held || take_summary) begin
      second_valid <= 1'b1;
    end else if (take_second) begin
      second_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_beat <= 64'd0;
    end else if (!second_valid) begin
      second_beat <= held_valid ? held_beat1 : summary_beat1;
    end
  end

  // Hold one waiting summary
  // The beats load whenever a summary arrives and none is held, whether or not the summary
  // goes straight out, so res_tready reaches their 128 enables only through take_held.
  logic hold_beats;

  assign hold_beats = summary_valid & (~held_valid | take_held);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (hold_summary) begin
      held_valid <= 1'b1;
    end else if (take_held) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_beat0 <= 64'd0;
      held_beat1 <= 64'd0;
    end else if (hold_beats) begin
      held_beat0 <= summary_beat0;
      held_beat1 <= summary_beat1;
    end
  end

  // Advance the FIFO pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {3'd0, point_accept[0]} + {3'd0, point_accept[1]};
      if (take_point) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  // Count drops
  // A lost summary is counted one edge later, which keeps res_tready off the counter. A drop
  // in the cycle of a clear is kept, so the clear loses no event.
  logic        summary_lost_q;
  logic [16:0] summary_drops_next;
  logic [16:0] point_drops_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summary_lost_q <= 1'b0;
    end else begin
      summary_lost_q <= summary_lost;
    end
  end

  assign summary_drops_next = {1'b0, drop_count_clear ? 16'd0 : summary_drops} + {16'd0, summary_lost_q};
  assign point_drops_next   = {1'b0, drop_count_clear ? 16'd0 : point_drops} + {15'd0, point_lost};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summary_drops <= 16'd0;
      point_drops   <= 16'd0;
    end else begin
      summary_drops <= summary_drops_next[16] ? 16'hFFFF : summary_drops_next[15:0];
      point_drops   <= point_drops_next[16] ? 16'hFFFF : point_drops_next[15:0];
    end
  end

endmodule
