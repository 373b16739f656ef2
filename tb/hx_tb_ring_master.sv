module hx_tb_ring_master (
  input  logic        ring_clk,
  input  logic        checking,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  localparam int MAX_BEATS = 8;
  localparam int RESPONSE_TIMEOUT = 200;
  localparam int ANSWER_LIMIT = 20;
  localparam int COMPLETION_SLACK = 1;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;

  typedef struct packed {
    longint                  start;
    int                      length;
    logic [MAX_BEATS*16-1:0] beats;
  } run_t;

  run_t        passes [$];
  run_t        responses [$];
  run_t        incoming;
  bit          incoming_active = 1'b0;
  bit          reset_seen = 1'b0;
  realtime     reset_time = 0.0;
  longint      ring_cycle = 0;
  longint      first_sent_cycle = 0;
  int          errors = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    incoming = '0;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.1f ns ring: %s", $realtime, message);
  endfunction

  function automatic logic [15:0] header(input logic [1:0] op, input logic [5:0] hops, input logic [7:0] address);
    return {op, hops, address};
  endfunction

  function automatic logic [15:0] beat_of(input run_t run, input int index);
    return run.beats[16*index +: 16];
  endfunction

  // a run cut by a ring reset is dropped
  always @(negedge ring_rst_n) begin
    reset_seen = 1'b1;
    reset_time = $realtime;
  end

  // output runs: beats passed on must follow their input by exactly one cycle
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (checking && !ring_rst_n && $realtime > reset_time && ring_out_valid)
      fail("ring_out_valid high during ring reset");

    if (reset_seen) begin
      reset_seen = 1'b0;
      incoming_active = 1'b0;
      passes.delete();
    end

    // beats seen while the ring reset is low are not runs: a random start leaves the
    // output flops unknown until the reset acts at the first ring_clk edge
    if (ring_out_valid && ring_rst_n) begin
      if (!incoming_active) begin
        incoming_active = 1'b1;
        incoming = '0;
        incoming.start = ring_cycle;
      end
      if (incoming.length < MAX_BEATS)
        incoming.beats[16*incoming.length +: 16] = ring_out_data;
      incoming.length++;
    end else if (incoming_active) begin
      incoming_active = 1'b0;
      if (passes.size() > 0 && incoming.start == passes[0].start + 1) begin
        if (incoming.length != passes[0].length || incoming.beats != passes[0].beats)
          fail($sformatf("run passed on as %0d beats %h, expected %0d beats %h",
                         incoming.length, incoming.beats, passes[0].length, passes[0].beats));
        void'(passes.pop_front());
      end else begin
        responses.push_back(incoming);
      end
    end

    if (passes.size() > 0 && ring_cycle > passes[0].start + 1 &&
        !(incoming_active && incoming.start == passes[0].start + 1)) begin
      fail($sformatf("run %h sent in cycle %0d was not passed on in the next cycle", passes[0].beats, passes[0].start));
      void'(passes.pop_front());
    end
  end

  // drives its first beat just after the next rising edge of ring_clk
  task automatic send_run(input logic [MAX_BEATS*16-1:0] beats, input int length);
    for (int i = 0; i < length; i++) begin
      @(posedge ring_clk);
      #(DRIVE_DELAY_NS);
      if (i == 0)
        first_sent_cycle = ring_cycle;
      ring_in_valid = 1'b1;
      ring_in_data = beats[16*i +: 16];
    end
    @(posedge ring_clk);
    #(DRIVE_DELAY_NS);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // a run for another node, which must come out one cycle later
  task automatic send_pass(input logic [MAX_BEATS*16-1:0] beats, input int length);
    send_run(beats, length);
    expect_passed(beats, length);
  endtask

  // the run just sent must leave the node one cycle after it arrived
  task automatic expect_passed(input logic [MAX_BEATS*16-1:0] beats, input int length);
    run_t expected;
    expected = '0;
    expected.length = length;
    expected.beats = beats;
    if (beats[15:14] == OP_READ || beats[15:14] == OP_WRITE)
      expected.beats[13:8] = beats[13:8] - 6'd1;
    expected.start = first_sent_cycle;
    passes.push_back(expected);
    repeat (length + 3) @(posedge ring_clk);
    if (passes.size() > 0)
      fail("a run for another node is still missing");
  endtask

  task automatic receive(input logic [7:0] address, output bit received, output bit error, output logic [31:0] data);
    int waited;
    run_t run;
    logic [15:0] first;
    waited = 0;
    while (responses.size() == 0 && waited < RESPONSE_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    received = 1'b0;
    error = 1'b1;
    data = '0;
    if (responses.size() == 0) begin
      fail($sformatf("no response for address %h within %0d ring cycles", address, RESPONSE_TIMEOUT));
    end else begin
      run = responses.pop_front();
      first = beat_of(run, 0);
      received = 1'b1;
      error = first[8];
      data = {beat_of(run, 2), beat_of(run, 1)};
      if (run.length != 3)
        fail($sformatf("response of %0d beats %h", run.length, run.beats));
      if (first[15:14] != OP_RESPONSE || first[13:9] != 5'd0 || first[7:0] != address)
        fail($sformatf("response header %h for address %h", first, address));
    end
  endtask

  task automatic access(input logic [1:0] op, input logic [7:0] address, input logic [31:0] value,
                        output bit error, output logic [31:0] data);
    bit received;
    send_run({value[31:16], value[15:0], header(op, 6'd0, address)}, 3);
    receive(address, received, error, data);
    if (received && (op == OP_WRITE || error) && data != '0)
      fail($sformatf("%s response for address %h carries %h, expected zero", error ? "error" : "write", address, data));
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    bit error;
    access(OP_READ, address, 32'd0, error, data);
    if (error)
      fail($sformatf("read of %h answered with an error", address));
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] value);
    bit error;
    logic [31:0] data;
    access(OP_WRITE, address, value, error, data);
    if (error)
      fail($sformatf("write of %h to %h answered with an error", value, address));
  endtask

  task automatic check(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  function automatic bit quiet_at(input run_t runs [$], input longint cycle);
    foreach (runs[i])
      if (cycle >= runs[i].start && cycle < runs[i].start + runs[i].length)
        return 1'b0;
    return 1'b1;
  endfunction

  // a read for this node followed by COUNT runs of LENGTH beats for other nodes, one idle cycle apart
  task automatic read_amid_runs(input logic [7:0] address, input logic [31:0] expected,
                                input int length, input int count);
    logic [MAX_BEATS*16-1:0] request_beats;
    longint request;
    longint quiet_delay;
    longint commit;
    longint deadline;
    run_t sent [$];
    run_t seen [$];
    run_t run;
    run_t answer;
    bit passed [];
    bit matched;
    bit received;
    bit error;
    logic [31:0] data;
    int answers;
    int dropped;
    int waited;

    request_beats = {16'h0000, 16'h0000, header(OP_READ, 6'd0, address)};
    if (responses.size() > 0)
      fail($sformatf("ring output %h before a read among runs of %0d beats", responses[0].beats, length));
    responses.delete();

    // latency with an idle ring
    send_run(request_beats, 3);
    request = first_sent_cycle;
    waited = 0;
    while (responses.size() == 0 && waited < RESPONSE_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    quiet_delay = responses.size() > 0 ? responses[0].start - request : longint'(ANSWER_LIMIT);
    receive(address, received, error, data);
    if (received && (error || data != expected))
      fail($sformatf("read of %h on an idle ring answered %s with %h", address, error ? "an error" : "normally", data));
    idle(4);

    // the same read with runs for other nodes right behind it
    send_run(request_beats, 3);
    request = first_sent_cycle;
    for (int i = 0; i < count; i++) begin
      run = '0;
      run.length = length;
      run.beats[15:0] = {2'b00, 6'(length), 8'(i)};
      for (int beat = 1; beat < length; beat++)
        run.beats[16*beat +: 16] = {8'(i), 4'(length), 4'(beat)};
      send_run(run.beats, length);
      run.start = first_sent_cycle;
      sent.push_back(run);
    end
    idle(ANSWER_LIMIT);
    if (incoming_active)
      fail($sformatf("ring output still running %0d cycles after runs of %0d beats", ANSWER_LIMIT, length));
    seen = responses;
    responses.delete();

    // passed runs and the response
    passed = new[sent.size()];
    answers = 0;
    answer = '0;
    foreach (seen[j]) begin
      matched = 1'b0;
      if (seen[j].beats[15:14] == OP_RESPONSE) begin
        if (answers == 0) begin
          matched = 1'b1;
          answer = seen[j];
        end
        answers++;
      end else begin
        foreach (sent[i]) begin
          if (seen[j].start == sent[i].start + 1) begin
            matched = 1'b1;
            passed[i] = 1'b1;
            if (seen[j].length != sent[i].length || seen[j].beats != sent[i].beats)
              fail($sformatf("run sent in cycle %0d passed on as %0d beats %h, expected %0d beats %h",
                             sent[i].start, seen[j].length, seen[j].beats, sent[i].length, sent[i].beats));
          end
        end
      end
      if (!matched)
        fail($sformatf("unexpected ring output of %0d beats %h in cycle %0d among runs of %0d beats",
                       seen[j].length, seen[j].beats, seen[j].start, length));
    end

    // a beat next to the response would join it to a passed run, so run bounds alone show the idle cycles
    if (answers == 0) begin
      fail($sformatf("no response to a read among runs of %0d beats", length));
      return;
    end
    if (answer.length != 3 || answer.beats[15:0] != header(OP_RESPONSE, 6'd0, address) ||
        {answer.beats[47:32], answer.beats[31:16]} != expected)
      fail($sformatf("read among runs of %0d beats answered with %0d beats %h, expected data %h",
                     length, answer.length, answer.beats, expected));
    if (answer.start - request > ANSWER_LIMIT)
      fail($sformatf("read among runs of %0d beats answered %0d cycles after its request, limit %0d",
                     length, answer.start - request, ANSWER_LIMIT));

    // the node commits in the first idle input cycle after its access ends. On an idle ring the access
    // has ended by the cycle before the header; one more cycle allows for the clock crossing.
    commit = answer.start - 2;
    deadline = request + quiet_delay - 1 + COMPLETION_SLACK;
    while (!quiet_at(sent, deadline))
      deadline++;
    if (commit < request + 3 || !quiet_at(sent, commit))
      fail($sformatf("response header in cycle %0d, among runs of %0d beats, is not two cycles after an idle input cycle",
                     answer.start, length));
    else if (commit > deadline)
      fail($sformatf("response header in cycle %0d, among runs of %0d beats, is later than two cycles after the idle input cycle %0d",
                     answer.start, length, deadline));

    // runs arriving from the commit cycle to the gap after the response are discarded
    dropped = 0;
    foreach (sent[i]) begin
      if (sent[i].start >= commit && sent[i].start <= commit + 4) begin
        dropped++;
        if (passed[i])
          fail($sformatf("run %h arriving in cycle %0d during the response was passed on", sent[i].beats, sent[i].start));
      end else if (!passed[i]) begin
        fail($sformatf("run %h sent in cycle %0d was not passed on", sent[i].beats, sent[i].start));
      end
    end
    $display("a read among runs of %0d beats is answered %0d cycles after its request (%0d on an idle ring), %0d runs discarded",
             length, answer.start - request, quiet_delay, dropped);
  endtask

  task automatic expect_silence(input int cycles, input string what);
    repeat (cycles) @(posedge ring_clk);
    if (responses.size() > 0 || incoming_active) begin
      fail($sformatf("unexpected ring output after %s: %h", what, responses.size() > 0 ? responses[0].beats : incoming.beats));
      responses.delete();
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

endmodule
