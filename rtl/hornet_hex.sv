module hornet_hex
  import hx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [127:0]           cmd_data,
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [31:0]            axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,
  output logic [3:0]             axi_arcache,
  output logic [2:0]             axi_arprot,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [63:0]            axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,
  output logic                   rast_valid,
  input  logic                   rast_ready,
  output logic [63:0]            rast_data,
  output logic [4:0]             rast_band,
  output logic                   rast_band_end,
  output logic                   rast_end,
  output logic                   rast_empty,
  output logic [4:0]             rast_err,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  // scan_in is read only once the flow stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic                 core_rst_n;
  logic                 ring_rst_n_sync;

  // fetch and walker
  logic                 fetch_start;
  logic                 fetch_stop;
  logic [23:0]          fetch_pointer;
  logic [4:0]           db_base;
  logic [1:0]           record_valid;
  logic [63:0]          record_word0;
  logic [63:0]          record_word1;
  logic [1:0]           record_bad;
  logic                 take_pair;
  logic                 take_single;
  logic [4:0]           base_register;
  logic                 command_accepted;
  logic                 walking;

  // stack
  logic                 stack_enable;
  logic                 stack_write;
  logic [5:0]           stack_address;
  logic [127:0]         stack_write_data;
  logic [127:0]         stack_read_data;

  // walker to clip
  logic                 trap_valid;
  logic [3:0]           trap_ready;
  logic                 trap_end;
  logic [4:0]           trap_error;
  logic [23:0]          trap_xl;
  logic [23:0]          trap_xr;
  logic [23:0]          trap_yb;
  logic [10:0]          trap_height;
  logic [1:0]           trap_dl;
  logic [1:0]           trap_dr;
  logic [23:0]          win_x0;
  logic [23:0]          win_x1;
  logic [23:0]          win_y0;
  logic [23:0]          win_ye;
  logic [3:0]           win_shift;

  // clip to bucket
  logic [3:0]           piece_valid;
  logic [19:0]          piece_band;
  logic [255:0]         piece_data;
  logic                 piece_end;
  logic [4:0]           piece_error;

  // bucket and merge
  logic                 fill_ready;
  logic                 fill_done;
  logic [2:0]           drop_count;
  logic                 drain_full;
  logic [9:0]           half_error;
  logic                 drain_half;
  logic                 drain_done;
  logic [BANDS*8-1:0]   drain_count;
  logic [BANDS*4-1:0]   drain_head;
  logic [BANDS-1:0]     drain_occupied;
  logic [BANDS-1:0]     drain_single;
  logic [255:0]         drain_next;
  logic                 window_done;
  logic [4:0]           window_error;

  // bank ports
  logic [3:0]           bank_a_men;
  logic [3:0]           bank_a_wen;
  logic [31:0]          bank_a_address;
  logic [255:0]         bank_a_write_data;
  logic [3:0]           bank_b_men;
  logic [3:0]           bank_b_ren;
  logic [31:0]          bank_b_address;
  logic [255:0]         bank_b_read_data;

  hx_reset_sync u_reset_core (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_rst_n)
  );

  hx_reset_sync u_reset_ring (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(ring_rst_n_sync)
  );

  hx_fetch u_fetch (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .fetch_start(fetch_start),
    .fetch_stop(fetch_stop),
    .fetch_pointer(fetch_pointer),
    .db_base(db_base),
    .record_valid(record_valid),
    .record_word0(record_word0),
    .record_word1(record_word1),
    .record_bad(record_bad),
    .take_pair(take_pair),
    .take_single(take_single)
  );

  hx_walker u_walker (
    .clk(clk),
    .rst_n(core_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .base_register(base_register),
    .command_accepted(command_accepted),
    .walking(walking),
    .fetch_start(fetch_start),
    .fetch_stop(fetch_stop),
    .fetch_pointer(fetch_pointer),
    .db_base(db_base),
    .record_valid(record_valid),
    .record_word0(record_word0),
    .record_word1(record_word1),
    .record_bad(record_bad),
    .take_pair(take_pair),
    .take_single(take_single),
    .stack_enable(stack_enable),
    .stack_write(stack_write),
    .stack_address(stack_address),
    .stack_write_data(stack_write_data),
    .stack_read_data(stack_read_data),
    .trap_valid(trap_valid),
    .trap_ready(trap_ready),
    .trap_end(trap_end),
    .trap_error(trap_error),
    .trap_xl(trap_xl),
    .trap_xr(trap_xr),
    .trap_yb(trap_yb),
    .trap_height(trap_height),
    .trap_dl(trap_dl),
    .trap_dr(trap_dr),
    .win_x0(win_x0),
    .win_x1(win_x1),
    .win_y0(win_y0),
    .win_ye(win_ye),
    .win_shift(win_shift),
    .fill_ready(fill_ready),
    .fill_done(fill_done)
  );

  hx_sram_stack u_stack (
    .clk(clk),
    .enable(stack_enable),
    .write(stack_write),
    .address(stack_address),
    .write_data(stack_write_data),
    .read_data(stack_read_data)
  );

  hx_clip u_clip (
    .clk(clk),
    .rst_n(core_rst_n),
    .trap_valid(trap_valid),
    .trap_ready(trap_ready),
    .trap_end(trap_end),
    .trap_error(trap_error),
    .trap_xl(trap_xl),
    .trap_xr(trap_xr),
    .trap_yb(trap_yb),
    .trap_height(trap_height),
    .trap_dl(trap_dl),
    .trap_dr(trap_dr),
    .win_x0(win_x0),
    .win_x1(win_x1),
    .win_y0(win_y0),
    .win_ye(win_ye),
    .win_shift(win_shift),
    .piece_valid(piece_valid),
    .piece_band(piece_band),
    .piece_data(piece_data),
    .piece_end(piece_end),
    .piece_error(piece_error)
  );

  hx_bucket u_bucket (
    .clk(clk),
    .rst_n(core_rst_n),
    .piece_valid(piece_valid),
    .piece_band(piece_band),
    .piece_data(piece_data),
    .piece_end(piece_end),
    .piece_error(piece_error),
    .fill_ready(fill_ready),
    .fill_done(fill_done),
    .drop_count(drop_count),
    .drain_full(drain_full),
    .half_error(half_error),
    .drain_half(drain_half),
    .drain_done(drain_done),
    .drain_count(drain_count),
    .drain_head(drain_head),
    .drain_occupied(drain_occupied),
    .drain_single(drain_single),
    .drain_next(drain_next),
    .bank_a_men(bank_a_men),
    .bank_a_wen(bank_a_wen),
    .bank_a_address(bank_a_address),
    .bank_a_write_data(bank_a_write_data)
  );

  hx_sram_bank u_bank0 (
    .clk(clk),
    .a_men(bank_a_men[0]),
    .a_wen(bank_a_wen[0]),
    .a_address(bank_a_address[7:0]),
    .a_write_data(bank_a_write_data[63:0]),
    .b_men(bank_b_men[0]),
    .b_ren(bank_b_ren[0]),
    .b_address(bank_b_address[7:0]),
    .b_read_data(bank_b_read_data[63:0])
  );

  hx_sram_bank u_bank1 (
    .clk(clk),
    .a_men(bank_a_men[1]),
    .a_wen(bank_a_wen[1]),
    .a_address(bank_a_address[15:8]),
    .a_write_data(bank_a_write_data[127:64]),
    .b_men(bank_b_men[1]),
    .b_ren(bank_b_ren[1]),
    .b_address(bank_b_address[15:8]),
    .b_read_data(bank_b_read_data[127:64])
  );

  hx_sram_bank u_bank2 (
    .clk(clk),
    .a_men(bank_a_men[2]),
    .a_wen(bank_a_wen[2]),
    .a_address(bank_a_address[23:16]),
    .a_write_data(bank_a_write_data[191:128]),
    .b_men(bank_b_men[2]),
    .b_ren(bank_b_ren[2]),
    .b_address(bank_b_address[23:16]),
    .b_read_data(bank_b_read_data[191:128])
  );

  hx_sram_bank u_bank3 (
    .clk(clk),
    .a_men(bank_a_men[3]),
    .a_wen(bank_a_wen[3]),
    .a_address(bank_a_address[31:24]),
    .a_write_data(bank_a_write_data[255:192]),
    .b_men(bank_b_men[3]),
    .b_ren(bank_b_ren[3]),
    .b_address(bank_b_address[31:24]),
    .b_read_data(bank_b_read_data[255:192])
  );

  hx_merge u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .drain_full(drain_full),
    .half_error(half_error),
    .drain_half(drain_half),
    .drain_done(drain_done),
    .drain_count(drain_count),
    .drain_head(drain_head),
    .drain_occupied(drain_occupied),
    .drain_single(drain_single),
    .drain_next(drain_next),
    .bank_b_men(bank_b_men),
    .bank_b_ren(bank_b_ren),
    .bank_b_address(bank_b_address),
    .bank_b_read_data(bank_b_read_data),
    .rast_valid(rast_valid),
    .rast_ready(rast_ready),
    .rast_data(rast_data),
    .rast_band(rast_band),
    .rast_band_end(rast_band_end),
    .rast_end(rast_end),
    .rast_empty(rast_empty),
    .rast_err(rast_err),
    .window_done(window_done),
    .window_error(window_error)
  );

  hx_ring u_ring (
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n_sync),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .command_accepted(command_accepted),
    .walking(walking),
    .window_done(window_done),
    .window_error(window_error),
    .drop_count(drop_count),
    .base_register(base_register)
  );

  // scan chains
  assign scan_out = '0;

endmodule
