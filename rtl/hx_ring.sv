module hx_ring
  import hx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  // also a synchronous clear of the request flop, which has no reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic        ring_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        command_accepted,
  input  logic        walking,
  input  logic        window_done,
  input  logic [4:0]  window_error,
  input  logic [2:0]  drop_count,
  output logic [4:0]  base_register
);

  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;
  localparam logic [3:0] READY_DELAY = 4'd15;

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_PENDING,
    NODE_ACTIVE,
    NODE_RESPOND,
    NODE_SEND_LOW,
    NODE_SEND_HIGH,
    NODE_SEND_GAP,
    NODE_COMMIT
  } node_state_t;

  typedef enum logic [1:0] {
    RUN_DROP,
    RUN_PASS,
    RUN_TAKE
  } run_mode_t;

  // ring side
  node_state_t node_state;
  run_mode_t   run_mode;
  run_mode_t   beat_mode;
  run_mode_t   header_mode;
  logic        in_run;
  logic [1:0]  beat_count;
  logic [1:0]  beat_index;
  logic        header;
  logic [1:0]  in_op;
  logic [5:0]  in_hops;
  logic        in_request;
  logic        sending;
  logic        pass;
  logic [15:0] pass_data;
  logic        take_done;
  logic        send_start;
  logic        issue;
  logic        complete;
  logic        ready_sync;
  logic        acknowledge_sync;
  logic        request;
  logic [7:0]  access_address;
  logic        access_write;
  logic [4:0]  access_base;
  logic [4:0]  access_flags;
  logic [7:0]  packet_address;
  logic        packet_write;
  logic [31:0] packet_data;
  logic        response_error;

  // core side
  logic        request_sync;
  logic        acknowledge;
  logic        ready;
  logic [3:0]  ready_count;
  logic        request_new;
  logic        take;
  logic        execute;
  logic        refuse;
  logic [7:0]  core_address;
  logic        core_write;
  logic [4:0]  core_base;
  logic [4:0]  core_flags;
  logic        write_enable;
  logic        address_valid;
  logic [31:0] read_value;
  logic [31:0] read_hold;
  logic        error_hold;
  logic [4:0]  db_base;
  logic [1:0]  windows_in_flight;
  logic [4:0]  error_flags;
  logic [4:0]  error_clear;
  logic [31:0] windows;
  logic [31:0] drops;
  logic [3:0]  drops_low;
  logic [28:0] drops_high;
  logic        drops_full;
  logic        drops_clear;

  // run decode
  // in_run has no reset and follows the ring through a ring reset, so the tail
  // of a run cut by the reset is dropped instead of being read as a header
  always_ff @(posedge ring_clk) begin
    in_run <= ring_in_valid;
  end

  assign header = ring_in_valid && !in_run;
  assign in_op = ring_in_data[15:14];
  assign in_hops = ring_in_data[13:8];
  assign in_request = in_op == OP_READ || in_op == OP_WRITE;
  assign sending = node_state == NODE_COMMIT || node_state == NODE_SEND_LOW || node_state == NODE_SEND_HIGH
                   || node_state == NODE_SEND_GAP;

  always_comb begin
    header_mode = RUN_PASS;
    if (sending) begin
      header_mode = RUN_DROP;
    end else if (in_request && in_hops == 6'd0) begin
      header_mode = node_state == NODE_IDLE ? RUN_TAKE : RUN_DROP;
    end
  end

  assign beat_mode = header ? header_mode : run_mode;
  assign beat_index = header ? 2'd0 : beat_count;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      run_mode <= RUN_DROP;
      beat_count <= 2'd0;
    end else if (ring_in_valid) begin
      run_mode <= beat_mode;
      beat_count <= beat_index == 2'd3 ? 2'd3 : beat_index + 2'd1;
    end
  end

  // pass on
  assign pass = ring_in_valid && beat_mode == RUN_PASS;
  assign pass_data = header && in_request ? {in_op, in_hops - 6'd1, ring_in_data[7:0]} : ring_in_data;

  // node state
  assign take_done = ring_in_valid && beat_mode == RUN_TAKE && beat_index == 2'd2;
  assign issue = node_state == NODE_PENDING && ready_sync && !request && !acknowledge_sync;
  assign complete = node_state == NODE_ACTIVE && acknowledge_sync;
  // the header needs an idle output cycle before it and no beat arriving with
  // it. A cycle with no beat arriving while the last beat of a run leaves
  // commits the node, so that runs one idle cycle apart cannot hold it off.
  assign send_start = (node_state == NODE_RESPOND && !ring_in_valid && !ring_out_valid)
                      || node_state == NODE_COMMIT;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      node_state <= NODE_IDLE;
    end else begin
      unique case (node_state)
        NODE_IDLE: begin
          if (take_done) begin
            node_state <= NODE_PENDING;
          end
        end
        NODE_PENDING: begin
          if (!ready_sync) begin
            node_state <= NODE_RESPOND;
          end else if (issue) begin
            node_state <= NODE_ACTIVE;
          end
        end
        NODE_ACTIVE: begin
          if (complete) begin
            node_state <= NODE_RESPOND;
          end
        end
        NODE_RESPOND: begin
          if (send_start) begin
            node_state <= NODE_SEND_LOW;
          end else if (!ring_in_valid) begin
            node_state <= NODE_COMMIT;
          end
        end
        NODE_COMMIT: begin
          node_state <= NODE_SEND_LOW;
        end
        NODE_SEND_LOW: begin
          node_state <= NODE_SEND_HIGH;
        end
        NODE_SEND_HIGH: begin
          node_state <= NODE_SEND_GAP;
        end
        NODE_SEND_GAP: begin
          node_state <= NODE_IDLE;
        end
        default: begin
          node_state <= NODE_IDLE;
        end
      endcase
    end
  end

  // packet and response
  always_ff @(posedge ring_clk) begin
    if (take_done) begin
      packet_data[31:16] <= ring_in_data;
    end else if (ring_in_valid && beat_mode == RUN_TAKE && beat_index == 2'd1) begin
      packet_data[15:0] <= ring_in_data;
    end else if (complete) begin
      packet_data <= error_hold ? 32'd0 : read_hold;
    end else if (node_state == NODE_PENDING && !ready_sync) begin
      packet_data <= 32'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && beat_mode == RUN_TAKE && beat_index == 2'd0) begin
      packet_address <= ring_in_data[7:0];
      packet_write <= in_op == OP_WRITE;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (complete) begin
      response_error <= error_hold;
    end else if (node_state == NODE_PENDING && !ready_sync) begin
      response_error <= 1'b1;
    end
  end

  // access to the core
  // a ring reset clears the request only while the core is not ready, to let
  // an access already passed to the core finish there
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n && !ready_sync) begin
      request <= 1'b0;
    end else if (issue) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (issue) begin
      access_address <= packet_address;
      access_write <= packet_write;
      access_base <= packet_data[31:27];
      access_flags <= packet_data[4:0];
    end
  end

  // no reset on these two copies, because the handshake must run on through
  // a ring reset
  hx_sync u_ready_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(ready),
    .q(ready_sync)
  );

  hx_sync u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // ring output
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      unique case (node_state)
        NODE_SEND_LOW: begin
          ring_out_valid <= 1'b1;
          ring_out_data <= packet_data[15:0];
        end
        NODE_SEND_HIGH: begin
          ring_out_valid <= 1'b1;
          ring_out_data <= packet_data[31:16];
        end
        NODE_SEND_GAP: begin
          ring_out_valid <= 1'b0;
          ring_out_data <= 16'd0;
        end
        default: begin
          if (send_start) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= {OP_RESPONSE, 5'd0, response_error, packet_address};
          end else begin
            ring_out_valid <= pass;
            ring_out_data <= pass ? pass_data : 16'd0;
          end
        end
      endcase
    end
  end

  // core handshake
  hx_sync #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  // a request already high when ready rises is acknowledged with an error and
  // not executed, because it may have been raised before the core reset
  assign request_new = request_sync && !acknowledge && !execute;
  assign take = request_new && ready;
  assign refuse = request_new && !ready && ready_count == READY_DELAY;

  // ready 16 cycles after release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_count <= 4'd0;
      ready <= 1'b0;
    end else if (!ready) begin
      ready_count <= ready_count + 4'd1;
      ready <= ready_count == READY_DELAY;
    end
  end

  // the held access is taken into core flops when the request is seen and
  // executed from them a cycle later, so that the crossing ends on plain
  // flops and the register decode starts in the core domain
  always_ff @(posedge clk) begin
    if (take) begin
      core_address <= access_address;
      core_write <= access_write;
      core_base <= access_base;
      core_flags <= access_flags;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      execute <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      execute <= take;
      if (!request_sync) begin
        acknowledge <= 1'b0;
      end else if (execute || refuse) begin
        acknowledge <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      read_hold <= core_write ? 32'd0 : read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      error_hold <= !address_valid;
    end else if (refuse) begin
      error_hold <= 1'b1;
    end
  end

  // register read
  always_comb begin
    address_valid = 1'b1;
    read_value = 32'd0;
    unique case (core_address)
      REG_ID: read_value = ID_VALUE;
      REG_DB_BASE: read_value = {db_base, 27'd0};
      REG_STATUS: read_value = {29'd0, walking, windows_in_flight};
      REG_ERROR: read_value = {27'd0, error_flags};
      REG_WINDOWS: read_value = windows;
      REG_DROPS: read_value = drops;
      default: address_valid = 1'b0;
    endcase
  end

  // register update
  // the counters add from their own flops and the clear is chosen last.
  // drops grows by at most four a cycle, so above bit 2 it only increments,
  // and it saturates where the increment would wrap.
  assign write_enable = execute && core_write;
  assign error_clear = write_enable && core_address == REG_ERROR ? core_flags : 5'd0;
  assign drops_clear = write_enable && core_address == REG_DROPS;
  assign drops_low = {1'b0, drops[2:0]} + {1'b0, drop_count};
  assign drops_high = drops[31:3] + 29'(drops_low[3]);
  assign drops_full = drops_low[3] && drops[31:3] == '1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      db_base <= 5'd0;
      windows_in_flight <= 2'd0;
      error_flags <= 5'd0;
      windows <= 32'd0;
      drops <= 32'd0;
    end else begin
      if (write_enable && core_address == REG_DB_BASE) begin
        db_base <= core_base;
      end
      windows_in_flight <= windows_in_flight + {1'b0, command_accepted} - {1'b0, window_done};
      error_flags <= (error_flags & ~error_clear) | (window_done ? window_error : 5'd0);
      if (window_done) begin
        windows <= windows + 32'd1;
      end
      if (drops_clear) begin
        drops <= {29'd0, drop_count};
      end else begin
        drops <= {drops_high, drops_low[2:0]} | {32{drops_full}};
      end
    end
  end

  assign base_register = db_base;

endmodule
