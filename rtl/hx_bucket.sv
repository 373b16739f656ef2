module hx_bucket
  import hx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   piece_valid,
  input  logic [19:0]  piece_band,
  input  logic [255:0] piece_data,
  input  logic         piece_end,
  input  logic [4:0]   piece_error,
  output logic         fill_ready,
  output logic         fill_done,
  output logic [2:0]   drop_count,
  output logic         drain_full,
  output logic [9:0]   half_error,
  input  logic         drain_half,
  input  logic         drain_done,
  output logic [hx_pkg::BANDS*8-1:0] drain_count,
  output logic [hx_pkg::BANDS*4-1:0] drain_head,
  output logic [hx_pkg::BANDS-1:0] drain_occupied,
  output logic [hx_pkg::BANDS-1:0] drain_single,
  output logic [255:0] drain_next,
  output logic [3:0]   bank_a_men,
  output logic [3:0]   bank_a_wen,
  output logic [31:0]  bank_a_address,
  output logic [255:0] bank_a_write_data
);

  // bank registers

  logic [BANKS-1:0]      channel_valid;
  logic [BANK_BANDS-1:0] channel_group [BANKS];
  logic [63:0]      channel_data [BANKS];
  logic             channel_end;
  logic [4:0]       channel_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_valid <= '0;
      channel_end <= 1'b0;
    end else begin
      channel_valid <= piece_valid;
      channel_end <= piece_end;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      channel_group[bank] <= BANK_BANDS'(1) << piece_band[5*bank + 2 +: 3];
      channel_data[bank] <= piece_data[64*bank +: 64];
    end
    channel_error <= piece_error;
  end

  // chunk tables, both halves

  logic             fill_half;
  logic [1:0]       half_full;
  logic [BANDS-1:0] band_half;
  logic [BANDS-1:0] drain_band_half;
  logic [BANDS-1:0] drain_head_half;
  logic [BANKS-1:0] drain_bank_half;
  logic [7:0]       band_count [2][BANDS];
  logic [3:0] band_head [2][BANDS];
  logic [3:0] band_tail [BANDS];
  logic [2:0] band_entry [BANDS];
  logic       band_open [BANDS];
  logic [3:0] chunk_next [2][BANKS][CHUNKS];
  logic [4:0] free_chunk [BANKS];
  logic       overflow;

  // allocation

  logic [BANKS-1:0] write;
  logic [BANKS-1:0] drop;
  logic [BANKS-1:0] new_chunk;
  logic [BANDS-1:0] band_write;
  logic [7:0]       count [BANKS];
  logic [3:0]       tail [BANKS];
  logic [3:0]       chunk [BANKS];

  // band_entry and band_open hold the low bits of each band's count in the
  // filling window and whether the band has a piece yet, so that the
  // allocation decides from flops. the full counts are only read to write
  // them back incremented.
  logic [2:0] entry [BANKS];
  logic       open [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_allocate
    logic       need_chunk;
    logic [2:0] count_group;

    // the band group again, for the count multiplexer
    (* keep *)
    always_ff @(posedge clk) begin
      count_group <= piece_band[5*bank + 2 +: 3];
    end

    always_comb begin
      count[bank] = 8'd0;
      tail[bank] = 4'd0;
      entry[bank] = 3'd0;
      open[bank] = 1'b0;
      for (int group = 0; group < BANK_BANDS; group++) begin
        if (count_group == 3'(group)) begin
          count[bank] |= band_count[band_half[BANKS*group + bank]][BANKS*group + bank];
        end
        if (channel_group[bank][group]) begin
          tail[bank] |= band_tail[BANKS*group + bank];
          entry[bank] |= band_entry[BANKS*group + bank];
          open[bank] |= band_open[BANKS*group + bank];
        end
      end
    end

    assign need_chunk = entry[bank] == 3'd0;
    assign write[bank] = channel_valid[bank] && (!need_chunk || !free_chunk[bank][4]);
    assign drop[bank] = channel_valid[bank] && need_chunk && free_chunk[bank][4];
    assign new_chunk[bank] = write[bank] && need_chunk;
    assign chunk[bank] = need_chunk ? free_chunk[bank][3:0] : tail[bank];
  end

  for (genvar band = 0; band < BANDS; band++) begin : g_band_write
    assign band_write[band] = write[band % BANKS] && channel_group[band % BANKS][band / BANKS];
  end

  // table updates
  // occupied_next and single_next give band_count != 0 and band_count == 1
  // after this edge, with the same writes and clears as the counts
  logic [BANDS-1:0] occupied_next [2];
  logic [BANDS-1:0] single_next [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int band = 0; band < BANDS; band++) begin
        occupied_next[half][band] = band_count[half][band] != 8'd0;
        single_next[half][band] = band_count[half][band] == 8'd1;
        if (drain_done && drain_half == 1'(half)) begin
          occupied_next[half][band] = 1'b0;
          single_next[half][band] = 1'b0;
        end
        if (band_write[band] && band_half[band] == 1'(half)) begin
          occupied_next[half][band] = 1'b1;
          single_next[half][band] = band_count[half][band] == 8'd0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int half = 0; half < 2; half++) begin
        for (int band = 0; band < BANDS; band++) begin
          band_count[half][band] <= 8'd0;
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        free_chunk[bank] <= 5'd0;
      end
      for (int band = 0; band < BANDS; band++) begin
        band_entry[band] <= 3'd0;
        band_open[band] <= 1'b0;
      end
    end else begin
      if (drain_done) begin
        for (int band = 0; band < BANDS; band++) begin
          band_count[drain_half][band] <= 8'd0;
        end
      end
      for (int band = 0; band < BANDS; band++) begin
        if (band_write[band]) begin
          band_count[band_half[band]][band] <= count[band % BANKS] + 8'd1;
        end
        if (channel_end) begin
          band_entry[band] <= 3'd0;
          band_open[band] <= 1'b0;
        end else if (band_write[band]) begin
          band_entry[band] <= band_entry[band] + 3'd1;
          band_open[band] <= 1'b1;
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (channel_end) begin
          free_chunk[bank] <= 5'd0;
        end else if (new_chunk[bank]) begin
          free_chunk[bank] <= free_chunk[bank] + 5'd1;
        end
      end
    end
  end

  // chunk pointers have no reset because each is written before it is read.
  // a band takes a new chunk when its piece finds the newest one full and a
  // chunk is free. tail and head are written straight from the bank
  // registers.
  logic [BANDS-1:0] band_chunk;
  logic [BANDS-1:0] band_first;

  for (genvar band = 0; band < BANDS; band++) begin : g_band_chunk
    assign band_chunk[band] = channel_valid[band % BANKS] && channel_group[band % BANKS][band / BANKS]
                           && band_entry[band] == 3'd0 && !free_chunk[band % BANKS][4];
    assign band_first[band] = band_chunk[band] && !band_open[band];
  end

  always_ff @(posedge clk) begin
    for (int band = 0; band < BANDS; band++) begin
      if (band_chunk[band]) begin
        band_tail[band] <= free_chunk[band % BANKS][3:0];
      end
      if (band_first[band]) begin
        band_head[band_half[band]][band] <= free_chunk[band % BANKS][3:0];
      end
    end
  end

  // next-chunk pointers are written a cycle after the allocation, from
  // registers. the merger follows a pointer no earlier than seven reads into
  // the drain, so the late write is never seen.
  logic [BANKS-1:0] link_valid;
  logic [BANKS-1:0] link_half;
  logic [3:0]       link_chunk [BANKS];
  logic [3:0]       link_next [BANKS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        link_valid[bank] <= new_chunk[bank] && open[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (new_chunk[bank]) begin
        link_half[bank] <= fill_half;
        link_chunk[bank] <= tail[bank];
        link_next[bank] <= free_chunk[bank][3:0];
      end
      if (link_valid[bank]) begin
        chunk_next[link_half[bank]][bank][link_chunk[bank]] <= link_next[bank];
      end
    end
  end

  // port a write registers

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_a_men <= '0;
      drop_count <= 3'd0;
    end else begin
      bank_a_men <= write;
      drop_count <= 3'({2'b0, drop[0]} + {2'b0, drop[1]} + {2'b0, drop[2]} + {2'b0, drop[3]});
    end
  end

  assign bank_a_wen = bank_a_men;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_a_address[8*bank +: 8] <= {fill_half, chunk[bank], entry[bank]};
      bank_a_write_data[64*bank +: 64] <= channel_data[bank];
    end
  end

  // window fill and drain

  logic [1:0] half_full_next;
  logic       fill_half_next;

  always_comb begin
    half_full_next = half_full;
    fill_half_next = fill_half;
    if (drain_done) begin
      half_full_next[drain_half] = 1'b0;
    end
    if (channel_end) begin
      half_full_next[fill_half] = 1'b1;
      fill_half_next = !fill_half;
    end
  end

  // copies of the half flags for the table multiplexers, each with a small
  // load. the merger's drain_half turns over at the same edges, with
  // drain_done.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_half <= '0;
      drain_band_half <= '0;
      drain_head_half <= '0;
      drain_bank_half <= '0;
    end else begin
      if (channel_end) begin
        band_half <= ~band_half;
      end
      if (drain_done) begin
        drain_band_half <= ~drain_band_half;
        drain_head_half <= ~drain_head_half;
        drain_bank_half <= ~drain_bank_half;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
      half_full <= 2'b00;
      drain_full <= 1'b0;
      half_error <= 10'd0;
      overflow <= 1'b0;
      fill_done <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      fill_half <= fill_half_next;
      half_full <= half_full_next;
      drain_full <= half_full_next[drain_half ^ drain_done];
      fill_done <= channel_end;
      fill_ready <= !half_full_next[fill_half_next];
      // fixed halves: an indexed part-select write in the Yosys netlist simulates wrongly in Verilator
      if (channel_end && fill_half) begin
        half_error[9:5] <= channel_error | {3'b000, overflow, 1'b0};
      end
      if (channel_end && !fill_half) begin
        half_error[4:0] <= channel_error | {3'b000, overflow, 1'b0};
      end
      if (channel_end) begin
        overflow <= 1'b0;
      end else if (drop != '0) begin
        overflow <= 1'b1;
      end
    end
  end

  // drained half to the merger
  // the merger plans from flags in flops of their own, which take the next
  // state of the half that is drained after this edge

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_occupied <= '0;
      drain_single <= '0;
    end else begin
      for (int band = 0; band < BANDS; band++) begin
        drain_occupied[band] <= occupied_next[drain_band_half[band] ^ drain_done][band];
        drain_single[band] <= single_next[drain_band_half[band] ^ drain_done][band];
      end
    end
  end

  for (genvar band = 0; band < BANDS; band++) begin : g_drain_band
    assign drain_count[8*band +: 8] = band_count[drain_band_half[band]][band];
    assign drain_head[4*band +: 4] = band_head[drain_head_half[band]][band];
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_drain_bank
    for (genvar index = 0; index < CHUNKS; index++) begin : g_chunk
      assign drain_next[4*(CHUNKS*bank + index) +: 4] = chunk_next[drain_bank_half[bank]][bank][index];
    end
  end

endmodule
