module hx_fetch
  import hx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic [3:0]  axi_arcache,
  output logic [2:0]  axi_arprot,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [63:0] axi_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_rlast,
  input  logic        fetch_start,
  input  logic        fetch_stop,
  input  logic [23:0] fetch_pointer,
  input  logic [4:0]  db_base,
  output logic [1:0]  record_valid,
  output logic [63:0] record_word0,
  output logic [63:0] record_word1,
  output logic [1:0]  record_bad,
  input  logic        take_pair,
  input  logic        take_single
);

  localparam int COUNT_BITS = $clog2(FIFO_WORDS + 1);
  localparam int INDEX_BITS = $clog2(FIFO_WORDS);
  localparam int ROW_BITS = INDEX_BITS - 1;
  localparam int ROWS = FIFO_WORDS / 2;
  localparam int BURST_BITS = $clog2(MAX_BURSTS + 1);

  logic       flush;
  logic [1:0] record_take;

  assign record_take = {take_pair && record_valid[1], take_single && record_valid[0]};
  assign flush = fetch_start || fetch_stop;
  assign axi_arsize = 3'd3;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b000;

  // read data register
  logic        response_valid;
  logic        response_last;
  logic [63:0] response_data;
  logic        response_bad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
      response_valid <= 1'b0;
      response_last <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      response_valid <= axi_rvalid;
      response_last <= axi_rlast;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= axi_rdata;
    response_bad <= axi_rresp[1];
  end

  // outstanding words and bursts
  logic [COUNT_BITS-1:0] pending_words;
  logic [COUNT_BITS-1:0] discard_words;
  logic [BURST_BITS-1:0] bursts;
  logic                  write;
  logic [COUNT_BITS-1:0] count;

  assign write = response_valid && discard_words == '0 && !flush;

  // address channel
  logic                  stream_active;
  logic [23:0]           stream_pointer;
  logic                  next_active;
  logic [23:0]           next_pointer;
  logic [23:0]           stream_line;
  logic                  first_issued;
  logic [2:0]            burst_words;
  logic [2:0]            stream_words;
  logic [COUNT_BITS:0]   occupied;
  logic [2:0]            raised_words;
  logic                  stream_room;
  logic                  raise;

  assign next_active = fetch_start || (stream_active && !fetch_stop);
  assign next_pointer = fetch_start ? fetch_pointer : stream_pointer;
  assign stream_line = {stream_pointer[23:2] + 22'd1, 2'b00};
  assign burst_words = 3'd4 - {1'b0, next_pointer[1:0]};
  assign stream_words = 3'd4 - {1'b0, stream_pointer[1:0]};
  // a new stream starts with an empty FIFO, where any burst fits, so the room
  // check looks at the running stream alone and fetch_start stays off it
  assign stream_room = occupied + (COUNT_BITS + 1)'(stream_words) <= (COUNT_BITS + 1)'(FIFO_WORDS);
  assign raised_words = raise ? burst_words : 3'd0;
  // a burst is raised only while the address channel is idle, so axi_arready
  // reaches nothing but the valid flop
  assign raise = !axi_arvalid && bursts < BURST_BITS'(MAX_BURSTS)
               && (fetch_start || (stream_active && !fetch_stop && stream_room));

  // a new stream's pointer is stored as given and moves past its first burst
  // in the next cycle, when the address channel is still busy with that burst,
  // so that no add follows fetch_start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      axi_araddr <= '0;
      axi_arlen <= '0;
      stream_active <= 1'b0;
      stream_pointer <= '0;
      first_issued <= 1'b0;
    end else begin
      stream_active <= next_active;
      axi_arvalid <= raise || (axi_arvalid && !axi_arready);
      if (raise) begin
        axi_araddr <= {db_base, next_pointer, 3'b000};
        axi_arlen <= {6'd0, ~next_pointer[1:0]};
      end
      first_issued <= fetch_start && raise;
      if (fetch_start) begin
        stream_pointer <= fetch_pointer;
      end else if (raise || first_issued) begin
        stream_pointer <= stream_line;
      end
    end
  end

  // words held or on their way, counted on their own rather than summed from
  // the other counts. beats to be discarded never reach the entries, so they
  // take no room.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
    end else if (flush) begin
      occupied <= (COUNT_BITS + 1)'(raised_words);
    end else begin
      occupied <= occupied - (COUNT_BITS + 1)'(record_take) + (COUNT_BITS + 1)'(raised_words);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_words <= '0;
      discard_words <= '0;
      bursts <= '0;
    end else begin
      pending_words <= pending_words + COUNT_BITS'(raised_words) - COUNT_BITS'(response_valid);
      if (flush) begin
        discard_words <= pending_words - COUNT_BITS'(response_valid);
      end else if (response_valid && discard_words != '0) begin
        discard_words <= discard_words - 1'b1;
      end
      bursts <= bursts + BURST_BITS'(raise) - BURST_BITS'(response_valid && response_last);
    end
  end

  // entries, one clock gate each
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [64:0]           entry_word [FIFO_WORDS];

  for (genvar entry = 0; entry < FIFO_WORDS; entry++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [64:0] stored;

    assign entry_enable = write && write_index == INDEX_BITS'(entry);

    hx_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {response_bad, response_data};
    end

    assign entry_word[entry] = stored;
  end

  // third and fourth oldest words, from the even and odd entries
  // the rows are held one-hot for the next cycle, so the read is an and-or
  // of registered selects with no decode in front of it. the selects for
  // each take are made from the read index and picked by the take.
  logic [ROWS-1:0]       even_select;
  logic [ROWS-1:0]       odd_select;
  logic [64:0]           even_word;
  logic [64:0]           odd_word;
  logic [64:0]           third_word;
  logic [64:0]           fourth_word;
  logic [INDEX_BITS-1:0] read_index_one;
  logic [INDEX_BITS-1:0] read_index_two;
  logic [INDEX_BITS-1:0] read_index_next;
  logic [ROWS-1:0]       even_select_next;
  logic [ROWS-1:0]       odd_select_next;

  function automatic logic [ROWS-1:0] odd_row(input logic [INDEX_BITS-1:0] index);
    odd_row = ROWS'(1) << (index[INDEX_BITS-1:1] + ROW_BITS'(1));
  endfunction

  function automatic logic [ROWS-1:0] even_row(input logic [INDEX_BITS-1:0] index);
    even_row = ROWS'(1) << (index[INDEX_BITS-1:1] + ROW_BITS'(1) + ROW_BITS'(index[0]));
  endfunction

  always_comb begin
    even_word = '0;
    odd_word = '0;
    for (int row = 0; row < ROWS; row++) begin
      even_word = even_word | ({65{even_select[row]}} & entry_word[2 * row]);
      odd_word = odd_word | ({65{odd_select[row]}} & entry_word[2 * row + 1]);
    end
  end

  assign third_word = read_index[0] ? odd_word : even_word;
  assign fourth_word = read_index[0] ? even_word : odd_word;
  assign read_index_one = read_index + INDEX_BITS'(1);
  assign read_index_two = read_index + INDEX_BITS'(2);

  always_comb begin
    if (flush) begin
      read_index_next = '0;
      even_select_next = ROWS'(2);
      odd_select_next = ROWS'(2);
    end else if (record_take[1]) begin
      read_index_next = read_index_two;
      even_select_next = even_row(read_index_two);
      odd_select_next = odd_row(read_index_two);
    end else if (record_take[0]) begin
      read_index_next = read_index_one;
      even_select_next = even_row(read_index_one);
      odd_select_next = odd_row(read_index_one);
    end else begin
      read_index_next = read_index;
      even_select_next = even_row(read_index);
      odd_select_next = odd_row(read_index);
    end
  end

  // fill levels, one set for each take
  logic [COUNT_BITS-1:0] count_kept;
  logic [COUNT_BITS-1:0] count_one;
  logic [COUNT_BITS-1:0] count_two;
  logic [COUNT_BITS-1:0] count_next;
  logic [4:1]            held_next;

  function automatic logic [4:1] levels(input logic [COUNT_BITS-1:0] words);
    levels = {words >= 4, words >= 3, words >= 2, words >= 1};
  endfunction

  assign count_kept = count + COUNT_BITS'(write);
  assign count_one = count_kept - COUNT_BITS'(1);
  assign count_two = count_kept - COUNT_BITS'(2);

  always_comb begin
    if (flush) begin
      count_next = '0;
      held_next = '0;
    end else if (record_take[1]) begin
      count_next = count_two;
      held_next = levels(count_two);
    end else if (record_take[0]) begin
      count_next = count_one;
      held_next = levels(count_one);
    end else begin
      count_next = count_kept;
      held_next = levels(count_kept);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      write_index <= '0;
      read_index <= '0;
      even_select <= ROWS'(2);
      odd_select <= ROWS'(2);
      record_valid <= '0;
    end else begin
      count <= count_next;
      record_valid <= held_next[2:1];
      write_index <= flush ? '0 : write_index + INDEX_BITS'(write);
      read_index <= read_index_next;
      even_select <= even_select_next;
      odd_select <= odd_select_next;
    end
  end

  // head registers mirror the two oldest entries
  // each eighth of the two head registers makes its own take, from a copy of
  // the fill levels that it shares with one other eighth, so that no select
  // drives more than 17 flops. the take is one-hot, 2'b01 for one word and
  // 2'b10 for two.
  localparam int PARTS = 8;
  localparam int PART_BITS = 17;

  logic [64:0] head0;
  logic [64:0] head1;
  logic [64:0] arriving;
  wire  [PARTS-1:0][PART_BITS-1:0] head_part;
  wire  [PARTS/2-1:0][4:1]          pair_held;

  for (genvar pair = 0; pair < PARTS / 2; pair++) begin : g_held
    logic [4:1] held;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= held_next;
      end
    end

    assign pair_held[pair] = held;
  end

  assign arriving = {response_bad, response_data};

  for (genvar part = 0; part < PARTS; part++) begin : g_head
    localparam int LOW = (part % 4) * PART_BITS;
    localparam int WIDTH = (part % 4) == 3 ? 65 - 3 * PART_BITS : PART_BITS;

    logic [4:1]       part_held;
    logic             part_pair;
    logic             part_single;
    logic [WIDTH-1:0] part_word;
    logic [WIDTH-1:0] part_next;

    assign part_held = pair_held[part / 2];
    assign part_pair = take_pair && part_held[2];
    assign part_single = take_single && part_held[1];

    if (part < 4) begin : g_first
      always_comb begin
        if (part_pair) begin
          part_next = part_held[3] ? third_word[LOW +: WIDTH] : arriving[LOW +: WIDTH];
        end else if (part_single) begin
          part_next = part_held[2] ? head1[LOW +: WIDTH] : arriving[LOW +: WIDTH];
        end else begin
          part_next = part_held[1] ? head0[LOW +: WIDTH] : arriving[LOW +: WIDTH];
        end
      end
    end else begin : g_second
      always_comb begin
        if (part_pair) begin
          part_next = part_held[4] ? fourth_word[LOW +: WIDTH] : arriving[LOW +: WIDTH];
        end else if (part_single) begin
          part_next = part_held[3] ? third_word[LOW +: WIDTH] : arriving[LOW +: WIDTH];
        end else begin
          part_next = part_held[2] ? head1[LOW +: WIDTH] : arriving[LOW +: WIDTH];
        end
      end
    end

    always_ff @(posedge clk) begin
      part_word <= part_next;
    end

    assign head_part[part] = PART_BITS'(part_word);
  end

  assign head0 = {head_part[3][13:0], head_part[2], head_part[1], head_part[0]};
  assign head1 = {head_part[7][13:0], head_part[6], head_part[5], head_part[4]};

  assign record_word0 = head0[63:0];
  assign record_word1 = head1[63:0];
  assign record_bad = {head1[64], head0[64]};

endmodule
