module hornet_hex_tb;

  import hx_pkg::BANDS;
  import hx_pkg::SCAN_CHAINS;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_DB_BASE = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_ERROR = 8'h03;
  localparam logic [7:0] ADDRESS_WINDOWS = 8'h04;
  localparam logic [7:0] ADDRESS_DROPS = 8'h05;
  localparam logic [31:0] ID_EXPECTED = {16'h4858, 8'h01, 8'(BANDS)};
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;
  localparam logic [4:0] FLAG_OVERFLOW = 5'b00010;
  localparam logic [4:0] FLAG_COMMAND = 5'b10000;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real CORE_READY_NS = 360.0;
  localparam int WALK_END_LATENCY = 10;
  localparam int RATE_MIN_PCT = 95;
  localparam int LATENCY_MAX_CYCLES = 6;
  localparam int MAX_ERRORS = 20;

  // clocks, resets and plusargs
  real         period_ns = 7.5;
  string       test = "basic";
  int          seed = 1;
  real         watchdog_ns = 1.0e6;
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;

  // design ports
  logic         cmd_valid;
  logic         cmd_ready;
  logic [127:0] cmd_data;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [63:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         rast_valid;
  logic         rast_ready;
  logic [63:0]  rast_data;
  logic [4:0]   rast_band;
  logic         rast_band_end;
  logic         rast_end;
  logic         rast_empty;
  logic [4:0]   rast_err;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // bench connections
  logic        accept;
  int          accept_window;
  int          in_flight;
  logic [23:0] beat_pointer;

  int          errors = 0;
  bit          stopping = 1'b0;
  bit          checking = 1'b0;
  int          case_windows = 0;
  string       case_name = "";
  logic [31:0] programmed_base = '0;
  logic [31:0] info [0:15];

  hornet_hex dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .rast_valid     (rast_valid),
    .rast_ready     (rast_ready),
    .rast_data      (rast_data),
    .rast_band      (rast_band),
    .rast_band_end  (rast_band_end),
    .rast_end       (rast_end),
    .rast_empty     (rast_empty),
    .rast_err       (rast_err),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  hx_tb_cmd_driver u_cmd (
    .clk           (clk),
    .checking      (checking),
    .rst_n         (rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .accept        (accept),
    .accept_window (accept_window),
    .in_flight     (in_flight)
  );

  hx_tb_axi_slave u_axi (
    .clk          (clk),
    .rst_n        (rst_n),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arcache  (axi_arcache),
    .axi_arprot   (axi_arprot),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .beat_pointer (beat_pointer)
  );

  hx_tb_rast_sink u_sink (
    .clk           (clk),
    .rst_n         (rst_n),
    .rast_valid    (rast_valid),
    .rast_ready    (rast_ready),
    .rast_data     (rast_data),
    .rast_band     (rast_band),
    .rast_band_end (rast_band_end),
    .rast_end      (rast_end),
    .rast_empty    (rast_empty),
    .rast_err      (rast_err),
    .accept        (accept),
    .accept_window (accept_window),
    .in_flight     (in_flight)
  );

  hx_tb_ring_master u_ring (
    .ring_clk       (ring_clk),
    .checking       (checking),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.1f ns %s: %s", $realtime, test, message);
  endfunction

  function automatic int total_errors();
    return errors + u_cmd.errors + u_axi.errors + u_sink.errors + u_ring.errors;
  endfunction

  task automatic finish_run();
    int total;
    stopping = 1'b1;
    total = total_errors();
    $display("run %s: %0d windows ended, %0d cut by core reset, %0d transfers, %0d bursts, %0d errors",
             test, u_sink.windows_ended, u_sink.windows_cut, u_sink.transfers, u_axi.bursts_issued, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  always @(posedge clk) begin
    if (!stopping && total_errors() >= MAX_ERRORS) begin
      $display("stopping after %0d errors", MAX_ERRORS);
      finish_run();
    end
  end

  // outputs held low during core reset, from the time step after it asserts
  realtime     core_reset_time = 0.0;

  always @(negedge rst_n)
    core_reset_time = $realtime;

  always @(posedge clk or negedge clk) begin
    if (checking && !rst_n && $realtime > core_reset_time) begin
      if (rast_valid)
        fail("rast_valid high during core reset");
      if (axi_arvalid)
        fail("axi_arvalid high during core reset");
      if (axi_rready)
        fail("axi_rready high during core reset");
    end
  end

  // bursts outstanding at the port, voided by the interface reset
  logic [23:0] port_pointer [$];
  int          port_length [$];
  int          port_beat = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_pointer.delete();
      port_length.delete();
      port_beat = 0;
    end else begin
      if (axi_rvalid && axi_rready) begin
        assert (port_pointer.size() > 0)
          else fail($sformatf("R beat for word %h with no burst outstanding", beat_pointer));
        if (port_pointer.size() > 0) begin
          if (beat_pointer != port_pointer[0] + 24'(port_beat))
            fail($sformatf("R beat for word %h, expected word %h of the oldest burst", beat_pointer, port_pointer[0] + 24'(port_beat)));
          if (axi_rlast != (port_beat == port_length[0]))
            fail($sformatf("rlast %b on beat %0d of a burst of %0d", axi_rlast, port_beat + 1, port_length[0] + 1));
          if (axi_rlast) begin
            void'(port_pointer.pop_front());
            void'(port_length.pop_front());
            port_beat = 0;
          end else begin
            port_beat++;
          end
        end
      end
      if (axi_arvalid && axi_arready) begin
        port_pointer.push_back(axi_araddr[26:3]);
        port_length.push_back(int'(axi_arlen));
      end
    end
  end

  // each window takes the base programmed when its command is accepted
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      programmed_base <= '0;
    else if (accept) begin
      u_axi.expected_base <= programmed_base[31:27];
      u_axi.previous_window <= u_axi.current_window;
      u_axi.current_window <= accept_window;
    end
  end

  function automatic logic [127:0] command(input logic [23:0] x0, input logic [23:0] y0, input logic [23:0] x1,
                                           input logic [23:0] y1, input logic [3:0] shift);
    return {3'b000, 1'b0, shift, 24'h000100, y1, x1, y0, x0};
  endfunction

  function automatic logic [79:0] command_error_transfer();
    return {3'd0, FLAG_COMMAND, 1'b1, 1'b1, 1'b0, 5'd0, 64'd0};
  endfunction

  // common steps

  task automatic start_case(input string name);
    int windows;
    int commands;
    case_name = name;
    u_axi.load(name);
    u_sink.load(name, windows);
    u_cmd.load(name, commands);
    if (windows != commands)
      fail($sformatf("%s.exp holds %0d windows for %0d commands", name, windows, commands));
    if (commands == 0)
      fail($sformatf("%s.cmd holds no command", name));
    case_windows = commands < windows ? commands : windows;
  endtask

  task automatic issue_case();
    for (int i = 0; i < case_windows; i++)
      u_cmd.offer_case(i);
  endtask

  task automatic wait_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while ((u_cmd.pending() > 0 || u_sink.flight.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: %0d commands unaccepted and %0d windows unfinished after %0d cycles",
                     what, u_cmd.pending(), u_sink.flight.size(), limit));
    repeat (20) @(posedge clk);
  endtask

  task automatic wait_ended(input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (u_sink.windows_ended < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: %0d of %0d windows ended after %0d cycles", what, u_sink.windows_ended, count, limit));
  endtask

  task automatic wait_accepted(input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (u_cmd.accepted < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: command not accepted after %0d cycles", what, limit));
  endtask

  task automatic wait_core_ready();
    #(CORE_READY_NS);
  endtask

  task automatic core_reset(input real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input real low_ns);
    ring_rst_n = 1'b0;
    #(low_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic write_base(input logic [31:0] value);
    u_ring.write(ADDRESS_DB_BASE, value);
    programmed_base = {value[31:27], 27'd0};
  endtask

  task automatic check_registers(input string when);
    logic [31:0] drops;
    u_ring.check(ADDRESS_STATUS, 32'd0, {"STATUS ", when});
    u_ring.check(ADDRESS_WINDOWS, u_sink.windows_ended, {"WINDOWS ", when});
    u_ring.check(ADDRESS_ERROR, {27'd0, u_sink.error_gathered}, {"ERROR ", when});
    u_ring.read(ADDRESS_DROPS, drops);
    if (u_sink.overflow_windows == 0 && drops != 0)
      fail($sformatf("DROPS %s reads %0d with no overflow flag", when, drops));
    if (drops < u_sink.overflow_windows)
      fail($sformatf("DROPS %s reads %0d for %0d windows with the overflow flag", when, drops, u_sink.overflow_windows));
    u_ring.check(ADDRESS_ID, ID_EXPECTED, {"ID ", when});
  endtask

  // throughput figures of the workload run

  bit          measuring = 1'b0;
  int          measure_window = -1;
  longint      cycle = 0;
  longint      cull_start = -1;
  longint      cull_stop = -1;
  longint      descent_start = -1;
  longint      descent_stop = -1;
  longint      bucket_start = -1;
  longint      bucket_stop = -1;
  longint      out_first = -1;
  longint      out_last = -1;
  int          out_transfers = 0;
  longint      latency_start = -1;
  longint      latency_stop = -1;

  function automatic bit covers(input logic [23:0] word);
    logic [23:0] first;
    first = axi_araddr[26:3];
    return axi_arvalid && axi_arready && word >= first && word <= first + 24'(axi_arlen);
  endfunction

  function automatic bit beat_of(input logic [23:0] word);
    return axi_rvalid && axi_rready && beat_pointer == word;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (measuring) begin
      if (accept)
        measure_window++;
      case (measure_window)
        0: begin
          if (beat_of(info[0][23:0] + 24'd3) && cull_stop < 0)
            cull_start = cycle;
          if (cull_start >= 0 && cull_stop < 0 && covers(info[1][23:0]))
            cull_stop = cycle;
        end
        1: begin
          if (descent_start < 0 && covers(info[2][23:0] + 24'd32))
            descent_start = cycle;
          if (descent_start >= 0 && descent_stop < 0 && covers(info[2][23:0] + 24'd96))
            descent_stop = cycle;
        end
        2: begin
          if (bucket_start < 0 && covers(info[3][23:0] + 24'd64))
            bucket_start = cycle;
          if (bucket_start >= 0 && bucket_stop < 0 && covers(info[3][23:0] + 24'd448))
            bucket_stop = cycle;
        end
        3: begin
          if (rast_valid && rast_ready) begin
            if (out_first < 0)
              out_first = cycle;
            out_last = cycle;
            out_transfers++;
          end
        end
        4: begin
          if (latency_stop < 0 && beat_of(info[4][23:0] + 24'd3))
            latency_start = cycle;
          if (latency_start >= 0 && latency_stop < 0 && rast_valid && rast_ready)
            latency_stop = cycle;
        end
        default: ;
      endcase
    end
  end

  function automatic void rate_figure(input string name, input longint value);
    $display("FIGURE %s %0d", name, value);
    if (value < RATE_MIN_PCT)
      fail($sformatf("%s is %0d, below the specification's %0d", name, value, RATE_MIN_PCT));
  endfunction

  task automatic print_figures();
    longint latency;
    if (cull_stop < 0)
      fail("cull_rate_pct: the leaf record read after the array was not seen");
    else
      rate_figure("cull_rate_pct", 100 * 1024 / (cull_stop - cull_start));
    if (descent_stop < 0)
      fail("descent_rate_pct: the reads of chain words 32 and 96 were not seen");
    else
      rate_figure("descent_rate_pct", 100 * 2 * 32 / (descent_stop - descent_start));
    if (bucket_stop < 0)
      fail("bucket_rate_pct: the reads of list words 64 and 448 were not seen");
    else
      rate_figure("bucket_rate_pct", 100 * 384 / (bucket_stop - bucket_start));
    if (out_transfers == 0)
      fail("out_rate_pct: no transfer of the output window was seen");
    else
      rate_figure("out_rate_pct", 100 * out_transfers / (out_last - out_first + 1));
    if (latency_stop < 0) begin
      fail("band_latency_cycles: the array record read or the first transfer was not seen");
    end else begin
      latency = latency_stop - latency_start - longint'(info[5]) - WALK_END_LATENCY;
      $display("FIGURE band_latency_cycles %0d", latency);
      if (latency > LATENCY_MAX_CYCLES)
        fail($sformatf("band_latency_cycles is %0d, above the specification's %0d", latency, LATENCY_MAX_CYCLES));
    end
  endtask

  // runs

  task automatic run_case(input string name, input int limit);
    int ended;
    start_case(name);
    ended = u_sink.windows_ended;
    issue_case();
    wait_idle(limit, name);
    if (u_sink.windows_ended != ended + case_windows)
      fail($sformatf("%0d of the %0d windows of %s ended", u_sink.windows_ended - ended, case_windows, name));
  endtask

  task automatic run_basic();
    u_axi.configure(10, 10, 0, 0, seed);
    u_sink.ready_high();
    run_case("basic", 200000);
    u_axi.configure(1, 12, 15, 10, seed + 11);
    u_sink.ready_random(80, seed + 13);
    run_case("basic", 200000);
    check_registers("after basic");
  endtask

  task automatic run_depth();
    u_axi.configure(3, 3, 20, 10, seed);
    u_sink.ready_high();
    run_case("depth", 200000);
    u_axi.configure(1, 30, 0, 0, seed + 17);
    u_sink.ready_random(50, seed + 19);
    run_case("depth", 200000);
    check_registers("after depth");
  endtask

  task automatic run_axierr();
    u_axi.configure(1, 16, 10, 10, seed);
    u_sink.ready_random(80, seed);
    run_case("axierr", 200000);
    if (u_axi.bad_words == 0)
      fail("axierr.rsp marks no word SLVERR or DECERR");
    u_axi.configure(10, 10, 0, 0, seed + 23);
    u_sink.ready_high();
    run_case("axierr", 200000);

    // an array record read again after its first element, bad on the second read
    run_case("transient", 20000);
    u_axi.configure(1, 16, 10, 10, seed + 29);
    u_sink.ready_random(80, seed + 31);
    run_case("transient", 20000);
    check_registers("after axierr");
  endtask

  task automatic run_random();
    string name;
    name = $sformatf("random%0d", seed);
    u_axi.configure(1, 24, 20, 15, seed * 7919);
    u_sink.ready_random(75, seed * 104729);
    u_cmd.gap_percent = 30;
    u_cmd.random_state = seed * 31 + 17;
    run_case(name, 300000);
    u_axi.configure(1, 1, 0, 0, seed * 7907);
    u_sink.ready_high();
    u_cmd.gap_percent = 0;
    run_case(name, 300000);
    check_registers({"after ", name});
  endtask

  task automatic run_ready();
    u_axi.configure(2, 2, 0, 0, seed);
    u_sink.ready_pattern();
    run_case("basic", 200000);
    u_sink.ready_pattern();
    run_case("capacity", 200000);
    u_sink.ready_random(60, seed);
    run_case("basic", 200000);
    run_case("capacity", 200000);
    valid_without_ready("basic");
    valid_without_ready("capacity");
    check_registers("after the ready patterns");
  endtask

  // rast_ready low from before two windows walk, then high once both have walked
  task automatic valid_without_ready(input string name);
    int waited;
    start_case(name);
    for (int i = 0; i < case_windows; i += 2) begin
      u_sink.ready_low();
      u_cmd.offer_case(i);
      if (i + 1 < case_windows)
        u_cmd.offer_case(i + 1);
      waited = 0;
      while (!rast_valid && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      if (!rast_valid)
        fail($sformatf("%s window %0d: rast_valid did not rise with rast_ready low", name, i));
      waited = 0;
      while (u_cmd.pending() > 0 && waited < 50000) begin
        @(posedge clk);
        waited++;
      end
      repeat (400) @(posedge clk);
      if (!rast_valid)
        fail($sformatf("%s window %0d: rast_valid fell with rast_ready low", name, i));
      if (u_sink.position != 0 || u_sink.flight.size() != (i + 1 < case_windows ? 2 : 1))
        fail($sformatf("%s window %0d: %0d windows in flight at transfer %0d with rast_ready low",
                       name, i, u_sink.flight.size(), u_sink.position));
      u_sink.ready_high();
      wait_idle(50000, $sformatf("%s windows %0d and %0d after rast_ready rose", name, i, i + 1));
    end
  endtask

  task automatic run_capacity();
    int expected_drops;
    logic [4:0] flags;
    u_axi.configure(4, 4, 0, 0, seed);
    u_sink.ready_high();
    start_case("capacity");
    expected_drops = 0;
    for (int i = 0; i < case_windows; i++) begin
      u_cmd.offer_case(i);
      wait_ended(i + 1, 50000, $sformatf("capacity window %0d", i));
      // every overflow window of this case drops exactly one piece
      flags = u_sink.window_error(i);
      if (flags[1])
        expected_drops++;
      u_ring.check(ADDRESS_DROPS, expected_drops, $sformatf("DROPS after capacity window %0d", i));
    end
    wait_idle(1000, "capacity");
    check_registers("after capacity");
  endtask

  task automatic run_workload();
    int count;
    start_case("workload");
    for (int i = 0; i < 16; i++)
      info[i] = 32'h0bad_0000;
    $readmemh("tests/cases/workload.info", info);
    if (info[6] != 32'hffff_ffff)
      fail("workload.info has no end line at line 6");
    if (case_windows != 5)
      fail($sformatf("workload holds %0d windows, expected 5", case_windows));
    u_axi.configure(10, 10, 0, 0, seed);
    u_sink.ready_high();

    measuring = 1'b1;
    measure_window = -1;
    for (int i = 0; i < 5; i++) begin
      u_cmd.offer_case(i);
      wait_ended(i + 1, 100000, $sformatf("workload window %0d", i));
    end
    measuring = 1'b0;
    print_figures();

    // the same windows back to back, with register traffic, for activity
    count = u_sink.windows_ended;
    issue_case();
    fork
      wait_idle(200000, "workload repeat");
      begin
        logic [31:0] value;
        for (int i = 0; i < 12; i++) begin
          u_ring.read(ADDRESS_STATUS, value);
          u_ring.check(ADDRESS_ID, ID_EXPECTED, "ID during windows");
          u_ring.read(ADDRESS_WINDOWS, value);
        end
      end
    join
    if (u_sink.windows_ended != count + 5)
      fail($sformatf("%0d windows ended in the repeat, expected 5", u_sink.windows_ended - count));
    check_registers("after workload");
  endtask

  // a core reset while bursts are outstanding, and while a window drains
  task automatic run_core_reset();
    int waited;
    int cut;
    int issued;
    start_case("basic");
    u_axi.configure(40, 40, 0, 0, seed);
    u_sink.ready_high();
    issue_case();

    // checked at the falling edge, after every process of the rising edge has run
    waited = 0;
    issued = u_axi.bursts_issued;
    while (waited < 20000) begin
      @(negedge clk);
      waited++;
      if (u_axi.outstanding == 8 && u_axi.bursts_issued != issued && u_sink.flight.size() > 0)
        break;
      issued = u_axi.bursts_issued;
    end
    if (waited >= 20000)
      fail("eight bursts were never outstanding during a walk");
    $display("core reset with %0d bursts outstanding and %0d windows in flight at %0.1f ns",
             u_axi.outstanding, u_sink.flight.size(), $realtime);
    cut = u_sink.windows_cut;
    #(period_ns * 0.13);
    core_reset(period_ns * 6.0 + 2.9);
    if (u_sink.windows_cut == cut)
      fail("the core reset cut no window");

    // the waiting command is taken in the first cycle that cmd_ready is high
    waited = 0;
    while (!cmd_ready && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (!cmd_ready)
      fail("cmd_ready never rose after the core reset");
    else if (!cmd_valid)
      fail("no command was on offer when cmd_ready first rose");
    u_axi.latency_min = 6;
    u_axi.latency_max = 6;
    u_sink.ready_random(70, seed);

    // a reset while a window drains
    waited = 0;
    while (waited < 100000) begin
      @(negedge clk);
      waited++;
      if (u_cmd.pending() == 0 && u_sink.flight.size() == 0)
        issue_case();
      if (rast_valid && u_sink.position >= 1 && u_sink.position + 1 < u_sink.head_length())
        break;
    end
    if (waited >= 100000)
      fail("no window was seen draining");
    $display("core reset while window %0d drains, after %0d of %0d transfers, %0d windows in flight at %0.1f ns",
             u_sink.head_window(), u_sink.position, u_sink.head_length(), u_sink.flight.size(), $realtime);
    #(period_ns * 0.11);
    core_reset(period_ns * 3.0 + 1.7);

    // a reset with one window draining and the next one walking
    waited = 0;
    while (waited < 100000) begin
      @(negedge clk);
      waited++;
      if (u_cmd.pending() == 0 && u_sink.flight.size() == 0)
        issue_case();
      if (u_sink.flight.size() == 2 && u_sink.position >= 1)
        break;
    end
    if (waited >= 100000)
      fail("two windows were never in flight with one draining");
    $display("core reset with two windows in flight at %0.1f ns", $realtime);
    #(period_ns * 0.23);
    core_reset(period_ns * 2.0 + 3.3);

    u_sink.ready_high();
    wait_idle(200000, "basic after the core resets");
    wait_core_ready();
    check_registers("after the core resets");
    reset_sweep();
  endtask

  // a core reset at each cycle of one window, and the whole window after each
  task automatic reset_sweep();
    int length;
    int ended;
    int cut;
    start_case("sweep");
    u_axi.configure(2, 2, 0, 0, seed);
    u_sink.ready_high();

    // cycles from acceptance to the end transfer
    accept_sweep();
    ended = u_sink.windows_ended;
    length = 0;
    while (u_sink.windows_ended == ended && length < 5000) begin
      @(negedge clk);
      length++;
    end
    if (u_sink.windows_ended == ended)
      fail("the sweep window did not end");
    wait_idle(1000, "sweep");

    // each walk starts from an idle core with a fixed latency, so its cycles repeat
    for (int step = 0; step < length; step++) begin
      cut = u_sink.windows_cut;
      accept_sweep();
      repeat (step) @(negedge clk);
      #(period_ns * 0.3);
      core_reset(period_ns * 2.0 + 1.1);
      if (u_sink.windows_cut != cut + 1)
        fail($sformatf("the core reset %0d cycles after acceptance cut %0d windows", step, u_sink.windows_cut - cut));

      ended = u_sink.windows_ended;
      u_cmd.offer_case(0);
      wait_idle(5000, $sformatf("sweep after the reset at cycle %0d", step));
      if (u_sink.windows_ended != ended + 1)
        fail($sformatf("the sweep window after the reset at cycle %0d did not end", step));
    end
    $display("reset sweep over %0d cycles of the window", length);
    wait_core_ready();
    check_registers("after the reset sweep");
  endtask

  task automatic accept_sweep();
    int accepted;
    int waited;
    accepted = u_cmd.accepted;
    u_cmd.offer_case(0);
    waited = 0;
    while (u_cmd.accepted == accepted && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (u_cmd.accepted == accepted)
      fail("the sweep window was not accepted");
  endtask

  // every register through the ring
  task automatic run_ring();
    logic [31:0] value;
    logic [31:0] status;
    bit error;
    int accepted;
    int ended;
    int bursts;
    int expected_drops;
    int window;
    bit received;
    bit set_seen;
    int set_first;
    int steps;
    int handled_first;
    logic [7:0] unmapped [5];
    logic [4:0] flags;

    unmapped = '{8'h06, 8'h07, 8'h10, 8'h80, 8'hff};
    start_case("capacity");
    u_axi.configure(4, 4, 0, 0, seed);
    u_sink.ready_high();

    // reset values and read-only registers
    u_ring.check(ADDRESS_ID, ID_EXPECTED, "ID");
    u_ring.check(ADDRESS_DB_BASE, 32'd0, "DB_BASE at reset");
    u_ring.check(ADDRESS_STATUS, 32'd0, "STATUS at reset");
    u_ring.check(ADDRESS_ERROR, 32'd0, "ERROR at reset");
    u_ring.check(ADDRESS_WINDOWS, 32'd0, "WINDOWS at reset");
    u_ring.check(ADDRESS_DROPS, 32'd0, "DROPS at reset");
    u_ring.write(ADDRESS_ID, 32'hffff_ffff);
    u_ring.check(ADDRESS_ID, ID_EXPECTED, "ID after a write");
    u_ring.write(ADDRESS_STATUS, 32'hffff_ffff);
    u_ring.check(ADDRESS_STATUS, 32'd0, "STATUS after a write");

    // only bits 31:27 of DB_BASE are held
    write_base(32'hffff_ffff);
    u_ring.check(ADDRESS_DB_BASE, 32'hf800_0000, "DB_BASE after writing ones");
    write_base(32'h07ff_ffff);
    u_ring.check(ADDRESS_DB_BASE, 32'h0000_0000, "DB_BASE after writing low bits");
    write_base(32'h5a5a_5a5a);
    u_ring.check(ADDRESS_DB_BASE, 32'h5800_0000, "DB_BASE after writing 5a5a5a5a");
    write_base(32'h0);

    // unmapped addresses answer with an error and change nothing
    foreach (unmapped[i]) begin
      u_ring.access(OP_READ, unmapped[i], 32'd0, error, value);
      if (!error)
        fail($sformatf("read of unmapped address %h answered without error", unmapped[i]));
      u_ring.access(OP_WRITE, unmapped[i], 32'hffff_ffff, error, value);
      if (!error)
        fail($sformatf("write to unmapped address %h answered without error", unmapped[i]));
    end
    u_ring.check(ADDRESS_DB_BASE, 32'd0, "DB_BASE after unmapped writes");
    u_ring.check(ADDRESS_ERROR, 32'd0, "ERROR after unmapped writes");
    u_ring.check(ADDRESS_DROPS, 32'd0, "DROPS after unmapped writes");

    // runs for other nodes
    u_ring.send_pass({16'h1234, 16'h5678, OP_READ, 6'd2, ADDRESS_DB_BASE}, 3);
    u_ring.send_pass({16'hffff, 16'hffff, OP_WRITE, 6'd1, ADDRESS_DB_BASE}, 3);
    u_ring.send_pass({16'h0f0f, 16'hf0f0, OP_READ, 6'd63, 8'h42}, 3);
    u_ring.send_pass({16'hdead, 16'hbeef, OP_RESPONSE, 6'd1, ADDRESS_DB_BASE}, 3);
    u_ring.send_pass({16'h0000, 16'h0000, OP_RESPONSE, 6'd0, ADDRESS_ID}, 3);
    u_ring.send_pass({16'ha5a5, 16'h5a5a, 2'b00, 6'd0, ADDRESS_DB_BASE}, 3);
    u_ring.expect_silence(20, "runs for other nodes");
    u_ring.check(ADDRESS_DB_BASE, 32'd0, "DB_BASE after a write for another node");

    // short and long runs for this node
    u_ring.send_run({16'hffff, OP_WRITE, 6'd0, ADDRESS_DB_BASE}, 2);
    u_ring.expect_silence(40, "a run of two beats");
    u_ring.send_run({OP_READ, 6'd0, ADDRESS_ID}, 1);
    u_ring.expect_silence(40, "a run of one beat");
    u_ring.check(ADDRESS_DB_BASE, 32'd0, "DB_BASE after a run of two beats");
    u_ring.send_run({16'h1111, 16'h4000, 16'h0000, OP_WRITE, 6'd0, ADDRESS_DB_BASE}, 4);
    u_ring.receive(ADDRESS_DB_BASE, received, error, value);
    if (error || value != 0)
      fail("a run of four beats was not answered as a write");
    u_ring.expect_silence(20, "a run of four beats");
    u_ring.check(ADDRESS_DB_BASE, 32'h4000_0000, "DB_BASE after a run of four beats");

    // a request during the previous access is discarded
    u_ring.send_run({16'h1000, 16'h0000, OP_WRITE, 6'd0, ADDRESS_DB_BASE}, 3);
    u_ring.send_run({16'h2000, 16'h0000, OP_WRITE, 6'd0, ADDRESS_DB_BASE}, 3);
    u_ring.receive(ADDRESS_DB_BASE, received, error, value);
    if (error)
      fail("the first of two close writes answered with an error");
    u_ring.expect_silence(40, "a request during an access");
    u_ring.check(ADDRESS_DB_BASE, 32'h1000_0000, "DB_BASE after two close writes");

    // a read of ID 0 to 9 idle cycles after a write is discarded until the write has its response
    handled_first = -1;
    for (int gap = 0; gap < 10; gap++) begin
      logic [31:0] written;
      bit answered;
      written = {5'(gap + 1), 27'd0};
      u_ring.send_run({written[31:16], written[15:0], OP_WRITE, 6'd0, ADDRESS_DB_BASE}, 3);
      u_ring.idle(gap);
      u_ring.send_run({32'd0, OP_READ, 6'd0, ADDRESS_ID}, 3);
      u_ring.receive(ADDRESS_DB_BASE, received, error, value);
      if (error)
        fail($sformatf("a write followed by a read %0d cycles later answered with an error", gap));
      u_ring.idle(20);
      answered = u_ring.responses.size() > 0;
      if (answered) begin
        u_ring.receive(ADDRESS_ID, received, error, value);
        if (error || value != ID_EXPECTED)
          fail($sformatf("a read of ID %0d cycles after a write answered %s with %h", gap, error ? "an error" : "normally", value));
        if (handled_first < 0)
          handled_first = gap;
      end else if (handled_first >= 0) begin
        fail($sformatf("a read %0d cycles after a write was discarded, but one %0d cycles after was answered", gap, handled_first));
      end
      u_ring.check(ADDRESS_DB_BASE, written, $sformatf("DB_BASE after a write followed by a read %0d cycles later", gap));
    end
    if (handled_first < 0)
      fail("no read after a write was answered");
    else if (handled_first == 0)
      fail("a read sent right after a write was answered");
    $display("a read after a write for this node is answered from %0d idle cycles on", handled_first);
    write_base(32'h0);

    // a read answered between runs one idle cycle apart
    u_ring.read_amid_runs(ADDRESS_ID, ID_EXPECTED, 1, 60);
    u_ring.read_amid_runs(ADDRESS_ID, ID_EXPECTED, 3, 30);
    u_ring.read_amid_runs(ADDRESS_ID, ID_EXPECTED, 5, 20);
    u_ring.expect_silence(10, "reads among other runs");
    u_ring.check(ADDRESS_ID, ID_EXPECTED, "ID after reads among other runs");

    // STATUS while windows walk and wait
    u_axi.hold = 1'b1;
    u_sink.ready_low();
    accepted = u_cmd.accepted;
    u_cmd.offer_case(0);
    wait_accepted(accepted + 1, 1000, "first window");
    u_ring.check(ADDRESS_STATUS, 32'h5, "STATUS with one window walking");
    u_cmd.offer_case(1);
    u_ring.idle(4);
    if (u_cmd.accepted != accepted + 1)
      fail("a command was accepted while a window was walking");
    u_axi.hold = 1'b0;
    wait_accepted(accepted + 2, 20000, "second window");
    u_axi.hold = 1'b1;
    u_ring.check(ADDRESS_STATUS, 32'h6, "STATUS with one window waiting and one walking");
    u_axi.hold = 1'b0;
    steps = 0;
    do begin
      u_ring.read(ADDRESS_STATUS, status);
      if (status != 32'h6 && status != 32'h2)
        fail($sformatf("STATUS reads %h while the second window ends its walk", status));
      steps++;
    end while (status != 32'h2 && steps < 50);
    if (status != 32'h2)
      fail("STATUS never showed two windows waiting");
    u_sink.ready_high();
    wait_idle(50000, "the STATUS windows");
    u_ring.check(ADDRESS_STATUS, 32'h0, "STATUS between windows");
    u_ring.check(ADDRESS_WINDOWS, 32'd2, "WINDOWS after two windows");
    u_ring.write(ADDRESS_WINDOWS, 32'hffff_ffff);
    u_ring.check(ADDRESS_WINDOWS, 32'd2, "WINDOWS after a write");

    // drops and the gathered flags
    expected_drops = 0;
    for (int i = 2; i < case_windows; i++) begin
      u_cmd.offer_case(i);
      wait_ended(u_sink.windows_ended + 1, 50000, $sformatf("capacity window %0d", i));
      flags = u_sink.window_error(i);
      if (flags[1])
        expected_drops++;
      u_ring.check(ADDRESS_DROPS, expected_drops, $sformatf("DROPS after capacity window %0d", i));
    end
    if (expected_drops == 0)
      fail("the capacity case has no window with the overflow flag");
    window = u_sink.add_window(command_error_transfer());
    u_cmd.offer(command(24'd100, 24'd0, 24'd100, 24'd64, 4'd4), window);
    wait_idle(2000, "a command error window");
    u_ring.check(ADDRESS_ERROR, {27'd0, u_sink.error_gathered}, "ERROR gathered");
    if (u_sink.error_gathered != (FLAG_OVERFLOW | FLAG_COMMAND))
      fail($sformatf("the windows so far gathered flags %b, expected %b", u_sink.error_gathered, FLAG_OVERFLOW | FLAG_COMMAND));
    u_ring.write(ADDRESS_ERROR, {27'd0, FLAG_OVERFLOW});
    u_sink.clear_error(FLAG_OVERFLOW);
    u_ring.check(ADDRESS_ERROR, {27'd0, FLAG_COMMAND}, "ERROR after clearing the overflow flag");
    u_ring.write(ADDRESS_ERROR, 32'hffff_ffe0);
    u_ring.check(ADDRESS_ERROR, {27'd0, FLAG_COMMAND}, "ERROR after writing ones to unused bits");
    u_ring.write(ADDRESS_ERROR, 32'hffff_ffff);
    u_sink.clear_error(5'h1f);
    u_ring.check(ADDRESS_ERROR, 32'd0, "ERROR after clearing every flag");
    u_ring.write(ADDRESS_DROPS, 32'h0000_1234);
    u_sink.clear_drops();
    u_ring.check(ADDRESS_DROPS, 32'd0, "DROPS after a write");

    // clearing write raced against a window end
    set_seen = 1'b0;
    set_first = -1;
    for (int step = 0; step <= 25; step++) begin
      logic [127:0] data;
      case (step % 4)
        0: data = command(24'd100, 24'd0, 24'd100, 24'd64, 4'd4);
        1: data = command(24'd0, 24'd50, 24'd64, 24'd20, 4'd4);
        2: data = command(24'd0, 24'd0, 24'd131073, 24'd64, 4'd4);
        default: data = command(24'd0, 24'd0, 24'd64, 24'd64, 4'd12);
      endcase
      bursts = u_axi.bursts_issued;
      ended = u_sink.windows_ended;
      accepted = u_cmd.accepted;
      u_sink.ready_low();
      window = u_sink.add_window(command_error_transfer());
      u_cmd.offer(data, window);
      wait_accepted(accepted + 1, 1000, "a command error window");
      repeat (40) @(posedge clk);
      fork
        begin
          u_ring.access(OP_WRITE, ADDRESS_ERROR, 32'h1f, error, value);
          if (error)
            fail("a clearing write to ERROR answered with an error");
        end
        begin
          @(posedge ring_clk);
          if (step < 25)
            repeat (step * 3) @(posedge clk);
          else
            repeat (40) @(posedge ring_clk);
          u_sink.ready_high();
        end
      join
      wait_ended(ended + 1, 1000, "a command error window");
      if (u_axi.bursts_issued != bursts)
        fail("a command error window read the database");
      u_ring.read(ADDRESS_ERROR, value);
      if (value != 0 && value != {27'd0, FLAG_COMMAND})
        fail($sformatf("ERROR reads %h after one command error window", value));
      if (value[4] && !set_seen) begin
        set_seen = 1'b1;
        set_first = step;
      end else if (!value[4] && set_seen) begin
        fail($sformatf("the command flag survived a clear at release step %0d but not at step %0d", set_first, step));
      end
      if (value[4])
        u_ring.write(ADDRESS_ERROR, {27'd0, FLAG_COMMAND});
      u_sink.clear_error(5'h1f);
    end
    if (set_first == 0)
      fail("a window end before the clearing write was not cleared");
    if (!set_seen)
      fail("a window end after the clearing write did not set ERROR");
    $display("clearing write against a window end: the command flag stays set from release step %0d (%0d clk cycles)", set_first, 3 * set_first);

    // DB_BASE goes to the AXI address of windows accepted after the write
    write_base(32'ha800_0000);
    u_axi.hold = 1'b1;
    accepted = u_cmd.accepted;
    u_cmd.offer_case(0);
    wait_accepted(accepted + 1, 1000, "a window with DB_BASE set");
    write_base(32'h3000_0000);
    u_axi.hold = 1'b0;
    wait_idle(50000, "a window with DB_BASE set");
    u_cmd.offer_case(1);
    wait_idle(50000, "a window after DB_BASE changed");
    write_base(32'h0);
    u_cmd.offer_case(0);
    wait_idle(50000, "a window after DB_BASE cleared");
    check_registers("after the register tests");
  endtask

  // a run whose first beat arrives at edge ARRIVAL of ring_clk after ring_rst_n rises, OFFSET_NS after an edge
  task automatic send_after_ring_reset(input int arrival, input real offset_ns, input logic [47:0] beats);
    ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    if (arrival == 1) begin
      fork
        u_ring.send_run(beats, 3);
        begin
          @(posedge ring_clk);
          #(offset_ns);
          ring_rst_n = 1'b1;
        end
      join
    end else begin
      @(posedge ring_clk);
      #(offset_ns);
      ring_rst_n = 1'b1;
      repeat (arrival - 2) @(posedge ring_clk);
      u_ring.send_run(beats, 3);
    end
  endtask

  // a write for this node and a run passed on, arriving at one edge after a ring reset
  task automatic ring_release_step(input int arrival, input real offset_ns, input bit handled,
                                   inout logic [31:0] current, input string when);
    logic [31:0] written;
    logic [47:0] passing;
    bit received;
    bit error;
    logic [31:0] value;
    written = {current[31:27] + 5'd1, 27'd0};
    passing = {16'h2468, 16'h1357, OP_WRITE, 6'd3, ADDRESS_DB_BASE};
    send_after_ring_reset(arrival, offset_ns, {written[31:16], written[15:0], OP_WRITE, 6'd0, ADDRESS_DB_BASE});
    if (handled) begin
      u_ring.receive(ADDRESS_DB_BASE, received, error, value);
      if (error)
        fail($sformatf("a write arriving at edge %0d after a ring reset (%s) answered with an error", arrival, when));
      current = written;
    end else begin
      u_ring.expect_silence(12, $sformatf("a write arriving at edge %0d after a ring reset (%s)", arrival, when));
    end
    u_ring.check(ADDRESS_DB_BASE, current, $sformatf("DB_BASE after a write arriving at edge %0d after a ring reset (%s)", arrival, when));

    send_after_ring_reset(arrival, offset_ns, passing);
    if (handled)
      u_ring.expect_passed(passing, 3);
    else
      u_ring.expect_silence(12, $sformatf("a run for another node arriving at edge %0d after a ring reset (%s)", arrival, when));
  endtask

  // ring reset alone, core reset alone and short core resets during accesses
  task automatic run_ring_reset();
    logic [31:0] value;
    logic [31:0] current;
    logic [31:0] written;
    bit error;
    bit received;
    bit answered;
    bit effect_seen;
    int effect_hits;
    int error_answers;
    int normal_answers;
    real release_offsets [3];
    int window;
    int waited;

    release_offsets = '{2.5, 19.0, 37.5};
    u_sink.ready_high();

    // ring reset during a write
    current = 32'd0;
    effect_seen = 1'b0;
    effect_hits = 0;
    for (int step = 0; step < 12; step++) begin
      bit completed;
      written = {5'(step + 1), 27'h0};
      u_ring.send_run({written[31:16], written[15:0], OP_WRITE, 6'd0, ADDRESS_DB_BASE}, 3);
      #(step * RING_PERIOD_NS / 2.0 + 3.1);
      completed = u_ring.responses.size() > 0;
      answered = completed || u_ring.incoming_active;
      ring_reset(RING_PERIOD_NS * 3.0 + 7.3);
      if (completed) begin
        u_ring.receive(ADDRESS_DB_BASE, received, error, value);
        if (error)
          fail("a write answered before the ring reset reported an error");
      end
      // the first ring cycle in which the node's own reset, behind its two-flop synchronizer, is released
      @(posedge ring_clk);
      u_ring.read(ADDRESS_DB_BASE, value);
      if (value != written && value != current)
        fail($sformatf("DB_BASE reads %h after a ring reset during a write of %h", value, written));
      if (answered && value != written)
        fail($sformatf("DB_BASE reads %h after an answered write of %h", value, written));
      if (value == written && !answered)
        effect_hits++;
      if (value == written)
        effect_seen = 1'b1;
      else if (effect_seen)
        fail($sformatf("a write cut by a ring reset at step %0d did not take effect, but one cut earlier did", step));
      u_ring.expect_silence(20, "a ring reset during a write");
      current = value;
    end
    if (effect_hits == 0)
      fail("no ring reset fell between a write reaching the core and its response");
    $display("ring reset during a write: %0d of 12 steps completed in the core without a response", effect_hits);

    // beats that arrive during a ring reset are lost
    ring_rst_n = 1'b0;
    u_ring.send_run({16'h8000, 16'h0000, OP_WRITE, 6'd0, ADDRESS_DB_BASE}, 3);
    u_ring.send_run({16'h1111, 16'h2222, OP_READ, 6'd3, ADDRESS_ID}, 3);
    #(7.9);
    ring_rst_n = 1'b1;
    u_ring.expect_silence(20, "runs sent during a ring reset");
    u_ring.check(ADDRESS_DB_BASE, current, "DB_BASE after a write sent during a ring reset");

    // a ring reset with no access, then a write in the first cycle the node can take it
    #(RING_PERIOD_NS * 0.3);
    ring_reset(RING_PERIOD_NS * 2.0 + 11.1);
    @(posedge ring_clk);
    u_ring.write(ADDRESS_DB_BASE, 32'h6800_0000);
    u_ring.check(ADDRESS_DB_BASE, 32'h6800_0000, "DB_BASE written right after a ring reset");

    // the node leaves reset at the second ring_clk edge after ring_rst_n rises
    current = 32'h6800_0000;
    foreach (release_offsets[i]) begin
      for (int arrival = 1; arrival <= 3; arrival++)
        ring_release_step(arrival, release_offsets[i], arrival == 3, current,
                          $sformatf("released %0.1f ns after an edge", release_offsets[i]));
    end

    // with scan_mode high the node leaves reset as ring_rst_n rises
    scan_mode = 1'b1;
    foreach (release_offsets[i])
      ring_release_step(1, release_offsets[i], 1'b1, current, "scan_mode high");
    scan_mode = 1'b0;
    u_ring.idle(2);

    // a short ring reset just after a write reaches the core, then a second write
    for (int step = 0; step < 4; step++) begin
      logic [31:0] first_value;
      logic [31:0] second_value;
      first_value = {5'(step + 9), 27'd0};
      second_value = {5'(step + 20), 27'd0};
      u_ring.send_run({first_value[31:16], first_value[15:0], OP_WRITE, 6'd0, ADDRESS_DB_BASE}, 3);
      @(posedge ring_clk);
      #(5.0 + step * 8.0);
      ring_reset(10.0);
      repeat (step % 2 + 1) @(posedge ring_clk);
      u_ring.write(ADDRESS_DB_BASE, second_value);
      u_ring.expect_silence(20, "a write after a ring reset that cut an access");
      u_ring.check(ADDRESS_DB_BASE, second_value, "DB_BASE after a write that followed an access cut by a ring reset");
    end

    // core reset during an access: a normal answer only for an access done before the reset
    error_answers = 0;
    normal_answers = 0;
    for (int step = 0; step < 16; step++) begin
      bit reading;
      reading = step % 2 == 0;
      current = {5'(step + 3), 27'd0};
      write_base(current);
      written = {5'(step + 17), 27'd0};
      if (reading)
        u_ring.send_run({32'd0, OP_READ, 6'd0, ADDRESS_DB_BASE}, 3);
      else
        u_ring.send_run({written[31:16], written[15:0], OP_WRITE, 6'd0, ADDRESS_DB_BASE}, 3);
      #((step / 2) * 25.0 + 2.3);
      core_reset(period_ns * 4.0 + 1.1);
      u_ring.receive(ADDRESS_DB_BASE, received, error, value);
      if (received) begin
        if (error) begin
          error_answers++;
          if (value != 0)
            fail($sformatf("error response carries %h", value));
        end else begin
          normal_answers++;
          if (reading && value != current)
            fail($sformatf("read answered normally across a core reset with %h, expected %h", value, current));
          if (!reading && value != 0)
            fail($sformatf("write answered normally across a core reset with data %h", value));
        end
      end
      wait_core_ready();
      u_ring.check(ADDRESS_DB_BASE, 32'd0, $sformatf("DB_BASE after a core reset during an access (step %0d)", step));
    end
    if (error_answers == 0)
      fail("no core reset fell inside an access");
    $display("core reset during an access: %0d error and %0d normal responses", error_answers, normal_answers);

    // accesses while the core is in reset and in the first ring cycle after it
    #(period_ns * 0.4);
    rst_n = 1'b0;
    u_ring.access(OP_WRITE, ADDRESS_DB_BASE, 32'h7800_0000, error, value);
    if (!error)
      fail("a write during a core reset answered without error");
    rst_n = 1'b1;
    u_ring.access(OP_WRITE, ADDRESS_DB_BASE, 32'h7000_0000, error, value);
    if (!error)
      fail("a write in the first ring cycle after a core reset answered without error");
    wait_core_ready();
    u_ring.check(ADDRESS_DB_BASE, 32'd0, "DB_BASE after writes during and right after a core reset");

    // short core resets at eight phases of ring_clk, each followed by a write and a read back
    current = 32'd0;
    error_answers = 0;
    for (int length = 1; length <= 6; length++) begin
      for (int phase = 0; phase < 8; phase++) begin
        bit reading;
        reading = (length + phase) % 2 == 0;
        written = {5'(length * 4 + phase), 27'd0};
        if (reading)
          u_ring.send_run({32'd0, OP_READ, 6'd0, ADDRESS_DB_BASE}, 3);
        else
          u_ring.send_run({16'h5000, 16'h0000, OP_WRITE, 6'd0, ADDRESS_DB_BASE}, 3);
        repeat ((length + phase) % 4) @(posedge ring_clk);
        #(phase * RING_PERIOD_NS / 8.0 + 0.7);
        core_reset(period_ns * length);
        u_ring.receive(ADDRESS_DB_BASE, received, error, value);
        if (received && error)
          error_answers++;
        if (received && !error && reading && value != current)
          fail($sformatf("read answered normally across a %0d-cycle core reset with %h, expected %h", length, value, current));
        wait_core_ready();
        write_base(written);
        u_ring.check(ADDRESS_DB_BASE, written, $sformatf("DB_BASE after a %0d-cycle core reset at phase %0d", length, phase));
        current = written;
      end
    end
    $display("short core resets: %0d of 48 accesses answered with an error", error_answers);

    // a core reset between two clk edges, in the cycle after a command is accepted
    for (int bypass = 0; bypass < 2; bypass++) begin
      bit ready_first;
      bit ready_second;
      string mode;
      mode = bypass == 1 ? "with scan_mode high" : "with scan_mode low";
      scan_mode = bypass == 1;
      window = u_sink.add_window(command_error_transfer());
      u_cmd.offer(command(24'd100, 24'd0, 24'd100, 24'd64, 4'd4), window);
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
      end while (!(cmd_valid && cmd_ready) && waited < 1000);
      if (waited >= 1000)
        fail($sformatf("a command was not accepted %s", mode));
      @(posedge clk);
      #(period_ns * 0.2);
      core_reset(period_ns * 0.3);
      @(posedge clk);
      #(0.1);
      ready_first = cmd_ready;
      @(posedge clk);
      #(0.1);
      ready_second = cmd_ready;
      scan_mode = 1'b0;
      if (bypass == 1 && !ready_second)
        fail("with scan_mode high, cmd_ready was low after the second clk edge after rst_n rose");
      if (bypass == 0 && (ready_first || ready_second))
        fail("cmd_ready rose before the core reset synchronizer released the core");
      wait_core_ready();
      u_ring.check(ADDRESS_STATUS, 32'd0, {"STATUS after a core reset in the cycle after an accept ", mode});
      u_ring.check(ADDRESS_WINDOWS, 32'd0, {"WINDOWS after a core reset in the cycle after an accept ", mode});
    end
    check_registers("after the reset tests");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    u_cmd.random_state = seed * 2654435761 + 1;

    case (test)
      "workload", "core_reset", "ready": watchdog_ns = 2.0e6;
      "ring", "ring_reset": watchdog_ns = 1.0e6;
      default: watchdog_ns = 1.5e6;
    endcase
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(13.7);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    // both resets, released at unrelated times
    #2.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(period_ns * 10.0 + 1.3);
    rst_n = 1'b1;
    // a random start can leave a reset synchronizer low, so that the reset acts only at a clock edge
    checking = 1'b1;
    #(RING_PERIOD_NS * 4.0 + 7.7);
    ring_rst_n = 1'b1;
    wait_core_ready();

    case (test)
      "basic":      run_basic();
      "workload":   run_workload();
      "ready":      run_ready();
      "capacity":   run_capacity();
      "depth":      run_depth();
      "axierr":     run_axierr();
      "core_reset": run_core_reset();
      "ring":       run_ring();
      "ring_reset": run_ring_reset();
      "random":     run_random();
      default:      fail($sformatf("unknown test %s", test));
    endcase

    u_ring.expect_silence(10, "the run");
    if (u_sink.flight.size() > 0)
      fail($sformatf("%0d windows did not end", u_sink.flight.size()));
    finish_run();
  end

endmodule
