`timescale 1ns/1ps

module xcheck_tb;

  localparam int CHAINS = 16;
  localparam int CORE_CYCLES = 400;

  logic               clk = 1'b0;
  logic               ring_clk = 1'b0;
  logic               rst_n = 1'b1;
  logic               ring_rst_n = 1'b1;
  logic               checking = 1'b0;
  logic               ring_checking = 1'b0;
  int                 core_samples = 0;
  int                 ring_samples = 0;
  int                 unknowns = 0;

  // idle inputs
  logic               cmd_valid = 1'b0;
  logic [127:0]       cmd_data = '0;
  logic               axi_arready = 1'b0;
  logic               axi_rvalid = 1'b0;
  logic [63:0]        axi_rdata = '0;
  logic [1:0]         axi_rresp = '0;
  logic               axi_rlast = 1'b0;
  logic               rast_ready = 1'b1;
  logic               ring_in_valid = 1'b0;
  logic [15:0]        ring_in_data = '0;
  logic               scan_mode = 1'b0;
  logic               scan_en = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;

  wire                cmd_ready;
  wire                axi_arvalid;
  wire [31:0]         axi_araddr;
  wire [7:0]          axi_arlen;
  wire [2:0]          axi_arsize;
  wire [1:0]          axi_arburst;
  wire [3:0]          axi_arcache;
  wire [2:0]          axi_arprot;
  wire                axi_rready;
  wire                rast_valid;
  wire [63:0]         rast_data;
  wire [4:0]          rast_band;
  wire                rast_band_end;
  wire                rast_end;
  wire                rast_empty;
  wire [4:0]          rast_err;
  wire                ring_out_valid;
  wire [15:0]         ring_out_data;
  wire [CHAINS-1:0]   scan_out;

  hornet_hex dut (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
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
    .rast_valid(rast_valid),
    .rast_ready(rast_ready),
    .rast_data(rast_data),
    .rast_band(rast_band),
    .rast_band_end(rast_band_end),
    .rast_end(rast_end),
    .rast_empty(rast_empty),
    .rast_err(rast_err),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, ring_clk unrelated to clk
  always #3.75 clk = !clk;

  initial begin
    #13.7;
    forever #20 ring_clk = !ring_clk;
  end

  // resets applied together and released apart, with both clocks running
  initial begin
    #20 rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    checking = 1'b1;
    @(posedge ring_clk);
    ring_checking = 1'b1;
    repeat (3) @(posedge ring_clk);
    #2.1 rst_n = 1'b1;
    #27.3 ring_rst_n = 1'b1;
    repeat (CORE_CYCLES) @(posedge clk);
    $display("XCHECK DONE %0d %0d %0d", core_samples, ring_samples, unknowns);
    $finish;
  end

  task automatic report(input string name);
    unknowns++;
    if (unknowns <= 40) begin
      $display("XCHECK X %s at %0t ps", name, $time);
    end
  endtask

  // control outputs, sampled at the falling edge of their clock
  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(cmd_ready)) report("cmd_ready");
      if ($isunknown(axi_arvalid)) report("axi_arvalid");
      if ($isunknown(axi_rready)) report("axi_rready");
      if ($isunknown(axi_arsize)) report("axi_arsize");
      if ($isunknown(axi_arburst)) report("axi_arburst");
      if ($isunknown(axi_arcache)) report("axi_arcache");
      if ($isunknown(axi_arprot)) report("axi_arprot");
      if ($isunknown(rast_valid)) report("rast_valid");
      if ($isunknown(rast_band_end)) report("rast_band_end");
      if ($isunknown(rast_end)) report("rast_end");
      if ($isunknown(rast_empty)) report("rast_empty");
      if ($isunknown(rast_err)) report("rast_err");
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) report("ring_out_valid");
    end
  end

endmodule
