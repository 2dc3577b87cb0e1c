// ============================================================================
// xrf_top.sv -- Dingo-XRF block top
// ============================================================================

module xrf_top (
  input  logic         exch_clk,
  input  logic         fab_clk,
  input  logic         exch_rst_n,
  input  logic         fab_rst_n,
  input  logic [127:0] xb0_data,
  input  logic [15:0]  xb0_check,
  input  logic         xb0_valid,
  input  logic [127:0] xb1_data,
  input  logic [15:0]  xb1_check,
  input  logic         xb1_valid,
  input  logic [127:0] xb2_data,
  input  logic [15:0]  xb2_check,
  input  logic         xb2_valid,
  input  logic [127:0] xb3_data,
  input  logic [15:0]  xb3_check,
  input  logic         xb3_valid,
  input  logic [127:0] xb4_data,
  input  logic [15:0]  xb4_check,
  input  logic         xb4_valid,
  input  logic [127:0] xb5_data,
  input  logic [15:0]  xb5_check,
  input  logic         xb5_valid,
  input  logic [127:0] xb6_data,
  input  logic [15:0]  xb6_check,
  input  logic         xb6_valid,
  input  logic [127:0] xb7_data,
  input  logic [15:0]  xb7_check,
  input  logic         xb7_valid,
  input  logic         xs_sync,
  input  logic         rd0_req_valid,
  input  logic [1:0]   rd0_req_bank,
  input  logic [7:0]   rd0_req_row,
  output logic         rd0_req_ready,
  output logic         rd0_rsp_valid,
  output logic [127:0] rd0_rsp_data,
  input  logic         rd0_rsp_ready,
  input  logic         rd1_req_valid,
  input  logic [1:0]   rd1_req_bank,
  input  logic [7:0]   rd1_req_row,
  output logic         rd1_req_ready,
  output logic         rd1_rsp_valid,
  output logic [127:0] rd1_rsp_data,
  input  logic         rd1_rsp_ready,
  input  logic         ahb_hsel,
  input  logic [12:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  localparam int ENTRIES    = xrf_pkg::ENTRIES;
  localparam int READ_SLOTS = 6;
  localparam int RESET_HOLD = 8;

  // Resets
  logic                  exch_rst_n_early;
  logic                  exch_rst_n_sync;
  logic                  exch_rst_n_int;
  logic                  exch_rst_n_next;
  logic                  fab_rst_n_early;
  logic                  fab_rst_n_int;

  // Clocks
  logic                  root_enable_next;
  logic                  root_enable_q;
  logic                  root_clk;

  // Phase
  logic                  phase_active;
  logic                  phase_start_central;
  logic [15:0]           count_central;
  logic                  run_central;
  logic                  tile_window;
  logic                  phase_busy_next;
  logic                  idle;

  // Tile links
  logic [7:0]            tile_rst_n;
  logic [7:0]            tile_clk_en;
  logic [7:0]            phase_start;
  logic [7:0][15:0]      phase_count;
  logic [7:0]            phase_run;
  logic [7:0]            tile_live;
  logic [7:0]            tile_busy;
  logic [7:0]            link_live;
  logic [7:0]            link_busy;

  // Configuration
  logic [7:0]            cfg_valid;
  logic                  cfg_write;
  logic [6:0]            cfg_addr;
  logic [31:0]           cfg_wdata;
  logic [7:0][31:0]      cfg_rdata;
  logic [7:0]            cfg_hold;
  logic                  cross_request;
  logic [10:0]           cross_address;
  logic                  cross_write;
  logic [31:0]           cross_data;
  logic                  cross_ack;
  logic [31:0]           cross_rdata;
  logic                  cross_error;
  logic                  access_start;
  logic [10:0]           access_address;
  logic                  access_write;
  logic                  access_done;
  logic [31:0]           access_rdata;
  logic                  access_error;
  logic                  receive_busy_next;

  // Landing
  logic [7:0]            keep_valid;
  logic [7:0]            keep_ready;
  logic [7:0][127:0]     keep_data;
  logic [7:0][7:0]       keep_row;
  logic [7:0][1:0]       keep_bank;
  logic [7:0][1:0]       keep_region;
  logic [7:0][7:0]       request;
  logic [7:0][7:0]       lower_request;
  logic [7:0][127:0]     head_data;
  logic [7:0][7:0]       head_row;
  logic [7:0]            occupied;
  logic [7:0]            upper_valid;
  logic [7:0]            upper_multiple;
  logic [7:0][127:0]     upper_data;
  logic [7:0][7:0]       upper_row;
  logic [7:0]            lower_valid;
  logic [7:0]            lower_multiple;
  logic [7:0][127:0]     lower_data;
  logic [7:0][7:0]       lower_row;
  logic [7:0]            write_busy;
  logic [7:0]            bank_ce;
  logic [7:0]            bank_we;
  logic [7:0][7:0]       bank_addr;
  logic [7:0][127:0]     bank_wdata;
  logic [7:0][127:0]     bank_rdata;
  logic [7:0]            landed_event;
  logic [7:0]            collision_event;

  // Read ports
  logic [1:0]            read_busy_next;
  logic [1:0][3:0]       read_request;
  logic [1:0][7:0]       read_row;
  logic [1:0]            port_req_valid;
  logic [1:0][1:0]       port_req_bank;
  logic [1:0][7:0]       port_req_row;
  logic [1:0]            port_req_ready;
  logic [1:0]            port_rsp_valid;
  logic [1:0][127:0]     port_rsp_data;
  logic [1:0]            port_rsp_ready;

  // Status
  logic [7:0]            collision;
  logic [7:0][15:0]      landed;
  logic [7:0]            collision_clear;
  logic [7:0]            landed_clear;

  // ============================================================================
  // Resets
  // ============================================================================

  xrf_reset_sync u_exch_reset_sync (
    .clk         (exch_clk),
    .rst_n       (exch_rst_n),
    .test_mode   (test_mode),
    .rst_n_early (exch_rst_n_early),
    .rst_n_sync  (exch_rst_n_sync)
  );

  xrf_reset_hold #(
    .HOLD (RESET_HOLD)
  ) u_exch_reset_hold (
    .clk        (exch_clk),
    .rst_n_pin  (exch_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (exch_rst_n_sync),
    .rst_n      (exch_rst_n_int),
    .rst_n_next (exch_rst_n_next)
  );

  xrf_reset_sync u_fab_reset_sync (
    .clk         (fab_clk),
    .rst_n       (fab_rst_n),
    .test_mode   (test_mode),
    .rst_n_early (fab_rst_n_early),
    .rst_n_sync  (fab_rst_n_int)
  );

  // ============================================================================
  // Block root gate
  // ============================================================================

  // The always-on group (sync and start, enable registers, status copies, read
  // request capture, configuration receive side) runs on exch_clk. Everything
  // else in the top runs below this gate.
  // The gate sits at the root of the tree, so a combinational enable from the
  // always-on registers would have the period less the whole tree below the
  // gate. The enable is registered instead, from the value that each term
  // takes after the next edge, so the gate passes the same edges.
  assign root_enable_next = !exch_rst_n_next || phase_busy_next || |read_busy_next || receive_busy_next;

  always_ff @(posedge exch_clk) begin
    root_enable_q <= root_enable_next;
  end

  xrf_clock_gate u_root_gate (
    .clk         (exch_clk),
    .enable      (root_enable_q),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  // ============================================================================
  // Sync and counter
  // ============================================================================

  xrf_phase u_phase (
    .clk          (exch_clk),
    .root_clk     (root_clk),
    .rst_n        (exch_rst_n_int),
    .scan_en      (scan_en),
    .sync_in      (xs_sync),
    .idle         (idle),
    .phase_active (phase_active),
    .start        (phase_start_central),
    .count        (count_central),
    .run          (run_central),
    .window       (tile_window),
    .busy_next    (phase_busy_next)
  );

  assign idle = !(|link_live) && !(|link_busy) && !(|keep_valid) && !(|occupied) && !(|upper_valid) && !(|lower_valid) && !(|landed_event);

  // ============================================================================
  // Tile links
  // ============================================================================

  for (genvar t = 0; t < 8; t++) begin : g_link

    xrf_link u_link (
      .clk         (exch_clk),
      .root_clk    (root_clk),
      .rst_n       (exch_rst_n_int),
      .scan_en     (scan_en),
      .start       (phase_start_central),
      .count       (count_central),
      .run         (run_central),
      .window      (tile_window),
      .config_hold (cfg_hold[t]),
      .tile_live   (tile_live[t]),
      .tile_busy   (tile_busy[t]),
      .tile_rst_n  (tile_rst_n[t]),
      .clk_en      (tile_clk_en[t]),
      .phase_start (phase_start[t]),
      .phase_count (phase_count[t]),
      .phase_run   (phase_run[t]),
      .live        (link_live[t]),
      .busy        (link_busy[t])
    );

  end

  // ============================================================================
  // Tiles
  // ============================================================================

  xrf_tile u_tile0 (
    .exch_clk    (exch_clk),
    .exch_rst_n  (tile_rst_n[0]),
    .clk_en      (tile_clk_en[0]),
    .bus_data    (xb0_data),
    .bus_check   (xb0_check),
    .bus_valid   (xb0_valid),
    .phase_start (phase_start[0]),
    .phase_count (phase_count[0]),
    .phase_run   (phase_run[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[0]),
    .keep_valid  (keep_valid[0]),
    .keep_ready  (keep_ready[0]),
    .keep_data   (keep_data[0]),
    .keep_row    (keep_row[0]),
    .keep_bank   (keep_bank[0]),
    .keep_region (keep_region[0]),
    .tile_live   (tile_live[0]),
    .tile_busy   (tile_busy[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  xrf_tile u_tile1 (
    .exch_clk    (exch_clk),
    .exch_rst_n  (tile_rst_n[1]),
    .clk_en      (tile_clk_en[1]),
    .bus_data    (xb1_data),
    .bus_check   (xb1_check),
    .bus_valid   (xb1_valid),
    .phase_start (phase_start[1]),
    .phase_count (phase_count[1]),
    .phase_run   (phase_run[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[1]),
    .keep_valid  (keep_valid[1]),
    .keep_ready  (keep_ready[1]),
    .keep_data   (keep_data[1]),
    .keep_row    (keep_row[1]),
    .keep_bank   (keep_bank[1]),
    .keep_region (keep_region[1]),
    .tile_live   (tile_live[1]),
    .tile_busy   (tile_busy[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  xrf_tile u_tile2 (
    .exch_clk    (exch_clk),
    .exch_rst_n  (tile_rst_n[2]),
    .clk_en      (tile_clk_en[2]),
    .bus_data    (xb2_data),
    .bus_check   (xb2_check),
    .bus_valid   (xb2_valid),
    .phase_start (phase_start[2]),
    .phase_count (phase_count[2]),
    .phase_run   (phase_run[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[2]),
    .keep_valid  (keep_valid[2]),
    .keep_ready  (keep_ready[2]),
    .keep_data   (keep_data[2]),
    .keep_row    (keep_row[2]),
    .keep_bank   (keep_bank[2]),
    .keep_region (keep_region[2]),
    .tile_live   (tile_live[2]),
    .tile_busy   (tile_busy[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  xrf_tile u_tile3 (
    .exch_clk    (exch_clk),
    .exch_rst_n  (tile_rst_n[3]),
    .clk_en      (tile_clk_en[3]),
    .bus_data    (xb3_data),
    .bus_check   (xb3_check),
    .bus_valid   (xb3_valid),
    .phase_start (phase_start[3]),
    .phase_count (phase_count[3]),
    .phase_run   (phase_run[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[3]),
    .keep_valid  (keep_valid[3]),
    .keep_ready  (keep_ready[3]),
    .keep_data   (keep_data[3]),
    .keep_row    (keep_row[3]),
    .keep_bank   (keep_bank[3]),
    .keep_region (keep_region[3]),
    .tile_live   (tile_live[3]),
    .tile_busy   (tile_busy[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  xrf_tile u_tile4 (
    .exch_clk    (exch_clk),
    .exch_rst_n  (tile_rst_n[4]),
    .clk_en      (tile_clk_en[4]),
    .bus_data    (xb4_data),
    .bus_check   (xb4_check),
    .bus_valid   (xb4_valid),
    .phase_start (phase_start[4]),
    .phase_count (phase_count[4]),
    .phase_run   (phase_run[4]),
    .cfg_valid   (cfg_valid[4]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[4]),
    .keep_valid  (keep_valid[4]),
    .keep_ready  (keep_ready[4]),
    .keep_data   (keep_data[4]),
    .keep_row    (keep_row[4]),
    .keep_bank   (keep_bank[4]),
    .keep_region (keep_region[4]),
    .tile_live   (tile_live[4]),
    .tile_busy   (tile_busy[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  xrf_tile u_tile5 (
    .exch_clk    (exch_clk),
    .exch_rst_n  (tile_rst_n[5]),
    .clk_en      (tile_clk_en[5]),
    .bus_data    (xb5_data),
    .bus_check   (xb5_check),
    .bus_valid   (xb5_valid),
    .phase_start (phase_start[5]),
    .phase_count (phase_count[5]),
    .phase_run   (phase_run[5]),
    .cfg_valid   (cfg_valid[5]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[5]),
    .keep_valid  (keep_valid[5]),
    .keep_ready  (keep_ready[5]),
    .keep_data   (keep_data[5]),
    .keep_row    (keep_row[5]),
    .keep_bank   (keep_bank[5]),
    .keep_region (keep_region[5]),
    .tile_live   (tile_live[5]),
    .tile_busy   (tile_busy[5]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  xrf_tile u_tile6 (
    .exch_clk    (exch_clk),
    .exch_rst_n  (tile_rst_n[6]),
    .clk_en      (tile_clk_en[6]),
    .bus_data    (xb6_data),
    .bus_check   (xb6_check),
    .bus_valid   (xb6_valid),
    .phase_start (phase_start[6]),
    .phase_count (phase_count[6]),
    .phase_run   (phase_run[6]),
    .cfg_valid   (cfg_valid[6]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[6]),
    .keep_valid  (keep_valid[6]),
    .keep_ready  (keep_ready[6]),
    .keep_data   (keep_data[6]),
    .keep_row    (keep_row[6]),
    .keep_bank   (keep_bank[6]),
    .keep_region (keep_region[6]),
    .tile_live   (tile_live[6]),
    .tile_busy   (tile_busy[6]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24])
  );

  xrf_tile u_tile7 (
    .exch_clk    (exch_clk),
    .exch_rst_n  (tile_rst_n[7]),
    .clk_en      (tile_clk_en[7]),
    .bus_data    (xb7_data),
    .bus_check   (xb7_check),
    .bus_valid   (xb7_valid),
    .phase_start (phase_start[7]),
    .phase_count (phase_count[7]),
    .phase_run   (phase_run[7]),
    .cfg_valid   (cfg_valid[7]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[7]),
    .keep_valid  (keep_valid[7]),
    .keep_ready  (keep_ready[7]),
    .keep_data   (keep_data[7]),
    .keep_row    (keep_row[7]),
    .keep_bank   (keep_bank[7]),
    .keep_region (keep_region[7]),
    .tile_live   (tile_live[7]),
    .tile_busy   (tile_busy[7]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28])
  );

  assign scan_out[39:32] = 8'd0;

  // ============================================================================
  // Landing stage T0
  // ============================================================================

  for (genvar t = 0; t < 8; t++) begin : g_landing

    xrf_landing_buffer u_buffer (
      .clk           (root_clk),
      .rst_n         (exch_rst_n_int),
      .scan_en       (scan_en),
      .keep_valid    (keep_valid[t]),
      .keep_ready    (keep_ready[t]),
      .keep_data     (keep_data[t]),
      .keep_row      (keep_row[t]),
      .keep_bank     (keep_bank[t]),
      .keep_region   (keep_region[t]),
      .lower_request (lower_request[t]),
      .request       (request[t]),
      .head_data     (head_data[t]),
      .head_row      (head_row[t]),
      .occupied      (occupied[t])
    );

  end

  // Requests of the lower-numbered tiles, broadcast in both channels
  assign lower_request[0] = 8'd0;

  for (genvar t = 1; t < 8; t++) begin : g_lower
    assign lower_request[t] = lower_request[t-1] | request[t-1];
  end

  // ============================================================================
  // Crossbar and banks
  // ============================================================================

  // Bank b is region b / 4, index b % 4. The upper channel carries tiles 0 to
  // 3 and the lower channel tiles 4 to 7.
  for (genvar b = 0; b < 8; b++) begin : g_bank

    xrf_channel_select u_upper_select (
      .clk       (root_clk),
      .rst_n     (exch_rst_n_int),
      .scan_en   (scan_en),
      .request   ({request[3][b], request[2][b], request[1][b], request[0][b]}),
      .data      (head_data[3:0]),
      .row       (head_row[3:0]),
      .valid     (upper_valid[b]),
      .multiple  (upper_multiple[b]),
      .word_data (upper_data[b]),
      .word_row  (upper_row[b])
    );

    xrf_channel_select u_lower_select (
      .clk       (root_clk),
      .rst_n     (exch_rst_n_int),
      .scan_en   (scan_en),
      .request   ({request[7][b], request[6][b], request[5][b], request[4][b]}),
      .data      (head_data[7:4]),
      .row       (head_row[7:4]),
      .valid     (lower_valid[b]),
      .multiple  (lower_multiple[b]),
      .word_data (lower_data[b]),
      .word_row  (lower_row[b])
    );

    xrf_bank_write u_write (
      .clk            (root_clk),
      .rst_n          (exch_rst_n_int),
      .scan_en        (scan_en),
      .upper_valid    (upper_valid[b]),
      .upper_multiple (upper_multiple[b]),
      .upper_data     (upper_data[b]),
      .upper_row      (upper_row[b]),
      .lower_valid    (lower_valid[b]),
      .lower_multiple (lower_multiple[b]),
      .lower_data     (lower_data[b]),
      .lower_row      (lower_row[b]),
      .read_request   (read_request[b / 4][b % 4]),
      .read_row       (read_row[b / 4]),
      .write_busy     (write_busy[b]),
      .bank_ce        (bank_ce[b]),
      .bank_we        (bank_we[b]),
      .bank_addr      (bank_addr[b]),
      .bank_wdata     (bank_wdata[b]),
      .collision      (collision_event[b])
    );

    xrf_bank u_bank (
      .clk   (root_clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );

    assign landed_event[b] = bank_ce[b] && bank_we[b];

  end

  // ============================================================================
  // Read ports
  // ============================================================================

  assign port_req_valid  = {rd1_req_valid, rd0_req_valid};
  assign port_req_bank   = {rd1_req_bank, rd0_req_bank};
  assign port_req_row    = {rd1_req_row, rd0_req_row};
  assign port_rsp_ready  = {rd1_rsp_ready, rd0_rsp_ready};
  assign rd0_req_ready   = port_req_ready[0];
  assign rd1_req_ready   = port_req_ready[1];
  assign rd0_rsp_valid   = port_rsp_valid[0];
  assign rd1_rsp_valid   = port_rsp_valid[1];
  assign rd0_rsp_data    = port_rsp_data[0];
  assign rd1_rsp_data    = port_rsp_data[1];

  for (genvar r = 0; r < 2; r++) begin : g_read

    xrf_read_port #(
      .SLOTS (READ_SLOTS)
    ) u_port (
      .clk          (exch_clk),
      .root_clk     (root_clk),
      .rst_n        (exch_rst_n_int),
      .rst_n_early  (exch_rst_n_early),
      .rst_n_sync   (exch_rst_n_sync),
      .scan_en      (scan_en),
      .req_valid    (port_req_valid[r]),
      .req_bank     (port_req_bank[r]),
      .req_row      (port_req_row[r]),
      .req_ready    (port_req_ready[r]),
      .rsp_valid    (port_rsp_valid[r]),
      .rsp_data     (port_rsp_data[r]),
      .rsp_ready    (port_rsp_ready[r]),
      .read_request (read_request[r]),
      .read_row     (read_row[r]),
      .write_busy   (write_busy[4*r +: 4]),
      .bank_data    (bank_rdata[4*r +: 4]),
      .busy_next    (read_busy_next[r])
    );

  end

  // ============================================================================
  // Status
  // ============================================================================

  xrf_status u_status (
    .clk             (root_clk),
    .rst_n           (exch_rst_n_int),
    .scan_en         (scan_en),
    .collision_event (collision_event),
    .landed_event    (landed_event),
    .collision_clear (collision_clear),
    .landed_clear    (landed_clear),
    .collision       (collision),
    .landed          (landed)
  );

  // ============================================================================
  // Configuration
  // ============================================================================

  xrf_ahb_slave u_ahb (
    .clk             (fab_clk),
    .rst_n           (fab_rst_n_int),
    .rst_n_early     (fab_rst_n_early),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hready      (ahb_hready),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .exch_ready      (exch_rst_n_int),
    .request         (cross_request),
    .request_address (cross_address),
    .request_write   (cross_write),
    .request_data    (cross_data),
    .ack             (cross_ack),
    .response_data   (cross_rdata),
    .response_error  (cross_error)
  );

  xrf_cfg_receive u_receive (
    .clk             (exch_clk),
    .rst_n           (exch_rst_n_int),
    .scan_en         (scan_en),
    .request         (cross_request),
    .request_address (cross_address),
    .request_write   (cross_write),
    .request_data    (cross_data),
    .ack             (cross_ack),
    .response_data   (cross_rdata),
    .response_error  (cross_error),
    .start           (access_start),
    .address         (access_address),
    .write           (access_write),
    .write_data      (cfg_wdata),
    .done            (access_done),
    .done_data       (access_rdata),
    .done_error      (access_error),
    .busy_next       (receive_busy_next)
  );

  // The tiles take their access fields straight from the held bundle.
  assign cfg_write = access_write;
  assign cfg_addr  = access_address[6:0];

  xrf_config #(
    .ENTRIES (ENTRIES)
  ) u_config (
    .clk             (root_clk),
    .rst_n           (exch_rst_n_int),
    .start           (access_start),
    .address         (access_address),
    .write           (access_write),
    .write_mask      (cfg_wdata[7:0]),
    .done            (access_done),
    .done_data       (access_rdata),
    .done_error      (access_error),
    .phase_active    (phase_active),
    .count           (count_central),
    .collision       (collision),
    .landed          (landed),
    .collision_clear (collision_clear),
    .landed_clear    (landed_clear),
    .tile_hold       (cfg_hold),
    .tile_valid      (cfg_valid),
    .tile_rdata      (cfg_rdata)
  );

endmodule
