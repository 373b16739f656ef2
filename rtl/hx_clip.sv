module hx_clip
  import hx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         trap_valid,
  output logic [3:0]   trap_ready,
  input  logic         trap_end,
  input  logic [4:0]   trap_error,
  input  logic [23:0]  trap_xl,
  input  logic [23:0]  trap_xr,
  input  logic [23:0]  trap_yb,
  input  logic [10:0]  trap_height,
  input  logic [1:0]   trap_dl,
  input  logic [1:0]   trap_dr,
  input  logic [23:0]  win_x0,
  input  logic [23:0]  win_x1,
  input  logic [23:0]  win_y0,
  input  logic [23:0]  win_ye,
  input  logic [3:0]   win_shift,
  output logic [3:0]   piece_valid,
  output logic [19:0]  piece_band,
  output logic [255:0] piece_data,
  output logic         piece_end,
  output logic [4:0]   piece_error
);

  // window constants
  // copies of the window registers and the band limits derived from them,
  // in register steps. they settle four cycles after the command is taken,
  // long before the window's first trapezoid, which needs a leaf record and
  // a trapezoid word read over AXI.

  localparam int SHIFTS = 12;

  logic [23:0]       window_x0;
  logic [23:0]       window_x1;
  logic [23:0]       window_y0;
  logic [3:0]        window_shift;
  logic [24:0]       window_top;
  logic [SHIFTS-1:0] shift_select;
  logic [SHIFTS-1:0] shift_bottom;
  logic [SHIFTS-1:0] shift_top;
  logic [10:0]       offset_mask;
  logic [10:0]       rise_mask;
  logic [4:1][10:0]  band_step;
  logic [4:0]        window_band;
  logic [24:0]       window_limit;

  function automatic logic [4:0] band_field(input logic [24:0] offset, input logic [SHIFTS-1:0] select);
    band_field = 5'd0;
    for (int shift = 0; shift < SHIFTS; shift++) begin
      band_field |= select[shift] ? offset[shift +: 5] : 5'd0;
    end
  endfunction

  // the top edge of a band as an offset, (band + 1) << shift
  function automatic logic [24:0] band_limit(input logic [4:0] band, input logic [SHIFTS-1:0] select);
    band_limit = 25'd0;
    for (int shift = 0; shift < SHIFTS; shift++) begin
      band_limit |= select[shift] ? 25'({1'b0, band} + 6'd1) << shift : 25'd0;
    end
  endfunction

  // kept, so that synthesis does not merge the equal decodes below, each
  // of which has its own small load
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_x0 <= '0;
      window_x1 <= '0;
      window_y0 <= '0;
      window_shift <= '0;
      window_top <= '0;
      shift_select <= '0;
      shift_bottom <= '0;
      shift_top <= '0;
      offset_mask <= '0;
      rise_mask <= '0;
      band_step <= '0;
      window_band <= '0;
      window_limit <= '0;
    end else begin
      window_x0 <= win_x0;
      window_x1 <= win_x1;
      window_y0 <= win_y0;
      window_shift <= win_shift;
      window_top <= {win_ye[23], win_ye} + ~{win_y0[23], win_y0};
      shift_select <= SHIFTS'(1) << window_shift;
      shift_bottom <= SHIFTS'(1) << window_shift;
      shift_top <= SHIFTS'(1) << window_shift;
      offset_mask <= ~(11'h7ff << window_shift);
      rise_mask <= ~(11'h01f << window_shift);
      for (int step = 1; step <= 4; step++) begin
        band_step[step] <= 11'(step) << window_shift;
      end
      window_band <= band_field(window_top, shift_select);
      window_limit <= band_limit(window_band, shift_select);
    end
  end

  // stage 1, window offsets
  // a trapezoid of more than four bands holds stages 1 and 2 for one more
  // cycle per group of four. hold is kept in seven copies, each enabling
  // fifty to seventy flops, so that its next value drives eight flops with
  // trap_ready.

  localparam int HOLDS = 7;

  logic [HOLDS-1:0] hold;
  logic             stage1_valid;
  logic             stage1_end;
  logic [4:0]       stage1_error;
  logic [24:0]      stage1_bottom_offset;
  logic             stage1_below_top;
  logic [24:0]      stage1_top_offset;
  logic [10:0]      stage1_height;
  logic [1:0]       stage1_dl;
  logic [1:0]       stage1_dr;
  logic [18:0]      stage1_left_x;
  logic [18:0]      stage1_right_x;
  logic [24:0]      stage1_left_limit;
  logic [24:0]      stage1_right_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_end <= 1'b0;
    end else if (!hold[0]) begin
      stage1_valid <= trap_valid && !trap_end;
      stage1_end <= trap_valid && trap_end;
    end
  end

  // the top and right offsets are one less than the plain differences, for the last row of a band and the strict box test
  always_ff @(posedge clk) begin
    if (trap_valid && !hold[0]) begin
      stage1_error <= trap_error;
      stage1_height <= trap_height;
      stage1_dl <= trap_dl;
      stage1_dr <= trap_dr;
    end
    if (trap_valid && !hold[0]) begin
      stage1_bottom_offset <= {trap_yb[23], trap_yb} - {window_y0[23], window_y0};
      stage1_below_top <= signed'(trap_yb) < signed'(win_ye);
    end
    if (trap_valid && !hold[1]) begin
      stage1_top_offset <= {trap_yb[23], trap_yb} + {14'b0, trap_height} + ~{window_y0[23], window_y0};
    end
    if (trap_valid && !hold[1]) begin
      stage1_left_x <= trap_xl[18:0] - window_x0[18:0];
    end
    if (trap_valid && !hold[2]) begin
      stage1_right_x <= trap_xr[18:0] - window_x0[18:0];
    end
    if (trap_valid && !hold[2]) begin
      stage1_left_limit <= {trap_xl[23], trap_xl} - {window_x1[23], window_x1};
    end
    if (trap_valid && !hold[3]) begin
      stage1_right_limit <= {trap_xr[23], trap_xr} + ~{window_x0[23], window_x0};
    end
  end

  // stage 2, band range

  logic        first_own;
  logic        last_own;
  logic        has_pieces;
  logic [4:0]  first_shifted;
  logic [4:0]  last_shifted;
  logic [4:0]  first_band;
  logic [4:0]  band_span;
  logic        span_hold;
  logic [10:0] first_rise;

  // a row is in the window's top band or below when it lies under that band's top edge
  assign first_own = !stage1_bottom_offset[24];
  assign last_own = signed'(stage1_top_offset) < signed'(window_limit);
  assign has_pieces = stage1_valid
                    && (stage1_height != 11'd0)
                    && !stage1_top_offset[24]
                    && stage1_below_top;
  assign first_shifted = band_field(stage1_bottom_offset, shift_bottom);
  assign last_shifted = band_field(stage1_top_offset, shift_top);
  assign first_band = first_own ? first_shifted : 5'd0;

  // the span, and whether it reaches past the first group, are formed for
  // each case and selected last, because last_own settles late
  logic [4:0] span_both;
  logic [4:0] span_window;
  logic [3:0] span_wide;

  assign span_both = last_shifted - first_shifted;
  assign span_window = window_band - first_shifted;
  assign span_wide = {span_both[4:2] != 3'd0, last_shifted[4:2] != 3'd0,
                      span_window[4:2] != 3'd0, window_band[4:2] != 3'd0};

  always_comb begin
    case ({last_own, first_own})
      2'b11: band_span = span_both;
      2'b10: band_span = last_shifted;
      2'b01: band_span = span_window;
      default: band_span = window_band;
    endcase
  end

  // the first band's bottom less the trapezoid's bottom, modulo the 11-bit field
  assign first_rise = first_own ? -(stage1_bottom_offset[10:0] & rise_mask) : -stage1_bottom_offset[10:0];
  assign span_hold = has_pieces && span_wide[{last_own, first_own}];

  logic        stage2_any;
  logic        stage2_end;
  logic [4:0]  stage2_base;
  logic [4:0]  stage2_left;
  logic [10:0] stage2_rise;
  logic [4:0]  stage2_error;
  logic        stage2_last_own;
  logic [10:0] stage2_bottom;
  logic [10:0] stage2_top;
  logic [10:0] stage2_height;
  logic [10:0] stage2_height_less_one;
  logic [1:0]  stage2_dl;
  logic [1:0]  stage2_dr;
  logic [18:0] stage2_left_x;
  logic [18:0] stage2_right_x;
  logic [24:0] stage2_left_limit;
  logic [24:0] stage2_right_limit;

  // hold is stage2_any && stage2_left >= 4, worked out a cycle ahead.
  // trap_ready is its complement, in four flops of its own for the walker's
  // output groups.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
      trap_ready <= '1;
    end else begin
      for (int copy = 0; copy < HOLDS; copy++) begin
        hold[copy] <= hold[copy] ? stage2_left[4:3] != 2'd0 : span_hold;
      end
      for (int copy = 0; copy < 4; copy++) begin
        trap_ready[copy] <= trap_ready[copy] ? !span_hold : stage2_left[4:3] == 2'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_any <= 1'b0;
      stage2_end <= 1'b0;
      stage2_base <= 5'd0;
      stage2_left <= 5'd0;
      stage2_rise <= 11'd0;
    end else if (hold[6]) begin
      stage2_base <= stage2_base + 5'd4;
      stage2_left <= stage2_left - 5'd4;
      stage2_rise <= stage2_rise + band_step[4];
    end else begin
      stage2_any <= has_pieces;
      stage2_end <= stage1_end;
      stage2_base <= first_band;
      stage2_left <= band_span;
      stage2_rise <= first_rise;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold[4]) begin
      stage2_error <= stage1_error;
      stage2_last_own <= last_own;
      stage2_height <= stage1_height;
      stage2_dl <= stage1_dl;
      stage2_dr <= stage1_dr;
    end
    if (!hold[4]) begin
      stage2_bottom <= stage1_bottom_offset[10:0];
      stage2_top <= stage1_top_offset[10:0];
    end
    if (!hold[5]) begin
      stage2_height_less_one <= stage1_height - 11'd1;
      stage2_left_x <= stage1_left_x;
    end
    if (!hold[5]) begin
      stage2_right_x <= stage1_right_x;
    end
    if (!hold[6]) begin
      stage2_left_limit <= stage1_left_limit;
    end
    if (!hold[6]) begin
      stage2_right_limit <= stage1_right_limit;
    end
  end

  // stage 3, piece heights per bank
  // lane k of the group carries band base + k, which lands on bank
  // (base + k) mod 4, so each bank works out its own lane and stage 4 needs
  // no rotation. stage2_rise is the bottom of the group's first band less
  // the trapezoid's bottom, so each rise is a sum with a band step.

  logic [BANKS-1:0] stage3_valid;
  logic [4:0]       stage3_band [BANKS];
  logic [10:0]      stage3_bottom_rise [BANKS];
  logic [10:0]      stage3_top_rise [BANKS];
  logic [10:0]      stage3_height_field [BANKS];
  logic [10:0]      stage3_y_field [BANKS];
  logic             stage3_end;
  logic [4:0]       stage3_error;
  logic [24:0]      stage3_left_limit;
  logic [24:0]      stage3_right_limit;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_stage3
    logic [1:0]  load_lane;
    logic [1:0]  lane;
    logic [3:0]  lane_select;
    logic        in_span;
    logic        is_first;
    logic        is_last;
    logic [10:0] bottom_step;
    logic [10:0] top_step;
    logic [1:0]  dl;
    logic [1:0]  dr;

    // lane, first piece and a copy of stage2_left, loaded with stage 2
    logic [4:0] left;

    assign load_lane = 2'(bank) - first_band[1:0];
    assign in_span = lane == 2'd0 || left >= {3'd0, lane};
    assign is_last = left == {3'd0, lane} && stage2_last_own;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane <= 2'(bank);
        lane_select <= 4'(1) << bank;
        is_first <= 1'b0;
        left <= 5'd0;
      end else if (hold[3]) begin
        is_first <= 1'b0;
        left <= left - 5'd4;
      end else begin
        lane <= load_lane;
        lane_select <= 4'(1) << load_lane;
        is_first <= load_lane == 2'd0 && first_own;
        left <= band_span;
      end
    end

    always_comb begin
      bottom_step = 11'd0;
      top_step = 11'd0;
      for (int step = 1; step <= 4; step++) begin
        bottom_step |= (step < 4 && lane_select[step]) ? band_step[step] : 11'd0;
        top_step |= lane_select[step - 1] ? band_step[step] : 11'd0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage3_valid[bank] <= 1'b0;
      end else begin
        stage3_valid[bank] <= stage2_any && in_span;
      end
    end

    // own copy of the slopes, which select this bank's sums
    (* keep *)
    always_ff @(posedge clk) begin
      dl <= stage2_dl;
      dr <= stage2_dr;
    end

    always_ff @(posedge clk) begin
      stage3_band[bank] <= stage2_base + {3'd0, lane};
      stage3_bottom_rise[bank] <= is_first ? 11'd0 : stage2_rise + bottom_step;
      stage3_top_rise[bank] <= is_last ? stage2_height : stage2_rise + top_step;
      if (is_first) begin
        stage3_height_field[bank] <= is_last ? stage2_height_less_one : offset_mask & ~stage2_bottom;
        stage3_y_field[bank] <= offset_mask & stage2_bottom;
      end else begin
        stage3_height_field[bank] <= is_last ? offset_mask & stage2_top : offset_mask;
        stage3_y_field[bank] <= 11'd0;
      end
    end
  end

  // x fields, one copy per bank column
  for (genvar column = 0; column < 2; column++) begin : g_column
    logic [18:0] left_x;
    logic [18:0] right_x;

    (* keep *)
    always_ff @(posedge clk) begin
      left_x <= stage2_left_x;
      right_x <= stage2_right_x;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_end <= 1'b0;
    end else begin
      stage3_end <= stage2_end;
    end
  end

  always_ff @(posedge clk) begin
    stage3_error <= stage2_error;
    stage3_left_limit <= stage2_left_limit;
    stage3_right_limit <= stage2_right_limit;
  end

  // stage 4, box test and word

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_stage4
    logic               left_up;
    logic               left_down;
    logic               right_up;
    logic               right_down;
    logic signed [25:0] left_limit;
    logic signed [25:0] right_limit;
    logic signed [25:0] bottom_rise;
    logic signed [25:0] top_rise;
    logic               left_below;
    logic               right_above;
    logic [18:0]        left_bottom;
    logic [18:0]        right_bottom;

    assign left_limit = signed'({stage3_left_limit[24], stage3_left_limit});
    assign right_limit = signed'({stage3_right_limit[24], stage3_right_limit});
    assign bottom_rise = signed'({15'd0, stage3_bottom_rise[bank]});
    assign top_rise = signed'({15'd0, stage3_top_rise[bank]});

    // slope code 2'b10 is reserved and moves like a vertical side
    assign left_up = g_stage3[bank].dl == 2'b01;
    assign left_down = g_stage3[bank].dl == 2'b11;
    assign right_up = g_stage3[bank].dr == 2'b01;
    assign right_down = g_stage3[bank].dr == 2'b11;

    // sums and differences are formed side by side and selected by the slope
    always_comb begin
      if (left_up) begin
        left_bottom = g_column[bank / 2].left_x + {8'd0, stage3_bottom_rise[bank]};
        left_below = left_limit + bottom_rise < 0;
      end else if (left_down) begin
        left_bottom = g_column[bank / 2].left_x - {8'd0, stage3_bottom_rise[bank]};
        left_below = left_limit < top_rise;
      end else begin
        left_bottom = g_column[bank / 2].left_x;
        left_below = left_limit < 0;
      end
      if (right_up) begin
        right_bottom = g_column[bank / 2].right_x + {8'd0, stage3_bottom_rise[bank]};
        right_above = right_limit + top_rise >= 0;
      end else if (right_down) begin
        right_bottom = g_column[bank / 2].right_x - {8'd0, stage3_bottom_rise[bank]};
        right_above = right_limit >= bottom_rise;
      end else begin
        right_bottom = g_column[bank / 2].right_x;
        right_above = right_limit >= 0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        piece_valid[bank] <= 1'b0;
      end else begin
        piece_valid[bank] <= stage3_valid[bank] && left_below && right_above;
      end
    end

    always_ff @(posedge clk) begin
      piece_band[5*bank +: 5] <= stage3_band[bank];
      piece_data[64*bank +: 64] <= {g_stage3[bank].dr, g_stage3[bank].dl, stage3_height_field[bank], stage3_y_field[bank],
                                    right_bottom, left_bottom};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      piece_end <= 1'b0;
    end else begin
      piece_end <= stage3_end;
    end
  end

  always_ff @(posedge clk) begin
    piece_error <= stage3_error;
  end

endmodule
