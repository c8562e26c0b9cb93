// Equalizer against its earlier form

module equalizer_equivalence_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic signed [15:0] w_i;
  logic signed [15:0] w_q;
  logic signed [15:0] y_i_before;
  logic signed [15:0] y_q_before;
  logic signed [15:0] y_i_after;
  logic signed [15:0] y_q_after;
  longint             cycles = 0;
  longint             mismatches = 0;
  longint             saturated = 0;

  equalizer_before u_before (.clk, .rst_n, .x_i, .x_q, .w_i, .w_q, .y_i(y_i_before), .y_q(y_q_before));
  equalizer        u_after  (.clk, .rst_n, .x_i, .x_q, .w_i, .w_q, .y_i(y_i_after),  .y_q(y_q_after));

  always #5 clk = ~clk;

  // Draw operands with the extremes often
  function automatic logic [15:0] draw_coefficient();
    case ($urandom % 8)
      0:       return 16'h7fff;
      1:       return 16'h8000;
      2:       return 16'h0000;
      3:       return 16'hffff;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [11:0] draw_sample();
    case ($urandom % 8)
      0:       return 12'h7ff;
      1:       return 12'h800;
      2:       return 12'h000;
      3:       return 12'hfff;
      default: return 12'($urandom);
    endcase
  endfunction

  // Drive random operands and an occasional reset
  initial begin
    x_i = '0;
    x_q = '0;
    w_i = '0;
    w_q = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (20_000_000) begin
      @(negedge clk);
      rst_n = ($urandom % 100_000) != 0;
      x_i   = draw_sample();
      x_q   = draw_sample();
      w_i   = draw_coefficient();
      w_q   = draw_coefficient();
      if (cycles % 5_000_000 == 0) $display("%0d cycles, %0d mismatches", cycles, mismatches);
    end
    $display("%s  %0d cycles, %0d mismatches, %0d saturated outputs", mismatches == 0 ? "PASS" : "FAIL",
             cycles, mismatches, saturated);
    $finish;
  end

  // Compare every cycle
  always @(posedge clk) begin
    #1;
    cycles++;
    if (y_i_before == 16'sh7fff || y_i_before == -16'sh8000) saturated++;
    if (y_i_before !== y_i_after || y_q_before !== y_q_after) begin
      mismatches++;
      if (mismatches <= 4) begin
        $display("mismatch at cycle %0d: %h %h before, %h %h after", cycles, y_i_before, y_q_before, y_i_after,
                 y_q_after);
      end
    end
  end

endmodule
