module hx_walker
  import hx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]   base_register,
  output logic         command_accepted,
  output logic         walking,
  output logic         fetch_start,
  output logic         fetch_stop,
  output logic [23:0]  fetch_pointer,
  output logic [4:0]   db_base,
  input  logic [1:0]   record_valid,
  input  logic [63:0]  record_word0,
  input  logic [63:0]  record_word1,
  input  logic [1:0]   record_bad,
  output logic         take_pair,
  output logic         take_single,
  output logic         stack_enable,
  output logic         stack_write,
  output logic [5:0]   stack_address,
  output logic [127:0] stack_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] stack_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         trap_valid,
  input  logic [3:0]   trap_ready,
  output logic         trap_end,
  output logic [4:0]   trap_error,
  output logic [23:0]  trap_xl,
  output logic [23:0]  trap_xr,
  output logic [23:0]  trap_yb,
  output logic [10:0]  trap_height,
  output logic [1:0]   trap_dl,
  output logic [1:0]   trap_dr,
  output logic [23:0]  win_x0,
  output logic [23:0]  win_x1,
  output logic [23:0]  win_y0,
  output logic [23:0]  win_ye,
  output logic [3:0]   win_shift,
  input  logic         fill_ready,
  input  logic         fill_done
);

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    RECORD,
    CULL,
    PITCH,
    REBUILD,
    STEP,
    ADVANCE,
    LEAF,
    TRAPEZOID,
    POP_READ,
    POP_STAGE,
    POP_LOAD,
    LEAF_END,
    FINISH,
    FILL_WAIT
  } state_t;

  state_t state;
  state_t state_next;

  // command check
  // the band height is decoded from the port, so the check state only adds
  logic        accept;
  logic [23:0] window_y1;
  logic [23:0] root_pointer;
  logic        root_leaf;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] width_low;
  logic [12:0] height_low;
  logic [12:0] height_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        width_carry;
  logic        height_carry;
  logic [7:0]  width_high;
  logic        shift_error;
  logic        command_error;
  logic [25:0] band_height;
  logic [25:0] band_top;
  logic        top_load;
  logic        range_start;

  assign accept = cmd_valid && cmd_ready;
  // a width from 1 to 131072 leaves width - 1 in bits 16:0, and a height
  // above zero leaves height - 1 positive. each subtract is split, and the
  // carry of its low part is registered from the port with the command, so
  // that the check state adds only the high parts.
  assign width_low = {1'b0, cmd_data[64:48]} + {1'b0, ~cmd_data[16:0]};
  assign height_low = {1'b0, cmd_data[83:72]} + {1'b0, ~cmd_data[35:24]};
  assign width_high = {win_x1[23], win_x1[23:17]} + ~{win_x0[23], win_x0[23:17]} + 8'(width_carry);
  assign height_high = {window_y1[23], window_y1[23:12]} + ~{win_y0[23], win_y0[23:12]} + 13'(height_carry);
  assign command_error = (width_high != 8'd0) || height_high[12] || shift_error;

  // record fields
  logic [1:0]  record_kind;
  logic        kind_single;
  logic        kind_array;
  logic        word_last;
  logic        word_leaf;
  logic [23:0] word_child;
  logic        leaf_swap;
  logic [23:0] slicing_pointer;
  logic        slicing_empty;
  logic        trap_last;
  logic        trap_flat;

  assign record_kind = record_word0[63:62];
  assign kind_single = record_kind == 2'b01;
  assign kind_array = record_kind == 2'b10;
  assign word_last = record_word0[61];
  assign word_leaf = record_word0[60];
  assign word_child = record_word0[56:33];
  assign slicing_pointer = leaf_swap ? record_word0[47:24] : record_word0[23:0];
  assign slicing_empty = leaf_swap ? record_word0[49] : record_word0[48];
  assign trap_last = record_word0[59];
  assign trap_flat = record_word0[58:48] == 11'd0;

  // walk registers
  logic [23:0] head_pointer;
  logic [23:0] list_pointer;
  logic [2:0]  frame_orient;
  logic        frame_swap_x;
  logic        frame_swap_y;
  logic [23:0] frame_x;
  logic [23:0] frame_y;
  logic [6:0]  level;
  logic [23:0] record_pointer;
  logic        record_last;
  logic        record_leaf;
  logic [23:0] child_pointer;
  logic        child_follows;
  logic        resume;
  logic        leaf_root;
  logic        leaf_array;
  logic        leaf_element_last;
  logic [4:0]  error_flags;
  logic [100:0] push_frame;
  logic [100:0] staging;
  logic        frame_pending;
  logic        parent_pending_x;
  logic        parent_pending_y;
  logic        descended;
  logic        popped;
  logic        seek_child;
  logic [23:0] seek_pointer;
  logic        words_stale;
  logic        record_slot;
  logic        compose_slot;
  logic        step_slot;
  logic        capture_slot;
  logic        pitch_slot_x;
  logic        pitch_slot_y;

  // transform and cull
  logic        compose;
  logic        identity;
  logic        pitch_load;
  logic        resume_load;
  logic        busy;
  logic        pass;
  logic        restore;
  logic        restore_frame_x;
  logic        restore_frame_y;
  logic [1:0]  restore_range;
  logic [5:0]  restore_orients;
  logic        leaf_load;
  logic [2:0]  parent_orient;
  logic [23:0] parent_x;
  logic [23:0] parent_y;
  logic [2:0]  child_orient;
  logic [23:0] element_x;
  logic [23:0] element_y;
  logic        element_last;
  logic [11:0] next_col;
  logic [11:0] next_row;
  logic [17:0] edge_left;
  logic [17:0] edge_right;
  logic [17:0] edge_bottom;
  logic [1:0]  edge_dl;
  logic [1:0]  edge_dr;
  logic [17:0] held_left;
  logic [17:0] held_right;
  logic [17:0] held_bottom;
  logic [23:0] map_xl;
  logic [23:0] map_xr;
  logic [23:0] map_yb;

  assign leaf_swap = child_orient[2];

  // a new top frame, from a descent, a return or the window start, takes its
  // orientation at the decision and its offset and ranges a cycle later, so
  // the record read in that cycle takes the offset from the element registers
  assign parent_orient = frame_orient;
  assign parent_x = parent_pending_x ? element_x : frame_x;
  assign parent_y = parent_pending_y ? element_y : frame_y;

  assign record_slot = state == RECORD;
  assign identity = state == CHECK;
  assign restore = state == POP_LOAD;
  assign leaf_load = state == LEAF;

  hx_xform u_xform (
    .clk(clk),
    .rst_n(rst_n),
    .word0(record_word0),
    .word1(record_word1),
    .parent_orient(parent_orient),
    .parent_swap_x(frame_swap_x),
    .parent_swap_y(frame_swap_y),
    .parent_x(parent_x),
    .parent_y(parent_y),
    .win_x0(win_x0),
    .win_x1(win_x1),
    .win_y0(win_y0),
    .win_ye(win_ye),
    .frame_load(frame_pending),
    .range_start(range_start),
    .compose(compose_slot),
    .identity(identity),
    .capture(capture_slot),
    .restore({restore_frame_y, restore_frame_x}),
    .restore_range(restore_range),
    .restore_orient(staging[26:24]),
    .restore_orients(restore_orients),
    .restore_x(staging[50:27]),
    .restore_y(staging[74:51]),
    .leaf_load(leaf_load),
    .pitch_load(pitch_load),
    .pitch_slot({pitch_slot_y, pitch_slot_x}),
    .resume(resume),
    .resume_load(resume_load),
    .resume_col(staging[88:77]),
    .resume_row(staging[100:89]),
    .step(step_slot),
    .busy(busy),
    .pass(pass),
    .child_orient(child_orient),
    .element_x(element_x),
    .element_y(element_y),
    .element_last(element_last),
    .next_col(next_col),
    .next_row(next_row),
    .edge_left(edge_left),
    .edge_right(edge_right),
    .edge_bottom(edge_bottom),
    .edge_dl(edge_dl),
    .edge_dr(edge_dr),
    .held_left(held_left),
    .held_right(held_right),
    .held_bottom(held_bottom),
    .map_xl(map_xl),
    .map_xr(map_xr),
    .map_yb(map_yb)
  );

  // stream position checks
  logic [23:0] head_plus_one;
  logic [23:0] head_plus_two;
  logic        child_at_head;
  logic        list_at_head;
  logic        list_after_head;
  logic        slicing_after_head;
  logic        return_at_head;

  assign head_plus_one = head_pointer + 24'd1;
  assign head_plus_two = head_pointer + 24'd2;
  assign child_at_head = child_pointer == head_pointer;
  assign list_at_head = list_pointer == head_pointer;
  assign list_after_head = list_pointer == head_plus_one;
  assign slicing_after_head = slicing_pointer == head_plus_one;
  assign return_at_head = staging[23:0] == head_pointer;

  // output stage space
  logic skid_valid;
  logic held_valid;
  logic output_free;

  // walk control
  logic        idle_words;
  logic [1:0]  take;
  logic        seek;
  logic [23:0] seek_target;
  logic        seek_match;
  logic        descend;
  logic        pop;
  logic        fault;
  logic [4:0]  fault_flags;
  logic        trap_push;
  logic        end_push;
  logic        leaf_done;
  logic        list_done;
  logic        enter_leaf;
  logic        enter_leaf_array;
  logic        cull_pass;

  assign idle_words = words_stale || !record_valid[0];
  assign cull_pass = (state == CULL || state == STEP) && pass;

  // words are taken whenever they are there, because a fault stops the
  // stream anyway. a fault moves to the end in its own branch, so that the
  // checks reach no other control output.
  // each eighth of the fetch's head registers makes its own take from these
  // two, so that no select has a large load. the words are stale only in the
  // cycle of fetch_start, when the flush voids the take, or after a fault,
  // when the state takes nothing, so words_stale needs no term here.
  assign take_pair = state == RECORD || state == PITCH;
  assign take_single = state == LEAF || (state == TRAPEZOID && !skid_valid);
  assign take[1] = take_pair && record_valid[1];
  assign take[0] = take_single && record_valid[0];

  always_comb begin
    state_next = state;
    compose = 1'b0;
    pitch_load = 1'b0;
    resume_load = 1'b0;
    seek = 1'b0;
    seek_target = list_pointer;
    seek_match = 1'b0;
    descend = 1'b0;
    pop = 1'b0;
    fault = 1'b0;
    fault_flags = '0;
    trap_push = 1'b0;
    end_push = 1'b0;
    leaf_done = 1'b0;
    list_done = 1'b0;
    enter_leaf = 1'b0;
    enter_leaf_array = 1'b0;

    case (state)
      IDLE: begin
        if (accept) begin
          state_next = CHECK;
        end
      end

      CHECK: begin
        seek_target = root_pointer;
        if (command_error) begin
          fault = 1'b1;
          fault_flags[ERROR_COMMAND] = 1'b1;
          state_next = FINISH;
        end else begin
          seek = 1'b1;
          if (root_leaf) begin
            state_next = LEAF;
          end else begin
            state_next = RECORD;
          end
        end
      end

      RECORD: begin
        if (!idle_words) begin
          if (record_bad[0]) begin
            fault = 1'b1;
            fault_flags[ERROR_READ] = 1'b1;
            state_next = FINISH;
          end else if (!kind_single && !kind_array) begin
            fault = 1'b1;
            fault_flags[ERROR_FORMAT] = 1'b1;
            state_next = FINISH;
          end else if (record_valid[1]) begin
            if (record_bad[1]) begin
              fault = 1'b1;
              fault_flags[ERROR_READ] = 1'b1;
              state_next = FINISH;
            end else begin
              compose = 1'b1;
              if (kind_array) begin
                state_next = PITCH;
              end else begin
                state_next = CULL;
              end
            end
          end
        end
      end

      CULL: begin
        if (pass) begin
          if (level[6]) begin
            fault = 1'b1;
            fault_flags[ERROR_DEPTH] = 1'b1;
            state_next = FINISH;
          end else begin
            seek = 1'b1;
            seek_match = child_follows;
            if (record_leaf) begin
              enter_leaf = 1'b1;
              state_next = LEAF;
            end else begin
              descend = 1'b1;
              state_next = RECORD;
            end
          end
        end else if (record_last) begin
          list_done = 1'b1;
        end else begin
          state_next = RECORD;
        end
      end

      PITCH: begin
        if (!idle_words) begin
          if (record_bad[0]) begin
            fault = 1'b1;
            fault_flags[ERROR_READ] = 1'b1;
            state_next = FINISH;
          end else if (record_valid[1]) begin
            if (record_bad[1]) begin
              fault = 1'b1;
              fault_flags[ERROR_READ] = 1'b1;
              state_next = FINISH;
            end else begin
              pitch_load = 1'b1;
              if (resume) begin
                state_next = REBUILD;
              end else begin
                state_next = STEP;
              end
            end
          end
        end
      end

      REBUILD: begin
        if (!busy) begin
          state_next = STEP;
        end
      end

      // every element steps the position on, and the element under test
      // is kept for a descent or a leaf
      STEP: begin
        if (pass) begin
          if (level[6]) begin
            fault = 1'b1;
            fault_flags[ERROR_DEPTH] = 1'b1;
            state_next = FINISH;
          end else begin
            seek = 1'b1;
            seek_match = child_at_head;
            if (record_leaf) begin
              enter_leaf = 1'b1;
              enter_leaf_array = 1'b1;
              state_next = LEAF;
            end else begin
              descend = 1'b1;
              state_next = RECORD;
            end
          end
        end else if (!element_last) begin
          state_next = STEP;
        end else if (record_last) begin
          list_done = 1'b1;
        end else begin
          seek = 1'b1;
          seek_match = list_at_head;
          state_next = RECORD;
        end
      end

      // the position already stepped when the element was taken
      ADVANCE: begin
        state_next = STEP;
      end

      LEAF: begin
        seek_target = slicing_pointer;
        if (!idle_words) begin
          if (record_bad[0]) begin
            fault = 1'b1;
            fault_flags[ERROR_READ] = 1'b1;
            state_next = FINISH;
          end else if (slicing_empty) begin
            leaf_done = 1'b1;
          end else begin
            seek = 1'b1;
            seek_match = slicing_after_head;
            state_next = TRAPEZOID;
          end
        end
      end

      TRAPEZOID: begin
        if (!idle_words && !skid_valid) begin
          if (record_bad[0]) begin
            fault = 1'b1;
            fault_flags[ERROR_READ] = 1'b1;
            state_next = FINISH;
          end else begin
            trap_push = !trap_flat;
            if (trap_last) begin
              state_next = LEAF_END;
            end
          end
        end
      end

      LEAF_END: begin
        if (!held_valid) begin
          leaf_done = 1'b1;
        end
      end

      POP_READ: begin
        state_next = POP_STAGE;
      end

      POP_STAGE: begin
        state_next = POP_LOAD;
      end

      POP_LOAD: begin
        seek_target = staging[23:0];
        if (staging[76]) begin
          resume_load = 1'b1;
          seek = 1'b1;
          seek_match = return_at_head;
          state_next = RECORD;
        end else if (staging[75]) begin
          list_done = 1'b1;
        end else begin
          seek = 1'b1;
          seek_match = return_at_head;
          state_next = RECORD;
        end
      end

      FINISH: begin
        if (!skid_valid) begin
          end_push = 1'b1;
          state_next = FILL_WAIT;
        end
      end

      FILL_WAIT: begin
        if (fill_done) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    // return from a leaf
    if (leaf_done) begin
      if (leaf_root) begin
        state_next = FINISH;
      end else if (leaf_array && !leaf_element_last) begin
        state_next = ADVANCE;
      end else if (record_last) begin
        list_done = 1'b1;
      end else begin
        seek = 1'b1;
        seek_target = list_pointer;
        seek_match = (state == LEAF_END) ? list_at_head : list_after_head;
        state_next = RECORD;
      end
    end

    // end of a cell's list
    if (list_done) begin
      if (level == 7'd0) begin
        state_next = FINISH;
      end else begin
        pop = 1'b1;
        state_next = POP_READ;
      end
    end
  end

  // state and handshakes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cmd_ready <= 1'b0;
      command_accepted <= 1'b0;
      walking <= 1'b0;
      fetch_start <= 1'b0;
      fetch_stop <= 1'b0;
      error_flags <= '0;
      top_load <= 1'b0;
      range_start <= 1'b0;
      words_stale <= 1'b0;
      frame_pending <= 1'b0;
      descended <= 1'b0;
      popped <= 1'b0;
      seek_child <= 1'b0;
    end else begin
      state <= state_next;
      cmd_ready <= (state == IDLE) && !accept && fill_ready;
      command_accepted <= accept;
      if (accept) begin
        walking <= 1'b1;
      end else if (state == FILL_WAIT && fill_done) begin
        walking <= 1'b0;
      end
      fetch_start <= seek && !seek_match;
      fetch_stop <= end_push;
      if (accept) begin
        error_flags <= '0;
      end else if (fault) begin
        error_flags <= error_flags | fault_flags;
      end
      top_load <= state == CHECK;
      range_start <= top_load;
      // the head words are stale from a seek until the fetch has flushed
      words_stale <= (seek && !seek_match) || fault;
      frame_pending <= descend || restore || range_start;
      descended <= descend;
      popped <= pop;
      seek_child <= (state == CULL || state == STEP) && pass;
    end
  end

  // the pop's loads and the new frame's offset select have copies for the
  // transform, one for each side. pop_load always follows pop_stage.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_frame_x <= 1'b0;
      restore_frame_y <= 1'b0;
      parent_pending_x <= 1'b0;
      parent_pending_y <= 1'b0;
    end else begin
      restore_frame_x <= state == POP_STAGE;
      restore_frame_y <= state == POP_STAGE;
      parent_pending_x <= descend || restore;
      parent_pending_y <= descend || restore;
    end
  end

  // the transform unit's enables get flops of their own to share out their
  // load, without reset so that synthesis keeps them apart from the state
  // register. the element states are decoded from their entries to keep the
  // command check out of them.
  logic step_next;

  assign step_next = (state == PITCH && pitch_load && !resume) || (state == REBUILD && !busy)
                   || (state == STEP && !pass && !element_last) || state == ADVANCE;

  // the pitch state's copies are decoded from its entry and its stay, to
  // keep the cull out of them
  logic pitch_next;

  assign pitch_next = (state == RECORD && compose && kind_array) || (state == PITCH && !pitch_load && !fault);

  (* keep *)
  always_ff @(posedge clk) begin
    compose_slot <= state_next == RECORD;
    pitch_slot_x <= pitch_next;
    pitch_slot_y <= pitch_next;
    step_slot <= step_next;
    capture_slot <= step_next || (state == RECORD && compose && kind_single);
  end

  // window parameters
  // the command registers follow the port while it is ready, since nothing
  // reads them between windows, so the valid bit enables only a few flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_x0 <= '0;
      win_x1 <= '0;
      win_y0 <= '0;
      win_ye <= '0;
      win_shift <= '0;
      root_leaf <= 1'b0;
      db_base <= '0;
    end else begin
      if (cmd_ready) begin
        win_x0 <= cmd_data[23:0];
        win_y0 <= cmd_data[47:24];
        win_x1 <= cmd_data[71:48];
        win_shift <= cmd_data[123:120];
        root_leaf <= cmd_data[124];
        db_base <= base_register;
      end
      if (top_load) begin
        win_ye <= ($signed(band_top) < 26'($signed(window_y1))) ? band_top[23:0] : window_y1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_ready) begin
      window_y1 <= cmd_data[95:72];
      root_pointer <= cmd_data[119:96];
      band_height <= 26'(BANDS) << cmd_data[123:120];
      width_carry <= width_low[17];
      height_carry <= height_low[12];
      shift_error <= cmd_data[123:120] > 4'd11;
    end
    if (state == CHECK) begin
      band_top <= 26'($signed(win_y0)) + band_height;
    end
  end

  // stream and frame
  // a new stream's first word is at the pointer the fetch was given
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_pointer <= '0;
      level <= '0;
      resume <= 1'b0;
      record_last <= 1'b0;
      record_leaf <= 1'b0;
      child_follows <= 1'b0;
      leaf_root <= 1'b0;
      leaf_array <= 1'b0;
      leaf_element_last <= 1'b0;
    end else begin
      if (fetch_start) begin
        head_pointer <= fetch_pointer;
      end else begin
        head_pointer <= head_pointer + 24'(take);
      end

      if (state == CHECK) begin
        level <= '0;
      end else if (descended) begin
        level <= level + 7'd1;
      end else if (popped) begin
        level <= level - 7'd1;
      end

      if (resume_load) begin
        resume <= 1'b1;
      end else if (state == CHECK || pitch_load || (compose && kind_single)) begin
        resume <= 1'b0;
      end

      if (record_slot) begin
        record_last <= word_last;
        record_leaf <= word_leaf;
        child_follows <= word_child == head_plus_two;
      end

      if (state == CHECK) begin
        leaf_root <= 1'b1;
        leaf_array <= 1'b0;
      end else if (enter_leaf) begin
        leaf_root <= 1'b0;
        leaf_array <= enter_leaf_array;
        leaf_element_last <= element_last;
      end
    end
  end

  // the fetch reads the pointer only with fetch_start, so the target is
  // registered every cycle, and the child's pointer is chosen after the
  // register to keep the cull off this path
  always_ff @(posedge clk) begin
    seek_pointer <= seek_target;
  end

  assign fetch_pointer = seek_child ? child_pointer : seek_pointer;

  // the record's fields load in every cycle of the record state, since
  // nothing reads them there, and the last load is the record taken
  always_ff @(posedge clk) begin
    if (record_slot) begin
      list_pointer <= kind_array ? head_pointer + 24'd4 : head_plus_two;
      record_pointer <= head_pointer;
      child_pointer <= word_child;
    end
  end

  // the frame's swap is kept once more for each axis of the compose moves
  (* keep *)
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      frame_orient <= '0;
      frame_swap_x <= 1'b0;
      frame_swap_y <= 1'b0;
    end else if (cull_pass && !record_leaf) begin
      // also loaded by a child at the depth limit, which ends the walk
      frame_orient <= child_orient;
      frame_swap_x <= child_orient[2];
      frame_swap_y <= child_orient[2];
    end else if (restore) begin
      frame_orient <= staging[26:24];
      frame_swap_x <= staging[26];
      frame_swap_y <= staging[26];
    end
  end

  always_ff @(posedge clk) begin
    if (frame_pending) begin
      frame_x <= element_x;
      frame_y <= element_y;
    end
  end

  // stack port
  // the address matters only with the enable, so it loads in every cycle and
  // the cull result selects it last. only a passing element or reference
  // pushes, and every other access is a pop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stack_enable <= 1'b0;
      stack_write <= 1'b0;
      stack_address <= '0;
    end else begin
      stack_enable <= descend || pop;
      stack_write <= descend;
      stack_address <= cull_pass ? level[5:0] : level[5:0] - 6'd1;
    end
  end

  // the frame is written a cycle after the push decision, so it is prepared in advance
  always_ff @(posedge clk) begin
    if (record_slot) begin
      push_frame <= {12'd0, 12'd0, 1'b0, word_last, parent_y, parent_x, parent_orient, head_plus_two};
    end else if (state == STEP) begin
      if (element_last) begin
        push_frame <= {12'd0, 12'd0, 1'b0, record_last, frame_y, frame_x, frame_orient, list_pointer};
      end else begin
        push_frame <= {next_row, next_col, 1'b1, record_last, frame_y, frame_x, frame_orient, record_pointer};
      end
    end
  end

  assign stack_write_data = {27'd0, push_frame};

  // memory output is taken with no logic in front
  (* keep *)
  always_ff @(posedge clk) begin
    staging <= stack_read_data[100:0];
  end

  // each axis of the restored ranges has its own copy of the staged
  // orientation and of the pop's load
  for (genvar axis = 0; axis < 2; axis++) begin : g_restore
    logic [2:0] orient;
    logic       load;

    (* keep *)
    always_ff @(posedge clk) begin
      orient <= stack_read_data[26:24];
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        load <= 1'b0;
      end else begin
        load <= state == POP_STAGE;
      end
    end

    assign restore_orients[3 * axis +: 3] = orient;
    assign restore_range[axis] = load;
  end

  // trapezoid pipeline and output skid
  logic        held_end;
  logic [10:0] held_height;
  logic [1:0]  held_dl;
  logic [1:0]  held_dr;
  logic        held_move;
  logic        skid_end;

  assign output_free = !trap_valid || trap_ready[0];
  assign held_move = held_valid && (output_free || !skid_valid);

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_end <= 1'b0;
      trap_valid <= 1'b0;
      trap_end <= 1'b0;
      skid_valid <= 1'b0;
      skid_end <= 1'b0;
    end else begin
      held_valid <= trap_push || end_push || (held_valid && !held_move);
      if (output_free) begin
        trap_valid <= skid_valid || held_valid;
        skid_valid <= skid_valid && held_valid;
      end else if (held_valid) begin
        skid_valid <= 1'b1;
      end

      if (trap_push || end_push) begin
        held_end <= end_push;
      end
      if (output_free) begin
        trap_end <= skid_valid ? skid_end : held_end;
      end
      if (held_valid && (skid_valid ? output_free : !output_free)) begin
        skid_end <= held_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trap_push || end_push) begin
      held_left <= edge_left;
      held_right <= edge_right;
      held_bottom <= edge_bottom;
      held_height <= end_push ? 11'd0 : record_word0[58:48];
      held_dl <= end_push ? 2'd0 : edge_dl;
      held_dr <= end_push ? 2'd0 : edge_dr;
    end
  end

  // the output and skid registers are split in four groups (xl, xr, yb and
  // the rest). each group has its own copies of the handshake flops and its
  // own trap_ready flop in the clipper, so no control flop drives more than
  // one group.
  logic [86:0] held_beat;
  logic [86:0] output_beat;

  assign held_beat = {map_xl, map_xr, map_yb, held_height, held_dl, held_dr};

  for (genvar group = 0; group < 4; group++) begin : g_output
    localparam int LOW = group == 3 ? 0 : 63 - 24 * group;
    localparam int WIDTH = group == 3 ? 15 : 24;

    logic             group_valid;
    logic             group_skid;
    logic             group_free;
    logic [WIDTH-1:0] group_shown;
    logic [WIDTH-1:0] group_output;
    logic [WIDTH-1:0] group_skid_data;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_valid <= 1'b0;
        group_skid <= 1'b0;
      end else if (output_free) begin
        group_valid <= skid_valid || held_valid;
        group_skid <= skid_valid && held_valid;
      end else if (held_valid) begin
        group_skid <= 1'b1;
      end
    end

    assign group_free = !group_valid || trap_ready[group];

    // the end marker's fields are loaded as zero, and its coordinates are
    // cleared here
    if (group == 3) begin : g_fields
      assign group_shown = held_beat[LOW +: WIDTH];
    end else begin : g_coordinate
      logic group_end;

      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          group_end <= 1'b0;
        end else if (trap_push || end_push) begin
          group_end <= end_push;
        end
      end

      assign group_shown = group_end ? 24'd0 : held_beat[LOW +: WIDTH];
    end

    // the held beat goes to the skid when the output stalls with the skid
    // empty, or when the output takes the skid's beat
    always_ff @(posedge clk) begin
      if (group_free && group_skid) begin
        group_output <= group_skid_data;
      end else if (group_free) begin
        group_output <= group_shown;
      end
      if (held_valid && (group_skid ? group_free : !group_free)) begin
        group_skid_data <= group_shown;
      end
    end

    assign output_beat[LOW +: WIDTH] = group_output;
  end

  assign {trap_xl, trap_xr, trap_yb, trap_height, trap_dl, trap_dr} = output_beat;

  assign trap_error = error_flags;

endmodule
