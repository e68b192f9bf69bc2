// Phase tracker holding a copy of every path's phase, with symbol join, clamp and slot skip.
module jtr_phase_tracker
  import jtr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    step_valid,
  input  logic [3:0][PHASE_W-1:0] step,
  input  logic [3:0]              locked,         // loop lock flags as this update leaves them
  output logic                    phase_valid,
  output logic [3:0][PHASE_W-1:0] phase_step,
  output logic                    phase_skip,
  output logic [3:0]              clamp_hit,
  output logic [3:0]              at_floor        // T[a] at the lower end, -4096
);

  localparam int TRACK_W = 14;             // -4096 to 8191
  localparam int DIFF_W = TRACK_W + 1;
  localparam int SUM_W = PHASE_W + 1;
  localparam int STUCK_UPDATES = 16;
  localparam int STUCK_PUSHES = 512;
  localparam int STUCK_RELEASE = -2048;   // half a sample above the lower end
  localparam int HALF = 4096;
  localparam int SKIP_PAST = 5120;         // threshold plus the skip margin

  logic signed [TRACK_W-1:0] track [4];
  logic [4:0]                stuck [4];
  logic [9:0]                pushes [4];
  logic [1:0]                reference_q;
  logic                      reference_valid_q;

  // REFERENCE
  // The antenna that has stayed locked longest: the last reference while it
  // stays locked, otherwise the first locked antenna. A locked antenna that
  // cannot move to the reference's symbol takes over for the next update.
  logic [1:0]                reference;
  logic                      has_reference;

  always_comb begin
    reference = reference_q;
    has_reference = reference_valid_q && locked[reference_q];
    if (!has_reference) begin
      for (int a = 3; a >= 0; a--) begin
        if (locked[a])
          reference = 2'(a);
      end
      has_reference = |locked;
    end
  end

  // JOIN
  // Decided from the registered phases and flags, so it runs beside the step
  // adder and only flips bit 13 of the phase that enters it.
  logic signed [DIFF_W-1:0]  diff [4];          // T[a] - T[reference]
  logic [3:0]                above;
  logic [3:0]                below;
  logic [3:0]                near;              // within half a symbol of the reference
  logic [3:0]                upper;             // T[a] >= 4096
  logic [3:0]                negative;          // T[a] < 0
  logic [3:0]                full;              // T[a] = 8191
  logic [3:0]                at_count;          // stopped by the lower end
  logic                      anchored;          // a locked antenna at zero or above
  logic [3:0]                held_apart;        // locked, on another symbol, and cannot move to the reference's
  logic [1:0]                takeover;
  logic                      lift;
  logic [3:0]                join_up;
  logic [3:0]                join_down;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      diff[a] = DIFF_W'(track[a]) - DIFF_W'(track[reference]);
      above[a] = diff[a] > DIFF_W'(HALF);
      below[a] = diff[a] < -DIFF_W'(HALF);
      near[a] = !above[a] && !below[a];
      negative[a] = track[a][TRACK_W-1];
      upper[a] = !track[a][TRACK_W-1] && track[a][TRACK_W-2];
      full[a] = track[a] == TRACK_W'(8191);
      // The push count stops an antenna only while it lies at the end, not once
      // it has left it for a lock point inside the range.
      at_count[a] = stuck[a] == 5'(STUCK_UPDATES)
                    || (pushes[a] == 10'(STUCK_PUSHES) && track[a] == -TRACK_W'(4096));
      held_apart[a] = locked[a] && ((above[a] && !upper[a]) || (below[a] && !negative[a]));
    end

    takeover = reference;
    for (int a = 3; a >= 0; a--) begin
      if (held_apart[a])
        takeover = 2'(a);
    end

    // All antennas on the reference's symbol below zero, and one of them not
    // locked and stopped by the lower end: every antenna below zero moves up.
    lift = (&(~near | negative)) && (|(near & ~locked & at_count));

    // With delays less than a sample apart, an antenna stopped below a locked
    // one at zero or above has its lock point on their symbol one symbol up.
    anchored = |(locked & ~negative);

    if (!has_reference || |held_apart) begin
      join_up = 4'b0000;
      join_down = 4'b0000;
    end else if (|(locked & (above | below))) begin
      join_up = locked & below;
      join_down = locked & above;
    end else if (lift) begin
      join_up = negative;
      join_down = 4'b0000;
    end else begin
      join_up = ~locked & at_count & (below | {4{anchored}});
      join_down = ~locked & full;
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
  logic [3:0]                past;
  logic [3:0]                top;
  logic [3:0]                released;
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
      past[a] = over[a] || (!under[a] && sum[a] >= SUM_W'(SKIP_PAST));
      top[a] = over[a] || sum[a] == SUM_W'(8191);
      released[a] = sum[a] >= SUM_W'(STUCK_RELEASE);
    end
  end

  // SKIP
  // The antennas on the reference's symbol after the join (all four without
  // a reference) take the skip once every one of them lies past the
  // threshold plus the margin, or a locked one reaches the upper end. An
  // antenna that has not locked may lie below 4096 on that symbol, and its
  // move down keeps it from skipping the others there. It takes 8192
  // off the phase of each antenna at the threshold or above, which changes
  // only bits 15:13 of the move and bit 13 of the 14-bit phase; an antenna
  // below it keeps its phase and so moves a symbol on.
  logic signed [TRACK_W-1:0] track_next [4];
  logic signed [PHASE_W-1:0] delta [4];
  logic [3:0]                back;
  logic [3:0]                followed;
  logic signed [2:0]         shift [4];         // J[a] - J[reference]

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      shift[a] = 3'(join_up[a]) - 3'(join_down[a]) - 3'(join_up[reference]) + 3'(join_down[reference]);
      if (!has_reference)
        followed[a] = 1'b1;
      else if (shift[a] == 3'sd0)
        followed[a] = near[a];
      else if (shift[a] == 3'sd1)
        followed[a] = diff[a] <= -DIFF_W'(HALF);
      else if (shift[a] == -3'sd1)
        followed[a] = diff[a] >= DIFF_W'(HALF);
      else
        followed[a] = 1'b0;
    end
  end

  assign skip = (&(~followed | past)) || (|(followed & top & (has_reference ? locked : 4'b1111)));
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
      reference_q <= 2'd0;
      reference_valid_q <= 1'b0;
      for (int a = 0; a < 4; a++) begin
        track[a] <= '0;
        stuck[a] <= '0;
        pushes[a] <= '0;
      end
    end else begin
      phase_valid <= step_valid;
      if (step_valid) begin
        phase_skip <= skip;
        reference_q <= has_reference ? takeover : reference;
        reference_valid_q <= has_reference;
        for (int a = 0; a < 4; a++) begin
          track[a] <= track_next[a];
          phase_step[a] <= delta[a];
          if (!under[a])
            stuck[a] <= '0;
          else if (stuck[a] != 5'(STUCK_UPDATES))
            stuck[a] <= stuck[a] + 5'd1;
          // A lock point further below the range than the detector's pull-in on
          // full 256-QAM lets the errors carry the antenna back now and then, so
          // the pushes are also counted until it rises half a sample.
          if (under[a] && pushes[a] != 10'(STUCK_PUSHES))
            pushes[a] <= pushes[a] + 10'd1;
          else if (released[a])
            pushes[a] <= '0;
        end
      end
    end
  end

endmodule
