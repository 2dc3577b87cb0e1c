// ============================================================================
// reset_tb.sv -- four-state reset scenarios on the block netlists
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

  parameter int POWER_UP_CYCLES = 16;
  parameter int PULSE_CYCLES    = 4;
  parameter int IDLE_CYCLES     = 40;

  localparam real EXCH_HALF   = 0.5;
  localparam real FAB_HALF    = 1.0;
  localparam int  RESET_HOLD  = 8;
  localparam int  EXCH_LEAVES = 12;
  localparam int  AHB_TIMEOUT = 200;

  // Flops and clock gates report themselves on these events
  event flop_sweep;
  event gate_sweep;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic                exch_clk   = 1'b0;
  logic                fab_clk    = 1'b0;
  logic                exch_rst_n = 1'b0;
  logic                fab_rst_n  = 1'b0;
  logic [7:0][127:0]   bus_data;
  logic [7:0][15:0]    bus_check;
  logic [7:0]          bus_valid  = '0;
  logic                xs_sync    = 1'b0;
  logic [1:0]          req_valid  = '0;
  logic [1:0][1:0]     req_bank;
  logic [1:0][7:0]     req_row;
  logic [1:0]          rsp_ready  = '1;
  wire  [1:0]          req_ready;
  wire  [1:0]          rsp_valid;
  wire  [1:0][127:0]   rsp_data;
  logic                ahb_hsel   = 1'b0;
  logic [12:0]         ahb_haddr;
  logic [1:0]          ahb_htrans = 2'b00;
  logic                ahb_hwrite = 1'b0;
  logic [2:0]          ahb_hsize  = 3'b010;
  logic [31:0]         ahb_hwdata;
  wire                 ahb_hreadyout;
  wire                 ahb_hresp;
  wire  [31:0]         ahb_hrdata;
  logic [39:0]         scan_in;
  wire  [39:0]         scan_out;

  // Data inputs stay unknown throughout, so that no control output can rest
  // on them.
  initial begin
    bus_data   = 'x;
    bus_check  = 'x;
    req_bank   = 'x;
    req_row    = 'x;
    ahb_haddr  = 'x;
    ahb_hwdata = 'x;
    scan_in    = 'x;
  end

  always #(EXCH_HALF) exch_clk = ~exch_clk;
  always #(FAB_HALF)  fab_clk  = ~fab_clk;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  xrf_top dut (
    .exch_clk      (exch_clk),
    .fab_clk       (fab_clk),
    .exch_rst_n    (exch_rst_n),
    .fab_rst_n     (fab_rst_n),
    .xb0_data      (bus_data[0]),
    .xb0_check     (bus_check[0]),
    .xb0_valid     (bus_valid[0]),
    .xb1_data      (bus_data[1]),
    .xb1_check     (bus_check[1]),
    .xb1_valid     (bus_valid[1]),
    .xb2_data      (bus_data[2]),
    .xb2_check     (bus_check[2]),
    .xb2_valid     (bus_valid[2]),
    .xb3_data      (bus_data[3]),
    .xb3_check     (bus_check[3]),
    .xb3_valid     (bus_valid[3]),
    .xb4_data      (bus_data[4]),
    .xb4_check     (bus_check[4]),
    .xb4_valid     (bus_valid[4]),
    .xb5_data      (bus_data[5]),
    .xb5_check     (bus_check[5]),
    .xb5_valid     (bus_valid[5]),
    .xb6_data      (bus_data[6]),
    .xb6_check     (bus_check[6]),
    .xb6_valid     (bus_valid[6]),
    .xb7_data      (bus_data[7]),
    .xb7_check     (bus_check[7]),
    .xb7_valid     (bus_valid[7]),
    .xs_sync       (xs_sync),
    .rd0_req_valid (req_valid[0]),
    .rd0_req_bank  (req_bank[0]),
    .rd0_req_row   (req_row[0]),
    .rd0_req_ready (req_ready[0]),
    .rd0_rsp_valid (rsp_valid[0]),
    .rd0_rsp_data  (rsp_data[0]),
    .rd0_rsp_ready (rsp_ready[0]),
    .rd1_req_valid (req_valid[1]),
    .rd1_req_bank  (req_bank[1]),
    .rd1_req_row   (req_row[1]),
    .rd1_req_ready (req_ready[1]),
    .rd1_rsp_valid (rsp_valid[1]),
    .rd1_rsp_data  (rsp_data[1]),
    .rd1_rsp_ready (rsp_ready[1]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // Read data, AHB read data, the tiles' word fields and read data, and the
  // scan outputs are data, or carry no function in mode func, so they may
  // stay unknown.
  logic [7:0] keep_valid;
  logic [7:0] tile_live;
  logic [7:0] tile_busy;

  assign keep_valid = {dut.u_tile7.keep_valid, dut.u_tile6.keep_valid, dut.u_tile5.keep_valid, dut.u_tile4.keep_valid,
                       dut.u_tile3.keep_valid, dut.u_tile2.keep_valid, dut.u_tile1.keep_valid, dut.u_tile0.keep_valid};
  assign tile_live  = {dut.u_tile7.tile_live, dut.u_tile6.tile_live, dut.u_tile5.tile_live, dut.u_tile4.tile_live,
                       dut.u_tile3.tile_live, dut.u_tile2.tile_live, dut.u_tile1.tile_live, dut.u_tile0.tile_live};
  assign tile_busy  = {dut.u_tile7.tile_busy, dut.u_tile6.tile_busy, dut.u_tile5.tile_busy, dut.u_tile4.tile_busy,
                       dut.u_tile3.tile_busy, dut.u_tile2.tile_busy, dut.u_tile1.tile_busy, dut.u_tile0.tile_busy};

  function automatic string value(logic bit_value);
    return $sformatf("%b", bit_value);
  endfunction

  function automatic bit known(logic bit_value);
    return bit_value === 1'b0 || bit_value === 1'b1;
  endfunction

  // One PASS or FAIL line for the ports and one for each tile, naming every
  // unknown signal. A point that is not judged prints INFO lines instead.
  task automatic check_outputs(string point, bit judged = 1'b1);
    string names  [6];
    logic  values [6];
    string text;
    string unknown;
    names  = '{"rd0_req_ready", "rd0_rsp_valid", "rd1_req_ready", "rd1_rsp_valid", "ahb_hreadyout", "ahb_hresp"};
    values = '{req_ready[0], rsp_valid[0], req_ready[1], rsp_valid[1], ahb_hreadyout, ahb_hresp};
    text    = "";
    unknown = "";
    foreach (names[i]) begin
      text = {text, " ", names[i], "=", value(values[i])};
      if (!known(values[i])) begin
        unknown = {unknown, " ", names[i]};
      end
    end
    if (!judged) begin
      $display("INFO  %-24s ports   %s", point, text);
    end else if (unknown == "") begin
      $display("PASS  %-24s ports   %s", point, text);
    end else begin
      $display("FAIL  %-24s ports   %s  unknown:%s", point, text, unknown);
    end

    for (int t = 0; t < 8; t++) begin
      text    = $sformatf(" keep_valid=%s tile_live=%s tile_busy=%s", value(keep_valid[t]), value(tile_live[t]),
                          value(tile_busy[t]));
      unknown = "";
      if (!known(keep_valid[t])) unknown = {unknown, $sformatf(" u_tile%0d.keep_valid", t)};
      if (!known(tile_live[t]))  unknown = {unknown, $sformatf(" u_tile%0d.tile_live", t)};
      if (!known(tile_busy[t]))  unknown = {unknown, $sformatf(" u_tile%0d.tile_busy", t)};
      if (!judged) begin
        $display("INFO  %-24s u_tile%0d %s", point, t, text);
      end else if (unknown == "") begin
        $display("PASS  %-24s u_tile%0d %s", point, t, text);
      end else begin
        $display("FAIL  %-24s u_tile%0d %s  unknown:%s", point, t, text, unknown);
      end
    end
  endtask

  // Every flop with an unknown output and every clock gate whose enable is
  // not high prints one line, which the driver sorts.
  task automatic sweep(string point, bit judged = 1'b1);
    if (judged) begin
      $display("SWEEP %s judged", point);
    end else begin
      $display("SWEEP %s shown", point);
    end
    -> flop_sweep;
    -> gate_sweep;
    #0.001;
    $display("SWEPT %s", point);
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Waits for n rising edges, then to the middle of the low phase
  task automatic exch_edges(int n);
    repeat (n) @(posedge exch_clk);
    #(EXCH_HALF * 1.5);
  endtask

  // A single write with unknown data, driven on the falling edges. A write
  // that doesn't finish is a failure, and the bus returns to idle.
  task automatic ahb_write_unknown(logic [12:0] address, output bit finished);
    int waited;
    @(negedge fab_clk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    waited = 0;
    do begin
      @(posedge fab_clk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < AHB_TIMEOUT);
    @(negedge fab_clk);
    ahb_hsel   = 1'b0;
    ahb_haddr  = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 'x;
    do begin
      @(posedge fab_clk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < AHB_TIMEOUT);
    finished = waited < AHB_TIMEOUT;
    if (finished) begin
      $display("INFO  %-24s ahb      write to 0x%h finished after %0d fab_clk cycles, hresp=%b", "program", address,
               waited, ahb_hresp);
    end else begin
      $display("FAIL  %-24s ahb      write to 0x%h not finished in %0d fab_clk cycles, hreadyout=%b", "program",
               address, AHB_TIMEOUT, ahb_hreadyout);
    end
  endtask

  // The internal exchange reset is held from the third edge after the pin
  // falls to the 12th edge after it rises. The points of each scenario are
  // two edges before that end, and the scenario's settle time after it.
  task automatic exch_reset_pulse(string scenario, int cycles);
    exch_rst_n = 1'b0;
    exch_edges(cycles);
    exch_rst_n = 1'b1;
    exch_edges(EXCH_LEAVES - 2);
    check_outputs({scenario, "/held"});
    sweep({scenario, "/held"});
    exch_edges(IDLE_CYCLES + 2);
    check_outputs({scenario, "/released"});
    sweep({scenario, "/released"});
  endtask

  initial begin
    bit finished;
    $display("INFO  %-24s exch_clk %0.1f ns, fab_clk %0.1f ns, reset hold %0d cycles, power-up reset %0d cycles",
             "setup", 2 * EXCH_HALF, 2 * FAB_HALF, RESET_HOLD, POWER_UP_CYCLES);
    $display("INFO  %-24s not judged: rd0_rsp_data, rd1_rsp_data, ahb_hrdata (read data), scan_out (no function in func)",
             "setup");
    $display("INFO  %-24s not judged in the tiles: keep_data, keep_row, keep_bank, keep_region, cfg_rdata (data)",
             "setup");

    // Power-up: both resets from time 0, released together off the edges
    #0.3;
    exch_edges(POWER_UP_CYCLES - 1);
    fab_rst_n = 1'b1;
    exch_reset_pulse("power-up", 0);

    // Exchange reset alone in idle, with the gates closed
    exch_reset_pulse("idle", PULSE_CYCLES);

    // An unknown program in every tile's entry 0 and a phase on it, so that
    // live, busy and the tile gates are unknown when the exchange reset comes
    finished = 1'b1;
    for (int t = 0; t < 8 && finished; t++) begin
      ahb_write_unknown(13'(t * 'h200 + 4), finished);
    end
    exch_edges(2);
    xs_sync = 1'b1;
    exch_edges(1);
    xs_sync = 1'b0;
    exch_edges(IDLE_CYCLES);
    check_outputs("unknown-program/before", 1'b0);
    sweep("unknown-program/before", 1'b0);
    exch_reset_pulse("unknown-program", PULSE_CYCLES);

    $display("DONE");
    $finish;
  end

endmodule
