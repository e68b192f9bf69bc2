// Phase tracker holding a copy of every path's phase, with symbol join, clamp and slot skip.
module jtr_phase_tracker
  import jtr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    step_valid,
  input  logic [3:0][PHASE_W-1:0] step,
  input  logic [3:0]              rate_negative,  // loop integrator below zero
  output logic                    phase_valid,
  output logic [3:0][PHASE_W-1:0] phase_step,
  output logic                    phase_skip,
  output logic [3:0]              clamp_hit,
  output logic [3:0]              at_floor        // T[a] at the lower end, -4096
);

  localparam int TRACK_W = 14;             // -4096 to 8191
  localparam int SUM_W = PHASE_W + 1;
  localparam int STUCK_UPDATES = 16;

  logic signed [TRACK_W-1:0] track [4];
  logic [4:0]                stuck [4];

  // JOIN
  // Decided from the registered phases, so it runs beside the step adder and
  // only flips bit 13 of the phase that enters it.
  logic [3:0]                middle;
  logic [3:0]                below;
  logic [3:0]                upper;
  logic signed [TRACK_W:0]   anchor;
  logic                      stuck_any;
  logic [3:0]                join_up;
  logic [3:0]                join_down;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      below[a] = track[a][TRACK_W-1];
      upper[a] = !track[a][TRACK_W-1] && track[a][TRACK_W-2];
      middle[a] = !below[a] && !upper[a];
    end
    stuck_any = 1'b0;
    for (int a = 0; a < 4; a++)
      stuck_any |= stuck[a] == 5'(STUCK_UPDATES);

    anchor = '0;
    for (int a = 3; a >= 0; a--) begin
      if (middle[a])
        anchor = (TRACK_W+1)'(track[a]);
    end

    for (int a = 0; a < 4; a++) begin
      if (|middle) begin
        join_up[a] = (TRACK_W+1)'(track[a]) < anchor - (TRACK_W+1)'(4096) && !rate_negative[a];
        join_down[a] = (TRACK_W+1)'(track[a]) > anchor + (TRACK_W+1)'(4096);
      end else if (&below) begin
        join_up[a] = stuck_any && !rate_negative[a];
        join_down[a] = 1'b0;
      end else begin
        join_up[a] = 1'b0;
        join_down[a] = upper[a] && |below;
      end
    end
  end

  // CLAMP
  // The move before a skip is found beside the sum: the step itself, or the
  // distance from the joined phase to the end of the range that it reached.
  logic signed [TRACK_W-1:0] joined [4];
  logic signed [SUM_W-1:0]   sum [4];
  logic [3:0]                over;
  logic [3:0]                under;
  logic [3:0]                late;
  logic [3:0]                top;
  logic                      skip;
  logic signed [TRACK_W-1:0] bounded [4];
  logic signed [PHASE_W-1:0] move [4];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      joined[a] = {track[a][TRACK_W-1] ^ (join_up[a] | join_down[a]), track[a][TRACK_W-2:0]};
      sum[a] = SUM_W'(joined[a]) + SUM_W'(signed'(step[a]));
      over[a] = sum[a] > SUM_W'(8191);
      under[a] = sum[a] < -SUM_W'(4096);
      if (over[a]) begin
        bounded[a] = TRACK_W'(8191);
        move[a] = PHASE_W'(8191) - PHASE_W'(joined[a]);
      end else if (under[a]) begin
        bounded[a] = -TRACK_W'(4096);
        move[a] = -PHASE_W'(4096) - PHASE_W'(joined[a]);
      end else begin
        bounded[a] = sum[a][TRACK_W-1:0];
        move[a] = signed'(step[a]);
      end
      late[a] = over[a] || (!under[a] && sum[a] >= SUM_W'(4096));
      top[a] = over[a] || sum[a] == SUM_W'(8191);
    end
  end

  // SKIP
  // Every antenna past the threshold, or one at the upper end, takes the
  // skip. It takes 8192 off the phase of each antenna past the threshold,
  // which changes only bits 15:13 of the move and bit 13 of the 14-bit
  // phase; an antenna below it keeps its phase and so moves a symbol on.
  logic signed [TRACK_W-1:0] track_next [4];
  logic signed [PHASE_W-1:0] delta [4];
  logic [3:0]                back;

  assign skip = (&late) || (|top);
  assign back = skip ? late : 4'b0000;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      track_next[a] = {bounded[a][TRACK_W-1] ^ back[a], bounded[a][TRACK_W-2:0]};
      delta[a] = {move[a][PHASE_W-1:13] - {2'b00, back[a]} + {2'b00, join_up[a]} - {2'b00, join_down[a]},
                  move[a][12:0]};
    end
  end

  assign clamp_hit = step_valid ? (over | under) : 4'b0000;

  always_comb begin
    for (int a = 0; a < 4; a++)
      at_floor[a] = track[a] == -TRACK_W'(4096);
  end

  // UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      phase_skip <= 1'b0;
      phase_step <= '0;
      for (int a = 0; a < 4; a++) begin
        track[a] <= '0;
        stuck[a] <= '0;
      end
    end else begin
      phase_valid <= step_valid;
      if (step_valid) begin
        phase_skip <= skip;
        for (int a = 0; a < 4; a++) begin
          track[a] <= track_next[a];
          phase_step[a] <= delta[a];
          if (!under[a])
            stuck[a] <= '0;
          else if (stuck[a] != 5'(STUCK_UPDATES))
            stuck[a] <= stuck[a] + 5'd1;
        end
      end
    end
  end

endmodule
