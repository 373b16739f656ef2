module hx_xform (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] word0,
  input  logic [63:0] word1,
  input  logic [2:0]  parent_orient,
  input  logic        parent_swap_x,
  input  logic        parent_swap_y,
  input  logic [23:0] parent_x,
  input  logic [23:0] parent_y,
  input  logic [23:0] win_x0,
  input  logic [23:0] win_x1,
  input  logic [23:0] win_y0,
  input  logic [23:0] win_ye,
  input  logic        frame_load,
  input  logic        range_start,
  input  logic        compose,
  input  logic        identity,
  input  logic        capture,
  input  logic [1:0]  restore,
  input  logic [1:0]  restore_range,
  input  logic [2:0]  restore_orient,
  input  logic [5:0]  restore_orients,
  input  logic [23:0] restore_x,
  input  logic [23:0] restore_y,
  input  logic        leaf_load,
  input  logic        pitch_load,
  input  logic [1:0]  pitch_slot,
  input  logic        resume,
  input  logic        resume_load,
  input  logic [11:0] resume_col,
  input  logic [11:0] resume_row,
  input  logic        step,
  output logic        busy,
  output logic        pass,
  output logic [2:0]  child_orient,
  output logic [23:0] element_x,
  output logic [23:0] element_y,
  output logic        element_last,
  output logic [11:0] next_col,
  output logic [11:0] next_row,
  output logic [17:0] edge_left,
  output logic [17:0] edge_right,
  output logic [17:0] edge_bottom,
  output logic [1:0]  edge_dl,
  output logic [1:0]  edge_dr,
  input  logic [17:0] held_left,
  input  logic [17:0] held_right,
  input  logic [17:0] held_bottom,
  output logic [23:0] map_xl,
  output logic [23:0] map_xr,
  output logic [23:0] map_yb
);

  localparam logic [23:0] HALF = 24'h800000;

  // reference fields
  logic        parent_swap;
  logic        parent_flip_x;
  logic        parent_flip_y;
  logic [2:0]  reference_orient;
  logic        reference_swap;
  logic        reference_flip_x;
  logic        reference_flip_y;
  logic [3:0]  scale;
  logic [7:0]  box_x0;
  logic [7:0]  box_x1;
  logic [7:0]  box_y0;
  logic [7:0]  box_y1;
  logic [23:0] reference_x;
  logic [23:0] reference_y;

  assign parent_swap = parent_orient[2];
  assign parent_flip_x = parent_orient[1];
  assign parent_flip_y = parent_orient[0];
  assign reference_orient = word0[59:57];
  assign reference_swap = reference_orient[2];
  assign reference_flip_x = reference_orient[1];
  assign reference_flip_y = reference_orient[0];
  assign scale = word0[32:29];
  assign box_x1 = word0[28:21];
  assign box_y1 = word0[20:13];
  assign box_x0 = word1[55:48];
  assign box_y0 = word1[63:56];
  assign reference_x = word1[23:0];
  assign reference_y = word1[47:24];

  // composed orientation and offset
  logic [23:0] child_x;
  logic [23:0] child_y;
  logic [2:0]  composed;
  logic [23:0] moved_x;
  logic [23:0] moved_y;
  logic [23:0] compose_plus_x;
  logic [23:0] compose_minus_x;
  logic [23:0] compose_plus_y;
  logic [23:0] compose_minus_y;
  logic [23:0] compose_x;
  logic [23:0] compose_y;

  assign composed[2] = parent_swap ^ reference_swap;
  assign composed[1] = parent_flip_x ^ (parent_swap ? reference_flip_y : reference_flip_x);
  assign composed[0] = parent_flip_y ^ (parent_swap ? reference_flip_x : reference_flip_y);
  assign moved_x = parent_swap_x ? reference_y : reference_x;
  assign moved_y = parent_swap_y ? reference_x : reference_y;
  assign compose_plus_x = parent_x + moved_x;
  assign compose_minus_x = parent_x - moved_x;
  assign compose_plus_y = parent_y + moved_y;
  assign compose_minus_y = parent_y - moved_y;
  assign compose_x = parent_flip_x ? compose_minus_x : compose_plus_x;
  assign compose_y = parent_flip_y ? compose_minus_y : compose_plus_y;

  // child box in the parent's axes, from the record alone
  // both fields of a pair are scaled and offset, added and subtracted, while
  // their order is found. the order and the flip then pick the low and the
  // high sum, so the flip reaches only the final selects.
  logic [7:0]  pair_x_first;
  logic [7:0]  pair_x_second;
  logic [7:0]  pair_y_first;
  logic [7:0]  pair_y_second;
  logic        order_x;
  logic        order_y;
  logic        ascending_x;
  logic        ascending_y;
  logic [23:0] scaled_x_first;
  logic [23:0] scaled_x_second;
  logic [23:0] scaled_y_first;
  logic [23:0] scaled_y_second;
  logic [23:0] plus_x_first;
  logic [23:0] plus_x_second;
  logic [23:0] minus_x_first;
  logic [23:0] minus_x_second;
  logic [23:0] plus_y_first;
  logic [23:0] plus_y_second;
  logic [23:0] minus_y_first;
  logic [23:0] minus_y_second;
  logic [23:0] reach_low_x;
  logic [23:0] reach_high_x;
  logic [23:0] reach_low_y;
  logic [23:0] reach_high_y;

  assign pair_x_first = reference_swap ? box_y0 : box_x0;
  assign pair_x_second = reference_swap ? box_y1 : box_x1;
  assign pair_y_first = reference_swap ? box_x0 : box_y0;
  assign pair_y_second = reference_swap ? box_x1 : box_y1;
  assign order_x = $signed(box_x0) < $signed(box_x1);
  assign order_y = $signed(box_y0) < $signed(box_y1);
  assign ascending_x = reference_swap ? order_y : order_x;
  assign ascending_y = reference_swap ? order_x : order_y;

  assign scaled_x_first = 24'($signed(pair_x_first)) << scale;
  assign scaled_x_second = 24'($signed(pair_x_second)) << scale;
  assign scaled_y_first = 24'($signed(pair_y_first)) << scale;
  assign scaled_y_second = 24'($signed(pair_y_second)) << scale;
  assign plus_x_first = reference_x + scaled_x_first;
  assign plus_x_second = reference_x + scaled_x_second;
  assign minus_x_first = reference_x - scaled_x_first;
  assign minus_x_second = reference_x - scaled_x_second;
  assign plus_y_first = reference_y + scaled_y_first;
  assign plus_y_second = reference_y + scaled_y_second;
  assign minus_y_first = reference_y - scaled_y_first;
  assign minus_y_second = reference_y - scaled_y_second;

  always_comb begin
    case ({reference_flip_x, ascending_x})
      2'b00: {reach_low_x, reach_high_x} = {plus_x_second, plus_x_first};
      2'b01: {reach_low_x, reach_high_x} = {plus_x_first, plus_x_second};
      2'b10: {reach_low_x, reach_high_x} = {minus_x_first, minus_x_second};
      default: {reach_low_x, reach_high_x} = {minus_x_second, minus_x_first};
    endcase
    case ({reference_flip_y, ascending_y})
      2'b00: {reach_low_y, reach_high_y} = {plus_y_second, plus_y_first};
      2'b01: {reach_low_y, reach_high_y} = {plus_y_first, plus_y_second};
      2'b10: {reach_low_y, reach_high_y} = {minus_y_first, minus_y_second};
      default: {reach_low_y, reach_high_y} = {minus_y_second, minus_y_first};
    endcase
  end

  // window ranges of the top frame, in the frame's own axes
  // the ranges are circular, and whether one runs past the top of the
  // unsigned range comes from the carry of its add, so the cull needs two
  // compares a side
  typedef struct packed {
    logic [23:0] bound_x;
    logic [23:0] bound_y;
    logic [23:0] low_limit_x;
    logic [23:0] high_limit_x;
    logic [23:0] low_limit_y;
    logic [23:0] high_limit_y;
  } source_t;

  // offset and window edges in a frame's axes
  function automatic source_t frame_source(
    input logic [2:0]  orient,
    input logic [23:0] offset_x,
    input logic [23:0] offset_y,
    input logic [23:0] x0,
    input logic [23:0] x1,
    input logic [23:0] y0,
    input logic [23:0] ye
  );
    source_t result;
    logic    swap;
    logic    flip_x;
    logic    flip_y;
    swap = orient[2];
    flip_x = swap ? orient[0] : orient[1];
    flip_y = swap ? orient[1] : orient[0];
    result.bound_x = (swap ? offset_y : offset_x) ^ {24{!flip_x}};
    result.bound_y = (swap ? offset_x : offset_y) ^ {24{!flip_y}};
    result.low_limit_x = swap ? (flip_x ? ~y0 : ye) : (flip_x ? ~x0 : x1);
    result.high_limit_x = swap ? (flip_x ? ~ye : y0) : (flip_x ? ~x1 : x0);
    result.low_limit_y = swap ? (flip_y ? ~x0 : x1) : (flip_y ? ~y0 : ye);
    result.high_limit_y = swap ? (flip_y ? ~x1 : x0) : (flip_y ? ~ye : y0);
    return result;
  endfunction

  source_t     source;
  source_t     child_source;
  /* verilator lint_off UNUSEDSIGNAL */
  source_t     child_source_x;
  source_t     child_source_y;
  source_t     restore_x_source;
  source_t     restore_y_source;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  source_orient_x;
  logic [2:0]  source_orient_y;
  source_t     restore_source;
  source_t     start_source;
  logic [23:0] bound_x;
  logic [23:0] bound_y;
  logic [23:0] low_limit_x;
  logic [23:0] high_limit_x;
  logic [23:0] low_limit_y;
  logic [23:0] high_limit_y;
  logic        low_beyond_x;
  logic        high_short_x;
  logic        low_beyond_y;
  logic        high_short_y;
  logic [24:0] low_sum_x;
  logic [24:0] high_sum_x;
  logic [24:0] low_sum_y;
  logic [24:0] high_sum_y;
  logic [23:0] wrap_x;
  logic [23:0] low_max_x;
  logic [23:0] high_floor_x;
  logic        low_ordered_x;
  logic        high_ordered_x;
  logic [23:0] wrap_y;
  logic [23:0] low_max_y;
  logic [23:0] high_floor_y;
  logic        low_ordered_y;
  logic        high_ordered_y;

  // a new frame's source is registered with every element, return and window
  // start, so its ranges load through one add
  assign child_source_x = frame_source(source_orient_x, child_x, child_y, win_x0, win_x1, win_y0, win_ye);
  assign child_source_y = frame_source(source_orient_y, child_x, child_y, win_x0, win_x1, win_y0, win_ye);
  assign child_source.bound_x = child_source_x.bound_x;
  assign child_source.low_limit_x = child_source_x.low_limit_x;
  assign child_source.high_limit_x = child_source_x.high_limit_x;
  assign child_source.bound_y = child_source_y.bound_y;
  assign child_source.low_limit_y = child_source_y.low_limit_y;
  assign child_source.high_limit_y = child_source_y.high_limit_y;
  // the x and y fields of a restored frame take separate copies of its
  // orientation and of the load
  assign restore_x_source = frame_source(restore_orients[2:0], restore_x, restore_y, win_x0, win_x1, win_y0, win_ye);
  assign restore_y_source = frame_source(restore_orients[5:3], restore_x, restore_y, win_x0, win_x1, win_y0, win_ye);
  assign restore_source.bound_x = restore_x_source.bound_x;
  assign restore_source.low_limit_x = restore_x_source.low_limit_x;
  assign restore_source.high_limit_x = restore_x_source.high_limit_x;
  assign restore_source.bound_y = restore_y_source.bound_y;
  assign restore_source.low_limit_y = restore_y_source.low_limit_y;
  assign restore_source.high_limit_y = restore_y_source.high_limit_y;
  assign start_source = frame_source(3'd0, 24'd0, 24'd0, win_x0, win_x1, win_y0, win_ye);

  always_ff @(posedge clk) begin
    if (restore_range[0]) begin
      source.bound_x <= restore_source.bound_x;
    end else if (range_start) begin
      source.bound_x <= start_source.bound_x;
    end else if (capture) begin
      source.bound_x <= child_source.bound_x;
    end
    if (restore_range[0]) begin
      source.low_limit_x <= restore_source.low_limit_x;
    end else if (range_start) begin
      source.low_limit_x <= start_source.low_limit_x;
    end else if (capture) begin
      source.low_limit_x <= child_source.low_limit_x;
    end
    if (restore_range[0]) begin
      source.high_limit_x <= restore_source.high_limit_x;
    end else if (range_start) begin
      source.high_limit_x <= start_source.high_limit_x;
    end else if (capture) begin
      source.high_limit_x <= child_source.high_limit_x;
    end
    if (restore_range[1]) begin
      source.bound_y <= restore_source.bound_y;
    end else if (range_start) begin
      source.bound_y <= start_source.bound_y;
    end else if (capture) begin
      source.bound_y <= child_source.bound_y;
    end
    if (restore_range[1]) begin
      source.low_limit_y <= restore_source.low_limit_y;
    end else if (range_start) begin
      source.low_limit_y <= start_source.low_limit_y;
    end else if (capture) begin
      source.low_limit_y <= child_source.low_limit_y;
    end
    if (restore_range[1]) begin
      source.high_limit_y <= restore_source.high_limit_y;
    end else if (range_start) begin
      source.high_limit_y <= start_source.high_limit_y;
    end else if (capture) begin
      source.high_limit_y <= child_source.high_limit_y;
    end
  end

  assign bound_x = source.bound_x;
  assign bound_y = source.bound_y;
  assign low_limit_x = source.low_limit_x;
  assign high_limit_x = source.high_limit_x;
  assign low_limit_y = source.low_limit_y;
  assign high_limit_y = source.high_limit_y;

  assign low_beyond_x = low_limit_x > HALF;
  assign high_short_x = high_limit_x < HALF - 24'd1;
  assign low_beyond_y = low_limit_y > HALF;
  assign high_short_y = high_limit_y < HALF - 24'd1;
  assign low_sum_x = 25'(bound_x) + 25'(low_limit_x);
  assign high_sum_x = 25'(bound_x) + 25'(high_limit_x) + 25'd1;
  assign low_sum_y = 25'(bound_y) + 25'(low_limit_y);
  assign high_sum_y = 25'(bound_y) + 25'(high_limit_y) + 25'd1;

  always_ff @(posedge clk) begin
    if (frame_load) begin
      wrap_x <= bound_x ^ HALF;
      low_max_x <= low_sum_x[23:0];
      high_floor_x <= high_sum_x[23:0];
      low_ordered_x <= bound_x[23] ? (!low_sum_x[24] || low_beyond_x) : (!low_sum_x[24] && low_beyond_x);
      high_ordered_x <= bound_x[23] ? (high_sum_x[24] && high_short_x) : (high_sum_x[24] || high_short_x);
      wrap_y <= bound_y ^ HALF;
      low_max_y <= low_sum_y[23:0];
      high_floor_y <= high_sum_y[23:0];
      low_ordered_y <= bound_y[23] ? (!low_sum_y[24] || low_beyond_y) : (!low_sum_y[24] && low_beyond_y);
      high_ordered_y <= bound_y[23] ? (high_sum_y[24] && high_short_y) : (high_sum_y[24] || high_short_y);
    end
  end

  // cull of the registered reach
  logic [23:0] low_x;
  logic [23:0] high_x;
  logic [23:0] low_y;
  logic [23:0] high_y;
  logic        low_in_x;
  logic        high_in_x;
  logic        low_in_y;
  logic        high_in_y;

  assign low_in_x = low_ordered_x ? (low_x > wrap_x && low_x <= low_max_x) : (low_x > wrap_x || low_x <= low_max_x);
  assign high_in_x = high_ordered_x ? (high_x > high_floor_x && high_x <= wrap_x)
                                    : (high_x > high_floor_x || high_x <= wrap_x);
  assign low_in_y = low_ordered_y ? (low_y > wrap_y && low_y <= low_max_y) : (low_y > wrap_y || low_y <= low_max_y);
  assign high_in_y = high_ordered_y ? (high_y > high_floor_y && high_y <= wrap_y)
                                    : (high_y > high_floor_y || high_y <= wrap_y);
  assign pass = low_in_x && high_in_x && low_in_y && high_in_y;

  // array pitches
  // the parent's swap is kept once for the position control and twice for
  // each side's add
  logic [23:0] col_pitch;
  logic [23:0] row_pitch;
  logic        negate_x;
  logic        negate_y;
  logic        columns_on_y;
  logic        rows_on_x;
  logic        rows_on_x_step;
  logic        columns_on_y_add;
  logic        columns_on_y_step;
  logic [11:0] cols;
  logic [11:0] rows;

  always_ff @(posedge clk) begin
    if (pitch_load) begin
      col_pitch <= word0[23:0];
      row_pitch <= word0[47:24];
      cols <= word1[11:0];
      rows <= word1[23:12];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negate_x <= 1'b0;
      negate_y <= 1'b0;
      columns_on_y <= 1'b0;
      rows_on_x <= 1'b0;
      rows_on_x_step <= 1'b0;
      columns_on_y_add <= 1'b0;
      columns_on_y_step <= 1'b0;
    end else if (pitch_load) begin
      negate_x <= parent_flip_x;
      negate_y <= parent_flip_y;
      columns_on_y <= parent_swap;
      rows_on_x <= parent_swap;
      rows_on_x_step <= parent_swap;
      columns_on_y_add <= parent_swap;
      columns_on_y_step <= parent_swap;
    end
  end

  // element position
  logic [11:0] col;
  logic [11:0] row;
  logic        col_last;
  logic [11:0] start_col;
  logic [11:0] start_row;
  logic        start_col_last;
  logic        step_col_last;

  assign next_col = col_last ? 12'd0 : col + 12'd1;
  assign next_row = col_last ? row + 12'd1 : row;
  assign start_col = resume ? col : 12'd0;
  assign start_row = resume ? row : 12'd0;
  assign start_col_last = start_col == word1[11:0];
  assign step_col_last = next_col == cols;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col <= '0;
      row <= '0;
      col_last <= 1'b0;
      element_last <= 1'b0;
    end else if (resume_load) begin
      col <= resume_col;
      row <= resume_row;
    end else if (pitch_load) begin
      col <= start_col;
      row <= start_row;
      col_last <= start_col_last;
      element_last <= start_col_last & (start_row == word1[23:12]);
    end else if (step) begin
      col <= next_col;
      row <= next_row;
      col_last <= step_col_last;
      element_last <= step_col_last & (next_row == rows);
    end
  end

  // offset rebuild after a return
  // the column and row products are built in the parent's axes, most
  // significant bit first, in the child offset registers. each side's add
  // has its own copies of the rebuild flags.
  logic [3:0]  rebuild_count;
  logic [3:0]  count_next;
  logic        horner_x;
  logic        horner_y;
  logic        horner_addend_x;
  logic        horner_addend_y;
  logic        add_base;
  logic        add_base_x;
  logic        add_base_y;
  logic        add_base_addend_x;
  logic        add_base_addend_y;
  logic [3:0]  bit_index;
  logic [15:0] col_bits;
  logic [15:0] row_bits;
  logic        bit_col;
  logic        bit_row;

  assign busy = rebuild_count != 4'd0;
  assign count_next = (pitch_load && resume) ? 4'd14 : busy ? rebuild_count - 4'd1 : rebuild_count;
  assign bit_index = rebuild_count - 4'd3;
  assign col_bits = {4'd0, col};
  assign row_bits = {4'd0, row};

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rebuild_count <= '0;
      horner_x <= 1'b0;
      horner_y <= 1'b0;
      horner_addend_x <= 1'b0;
      horner_addend_y <= 1'b0;
      add_base <= 1'b0;
      add_base_x <= 1'b0;
      add_base_y <= 1'b0;
      add_base_addend_x <= 1'b0;
      add_base_addend_y <= 1'b0;
      bit_col <= 1'b0;
      bit_row <= 1'b0;
    end else begin
      rebuild_count <= count_next;
      horner_x <= count_next > 4'd1 && count_next < 4'd14;
      horner_y <= count_next > 4'd1 && count_next < 4'd14;
      horner_addend_x <= count_next > 4'd1 && count_next < 4'd14;
      horner_addend_y <= count_next > 4'd1 && count_next < 4'd14;
      add_base <= count_next == 4'd1;
      add_base_x <= count_next == 4'd1;
      add_base_y <= count_next == 4'd1;
      add_base_addend_x <= count_next == 4'd1;
      add_base_addend_y <= count_next == 4'd1;
      bit_col <= col_bits[bit_index];
      bit_row <= row_bits[bit_index];
    end
  end

  // child offset and reach
  // one add a side serves the element steps, the products and the rebuilt
  // offset
  logic [23:0] base_x;
  logic [23:0] base_y;
  logic [23:0] base_low_x;
  logic [23:0] base_high_x;
  logic        advance_x;
  logic        advance_y;
  logic        restart_x;
  logic        restart_y;
  logic [23:0] augend_x;
  logic [23:0] augend_y;
  logic [23:0] addend_x;
  logic [23:0] addend_y;
  logic        carry_x;
  logic        carry_y;
  logic [23:0] sum_x;
  logic [23:0] sum_y;
  logic [23:0] reach_step_x;
  logic [23:0] reach_step_y;

  assign advance_x = columns_on_y ? col_last : !col_last;
  assign advance_y = columns_on_y ? !col_last : col_last;
  assign restart_x = !columns_on_y && col_last;
  assign restart_y = columns_on_y && col_last;

  always_comb begin
    if (horner_x) begin
      augend_x = child_x << 1;
    end else if (add_base_x) begin
      augend_x = base_x;
    end else begin
      augend_x = child_x;
    end
    if (horner_addend_x) begin
      addend_x = bit_col ? col_pitch : 24'd0;
      carry_x = 1'b0;
    end else if (add_base_addend_x) begin
      addend_x = (rows_on_x ? child_y : child_x) ^ {24{negate_x}};
      carry_x = negate_x;
    end else begin
      addend_x = (rows_on_x_step ? row_pitch : col_pitch) ^ {24{negate_x}};
      carry_x = negate_x;
    end
    if (horner_y) begin
      augend_y = child_y << 1;
    end else if (add_base_y) begin
      augend_y = base_y;
    end else begin
      augend_y = child_y;
    end
    if (horner_addend_y) begin
      addend_y = bit_row ? row_pitch : 24'd0;
      carry_y = 1'b0;
    end else if (add_base_addend_y) begin
      addend_y = (columns_on_y_add ? child_x : child_y) ^ {24{negate_y}};
      carry_y = negate_y;
    end else begin
      addend_y = (columns_on_y_step ? col_pitch : row_pitch) ^ {24{negate_y}};
      carry_y = negate_y;
    end
  end

  assign sum_x = augend_x + addend_x + 24'(carry_x);
  assign sum_y = augend_y + addend_y + 24'(carry_y);

  always_ff @(posedge clk) begin
    if (compose) begin
      child_x <= compose_x;
    end else if (pitch_load && resume) begin
      child_x <= '0;
    end else if (horner_x || add_base_x) begin
      child_x <= sum_x;
    end else if (step) begin
      if (restart_x) begin
        child_x <= base_x;
      end else if (advance_x) begin
        child_x <= sum_x;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compose) begin
      child_y <= compose_y;
    end else if (pitch_load && resume) begin
      child_y <= '0;
    end else if (horner_y || add_base_y) begin
      child_y <= sum_y;
    end else if (step) begin
      if (restart_y) begin
        child_y <= base_y;
      end else if (advance_y) begin
        child_y <= sum_y;
      end
    end
  end

  // the reach moves by the pitches, or once by the products after a
  // rebuild. the step is registered, taking the products from the last
  // rebuild add, so that the rebuild flags stay off the reach adds. it loads
  // the pitches in every cycle of the pitch state, and the last load is the
  // record taken.
  always_ff @(posedge clk) begin
    if (pitch_slot[0]) begin
      reach_step_x <= word0[23:0];
    end else if (rebuild_count == 4'd2) begin
      reach_step_x <= sum_x;
    end else if (add_base) begin
      reach_step_x <= col_pitch;
    end
    if (pitch_slot[1]) begin
      reach_step_y <= word0[47:24];
    end else if (rebuild_count == 4'd2) begin
      reach_step_y <= sum_y;
    end else if (add_base) begin
      reach_step_y <= row_pitch;
    end
  end

  always_ff @(posedge clk) begin
    if (compose) begin
      low_x <= reach_low_x;
      high_x <= reach_high_x;
      low_y <= reach_low_y;
      high_y <= reach_high_y;
    end else begin
      if (add_base || (step && !col_last)) begin
        low_x <= low_x + reach_step_x;
        high_x <= high_x + reach_step_x;
      end else if (step) begin
        low_x <= base_low_x;
        high_x <= base_high_x;
      end
      if (add_base || (step && col_last)) begin
        low_y <= low_y + reach_step_y;
        high_y <= high_y + reach_step_y;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pitch_load) begin
      base_x <= child_x;
      base_y <= child_y;
      base_low_x <= low_x;
      base_high_x <= high_x;
    end
  end

  // transform of the element under test, kept for a descent or a leaf, and
  // of a frame taken back from the stack. the orientation has a copy for
  // each axis of the element's ranges.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      child_orient <= '0;
      source_orient_x <= '0;
      source_orient_y <= '0;
    end else if (compose) begin
      child_orient <= composed;
      source_orient_x <= composed;
      source_orient_y <= composed;
    end else if (identity) begin
      child_orient <= '0;
      source_orient_x <= '0;
      source_orient_y <= '0;
    end else if (restore[0]) begin
      child_orient <= restore_orient;
      source_orient_x <= restore_orient;
      source_orient_y <= restore_orient;
    end
  end

  always_ff @(posedge clk) begin
    if (identity) begin
      element_x <= '0;
    end else if (restore[0]) begin
      element_x <= restore_x;
    end else if (capture) begin
      element_x <= child_x;
    end
    if (identity) begin
      element_y <= '0;
    end else if (restore[1]) begin
      element_y <= restore_y;
    end else if (capture) begin
      element_y <= child_y;
    end
  end

  // trapezoid edges in window orientation, before the offset
  // the leaf's flips get their own flops while its record is read, so that
  // the trapezoid selects do not share the orientation's load. flip_x is
  // kept once for each side.
  logic [15:0] trap_xl;
  logic [15:0] trap_xr;
  logic [15:0] trap_yb;
  logic [10:0] height;
  logic [1:0]  slope_left;
  logic [1:0]  slope_right;
  logic        flip_x;
  logic        flip_x_left;
  logic        flip_x_right;
  logic        flip_y;
  logic [15:0] left_source;
  logic [15:0] right_source;
  logic [1:0]  left_slope;
  logic [1:0]  right_slope;

  (* keep *)
  always_ff @(posedge clk) begin
    if (leaf_load) begin
      flip_x <= child_orient[1];
      flip_x_left <= child_orient[1];
      flip_x_right <= child_orient[1];
      flip_y <= child_orient[0];
    end
  end

  assign trap_xl = word0[15:0];
  assign trap_xr = word0[31:16];
  assign trap_yb = word0[47:32];
  assign height = word0[58:48];
  assign slope_left = (word0[61:60] == 2'b10) ? 2'b00 : word0[61:60];
  assign slope_right = (word0[63:62] == 2'b10) ? 2'b00 : word0[63:62];
  assign left_source = flip_x_left ? trap_xr : trap_xl;
  assign right_source = flip_x_right ? trap_xl : trap_xr;
  assign left_slope = flip_x_left ? slope_right : slope_left;
  assign right_slope = flip_x_right ? slope_left : slope_right;

  // a flip in y makes the stored top edge the new bottom edge
  // each side is one add with the negation's +1 as its carry in
  logic        left_rises;
  logic        left_falls;
  logic        right_rises;
  logic        right_falls;
  logic [17:0] height_up;
  logic [17:0] height_down;
  logic [17:0] left_term;
  logic [17:0] right_term;
  logic [17:0] left_height;
  logic [17:0] right_height;
  logic [17:0] bottom_term;
  logic [17:0] bottom_height;

  assign left_rises = flip_y && (flip_x_left ? left_slope == 2'b11 : left_slope == 2'b01);
  assign left_falls = flip_y && (flip_x_left ? left_slope == 2'b01 : left_slope == 2'b11);
  assign right_rises = flip_y && (flip_x_right ? right_slope == 2'b11 : right_slope == 2'b01);
  assign right_falls = flip_y && (flip_x_right ? right_slope == 2'b01 : right_slope == 2'b11);
  assign height_up = 18'(height);
  assign height_down = 18'd0 - 18'(height);
  assign left_term = 18'($signed(left_source)) ^ {18{flip_x_left}};
  assign right_term = 18'($signed(right_source)) ^ {18{flip_x_right}};
  assign left_height = left_rises ? height_up : (left_falls ? height_down : 18'd0);
  assign right_height = right_rises ? height_up : (right_falls ? height_down : 18'd0);
  assign bottom_term = 18'($signed(trap_yb)) ^ {18{flip_y}};
  assign bottom_height = flip_y ? ~height_up : 18'd0;
  assign edge_left = left_term + left_height + 18'(flip_x_left);
  assign edge_right = right_term + right_height + 18'(flip_x_right);
  assign edge_bottom = bottom_term + bottom_height + 18'(flip_y) + 18'(flip_y);
  assign edge_dl = (flip_x ^ flip_y) ? {left_slope[0] & !left_slope[1], left_slope[0]} : left_slope;
  assign edge_dr = (flip_x ^ flip_y) ? {right_slope[0] & !right_slope[1], right_slope[0]} : right_slope;

  // offset added a cycle later
  assign map_xl = element_x + 24'($signed(held_left));
  assign map_xr = element_x + 24'($signed(held_right));
  assign map_yb = element_y + 24'($signed(held_bottom));

endmodule
