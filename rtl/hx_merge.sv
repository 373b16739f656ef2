module hx_merge
  import hx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         drain_full,
  input  logic [9:0]   half_error,
  output logic         drain_half,
  output logic         drain_done,
  input  logic [hx_pkg::BANDS*8-1:0] drain_count,
  input  logic [hx_pkg::BANDS*4-1:0] drain_head,
  input  logic [hx_pkg::BANDS-1:0] drain_occupied,
  input  logic [hx_pkg::BANDS-1:0] drain_single,
  input  logic [255:0] drain_next,
  output logic [3:0]   bank_b_men,
  output logic [3:0]   bank_b_ren,
  output logic [31:0]  bank_b_address,
  input  logic [255:0] bank_b_read_data,
  output logic         rast_valid,
  input  logic         rast_ready,
  output logic [63:0]  rast_data,
  output logic [4:0]   rast_band,
  output logic         rast_band_end,
  output logic         rast_end,
  output logic         rast_empty,
  output logic [4:0]   rast_err,
  output logic         window_done,
  output logic [4:0]   window_error
);

  typedef enum logic [1:0] {
    IDLE,
    PLAN,
    FINISH,
    RELEASE
  } state_t;

  // band selection, one-hot
  function automatic logic [BANDS-1:0] lowest_band(input logic [BANDS-1:0] bands);
    lowest_band = bands & ~(bands - 1'b1);
  endfunction

  function automatic logic [4:0] band_index(input logic [BANDS-1:0] select);
    band_index = 5'd0;
    for (int band = 0; band < BANDS; band++) begin
      band_index |= select[band] ? 5'(band) : 5'd0;
    end
  endfunction

  function automatic logic [7:0] band_count(input logic [BANDS-1:0] select,
                                            input logic [BANDS*8-1:0] counts);
    band_count = 8'd0;
    for (int band = 0; band < BANDS; band++) begin
      band_count |= select[band] ? counts[8*band +: 8] : 8'd0;
    end
  endfunction

  // second lowest band, where the count of set bands first reaches two,
  // from a parallel prefix
  function automatic logic [BANDS-1:0] second_band(input logic [BANDS-1:0] bands);
    logic [BANDS-1:0] one;
    logic [BANDS-1:0] two;
    logic [BANDS-1:0] one_next;
    logic [BANDS-1:0] two_next;
    one = bands;
    two = '0;
    for (int span = 1; span < BANDS; span *= 2) begin
      one_next = one;
      two_next = two;
      for (int band = span; band < BANDS; band++) begin
        one_next[band] = one[band] || one[band - span];
        two_next[band] = two[band] || two[band - span] || (one[band] && one[band - span]);
      end
      one = one_next;
      two = two_next;
    end
    second_band = bands & two & ~{two[BANDS-2:0], 1'b0};
  endfunction

  function automatic logic [3:0] band_head(input logic [BANDS-1:0] select,
                                           input logic [BANDS*4-1:0] heads);
    band_head = 4'd0;
    for (int band = 0; band < BANDS; band++) begin
      band_head |= select[band] ? heads[4*band +: 4] : 4'd0;
    end
  endfunction

  // read plan ahead of rast_ready

  state_t           state;
  logic             loaded;
  logic             read_half;
  logic             address_half;
  logic [4:0]       plan_band;
  logic [3:0]       plan_chunk;
  logic [2:0]       plan_entry;
  logic [7:0]       plan_left;
  logic [BANDS-1:0] plan_rest;
  logic             plan_empty;
  logic [4:0]       next_band;
  logic [3:0]       next_head;
  logic [7:0]       next_left;
  logic             plan_last;
  logic             next_last;
  logic [1:0]       follow_bank;
  logic [3:0]       follow_pointer [BANKS];
  logic [3:0]       follow_chunk;

  logic [BANDS-1:0] occupied;
  logic [BANDS-1:0] single;
  logic [BANDS-1:0] first_select;
  logic [BANDS-1:0] second_select;
  logic [BANDS-1:0] rest_select;

  assign occupied = drain_occupied;
  assign single = drain_single;

  assign first_select = lowest_band(occupied);
  assign second_select = second_band(occupied);
  assign rest_select = second_band(plan_rest);

  logic band_last;
  logic window_last;

  assign band_last = plan_last;
  assign window_last = plan_empty || (band_last && plan_rest == '0);

  // read commands

  typedef struct packed {
    logic [4:0] band;
    logic       band_end;
    logic       last;
    logic       empty;
    logic [4:0] error;
  } tag_t;

  typedef struct packed {
    logic [3:0] chunk;
    logic [2:0] entry;
    tag_t       tag;
  } command_t;

  tag_t     plan_tag;
  command_t plan_command;

  assign plan_tag = {plan_band,
                     band_last,
                     window_last,
                     plan_empty,
                     window_last ? half_error[5*read_half +: 5] : 5'd0};
  assign plan_command = {plan_chunk, plan_entry, plan_tag};

  logic start;
  logic planning;
  logic push;

  assign start = (state == IDLE) && loaded && drain_full;
  assign planning = start || (state == PLAN);

  // commands queue up to two deep to keep the plan independent of rast_ready
  command_t   queue_command [2];
  logic [1:0] queue_count;
  logic       queue_read;
  logic       queue_write;
  command_t   head;
  logic       head_valid;
  logic       issue;
  logic       room;

  assign push = planning && (queue_count != 2'd2);
  assign head = (queue_count != 2'd0) ? queue_command[queue_read] : plan_command;
  assign head_valid = (queue_count != 2'd0) || planning;
  assign issue = head_valid && (rast_ready || room);

  // next queue state with and without a read issued, rast_ready picks last
  typedef struct packed {
    logic [1:0] count;
    logic       read;
    logic       write;
  } queue_t;

  queue_t queue_issued;
  queue_t queue_held;
  queue_t queue_ready;
  queue_t queue_wait;

  assign queue_issued = '{count: queue_count + 2'(push && queue_count != 2'd0) - 2'(queue_count != 2'd0),
                          read: queue_read ^ (queue_count != 2'd0),
                          write: queue_write ^ (push && queue_count != 2'd0)};
  assign queue_held = '{count: queue_count + 2'(push), read: queue_read, write: queue_write ^ push};
  assign queue_ready = head_valid ? queue_issued : queue_held;
  assign queue_wait = (head_valid && room) ? queue_issued : queue_held;

  queue_t queue_next;

  assign queue_next = rast_ready ? queue_ready : queue_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      {queue_count, queue_read, queue_write} <= queue_next;
    end
  end

  // the free entry takes the plan in every cycle, which keeps push off its
  // enables. it only counts once stored.
  always_ff @(posedge clk) begin
    if (queue_count != 2'd2) begin
      queue_command[queue_write] <= plan_command;
    end
  end

  // port b
  // B_MEN selects the bank and B_REN lets the read happen. rast_ready meets
  // only the last gate of B_REN, whose other input is a flop, because the pin
  // arrives late and the west banks are far from it.

  logic [BANKS-1:0] read_room;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_port_b
    assign bank_b_men[bank] = head_valid && !head.tag.empty && (head.tag.band[1:0] == 2'(bank));
    assign bank_b_ren[bank] = rast_ready || read_room[bank];
    assign bank_b_address[8*bank +: 8] = {address_half, head.chunk, head.entry};
  end

  // plan state

  logic finish_ready;
  logic finish;

  assign finish_ready = (state == FINISH) && rast_valid && rast_end;
  assign finish = finish_ready && rast_ready;

  state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = window_last ? FINISH : PLAN;
        end
      end
      PLAN: begin
        if (push && window_last) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        if (finish) begin
          state_next = RELEASE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // push loads some fifty plan flops, so each group of plan registers below
  // forms its own copy from flops of its own
  localparam int PUSHES = 5;

  logic [PUSHES-1:0] push_copy;

  for (genvar copy = 0; copy < PUSHES; copy++) begin : g_push
    logic planned;
    logic waiting;
    logic free;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        planned <= 1'b0;
        waiting <= 1'b0;
        free <= 1'b1;
      end else begin
        planned <= (start && !window_last) || (state == PLAN && !(push && window_last));
        waiting <= (state == IDLE) && !start;
        free <= queue_next.count != 2'd2;
      end
    end

    assign push_copy[copy] = (planned || (waiting && drain_full)) && free;
  end

  // while idle the plan follows the tables of the half, which lets the first read issue in the cycle the half is full.
  // plan_last and next_last hold plan_left == 1 and next_left == 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_band <= 5'd0;
      plan_chunk <= 4'd0;
    end else if (push_copy[0]) begin
      if (band_last) begin
        plan_band <= next_band;
        plan_chunk <= next_head;
      end else if (plan_entry == 3'd7) begin
        plan_chunk <= follow_chunk;
      end
    end else if (state == IDLE) begin
      plan_band <= band_index(first_select);
      plan_chunk <= band_head(first_select, drain_head);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_entry <= 3'd0;
      plan_left <= 8'd0;
    end else if (push_copy[1]) begin
      plan_entry <= band_last ? 3'd0 : plan_entry + 3'd1;
      plan_left <= band_last ? next_left : plan_left - 8'd1;
    end else if (state == IDLE) begin
      plan_entry <= 3'd0;
      plan_left <= band_count(first_select, drain_count);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_last <= 1'b0;
      plan_rest <= '0;
      plan_empty <= 1'b0;
    end else if (push_copy[2]) begin
      if (band_last) begin
        plan_last <= next_last;
        plan_rest <= plan_rest & ~lowest_band(plan_rest);
      end else begin
        plan_last <= plan_left == 8'd2;
      end
    end else if (state == IDLE) begin
      plan_last <= (first_select & single) != '0;
      plan_rest <= occupied & ~first_select;
      plan_empty <= occupied == '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_band <= 5'd0;
      next_head <= 4'd0;
    end else if (push_copy[3]) begin
      if (band_last) begin
        next_band <= band_index(rest_select);
        next_head <= band_head(rest_select, drain_head);
      end
    end else if (state == IDLE) begin
      next_band <= band_index(second_select);
      next_head <= band_head(second_select, drain_head);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_left <= 8'd0;
      next_last <= 1'b0;
    end else if (push_copy[4]) begin
      if (band_last) begin
        next_left <= band_count(rest_select, drain_count);
        next_last <= (rest_select & single) != '0;
      end
    end else if (state == IDLE) begin
      next_left <= band_count(second_select, drain_count);
      next_last <= (second_select & single) != '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      loaded <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      loaded <= state == IDLE;
      drain_done <= finish;
      state <= state_next;
    end
  end

  // window_done repeats drain_done in a flop of its own for the ring.
  // window_error loads while the end transfer waits, because rast_err holds
  // until it is taken.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_done <= 1'b0;
      window_error <= 5'd0;
    end else begin
      window_done <= finish;
      if (finish_ready) begin
        window_error <= rast_err;
      end
    end
  end

  // drain_half goes to the bucket, read_half and address_half are local
  // copies. all turn over with drain_done, as the bucket's copies do.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_half <= 1'b0;
      read_half <= 1'b0;
      address_half <= 1'b0;
    end else if (drain_done) begin
      drain_half <= !drain_half;
      read_half <= !read_half;
      address_half <= !address_half;
    end
  end

  // next chunk
  // a chunk is left at entry 7, at least seven reads after it was entered,
  // so its next-chunk pointer is looked up over three register steps

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_follow
    logic [3:0] index;

    (* keep *)
    always_ff @(posedge clk) begin
      index <= plan_chunk;
    end

    always_ff @(posedge clk) begin
      follow_pointer[bank] <= drain_next[4*(CHUNKS*bank + int'(index)) +: 4];
    end
  end

  always_ff @(posedge clk) begin
    follow_bank <= plan_band[1:0];
    follow_chunk <= follow_pointer[follow_bank];
  end

  // dout capture flops

  localparam int LANES = 8;
  localparam int LANE_BITS = 64 / LANES;

  logic                issued_valid;
  tag_t                issued_tag;
  logic [255:0]        capture_data;
  logic                capture_valid;
  tag_t                capture_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued_tag <= '0;
      capture_valid <= 1'b0;
      capture_tag <= '0;
    end else begin
      issued_valid <= issue;
      issued_tag <= head.tag;
      capture_valid <= issued_valid;
      capture_tag <= issued_tag;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= bank_b_read_data;
  end

  // bank of each read, one-hot, with one copy per byte of the data
  logic [63:0] capture_lane;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pick
    logic [BANKS-1:0] pick;

    (* keep *)
    always_ff @(posedge clk) begin
      if (issued_valid) begin
        pick <= issued_tag.empty ? '0 : BANKS'(1) << issued_tag.band[1:0];
      end
    end

    always_comb begin
      capture_lane[LANE_BITS*lane +: LANE_BITS] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        capture_lane[LANE_BITS*lane +: LANE_BITS] |= pick[bank]
          ? capture_data[64*bank + LANE_BITS*lane +: LANE_BITS] : '0;
      end
    end
  end

  // output register and skid

  typedef struct packed {
    tag_t        tag;
    logic [63:0] data;
  } item_t;

  item_t incoming;

  assign incoming.tag = capture_tag;
  assign incoming.data = capture_lane;

  localparam int ITEM_BITS = $bits(item_t);
  localparam int GROUP_BITS = 4;
  localparam int GROUPS = (ITEM_BITS + GROUP_BITS - 1) / GROUP_BITS;

  logic                 output_valid;
  item_t                output_item;
  logic [ITEM_BITS-1:0] output_bits;
  item_t                skid_item [2];
  (* keep *) item_t     next_item;
  logic [1:0]           skid_count;
  logic                 skid_read;
  logic                 skid_write;
  logic                 output_free;
  logic                 bypass;

  // without rast_ready a read may still issue while the output, the skid and
  // the reads in flight hold fewer than three items, so rast_valid never
  // waits for rast_ready. room is kept in flops, formed for the next cycle
  // with and without the output taken.
  logic [2:0] items_kept;
  logic       room_ready;
  logic       room_wait;

  assign items_kept = 3'(output_valid) + 3'(skid_count) + 3'(capture_valid) + 3'(issued_valid);
  assign room_ready = (items_kept + 3'(head_valid) - 3'(output_valid)) < 3'd3;
  assign room_wait = (items_kept + 3'(head_valid && room)) < 3'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else begin
      room <= rast_ready ? room_ready : room_wait;
    end
  end

  // a copy of room for each read enable
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_room
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_room[bank] <= 1'b1;
      end else begin
        read_room[bank] <= rast_ready ? room_ready : room_wait;
      end
    end
  end

  assign bypass = skid_count == 2'd0;
  assign next_item = bypass ? incoming : skid_item[skid_read];

  // the output register loads in groups of four bits, each with its own copy
  // of the valid flag, so that the gate where rast_ready enters a group drives
  // only a few flops. output_valid is one more copy, for the port and the
  // skid.
  for (genvar group = 0; group < GROUPS; group++) begin : g_output
    localparam int LOW = GROUP_BITS * group;
    localparam int WIDTH = (ITEM_BITS - LOW < GROUP_BITS) ? ITEM_BITS - LOW : GROUP_BITS;

    logic                        valid;
    (* keep *) logic             valid_hold;
    (* keep *) logic [WIDTH-1:0] bits_hold;
    logic [WIDTH-1:0]            bits;

    assign valid_hold = valid || !bypass || capture_valid;
    assign bits_hold = valid ? bits : next_item[LOW +: WIDTH];

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
        bits <= '0;
      end else begin
        valid <= rast_ready ? !bypass || capture_valid : valid_hold;
        bits <= rast_ready ? next_item[LOW +: WIDTH] : bits_hold;
      end
    end

    assign output_bits[LOW +: WIDTH] = bits;
  end

  assign output_item = output_bits;
  assign output_free = !output_valid || rast_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      // reads issue with rast_ready high, or while fewer than three items are held or in flight, so the output and the skid never hold more than three
      assert (!(capture_valid && skid_count == 2'd2));
      if (output_free) begin
        output_valid <= !bypass || capture_valid;
        if (!bypass) begin
          skid_count <= skid_count - 2'(!capture_valid);
          skid_read <= !skid_read;
          if (capture_valid) begin
            skid_write <= !skid_write;
          end
        end
      end else if (capture_valid) begin
        skid_count <= skid_count + 2'd1;
        skid_write <= !skid_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      skid_item[skid_write] <= incoming;
    end
  end

  assign rast_valid = output_valid;
  assign rast_band = output_item.tag.band;
  assign rast_band_end = output_item.tag.band_end;
  assign rast_end = output_item.tag.last;
  assign rast_empty = output_item.tag.empty;
  assign rast_err = output_item.tag.error;
  assign rast_data = output_item.data;

endmodule
