// ============================================================================
// xrf_top_tb.sv -- self-checking testbench of the Dingo-XRF top
// ============================================================================
`timescale 1ns/1ps

module xrf_top_tb;

  // ==========================================================================
  // Interface constants
  // ==========================================================================
  localparam int          SYNC_LEAD       = 8;
  localparam int          LANDING_LATENCY = 8;
  localparam int          READ_LATENCY    = 4;
  localparam int          READ_SLOTS      = 6;
  localparam int          ENTRIES         = 31;
  localparam int          COUNT_MAX       = 65535;
  localparam int          EXCH_RELEASE    = 12;
  localparam int          FAB_RELEASE     = 4;
  localparam logic [31:0] ID_VALUE        = 32'h5852_4601;

  localparam logic [12:0] ADDR_ID        = 13'h1000;
  localparam logic [12:0] ADDR_PHASE     = 13'h1004;
  localparam logic [12:0] ADDR_COLLISION = 13'h1008;
  localparam logic [12:0] ADDR_LANDED    = 13'h1010;

  localparam int RESP_OKAY   = 0;
  localparam int RESP_ERROR  = 1;

  // Case records
  localparam int REC_PROG   = 8'h01;
  localparam int REC_SYNC   = 8'h02;
  localparam int REC_STREAM = 8'h03;
  localparam int REC_FLIP   = 8'h04;
  localparam int REC_VALID  = 8'h05;
  localparam int REC_ROW    = 8'h06;
  localparam int REC_RUN    = 8'h07;
  localparam int REC_REG    = 8'h08;
  localparam int REC_LAST   = 8'h09;
  localparam int REC_RESET  = 8'h0A;
  localparam int REC_PROBE  = 8'h0B;
  localparam int REC_END    = 8'h0C;
  localparam int MAX_RECORDS = 4096;

  localparam logic [12:0] UNLISTED [8] = '{13'h0100, 13'h01DC, 13'h01F0, 13'h0FFC, 13'h100C,
                                           13'h1030, 13'h1800, 13'h1FFC};

  localparam int ROW_UNKNOWN = -1;
  localparam int ROW_EXACT   = 0;
  localparam int ROW_ANY_OF  = 1;
  localparam int ROW_VARIANT = 2;

  // Hsiao columns of the interface specification, data bit 0 first
  localparam logic [7:0] HSIAO_COLUMNS [64] = '{
    8'h07, 8'h0B, 8'h0D, 8'h0E, 8'h13, 8'h15, 8'h16, 8'h19,
    8'h1A, 8'h1C, 8'h23, 8'h25, 8'h26, 8'h29, 8'h2A, 8'h2C,
    8'h31, 8'h32, 8'h34, 8'h38, 8'h43, 8'h45, 8'h46, 8'h49,
    8'h4A, 8'h4C, 8'h51, 8'h52, 8'h54, 8'h58, 8'h61, 8'h62,
    8'h64, 8'h68, 8'h70, 8'h83, 8'h85, 8'h86, 8'h89, 8'h8A,
    8'h8C, 8'h91, 8'h92, 8'h94, 8'h98, 8'hA1, 8'hA2, 8'hA4,
    8'hA8, 8'hB0, 8'hC1, 8'hC2, 8'hC4, 8'hC8, 8'hD0, 8'hE0,
    8'h1F, 8'h3E, 8'h7C, 8'hF8, 8'hF1, 8'hE3, 8'hC7, 8'h8F
  };

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string test_name;
  real   exch_period;
  real   fab_period;
  real   fab_offset;
  bit    settings_done;
  int    errors;
  real   watchdog_ns;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  logic         exch_clk;
  logic         fab_clk;
  logic         exch_rst_n;
  logic         fab_rst_n;

  logic [127:0] bus_data  [8];
  logic [15:0]  bus_check [8];
  logic         bus_valid [8];
  logic         xs_sync;

  logic         rd_req_valid [2];
  logic [1:0]   rd_req_bank  [2];
  logic [7:0]   rd_req_row   [2];
  logic         rd_req_ready [2];
  logic         rd_rsp_valid [2];
  logic [127:0] rd_rsp_data  [2];
  logic         rd_rsp_ready [2];

  logic         ahb_hsel;
  logic [12:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         scan_en;
  logic         test_mode;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  // The fabric returns the slave's ready on ahb_hready
  assign ahb_hready = ahb_hreadyout;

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
    .rd0_req_valid (rd_req_valid[0]),
    .rd0_req_bank  (rd_req_bank[0]),
    .rd0_req_row   (rd_req_row[0]),
    .rd0_req_ready (rd_req_ready[0]),
    .rd0_rsp_valid (rd_rsp_valid[0]),
    .rd0_rsp_data  (rd_rsp_data[0]),
    .rd0_rsp_ready (rd_rsp_ready[0]),
    .rd1_req_valid (rd_req_valid[1]),
    .rd1_req_bank  (rd_req_bank[1]),
    .rd1_req_row   (rd_req_row[1]),
    .rd1_req_ready (rd_req_ready[1]),
    .rd1_rsp_valid (rd_rsp_valid[1]),
    .rd1_rsp_data  (rd_rsp_data[1]),
    .rd1_rsp_ready (rd_rsp_ready[1]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  int  cycle;
  int  fab_cycle;
  real edge_ns [0:131071];

  // ==========================================================================
  // Word formula and Hsiao encoder (mirrors the case generator)
  // ==========================================================================
  logic [7:0] lane_table [8][256];

  // ==========================================================================
  // Case tables
  // ==========================================================================
  typedef struct {
    int          tile;
    int          index;
    int          high;
    logic [31:0] value;
  } prog_t;

  typedef struct {
    int          start;
    int          length;
    int          mode;
    int          err;
    logic [31:0] seed;
  } stream_t;

  typedef struct {
    int           bank;
    int           row;
    int           bus_cycle;
    int           write_edge;
    int           tile;
    logic [127:0] data;
  } probe_t;

  typedef struct {
    logic [12:0] addr;
    logic [31:0] mask;
    int          count;
    logic [31:0] values [4];
  } reg_t;

  logic [255:0]  records [MAX_RECORDS];
  string         case_name;
  prog_t         prog_list [$];
  stream_t       stream_list [8][$];
  logic [143:0]  flip_map [int];
  bit            valid_map [int];
  int            sync_list [$];
  int            reset_fall [$];
  int            reset_hold [$];
  int            case_length;
  int            last_write [9];
  probe_t        probe_list [$];
  reg_t          reg_list [$];

  int            img_kind  [8][256];
  int            img_count [8][256];
  logic [127:0]  img_value [8][256][4];
  int            variant_ok;

  bit            case_live;
  int            case_base;

  logic [31:0]   reg_seen [int];

  // ==========================================================================
  // Read ports
  // ==========================================================================
  typedef struct {
    int tag;
    int bank;
    int row;
    int not_before;
    int check;
  } read_t;

  read_t        read_wait   [2][$];
  read_t        read_flight [2][$];
  int           read_mode   [2];
  bit           port_check  [2];
  int           read_tag;
  int           read_accept [int];
  int           read_answer [int];
  logic [127:0] read_data   [int];
  int           accepted    [2];
  int           answered    [2];
  int           first_valid [2];
  bit           hold_valid  [2];
  logic [127:0] hold_data   [2];
  bit           in_exch_reset;
  int           ready_low_checks;
  int           requests_taken  [2];
  int           responses_taken [2];

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  typedef struct {
    int          id;
    bit          write;
    logic [12:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [2:0]  burst;
  } ahb_t;

  ahb_t        ahb_queue [$];
  bit          ahb_addr_busy;
  ahb_t        ahb_addr_item;
  bit          ahb_data_busy;
  ahb_t        ahb_data_item;
  bit          ahb_error_first;
  bit          ahb_pipelined;
  bit          ahb_noise;
  int          ahb_next_id;
  int          ahb_state [int];
  bit          ahb_error [int];
  logic [31:0] ahb_rdata [int];
  int          ahb_start [int];
  int          ahb_end   [int];
  int          ahb_taken_fab [int];
  int          ahb_end_fab [int];
  bit          fab_reset_seen;
  real         fab_fall_ns;
  real         fab_rise_ns;
  int          fab_since_rise;
  bit          ahb_checking;
  int          ahb_ready_low_checks;
  bit          ahb_ready_high_checks;
  int          fab_release_edges;
  real         fab_release_ns;
  real         fab_edge_ns;

  // ==========================================================================
  // Measurements
  // ==========================================================================
  int exch_first_ready;
  int probe_tags [$];
  int probe_port_of [$];

  // ==========================================================================
  // Bench procedures
  // ==========================================================================
  // The procedures are static methods of a class, because Verilator inlines a
  // module task at every call and the main process would then grow past what
  // the C++ compiler builds in reasonable time.
  class Bench;

    // ------------------------------------------------------------------------
    // Reporting and waits
    // ------------------------------------------------------------------------
    static task automatic finish_bench();
      $display("SUMMARY test=%s errors=%0d cycles=%0d", test_name, errors, cycle);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    static task automatic fail(input string message);
      errors++;
      $display("MISMATCH t=%0.3fns cycle=%0d: %s", $realtime, cycle, message);
      if (errors >= 40) begin
        $display("too many mismatches, stopping");
        finish_bench();
      end
    endtask

    static task automatic note(input string message);
      $display("NOTE cycle=%0d: %s", cycle, message);
    endtask

    static task automatic exch_wait(input int cycles);
      repeat (cycles) @(negedge exch_clk);
    endtask

    static task automatic exch_wait_until(input int target);
      while (cycle < target)
        @(negedge exch_clk);
    endtask

    static task automatic fab_wait(input int cycles);
      repeat (cycles) @(negedge fab_clk);
    endtask

    // ------------------------------------------------------------------------
    // Word formula and Hsiao encoder
    // ------------------------------------------------------------------------
    static task automatic build_lane_tables();
      for (int lane = 0; lane < 8; lane++) begin
        for (int value = 0; value < 256; value++) begin
          logic [7:0] syndrome;
          syndrome = 8'h00;
          for (int bit_index = 0; bit_index < 8; bit_index++) begin
            if (value[bit_index])
              syndrome = syndrome ^ HSIAO_COLUMNS[8 * lane + bit_index];
          end
          lane_table[lane][value] = syndrome;
        end
      end
    endtask

    static function automatic logic [7:0] half_parity(input logic [63:0] data);
      logic [7:0] syndrome;
      syndrome = 8'h00;
      for (int lane = 0; lane < 8; lane++)
        syndrome = syndrome ^ lane_table[lane][data[8 * lane +: 8]];
      return syndrome;
    endfunction

    static function automatic logic [15:0] hsiao_encode(input logic [127:0] data);
      return {half_parity(data[127:64]), half_parity(data[63:0])};
    endfunction

    static function automatic logic [31:0] mix32(input logic [31:0] value);
      logic [31:0] x;
      x = value;
      x = x ^ (x >> 16);
      x = x * 32'h7FEB352D;
      x = x ^ (x >> 15);
      x = x * 32'h846CA68B;
      x = x ^ (x >> 16);
      return x;
    endfunction

    static function automatic logic [31:0] word_hash(input logic [31:0] seed, input int bus,
                                                     input int rel, input int part);
      logic [31:0] key;
      key = (32'(rel) & 32'h000F_FFFF) | (32'(bus) << 20) | (32'(part) << 24);
      return mix32(mix32(seed) ^ key);
    endfunction

    static function automatic logic [127:0] formula_data(input logic [31:0] seed, input int bus,
                                                         input int rel);
      logic [127:0] data;
      for (int part = 0; part < 4; part++)
        data[32 * part +: 32] = word_hash(seed, bus, rel, part);
      return data;
    endfunction

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------
    static function automatic int field_a(input logic [255:0] value);
      return int'(value[247:240]);
    endfunction

    static function automatic int field_b(input logic [255:0] value);
      return int'(value[239:224]);
    endfunction

    static function automatic int field_c(input logic [255:0] value);
      return int'(value[223:192]);
    endfunction

    static function automatic int field_d(input logic [255:0] value);
      return int'(value[191:160]);
    endfunction

    static task automatic clear_case();
      prog_list.delete();
      for (int bus = 0; bus < 8; bus++)
        stream_list[bus].delete();
      flip_map.delete();
      valid_map.delete();
      sync_list.delete();
      reset_fall.delete();
      reset_hold.delete();
      probe_list.delete();
      reg_list.delete();
      case_length = 0;
      for (int bank = 0; bank < 9; bank++)
        last_write[bank] = -1;
      for (int bank = 0; bank < 8; bank++)
        for (int row = 0; row < 256; row++) begin
          img_kind[bank][row] = ROW_UNKNOWN;
          img_count[bank][row] = 0;
        end
      variant_ok = 'hF;
    endtask

    static task automatic load_case(input string name);
      string path;
      int    index;
      case_name = name;
      path = $sformatf("tests/cases/%s.hex", name);
      for (int i = 0; i < MAX_RECORDS; i++)
        records[i] = {8'hFF, 248'h0};
      $readmemh(path, records);
      if (records[0][255:248] == 8'hFF)
        fail($sformatf("case file %s is missing or empty", path));
      clear_case();

      index = 0;
      while (index < MAX_RECORDS && records[index][255:248] != 8'hFF) begin
        logic [255:0] value;
        int           kind;
        value = records[index];
        kind = int'(value[255:248]);
        case (kind)
          REC_PROG: begin
            prog_t item;
            item.tile = field_a(value);
            item.index = field_b(value) / 2;
            item.high = field_b(value) % 2;
            item.value = value[159:128];
            prog_list.push_back(item);
          end
          REC_STREAM: begin
            stream_t item;
            item.start = field_c(value);
            item.length = field_d(value);
            item.mode = field_b(value) >> 8;
            item.err = field_b(value) & 8'hFF;
            item.seed = value[159:128];
            stream_list[field_a(value)].push_back(item);
          end
          REC_FLIP: flip_map[field_c(value) * 8 + field_a(value)] = {value[143:128], value[127:0]};
          REC_VALID: valid_map[field_c(value) * 8 + field_a(value)] = value[224];
          REC_SYNC: sync_list.push_back(field_c(value));
          REC_RESET: begin
            reset_fall.push_back(field_c(value));
            reset_hold.push_back(field_d(value));
          end
          REC_END: case_length = field_c(value);
          REC_LAST: last_write[field_a(value) == 8'hFF ? 8 : field_a(value)] = field_c(value);
          REC_PROBE: begin
            probe_t item;
            item.bank = field_a(value);
            item.row = field_b(value);
            item.bus_cycle = field_c(value);
            item.write_edge = field_d(value);
            item.tile = int'(value[159:128]);
            item.data = value[127:0];
            probe_list.push_back(item);
          end
          REC_ROW: begin
            int bank;
            int row;
            int count;
            bank = field_a(value);
            row = field_b(value);
            count = field_d(value);
            img_kind[bank][row] = field_c(value);
            img_count[bank][row] = count;
            img_value[bank][row][0] = value[127:0];
            for (int k = 1; k < count; k++) begin
              index++;
              img_value[bank][row][k] = records[index][127:0];
            end
          end
          REC_RUN: begin
            int bank;
            int row0;
            int rows;
            int rel0;
            int step;
            int bus;
            bank = field_a(value);
            row0 = field_b(value);
            rows = field_c(value);
            rel0 = field_d(value);
            step = int'(value[63:32]);
            bus = int'(value[7:0]);
            for (int k = 0; k < rows; k++) begin
              img_kind[bank][row0 + k] = ROW_EXACT;
              img_count[bank][row0 + k] = 1;
              img_value[bank][row0 + k][0] = formula_data(value[159:128], bus, rel0 + k * step);
            end
          end
          REC_REG: begin
            reg_t item;
            item.addr = value[204:192];
            item.mask = value[191:160];
            item.count = field_a(value) == 0 ? 1 : field_a(value);
            item.values[0] = value[159:128];
            for (int k = 1; k < item.count; k++) begin
              index++;
              item.values[k] = records[index][31:0];
            end
            reg_list.push_back(item);
          end
          default: fail($sformatf("case %s: unknown record type %0d at %0d", name, kind, index));
        endcase
        index++;
      end
      note($sformatf("case %s loaded: %0d records, %0d program writes", name, index,
                     prog_list.size()));
    endtask

    // ------------------------------------------------------------------------
    // Exchange buses and sync
    // ------------------------------------------------------------------------
    static task automatic case_word(input int bus, input int rel, output logic valid,
                                    output logic [127:0] data, output logic [15:0] check);
      int key;
      valid = 1'b0;
      data = '0;
      check = '0;
      foreach (stream_list[bus][k]) begin
        if (rel >= stream_list[bus][k].start &&
            rel < stream_list[bus][k].start + stream_list[bus][k].length) begin
          stream_t     item;
          logic [31:0] select;
          logic [127:0] data_flip;
          logic [15:0]  check_flip;
          item = stream_list[bus][k];
          data = formula_data(item.seed, bus, rel);
          valid = item.mode == 1;
          data_flip = '0;
          check_flip = '0;
          if (item.err != 0) begin
            select = word_hash(item.seed, bus, rel, 5);
            if (item.err == 1) begin
              int position;
              position = int'(select % 144);
              if (position < 128)
                data_flip[position] = 1'b1;
              else
                check_flip[position - 128] = 1'b1;
            end else begin
              int half;
              int first;
              int second;
              half = int'(select[24]);
              first = int'(select & 7);
              second = (first + 1 + int'((select >> 8) % 7)) & 7;
              check_flip[8 * half + first] = 1'b1;
              check_flip[8 * half + second] = 1'b1;
            end
          end
          check = hsiao_encode(data) ^ check_flip;
          data = data ^ data_flip;
          break;
        end
      end
      key = rel * 8 + bus;
      if (valid_map.exists(key))
        valid = valid_map[key];
      if (flip_map.exists(key)) begin
        data = data ^ flip_map[key][127:0];
        check = check ^ flip_map[key][143:128];
      end
    endtask

    static task automatic drive_exchange();
      int rel;
      rel = cycle - case_base;
      for (int bus = 0; bus < 8; bus++) begin
        logic         valid;
        logic [127:0] data;
        logic [15:0]  check;
        if (case_live && rel >= 0 && rel < case_length)
          case_word(bus, rel, valid, data, check);
        else begin
          valid = 1'b0;
          data = '0;
          check = '0;
        end
        bus_valid[bus] = valid;
        bus_data[bus] = data;
        bus_check[bus] = check;
      end
      xs_sync = 1'b0;
      if (case_live) begin
        foreach (sync_list[k])
          if (sync_list[k] == rel)
            xs_sync = 1'b1;
      end
    endtask

    // ------------------------------------------------------------------------
    // Read ports
    // ------------------------------------------------------------------------
    static function automatic int queue_read(input int bank, input int row, input int not_before,
                                             input int check);
      read_t item;
      int    port;
      port = bank / 4;
      item.tag = read_tag;
      item.bank = bank % 4;
      item.row = row;
      item.not_before = not_before;
      item.check = check;
      read_tag++;
      read_wait[port].push_back(item);
      return item.tag;
    endfunction

    static function automatic bit row_matches(input int bank, input int row, input logic [127:0] data,
                                              output int variants);
      variants = 0;
      case (img_kind[bank][row])
        ROW_EXACT: return data == img_value[bank][row][0];
        ROW_ANY_OF: begin
          for (int k = 0; k < img_count[bank][row]; k++)
            if (data == img_value[bank][row][k])
              return 1'b1;
          return 1'b0;
        end
        ROW_VARIANT: begin
          for (int k = 0; k < img_count[bank][row]; k++)
            if (data == img_value[bank][row][k])
              variants |= 1 << k;
          return variants != 0;
        end
        default: return 1'b1;
      endcase
    endfunction

    static task automatic check_read(input int port, input read_t item, input logic [127:0] data);
      int bank;
      int variants;
      bank = 4 * port + item.bank;
      if (item.check == 0 || img_kind[bank][item.row] == ROW_UNKNOWN)
        return;
      if (!row_matches(bank, item.row, data, variants))
        fail($sformatf("case %s bank %0d row %0d: read %h, expected %h (kind %0d)", case_name,
                       bank, item.row, data, img_value[bank][item.row][0],
                       img_kind[bank][item.row]));
      else if (img_kind[bank][item.row] == ROW_VARIANT) begin
        if ((variant_ok & variants) == 0)
          fail($sformatf("case %s bank %0d row %0d: value fits no outcome left (%b)", case_name,
                         bank, item.row, variants));
        variant_ok = variant_ok & variants;
      end
    endtask

    static task automatic drive_reads();
      for (int port = 0; port < 2; port++) begin
        if (read_wait[port].size() > 0 && read_wait[port][0].not_before <= cycle) begin
          rd_req_valid[port] = 1'b1;
          rd_req_bank[port] = 2'(read_wait[port][0].bank);
          rd_req_row[port] = 8'(read_wait[port][0].row);
        end else begin
          rd_req_valid[port] = 1'b0;
          rd_req_bank[port] = 2'(cycle);
          rd_req_row[port] = 8'(cycle * 7);
        end
        case (read_mode[port])
          0: rd_rsp_ready[port] = 1'b1;
          1: rd_rsp_ready[port] = 1'($urandom_range(0, 1));
          default: rd_rsp_ready[port] = 1'b0;
        endcase
      end
    endtask

    static task automatic sample_reads();
      for (int port = 0; port < 2; port++) begin
        int outstanding;
        outstanding = read_flight[port].size();

        // Handshakes at the pins, also in reset
        if (rd_req_valid[port] && rd_req_ready[port] === 1'b1)
          requests_taken[port]++;
        if (rd_rsp_valid[port] === 1'b1 && rd_rsp_ready[port])
          responses_taken[port]++;

        if (in_exch_reset) begin
          if (ready_low_checks > 0 && (rd_req_ready[port] !== 1'b0 || rd_rsp_valid[port] !== 1'b0))
            fail($sformatf("port %0d: req_ready %b rsp_valid %b during exchange reset", port,
                           rd_req_ready[port], rd_rsp_valid[port]));
          hold_valid[port] = 1'b0;
          continue;
        end
        if (!port_check[port])
          continue;

        if (rd_req_ready[port] !== (outstanding < READ_SLOTS))
          fail($sformatf("port %0d: req_ready %b with %0d reads outstanding", port,
                         rd_req_ready[port], outstanding));
        if (rd_rsp_valid[port] === 1'b1 && outstanding == 0)
          fail($sformatf("port %0d: response with no read outstanding", port));
        if (hold_valid[port] && (rd_rsp_valid[port] !== 1'b1 || rd_rsp_data[port] !== hold_data[port]))
          fail($sformatf("port %0d: response changed before it was taken", port));

        if (rd_req_valid[port] && rd_req_ready[port] === 1'b1) begin
          read_t item;
          item = read_wait[port].pop_front();
          read_flight[port].push_back(item);
          read_accept[item.tag] = cycle;
          accepted[port]++;
        end

        if (rd_rsp_valid[port] === 1'b1 && first_valid[port] < 0)
          first_valid[port] = cycle;
        if (rd_rsp_valid[port] === 1'b1 && rd_rsp_ready[port] && outstanding > 0) begin
          read_t item;
          item = read_flight[port].pop_front();
          read_answer[item.tag] = cycle;
          read_data[item.tag] = rd_rsp_data[port];
          answered[port]++;
          check_read(port, item, rd_rsp_data[port]);
        end
        hold_valid[port] = rd_rsp_valid[port] === 1'b1 && !rd_rsp_ready[port];
        hold_data[port] = rd_rsp_data[port];
      end
    endtask

    static task automatic wait_reads_done(input int limit);
      int start;
      start = cycle;
      while (read_wait[0].size() + read_wait[1].size() + read_flight[0].size() +
             read_flight[1].size() > 0) begin
        if (cycle - start > limit) begin
          fail($sformatf("reads not answered: waiting %0d/%0d, outstanding %0d/%0d",
                         read_wait[0].size(), read_wait[1].size(), read_flight[0].size(),
                         read_flight[1].size()));
          read_wait[0].delete();
          read_wait[1].delete();
          read_flight[0].delete();
          read_flight[1].delete();
          return;
        end
        @(negedge exch_clk);
      end
    endtask

    // ------------------------------------------------------------------------
    // AHB-Lite master
    // ------------------------------------------------------------------------
    static function automatic int ahb_issue(input bit write, input logic [12:0] addr,
                                            input logic [31:0] wdata, input logic [2:0] size = 3'b010,
                                            input logic [1:0] trans = 2'b10,
                                            input logic [2:0] burst = 3'b000);
      ahb_t item;
      item.id = ahb_next_id;
      item.write = write;
      item.addr = addr;
      item.wdata = wdata;
      item.size = size;
      item.trans = trans;
      item.burst = burst;
      ahb_next_id++;
      ahb_state[item.id] = 0;
      ahb_queue.push_back(item);
      return item.id;
    endfunction

    static task automatic ahb_drive();
      // A fabric reset ends the transfer in its data phase
      if (fab_reset_seen || fab_rst_n !== 1'b1) begin
        if (ahb_data_busy) begin
          ahb_state[ahb_data_item.id] = 2;
          ahb_end_fab[ahb_data_item.id] = fab_cycle;
          ahb_data_busy = 1'b0;
        end
        ahb_error_first = 1'b0;
        if (fab_rst_n === 1'b1)
          fab_reset_seen = 1'b0;
      end else begin
        fab_since_rise++;
      end

      if (!ahb_addr_busy && ahb_queue.size() > 0 && (ahb_pipelined || !ahb_data_busy)) begin
        ahb_addr_item = ahb_queue.pop_front();
        ahb_addr_busy = 1'b1;
      end

      if (ahb_addr_busy) begin
        ahb_hsel = 1'b1;
        ahb_haddr = ahb_addr_item.addr;
        ahb_htrans = ahb_addr_item.trans;
        ahb_hwrite = ahb_addr_item.write;
        ahb_hsize = ahb_addr_item.size;
        ahb_hburst = ahb_addr_item.burst;
      end else begin
        ahb_hsel = 1'b0;
        ahb_haddr = 13'(fab_cycle * 4);
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'b010;
        ahb_hburst = 3'b000;
      end
      ahb_hprot = ahb_noise ? 4'($urandom) : 4'b0011;
      ahb_hmastlock = ahb_noise ? 1'($urandom) : 1'b0;
      if (ahb_data_busy && ahb_data_item.write)
        ahb_hwdata = ahb_data_item.wdata;
      else
        ahb_hwdata = ahb_noise ? $urandom : 32'h0;
    endtask

    // Runs at the rising edge of fab_clk, before the design's registers move,
    // so it sees the values of the cycle that this edge ends
    static task automatic ahb_sample();
      logic ready;
      logic resp;
      logic [31:0] rdata;
      ready = ahb_hreadyout;
      resp = ahb_hresp;
      rdata = ahb_hrdata;

      if (ahb_ready_low_checks > 0 && ready !== 1'b0)
        fail($sformatf("ahb_hreadyout high in reset (fab_rst_n fell at %0.3f ns, rose at %0.3f ns)",
                       fab_fall_ns, fab_rise_ns));

      // First cycles out of fabric reset
      // The slave leaves reset at the fourth edge after the rise (Dingo-XRF
      // interface and programming, section 5.2), so ahb_hreadyout is high
      // from the fifth edge until a transfer is taken. A rise in the time
      // step of an edge leaves that edge undefined and fails the run.
      if (ahb_ready_high_checks && fab_rst_n === 1'b1) begin
        fab_release_edges++;
        if (fab_release_edges <= 2 && fab_edge_ns == fab_release_ns) begin
          fail($sformatf("fab_rst_n rose on a fab_clk edge at %0.3f ns", fab_release_ns));
          ahb_ready_high_checks = 1'b0;
        end else if (fab_release_edges > FAB_RELEASE && ready !== 1'b1) begin
          if (fab_release_edges == FAB_RELEASE + 1)
            fail($sformatf("ahb_hreadyout low in the first cycle out of fabric reset (fab_rst_n rose at %0.3f ns)",
                           fab_release_ns));
          else
            fail($sformatf("ahb_hreadyout low in cycle %0d out of fabric reset (fab_rst_n rose at %0.3f ns)",
                           fab_release_edges - FAB_RELEASE, fab_release_ns));
          ahb_ready_high_checks = 1'b0;
        end else if (fab_release_edges > FAB_RELEASE && ahb_addr_busy) begin
          ahb_ready_high_checks = 1'b0;
        end
      end
      fab_edge_ns = $realtime;

      if (fab_rst_n !== 1'b1 || fab_reset_seen || !ahb_checking)
        return;

      if (ahb_data_busy) begin
        if (ahb_data_item.trans[1] == 1'b0) begin
          if (ready !== 1'b1 || resp !== 1'b0)
            fail($sformatf("IDLE or BUSY transfer not answered by a zero-wait OKAY (%b %b)", ready,
                           resp));
        end else if (ready !== 1'b1) begin
          if (resp === 1'b1) begin
            if (ahb_error_first)
              fail("ERROR response longer than two cycles");
            ahb_error_first = 1'b1;
          end else if (resp !== 1'b0) begin
            fail("ahb_hresp unknown in a wait state");
          end else if (ahb_error_first) begin
            fail("ERROR response not completed in its second cycle");
          end
        end else begin
          if (resp === 1'b1 && !ahb_error_first)
            fail($sformatf("one-cycle ERROR response at address %h", ahb_data_item.addr));
          if (resp === 1'b0 && ahb_error_first)
            fail($sformatf("ERROR response ended as OKAY at address %h", ahb_data_item.addr));
          ahb_error[ahb_data_item.id] = resp === 1'b1;
          ahb_rdata[ahb_data_item.id] = rdata;
          ahb_end[ahb_data_item.id] = cycle;
          ahb_end_fab[ahb_data_item.id] = fab_cycle;
          ahb_state[ahb_data_item.id] = 1;
          ahb_error_first = 1'b0;
        end
      end else if (fab_since_rise > 8 && ready !== 1'b1) begin
        fail("ahb_hreadyout low with no transfer in its data phase");
      end

      if (ready === 1'b1) begin
        if (ahb_data_busy && ahb_state[ahb_data_item.id] != 0)
          ahb_data_busy = 1'b0;
        if (ahb_addr_busy) begin
          ahb_data_item = ahb_addr_item;
          ahb_data_busy = 1'b1;
          ahb_addr_busy = 1'b0;
          ahb_start[ahb_data_item.id] = cycle;
          ahb_taken_fab[ahb_data_item.id] = fab_cycle + 1;
          if (ahb_data_item.trans[1] == 1'b0)
            ahb_state[ahb_data_item.id] = 1;
        end
      end
    endtask

    static task automatic ahb_wait(input int id, input int limit = 400);
      int start;
      start = fab_cycle;
      while (ahb_state[id] == 0) begin
        if (fab_cycle - start > limit) begin
          fail($sformatf("AHB transfer %0d not completed in %0d fab cycles", id, limit));
          finish_bench();
        end
        @(negedge fab_clk);
      end
    endtask

    // Returns just after the edge that takes the address phase of a transfer
    static task automatic wait_taken(input int id);
      while (!ahb_taken_fab.exists(id))
        @(negedge fab_clk);
      while (fab_cycle < ahb_taken_fab[id]) begin
        @(posedge fab_clk);
        #(0.001);
      end
    endtask

    static task automatic ahb_check_resp(input int id, input string what, input int expect_resp);
      if (ahb_state[id] == 2) begin
        fail($sformatf("%s: transfer ended by a fabric reset", what));
        return;
      end
      if (expect_resp == RESP_OKAY && ahb_error[id])
        fail($sformatf("%s: ERROR response, expected OKAY", what));
      if (expect_resp == RESP_ERROR && !ahb_error[id])
        fail($sformatf("%s: OKAY response, expected ERROR", what));
    endtask

    static task automatic ahb_write(input logic [12:0] addr, input logic [31:0] data,
                                    input int expect_resp = RESP_OKAY, input logic [2:0] size = 3'b010);
      int id;
      id = ahb_issue(1'b1, addr, data, size);
      ahb_wait(id);
      ahb_check_resp(id, $sformatf("write %h to %h", data, addr), expect_resp);
    endtask

    static task automatic ahb_read(input logic [12:0] addr, output logic [31:0] data,
                                   input int expect_resp = RESP_OKAY, input logic [2:0] size = 3'b010);
      int id;
      id = ahb_issue(1'b0, addr, 32'h0, size);
      ahb_wait(id);
      ahb_check_resp(id, $sformatf("read of %h", addr), expect_resp);
      data = ahb_rdata[id];
    endtask

    static task automatic ahb_expect(input logic [12:0] addr, input logic [31:0] mask,
                                     input logic [31:0] value, input string what);
      logic [31:0] data;
      ahb_read(addr, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, value,
                       mask));
    endtask

    static function automatic logic [12:0] entry_addr(input int tile, input int index, input int high);
      return 13'(tile * 'h200 + 8 * index + 4 * high);
    endfunction

    static function automatic logic [12:0] tile_reg(input int tile, input int offset);
      return 13'(tile * 'h200 + offset);
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // exch_rst_n falls inside cycle fall_cycle and rises hold cycles later.
    // req_ready and rsp_valid must be low from the fall up to the cycle that
    // starts at the 11th edge after the rise, and req_ready high in the cycle
    // that starts at the 12th.
    static task automatic exch_reset(input int fall_cycle, input int hold, input bit check_release = 1);
      int rise_cycle;
      exch_wait_until(fall_cycle);
      #(exch_period * 0.2);
      exch_rst_n = 1'b0;
      in_exch_reset = 1'b1;
      ready_low_checks = hold + EXCH_RELEASE + 4;
      for (int port = 0; port < 2; port++) begin
        read_flight[port].delete();
        hold_valid[port] = 1'b0;
      end
      exch_wait_until(fall_cycle + hold);
      #(exch_period * 0.2);
      exch_rst_n = 1'b1;
      rise_cycle = cycle;
      exch_first_ready = rise_cycle + EXCH_RELEASE;
      ready_low_checks = EXCH_RELEASE;
      while (cycle < rise_cycle + EXCH_RELEASE - 1)
        @(negedge exch_clk);
      @(negedge exch_clk);
      #(exch_period * 0.05);
      if (check_release && (rd_req_ready[0] !== 1'b1 || rd_req_ready[1] !== 1'b1)) begin
        fail($sformatf("req_ready %b%b in the cycle from the 12th edge after exch_rst_n rose",
                       rd_req_ready[1], rd_req_ready[0]));
        for (int k = 0; k < 100 && (rd_req_ready[0] !== 1'b1 || rd_req_ready[1] !== 1'b1); k++) begin
          @(negedge exch_clk);
          #(exch_period * 0.05);
        end
        exch_first_ready = cycle;
      end
      in_exch_reset = 1'b0;
    endtask

    // fab_rst_n falls after a delay from the current time and stays low for width
    static task automatic fab_reset(input real delay, input real width);
      #(delay);
      fab_rst_n = 1'b0;
      fab_fall_ns = $realtime;
      #(width);
      fab_rst_n = 1'b1;
      fab_rise_ns = $realtime;
    endtask

    // ahb_hreadyout must be low from the fall to the cycle that starts at the
    // third fab_clk edge after the rise
    static task automatic fab_reset_checked(input real delay, input real width);
      fork
        fab_reset(delay, width);
        begin
          #(delay + 0.001);
          ahb_ready_low_checks = 1;
          wait (fab_rst_n === 1'b1);
          repeat (FAB_RELEASE) @(posedge fab_clk);
          #(0.01);
          ahb_ready_low_checks = 0;
        end
      join
    endtask

    static task automatic power_on_reset();
      exch_rst_n = 1'b0;
      fab_rst_n = 1'b0;
      in_exch_reset = 1'b1;
      exch_wait(24);
      #(fab_period * 0.3);
      fab_rst_n = 1'b1;
      exch_reset(cycle + 1, 0);
      fab_wait(10);
      port_check[0] = 1'b1;
      port_check[1] = 1'b1;
      ahb_checking = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------
    static task automatic program_case();
      foreach (prog_list[k])
        ahb_write(entry_addr(prog_list[k].tile, prog_list[k].index, prog_list[k].high),
                  prog_list[k].value, RESP_OKAY);
    endtask

    static task automatic start_case();
      @(negedge exch_clk);
      case_base = cycle + 2;
      case_live = 1'b1;
      foreach (reset_fall[k]) begin
        automatic int fall = case_base + reset_fall[k];
        automatic int hold = reset_hold[k];
        fork
          exch_reset(fall, hold);
        join_none
      end
    endtask

    static function automatic int first_sync();
      return sync_list.size() > 0 ? sync_list[0] : 0;
    endfunction

    static function automatic int final_sync();
      return sync_list.size() > 0 ? sync_list[sync_list.size() - 1] : 0;
    endfunction

    // Polls PHASE until it falls. A poll that ends before the last write must
    // read 1, and a poll that starts 16 cycles after it must read 0.
    static task automatic wait_phase_end();
      int          deadline;
      int          id;
      logic [31:0] data;
      deadline = case_base + final_sync() + 24;
      if (last_write[8] >= 0 && case_base + last_write[8] + 16 > deadline)
        deadline = case_base + last_write[8] + 16;
      forever begin
        id = ahb_issue(1'b0, ADDR_PHASE, 32'h0);
        ahb_wait(id);
        ahb_check_resp(id, "PHASE poll", RESP_OKAY);
        data = ahb_rdata[id];
        if (reset_fall.size() == 0 && last_write[8] >= 0 &&
            ahb_start[id] > case_base + first_sync() + 1 && ahb_end[id] < case_base + last_write[8] &&
            data[0] !== 1'b1)
          fail($sformatf("case %s: PHASE reads 0 before the last bank write at cycle %0d",
                         case_name, case_base + last_write[8]));
        if (ahb_start[id] > deadline && data[0] !== 1'b0)
          fail($sformatf("case %s: PHASE still 1 at cycle %0d, more than 16 cycles after the end",
                         case_name, ahb_start[id]));
        if (data[0] === 1'b0)
          break;
        if (cycle > deadline + 400) begin
          fail($sformatf("case %s: phase never ends", case_name));
          break;
        end
      end
    endtask

    static task automatic check_image();
      int queued;
      queued = 0;
      for (int bank = 0; bank < 8; bank++)
        for (int row = 0; row < 256; row++)
          if (img_kind[bank][row] != ROW_UNKNOWN) begin
            void'(queue_read(bank, row, 0, 1));
            queued++;
          end
      wait_reads_done(4000);
      note($sformatf("case %s: %0d rows read back", case_name, queued));
    endtask

    static task automatic check_registers();
      reg_seen.delete();
      foreach (reg_list[k]) begin
        logic [31:0] data;
        int          fits;
        ahb_read(reg_list[k].addr, data);
        reg_seen[int'(reg_list[k].addr)] = data;
        fits = 0;
        for (int v = 0; v < reg_list[k].count; v++)
          if ((data & reg_list[k].mask) == (reg_list[k].values[v] & reg_list[k].mask))
            fits |= 1 << v;
        if (reg_list[k].count == 1) begin
          if (fits == 0)
            fail($sformatf("case %s: register %h reads %h, expected %h (mask %h)", case_name,
                           reg_list[k].addr, data, reg_list[k].values[0], reg_list[k].mask));
        end else if ((fits & variant_ok) == 0) begin
          fail($sformatf("case %s: register %h reads %h, which fits no outcome left", case_name,
                         reg_list[k].addr, data));
        end else begin
          variant_ok = variant_ok & fits;
        end
      end
    endtask

    // Clears every nonzero flag and counter, then checks that it reads 0
    static task automatic clear_status();
      logic [12:0] cleared [$];
      foreach (reg_seen[addr]) begin
        logic [12:0] address;
        logic [31:0] value;
        address = 13'(addr);
        value = reg_seen[addr];
        if (address < 13'h1000 && address[8:0] == 9'h1E0 && value[3:0] != 0) begin
          ahb_write(address, 32'hF);
          cleared.push_back(address);
        end else if (address < 13'h1000 && (address[8:0] == 9'h1E4 || address[8:0] == 9'h1E8) &&
                     value[15:0] != 0) begin
          ahb_write(address, 32'h0);
          cleared.push_back(address);
        end else if (address == ADDR_COLLISION && value[7:0] != 0) begin
          ahb_write(address, 32'hFF);
          cleared.push_back(address);
        end else if (address >= ADDR_LANDED && address < ADDR_LANDED + 32 && value[15:0] != 0) begin
          ahb_write(address, 32'h0);
          cleared.push_back(address);
        end
      end
      foreach (cleared[k])
        ahb_expect(cleared[k], cleared[k] < 13'h1000 && cleared[k][8:0] == 9'h1E0 ? 32'hF : 32'hFFFF,
                   32'h0, "after clearing");
    endtask

    static task automatic finish_case(input bit clear = 1'b1);
      exch_wait_until(case_base + case_length);
      case_live = 1'b0;
      wait_phase_end();
      check_image();
      check_registers();
      if (variant_ok != 'hF)
        note($sformatf("case %s: outcomes left %b", case_name, variant_ok));
      if (clear)
        clear_status();
    endtask

    static task automatic run_case(input string name);
      load_case(name);
      program_case();
      start_case();
      finish_case();
    endtask

    // ------------------------------------------------------------------------
    // Sustained load and latency runs
    // ------------------------------------------------------------------------
    // Reads of one row every cycle: the first read that returns the word
    // accessed its bank at the write edge, three cycles after acceptance.
    static task automatic probe_rows(input int first_rel, input int last_rel);
      probe_tags.delete();
      probe_port_of.delete();
      foreach (probe_list[k]) begin
        for (int rel = probe_list[k].bus_cycle + first_rel; rel <= probe_list[k].bus_cycle + last_rel;
             rel++) begin
          probe_tags.push_back(queue_read(probe_list[k].bank, probe_list[k].row, case_base + rel, 0));
          probe_port_of.push_back(k);
        end
      end
    endtask

    static function automatic int probe_write_edge(input int k, output int first_tag);
      first_tag = -1;
      foreach (probe_tags[i]) begin
        if (probe_port_of[i] == k && read_data.exists(probe_tags[i])) begin
          logic [127:0] data;
          data = read_data[probe_tags[i]];
          if (data == probe_list[k].data ||
              (img_kind[probe_list[k].bank][probe_list[k].row] == ROW_EXACT &&
               data == img_value[probe_list[k].bank][probe_list[k].row][0])) begin
            first_tag = probe_tags[i];
            return read_accept[first_tag] + 3;
          end
        end
      end
      return -1;
    endfunction

    static task automatic sustained_run(input string name, input string figure_prefix);
      int  write_edge;
      int  first_tag;
      int  window;
      int  total;
      int  start_edge;
      int  stalled;
      real writes_per_cycle;

      load_case(name);
      program_case();
      start_case();
      probe_rows(-6, 6);
      finish_case(1'b0);

      start_edge = -1;
      foreach (probe_list[k]) begin
        write_edge = probe_write_edge(k, first_tag);
        if (write_edge < 0) begin
          fail($sformatf("%s: first word of bank %0d row %0d never read back", name,
                         probe_list[k].bank, probe_list[k].row));
          continue;
        end
        if (write_edge != case_base + probe_list[k].write_edge)
          fail($sformatf("%s: bank %0d first written at edge %0d, expected %0d", name,
                         probe_list[k].bank, write_edge - case_base, probe_list[k].write_edge));
        // A read that met the stream waits until the writes stop
        stalled = 0;
        foreach (probe_tags[i]) begin
          if (probe_port_of[i] == k && read_accept.exists(probe_tags[i]) &&
              read_accept[probe_tags[i]] + 3 >= write_edge) begin
            stalled++;
            if (read_answer[probe_tags[i]] <= case_base + last_write[probe_list[k].bank])
              fail($sformatf("%s: read of bank %0d answered at %0d, before its writes stopped at %0d",
                             name, probe_list[k].bank, read_answer[probe_tags[i]],
                             case_base + last_write[probe_list[k].bank]));
          end
        end
        note($sformatf("%s: bank %0d first written at edge %0d of the case, %0d reads held until edge %0d",
                       name, probe_list[k].bank, write_edge - case_base, stalled,
                       last_write[probe_list[k].bank]));
        if (k == 0)
          start_edge = write_edge;
      end

      total = 0;
      for (int bank = 0; bank < 8; bank++)
        if (reg_seen.exists(int'(ADDR_LANDED) + 4 * bank))
          total += int'(reg_seen[int'(ADDR_LANDED) + 4 * bank] & 32'hFFFF);
      window = last_write[8] - probe_list[0].write_edge + 1;
      writes_per_cycle = real'(total) / real'(window);
      if (reg_seen[int'(ADDR_COLLISION)][7:0] != 0)
        fail($sformatf("%s: collision flags %h", name, reg_seen[int'(ADDR_COLLISION)][7:0]));
      if (start_edge > 0) begin
        $display("FIGURE %sbank_writes_per_cycle %0.3f", figure_prefix, writes_per_cycle);
        $display("FIGURE %sstart_ns %0.3f", figure_prefix == "" ? "full_load_" : figure_prefix,
                 edge_ns[start_edge % 131072]);
        $display("FIGURE %send_ns %0.3f", figure_prefix == "" ? "full_load_" : figure_prefix,
                 edge_ns[(start_edge + window) % 131072]);
      end
      clear_status();
    endtask

    static task automatic test_workload();
      sustained_run("workload_full", "");
    endtask

    static task automatic test_partial();
      sustained_run("partial_two", "partial_");
    endtask

    static task automatic test_latency();
      int latency;
      int largest;
      int first_tag;
      int write_edge;
      load_case("latency_pairs");
      program_case();
      start_case();
      probe_rows(-2, 14);
      finish_case();
      largest = -1;
      foreach (probe_list[k]) begin
        write_edge = probe_write_edge(k, first_tag);
        if (write_edge < 0) begin
          fail($sformatf("latency: tile %0d bank %0d word never read back", probe_list[k].tile,
                         probe_list[k].bank));
          continue;
        end
        latency = write_edge - (case_base + probe_list[k].bus_cycle);
        if (latency != LANDING_LATENCY)
          fail($sformatf("latency: tile %0d bank %0d lands %0d cycles after the bus, expected %0d",
                         probe_list[k].tile, probe_list[k].bank, latency, LANDING_LATENCY));
        if (largest >= 0 && latency != largest)
          fail($sformatf("latency: tile %0d bank %0d differs from the other pairs (%0d, %0d)",
                         probe_list[k].tile, probe_list[k].bank, latency, largest));
        if (latency > largest)
          largest = latency;
      end
      $display("FIGURE landing_latency_cycles %0d", largest);
    endtask

    // ------------------------------------------------------------------------
    // Idle run
    // ------------------------------------------------------------------------
    static task automatic test_idle();
      int  start_edge;
      int  answered_before;
      run_case("idle_short");
      exch_wait(20);
      @(negedge exch_clk);
      start_edge = cycle + 1;
      answered_before = answered[0] + answered[1];
      exch_wait(2001);
      if (answered[0] + answered[1] != answered_before)
        fail("idle: read responses during the idle window");
      $display("FIGURE idle_start_ns %0.3f", edge_ns[start_edge % 131072]);
      $display("FIGURE idle_end_ns %0.3f", edge_ns[(start_edge + 2000) % 131072]);
      ahb_expect(ADDR_PHASE, 32'h1, 32'h0, "idle");
      for (int bank = 0; bank < 8; bank++)
        ahb_expect(13'(ADDR_LANDED + 4 * bank), 32'hFFFF, 32'h0, "idle landed");
    endtask

    // ------------------------------------------------------------------------
    // Landing runs
    // ------------------------------------------------------------------------
    static task automatic test_program();
      run_case("program_fill");
      run_case("program_entries");
      run_case("program_inflight");
      run_case("program_groups");
      run_case("program_pairs");
      run_case("program_all");
    endtask

    static task automatic test_collision();
      run_case("collision_fill");
      run_case("collision_banks");
      load_case("collision_overflow");
      program_case();
      start_case();
      finish_case();
      note($sformatf("overflow outcomes that fit (buffer of 5 to 8 words): %b", variant_ok));
      run_case("collision_queues");
      note($sformatf("queue outcomes that fit (buffer of 5 to 8 words): %b", variant_ok));
    endtask

    static task automatic test_ecc();
      run_case("ecc_errors");
      busy_sweep();
    endtask

    // ------------------------------------------------------------------------
    // LIVE and BUSY around the last hit of a tile
    // ------------------------------------------------------------------------
    static function automatic logic [47:0] entry_value(input int start, input int count,
                                                       input int spacing, input int row,
                                                       input int bank);
      return {2'(1 << (bank / 4)), 2'(bank % 4), 8'(row), 8'(spacing - 1), 12'(count), 16'(start)};
    endfunction

    // Every bus carries uncorrectable words and entry 0 of each tile keeps
    // one of them per phase. A FLAGS read that starts after the entries were
    // loaded and finds LIVE and BUSY low must already show that word's
    // UNCORRECTABLE flag. The sync moves one cycle at a time against the read
    // until the read sees LIVE low, so that some read falls just after the hit.
    static task automatic busy_sweep();
      localparam int HIT_COUNT = 40;
      int          first_step;
      int          sync_cycle;
      int          id;
      int          pending_seen;
      int          after;
      logic [31:0] data;
      logic [47:0] value;

      for (int tile = 0; tile < 8; tile++) begin
        value = entry_value(HIT_COUNT, 1, 1, 200, tile);
        ahb_write(entry_addr(tile, 0, 0), value[31:0]);
        ahb_write(entry_addr(tile, 0, 1), {16'h0, value[47:32]});
      end

      clear_case();
      case_name = "busy_sweep";
      for (int bus = 0; bus < 8; bus++) begin
        stream_t item;
        item.start = 0;
        item.length = 1 << 30;
        item.mode = 1;
        item.err = 3;
        item.seed = 32'hC00 + 32'(bus);
        stream_list[bus].push_back(item);
      end
      case_length = 1 << 30;
      @(negedge exch_clk);
      case_base = cycle + 2;
      case_live = 1'b1;

      first_step = 24;
      for (int tile = 0; tile < 8; tile++) begin
        pending_seen = 0;
        after = -1;
        for (int step = tile == 0 ? 0 : first_step; step < 120 && after < 4; step++) begin
          ahb_write(tile_reg(tile, 'h1E0), 32'hF);
          @(negedge fab_clk);
          exch_wait(1 + step % 2);
          sync_cycle = cycle + 1;
          sync_list.delete();
          sync_list.push_back(sync_cycle - case_base);
          exch_wait_until(sync_cycle + 12 + step / 2);
          id = ahb_issue(1'b0, tile_reg(tile, 'h1E0), 32'h0);
          ahb_wait(id);
          ahb_check_resp(id, "FLAGS read in the BUSY sweep", RESP_OKAY);
          data = ahb_rdata[id];
          if (ahb_start[id] <= sync_cycle + SYNC_LEAD + 2)
            fail("BUSY sweep: FLAGS read started before the entries were loaded");
          else if (data[8] !== 1'b1) begin
            if (after < 0) begin
              after = 0;
              if (tile == 0)
                first_step = step > 6 ? step - 6 : 0;
              else if (step == first_step)
                fail($sformatf("BUSY sweep: tile %0d already past its hit in the first step", tile));
            end else
              after++;
            if (data[3] !== 1'b1) begin
              pending_seen++;
              if (data[9] !== 1'b1)
                fail($sformatf("tile %0d FLAGS %h: LIVE and BUSY low before its kept word set UNCORRECTABLE",
                               tile, data));
            end
          end
          exch_wait_until(sync_cycle + SYNC_LEAD + HIT_COUNT + 32);
        end
        if (after < 0 || pending_seen == 0)
          fail($sformatf("BUSY sweep: no FLAGS read of tile %0d fell between its hit and its flag", tile));
        else
          note($sformatf("BUSY sweep: tile %0d read %0d times with its flag pending", tile, pending_seen));
      end

      case_live = 1'b0;
      sync_list.delete();
      exch_wait(80);
      ahb_expect(ADDR_PHASE, 32'h1, 32'h0, "PHASE after the BUSY sweep");
      for (int tile = 0; tile < 8; tile++)
        ahb_write(entry_addr(tile, 0, 1), 32'h0);
    endtask

    // ------------------------------------------------------------------------
    // Read port run
    // ------------------------------------------------------------------------
    static task automatic test_reads();
      int tags [$];
      int start;
      int tag;

      run_case("reads_fill");

      // Response latency on an idle port
      for (int port = 0; port < 2; port++) begin
        first_valid[port] = -1;
        tag = queue_read(4 * port + 2, 77, cycle + 2, 1);
        wait_reads_done(100);
        if (first_valid[port] != read_accept[tag] + READ_LATENCY)
          fail($sformatf("port %0d: response valid in cycle %0d, read accepted in %0d", port,
                         first_valid[port], read_accept[tag]));
      end

      // One read per cycle with responses taken every cycle
      tags.delete();
      start = cycle + 4;
      for (int k = 0; k < 256; k++) begin
        tags.push_back(queue_read(k % 4, k, start, 1));
        tags.push_back(queue_read(4 + (k + 1) % 4, 255 - k, start, 1));
      end
      wait_reads_done(2000);
      for (int k = 0; k < 256; k++) begin
        if (read_accept[tags[2 * k]] != read_accept[tags[0]] + k ||
            read_accept[tags[2 * k + 1]] != read_accept[tags[1]] + k) begin
          fail($sformatf("read %0d not accepted one cycle after the one before", k));
          break;
        end
      end

      // Read slots: with no response taken exactly READ_SLOTS reads are accepted
      read_mode[0] = 2;
      read_mode[1] = 2;
      accepted[0] = 0;
      accepted[1] = 0;
      for (int k = 0; k < 10; k++) begin
        void'(queue_read(k % 4, 3 * k, cycle + 2, 1));
        void'(queue_read(4 + k % 4, 5 * k, cycle + 2, 1));
      end
      exch_wait(30);
      if (accepted[0] != READ_SLOTS || accepted[1] != READ_SLOTS)
        fail($sformatf("%0d and %0d reads accepted with no response taken, expected %0d",
                       accepted[0], accepted[1], READ_SLOTS));
      read_mode[0] = 0;
      read_mode[1] = 0;
      wait_reads_done(200);

      // Random back-pressure at full request rate
      read_mode[0] = 1;
      read_mode[1] = 1;
      start = cycle + 2;
      for (int k = 0; k < 600; k++) begin
        void'(queue_read($urandom_range(0, 3), $urandom_range(0, 255), start, 1));
        void'(queue_read($urandom_range(4, 7), $urandom_range(0, 255), start, 1));
      end
      wait_reads_done(6000);
      read_mode[0] = 0;
      read_mode[1] = 0;

      // A burst of reads to banks written in every cycle
      load_case("reads_busy");
      program_case();
      start_case();
      tags.delete();
      for (int k = 0; k < 24; k++) begin
        int rel;
        rel = LANDING_LATENCY + SYNC_LEAD - 1 + k;
        tags.push_back(queue_read(k % 3 == 2 ? 1 : 0, (7 * k) % 64, case_base + rel, 1));
        tags.push_back(queue_read(k % 3 == 2 ? 5 : 4, (5 * k) % 64 + (k % 2) * 64, case_base + rel, 1));
      end
      read_mode[0] = 1;
      finish_case();
      read_mode[0] = 0;
      foreach (tags[k]) begin
        if (!read_answer.exists(tags[k]))
          fail($sformatf("busy-bank read %0d never answered", k));
        else if (read_answer[tags[k]] <= case_base + last_write[(k % 2) * 4])
          fail($sformatf("busy-bank read %0d answered in cycle %0d, writes went on to %0d", k,
                         read_answer[tags[k]], case_base + last_write[(k % 2) * 4]));
      end
    endtask

    // ------------------------------------------------------------------------
    // Phase end and saturation run
    // ------------------------------------------------------------------------
    static task automatic poll_phase_window(input int until_cycle, input int live_from, input int live_to);
      int          id;
      logic [31:0] data;
      int          count;
      int          judged;
      judged = 0;
      while (cycle < until_cycle) begin
        id = ahb_issue(1'b0, ADDR_PHASE, 32'h0);
        ahb_wait(id);
        data = ahb_rdata[id];
        if (ahb_start[id] >= live_from && ahb_end[id] <= live_to) begin
          judged++;
          if (data[0] !== 1'b1)
            fail($sformatf("PHASE reads 0 in cycles %0d to %0d of a running phase", ahb_start[id],
                           ahb_end[id]));
          count = int'(data[31:16]);
          if (ahb_start[id] >= case_base + SYNC_LEAD + 16 &&
              (count < ahb_start[id] - case_base - SYNC_LEAD - 16 ||
               count > ahb_end[id] - case_base - SYNC_LEAD + 16))
            fail($sformatf("PHASE count %0d read in cycles %0d to %0d (count 0 in cycle %0d)",
                           count, ahb_start[id], ahb_end[id], case_base + SYNC_LEAD));
        end
      end
      if (judged == 0)
        fail("no PHASE poll fell inside the running phase");
    endtask

    static task automatic test_phase();
      logic [31:0] data;
      int          ids [$];
      int          okay_seen;
      int          last_edge;

      // Normal end, program writes refused during the phase
      ahb_write(entry_addr(5, 20, 0), 32'h1234_5678);
      ahb_write(entry_addr(5, 20, 1), 32'h0000_0ABC);
      load_case("phase_end");
      program_case();
      start_case();
      poll_phase_window(case_base + 40, case_base + 1, case_base + last_write[8] - 1);
      ahb_write(entry_addr(5, 20, 0), 32'hDEAD_BEEF, RESP_ERROR);
      ahb_write(entry_addr(5, 20, 1), 32'h0000_C000, RESP_ERROR);
      begin
        int id;
        id = ahb_issue(1'b0, tile_reg(6, 'h1E0), 32'h0);
        ahb_wait(id);
        if (ahb_start[id] <= case_base + SYNC_LEAD || ahb_end[id] >= case_base + SYNC_LEAD + 179)
          fail($sformatf("LIVE read in cycles %0d to %0d, outside the live window of tile 6",
                         ahb_start[id] - case_base, ahb_end[id] - case_base));
        else if (ahb_rdata[id][8] !== 1'b1)
          fail("tile 6 LIVE reads 0 while its entry is live");
        id = ahb_issue(1'b0, tile_reg(0, 'h1E0), 32'h0);
        ahb_wait(id);
        if (ahb_rdata[id][8] !== 1'b0)
          fail("tile 0 LIVE reads 1 with no entry");
      end
      ahb_write(tile_reg(0, 'h1E0), 32'h0000_000F, RESP_OKAY);
      poll_phase_window(case_base + last_write[8] - 20, case_base + 1, case_base + last_write[8] - 1);
      finish_case();
      ahb_expect(entry_addr(5, 20, 0), 32'hFFFF_FFFF, 32'h1234_5678, "entry written in a phase");
      ahb_expect(entry_addr(5, 20, 1), 32'h0000_FFFF, 32'h0000_0ABC, "entry written in a phase");

      // A program with no live entry
      load_case("phase_empty");
      program_case();
      start_case();
      finish_case();
      ahb_write(entry_addr(5, 20, 0), 32'h1234_5679, RESP_OKAY);

      // Saturation; tile 7 entries take write attempts across the end
      for (int k = 0; k < 24; k++)
        ahb_write(entry_addr(7, k, 0), 32'h0);
      load_case("phase_saturate");
      program_case();
      start_case();
      exch_wait_until(case_base + SYNC_LEAD + COUNT_MAX - 400);
      poll_phase_window(case_base + SYNC_LEAD + COUNT_MAX - 120, case_base + 1,
                        case_base + SYNC_LEAD + COUNT_MAX - 1);
      begin
        int          id;
        id = ahb_issue(1'b0, ADDR_PHASE, 32'h0);
        ahb_wait(id);
        if (ahb_rdata[id][0] !== 1'b1 || ahb_rdata[id][31:16] < 16'(COUNT_MAX - 200))
          fail($sformatf("PHASE %h near the end of a saturating phase", ahb_rdata[id]));
      end
      ids.delete();
      okay_seen = 0;
      for (int k = 0; k < 24 && okay_seen < 4; k++) begin
        int id;
        id = ahb_issue(1'b1, entry_addr(7, k, 0), 32'hC0DE_0000 + k);
        ahb_wait(id);
        ids.push_back(id);
        if (!ahb_error[id])
          okay_seen++;
        else if (okay_seen > 0)
          fail($sformatf("program write %0d refused after an earlier one was accepted", k));
      end
      finish_case();
      ahb_expect(ADDR_PHASE, 32'hFFFF_0001, 32'hFFFF_0000, "PHASE after a saturated phase");
      last_edge = case_base + last_write[8];
      foreach (ids[k])
        note($sformatf("program write %0d: cycles %0d to %0d after the last bank write, %s", k,
                       ahb_start[ids[k]] - last_edge, ahb_end[ids[k]] - last_edge,
                       ahb_error[ids[k]] ? "ERROR" : "OKAY"));
      foreach (ids[k]) begin
        if (ahb_end[ids[k]] <= last_edge && !ahb_error[ids[k]])
          fail($sformatf("program write %0d accepted before the last bank write", k));
        if (ahb_start[ids[k]] > last_edge + 16 && ahb_error[ids[k]])
          fail($sformatf("program write %0d refused more than 16 cycles after the last write", k));
        ahb_expect(entry_addr(7, k, 0), 32'hFFFF_FFFF, ahb_error[ids[k]] ? 32'h0 : 32'hC0DE_0000 + k,
                   $sformatf("program write attempt %0d", k));
      end
      if (okay_seen == 0)
        fail("no program write accepted after the saturated phase");
    endtask

    // ------------------------------------------------------------------------
    // Exchange reset run
    // ------------------------------------------------------------------------
    // Transfers from the end of an exchange reset: ERROR until the fabric side
    // has seen the release, OKAY from 4 fab_clk cycles after it. Entry writes
    // show their effect; reads serve while a phase may be running.
    static task automatic ahb_after_exchange_reset(input int first_ready, input bit writes);
      int ids [$];
      int okay_seen;
      okay_seen = 0;
      ids.delete();
      for (int k = 0; k < 12 && okay_seen < 3; k++) begin
        int id;
        if (writes)
          id = ahb_issue(1'b1, entry_addr(1, 10 + k, 0), 32'hABC0_0000 + k);
        else
          id = ahb_issue(1'b0, ADDR_ID, 32'h0);
        ahb_wait(id);
        ids.push_back(id);
        if (!ahb_error[id]) begin
          okay_seen++;
          if (!writes && ahb_rdata[id] !== ID_VALUE)
            fail($sformatf("ID reads %h after an exchange reset", ahb_rdata[id]));
        end else if (okay_seen > 0)
          fail("ERROR after an OKAY following the exchange reset");
        if (ahb_error[id] && ahb_start[id] > first_ready + 2 * FAB_RELEASE + 4)
          fail($sformatf("transfer refused in cycle %0d, exchange side out of reset from %0d",
                         ahb_start[id], first_ready));
      end
      if (writes)
        foreach (ids[k])
          ahb_expect(entry_addr(1, 10 + k, 0), 32'hFFFF_FFFF,
                     ahb_error[ids[k]] ? 32'h0 : 32'hABC0_0000 + k, "write after an exchange reset");
    endtask

    static task automatic interrupted_by_exchange_reset(input bit write, input real delay);
      int          id;
      int          fall_fab;
      logic [31:0] data;
      if (write)
        id = ahb_issue(1'b1, entry_addr(2, 7, 1), 32'h0000_C123);
      else
        id = ahb_issue(1'b0, ADDR_ID, 32'h0);
      wait_taken(id);
      #(delay);
      fall_fab = fab_cycle;
      fork
        exch_reset(cycle + 1, 20);
        ahb_wait(id);
      join
      note($sformatf("%s cut by an exchange reset: %s, %0d fab cycles after the fall",
                     write ? "write" : "read", ahb_error[id] ? "ERROR" : "OKAY",
                     ahb_end_fab[id] - fall_fab));
      if (ahb_state[id] == 1 && !ahb_error[id]) begin
        if (ahb_end_fab[id] > fall_fab + 3)
          fail($sformatf("%s interrupted by an exchange reset ended OKAY %0d fab cycles later",
                         write ? "write" : "read", ahb_end_fab[id] - fall_fab));
        if (!write && ahb_rdata[id] !== ID_VALUE)
          fail($sformatf("interrupted read of ID returned %h", ahb_rdata[id]));
      end
      ahb_after_exchange_reset(exch_first_ready, 1'b1);
      ahb_expect(ADDR_PHASE, 32'hFFFF_FFFF, 32'h0, "PHASE after an exchange reset");
      ahb_expect(entry_addr(2, 7, 1), 32'h0000_C000, 32'h0, "entry mask after an exchange reset");
      ahb_expect(tile_reg(3, 'h1EC), 32'hFFFF_FFFF, ENTRIES, "ENTRIES after an exchange reset");
      ahb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after an exchange reset");
      ahb_expect(entry_addr(1, 3, 0), 32'hFFFF_FFFF, 32'h0BAD_F00D, "entry after an exchange reset");
    endtask

    // A short exchange reset pulse while one port holds a response and the
    // other takes a request in every cycle. With hold 0 exch_rst_n is low for
    // a fifth of a cycle and no edge, with hold 1 for one cycle across one
    // edge. The read ports must stay closed from the fall to the 12th edge
    // after the rise, however short the pulse. Reads outstanding at the fall
    // are lost, so handshakes are counted from the fall on.
    static task automatic reset_pulse_reads(input int hold_port, input int hold);
      string shape;
      int    stream_port;
      int    fall_cycle;
      int    first_ready;
      int    first_tag         [2];
      int    requests_at_fall  [2];
      int    responses_at_fall [2];
      int    requests_at_exit  [2];
      int    responses_at_exit [2];
      int    high_samples      [2];
      int    first_high        [2];

      stream_port = 1 - hold_port;

      // Response held on one port
      read_mode[hold_port] = 2;
      void'(queue_read(4 * hold_port + 1, 200, cycle + 1, 1));
      exch_wait(READ_LATENCY + 4);

      // Requests in every cycle on the other
      for (int k = 0; k < 40; k++)
        void'(queue_read(4 * stream_port + k % 4, 128 + 3 * k, cycle + 1, 1));
      fall_cycle = cycle + 8;
      first_ready = fall_cycle + hold + EXCH_RELEASE;
      if (hold == 0)
        shape = $sformatf("pulse inside cycle %0d", fall_cycle);
      else
        shape = $sformatf("pulse across edge %0d", fall_cycle + 1);
      note($sformatf("%s, response held on port %0d", shape, hold_port));
      exch_wait_until(fall_cycle);
      if (rd_rsp_valid[hold_port] !== 1'b1 || rd_req_valid[stream_port] !== 1'b1)
        fail($sformatf("%s: no response held on port %0d or no request on port %0d", shape, hold_port,
                       stream_port));
      first_tag[stream_port] = read_wait[stream_port][0].tag;
      for (int port = 0; port < 2; port++) begin
        requests_at_fall[port] = requests_taken[port];
        responses_at_fall[port] = responses_taken[port];
        high_samples[port] = 0;
        first_high[port] = -1;
      end

      fork
        exch_reset(fall_cycle, hold);
        begin
          // Samples after the fall and mid-cycle until the end of reset
          wait (exch_rst_n === 1'b0);
          #(exch_period * 0.05);
          while (cycle < first_ready) begin
            for (int port = 0; port < 2; port++) begin
              if (rd_req_ready[port] !== 1'b0 || rd_rsp_valid[port] !== 1'b0) begin
                high_samples[port]++;
                if (first_high[port] < 0)
                  first_high[port] = cycle;
              end
            end
            @(negedge exch_clk);
          end
        end
        begin
          // Holding port reads again
          exch_wait_until(fall_cycle + 3);
          read_mode[hold_port] = 0;
          first_tag[hold_port] = queue_read(4 * hold_port + 2, 150, 0, 1);
        end
      join

      // Handshakes in reset and after it
      for (int port = 0; port < 2; port++) begin
        requests_at_exit[port] = requests_taken[port];
        responses_at_exit[port] = responses_taken[port];
      end
      wait_reads_done(200);
      for (int port = 0; port < 2; port++) begin
        int requests_in_reset;
        int responses_in_reset;
        int requests_after;
        int responses_after;
        requests_in_reset = requests_at_exit[port] - requests_at_fall[port];
        responses_in_reset = responses_at_exit[port] - responses_at_fall[port];
        requests_after = requests_taken[port] - requests_at_exit[port];
        responses_after = responses_taken[port] - responses_at_exit[port];
        note($sformatf("%s: port %0d requests and responses taken in reset %0d and %0d, after it %0d and %0d",
                       shape, port, requests_in_reset, responses_in_reset, requests_after,
                       responses_after));

        if (high_samples[port] > 0)
          fail($sformatf("%s: port %0d req_ready or rsp_valid high at %0d samples in reset, first in cycle %0d",
                         shape, port, high_samples[port], first_high[port]));
        if (requests_in_reset != 0 || responses_in_reset != 0)
          fail($sformatf("%s: port %0d requests and responses taken in reset %0d and %0d", shape,
                         port, requests_in_reset, responses_in_reset));
        if (requests_after != responses_after)
          fail($sformatf("%s: port %0d accepted %0d reads after the reset and answered %0d", shape,
                         port, requests_after, responses_after));

        // First read out of reset
        if (!read_accept.exists(first_tag[port]) || read_accept[first_tag[port]] != first_ready)
          fail($sformatf("%s: port %0d read not accepted in the first cycle %0d out of reset", shape,
                         port, first_ready));
        else if (!read_answer.exists(first_tag[port]))
          fail($sformatf("%s: port %0d first read out of reset never answered", shape, port));
      end
    endtask

    static task automatic test_exch_reset();
      int first_tag [$];
      run_case("exch_reset_fill");

      // Reset in mid-traffic, sync and reads in the first cycle out of reset
      ahb_write(entry_addr(1, 3, 0), 32'h0BAD_F00D);
      for (int k = 0; k < 12; k++)
        ahb_write(entry_addr(1, 10 + k, 0), 32'h0);
      load_case("exch_reset_traffic");
      program_case();
      start_case();
      fork
        begin
          for (int k = 0; k < 4; k++) begin
            void'(queue_read(k, 200 + k, case_base + 20 + k, 1));
            void'(queue_read(4 + k, 210 + k, case_base + 20 + k, 1));
          end
          exch_wait_until(case_base + 28);
          read_mode[0] = 2;
          read_mode[1] = 2;
          exch_wait_until(case_base + reset_fall[0] + 2);
          read_mode[0] = 0;
          read_mode[1] = 0;
          first_tag.push_back(queue_read(3, 5, 0, 1));
          first_tag.push_back(queue_read(6, 6, 0, 1));
        end
        begin
          logic [31:0] data;
          exch_wait_until(case_base + reset_fall[0] + 3);
          ahb_read(ADDR_ID, data, RESP_ERROR);
          ahb_write(entry_addr(1, 3, 0), 32'h1111_1111, RESP_ERROR);
        end
      join
      exch_wait_until(case_base + reset_fall[0] + reset_hold[0] + EXCH_RELEASE + 2);
      foreach (first_tag[k])
        if (!read_accept.exists(first_tag[k]) || read_accept[first_tag[k]] != exch_first_ready)
          fail($sformatf("read waiting through the reset not accepted in the first cycle %0d",
                         exch_first_ready));
      if (exch_first_ready != case_base + sync_list[1])
        fail($sformatf("first cycle out of reset %0d, the sync went in cycle %0d", exch_first_ready,
                       case_base + sync_list[1]));
      ahb_after_exchange_reset(exch_first_ready, 1'b0);
      finish_case();
      ahb_expect(entry_addr(1, 3, 0), 32'hFFFF_FFFF, 32'h0BAD_F00D, "entry written during reset");

      run_case("exch_reset_again");
      run_case("exch_reset_idle");

      // Short pulses with a response held and requests waiting
      for (int hold_port = 0; hold_port < 2; hold_port++)
        for (int hold = 0; hold < 2; hold++)
          reset_pulse_reads(hold_port, hold);

      // Resets that interrupt AHB transfers
      for (int k = 0; k < 12; k++)
        ahb_write(entry_addr(1, 10 + k, 0), 32'h0);
      interrupted_by_exchange_reset(1'b1, fab_period * 0.25);
      interrupted_by_exchange_reset(1'b0, fab_period * 0.25);
      for (int k = 0; k < 12; k++)
        ahb_write(entry_addr(1, 10 + k, 0), 32'h0);
      interrupted_by_exchange_reset(1'b1, fab_period * 2.25);
      interrupted_by_exchange_reset(1'b0, fab_period * 3.25);

      // Transfers while the exchange side is held in reset
      for (int k = 0; k < 12; k++)
        ahb_write(entry_addr(1, 10 + k, 0), 32'h0);
      fork
        exch_reset(cycle + 2, 60);
        begin
          logic [31:0] data;
          exch_wait(12);
          ahb_read(ADDR_PHASE, data, RESP_ERROR);
          ahb_write(entry_addr(1, 3, 0), 32'h2222_2222, RESP_ERROR);
          ahb_read(tile_reg(4, 'h1E0), data, RESP_ERROR);
        end
      join
      ahb_after_exchange_reset(exch_first_ready, 1'b1);
      ahb_expect(entry_addr(1, 3, 0), 32'hFFFF_FFFF, 32'h0BAD_F00D, "entry written during reset");
    endtask

    // ------------------------------------------------------------------------
    // Fabric reset run
    // ------------------------------------------------------------------------
    // A transfer is cut by a fabric reset; the next one is queued during the
    // reset, so it is taken in the first cycle with ahb_hreadyout high.
    static task automatic interrupted_by_fabric_reset(input bit write, input int delay, input real width,
                                                      input logic [31:0] value);
      int          first;
      int          second;
      logic [31:0] data;
      if (write)
        first = ahb_issue(1'b1, entry_addr(3, 5, 0), value ^ 32'hFFFF_0000);
      else
        first = ahb_issue(1'b0, entry_addr(4, 9, 0), 32'h0);
      wait_taken(first);
      repeat (delay) @(posedge fab_clk);
      fork
        fab_reset_checked(fab_period * 0.7, width);
        begin
          #(fab_period * 0.8);
          if (write)
            second = ahb_issue(1'b1, entry_addr(3, 5, 0), value);
          else
            second = ahb_issue(1'b0, entry_addr(6, 2, 0), 32'h0);
        end
      join
      ahb_wait(first);
      ahb_wait(second);
      note($sformatf("%s cut by a fabric reset %0d cycles into its data phase: %s", write ? "write" : "read",
                     delay, ahb_state[first] == 2 ? "withdrawn" : ahb_error[first] ? "ERROR" : "OKAY"));
      ahb_check_resp(second, "first transfer after a fabric reset", RESP_OKAY);
      if (write)
        ahb_expect(entry_addr(3, 5, 0), 32'hFFFF_FFFF, value, "write after a fabric reset");
      else if (ahb_rdata[second] !== 32'h6666_0202)
        fail($sformatf("read after a fabric reset returned %h, expected %h", ahb_rdata[second],
                       32'h6666_0202));
    endtask

    static task automatic test_fab_reset();
      int id;
      logic [31:0] data;

      // Landing goes on through fabric resets
      load_case("fab_reset_traffic");
      program_case();
      start_case();
      exch_wait_until(case_base + 20);
      id = ahb_issue(1'b0, ADDR_ID, 32'h0);
      wait_taken(id);
      fab_reset_checked(fab_period * 1.7, fab_period * 3.0);
      ahb_expect(ADDR_COLLISION, 32'hFF, 32'h0, "COLLISION after a fabric reset");
      exch_wait_until(case_base + 80);
      id = ahb_issue(1'b1, tile_reg(0, 'h1E0), 32'h0);
      wait_taken(id);
      fab_reset_checked(fab_period * 2.7, fab_period * 0.4);
      ahb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a fabric reset");
      exch_wait_until(case_base + 150);
      fab_reset_checked(fab_period * 0.2, fab_period * 5.0);
      finish_case();

      // Known entries around the ones that the interrupted transfers use
      id = ahb_issue(1'b1, entry_addr(3, 0, 0), 32'h3333_0000);
      ahb_wait(id);
      note($sformatf("an entry write takes %0d fab_clk cycles from its address phase",
                     ahb_end_fab[id] - ahb_taken_fab[id] + 1));
      for (int k = 0; k < 8; k++) begin
        ahb_write(entry_addr(3, k, 0), 32'h3333_0000 + k);
        ahb_write(entry_addr(3, k, 1), 32'h0000_0300 + k);
      end
      ahb_write(entry_addr(0, 0, 0), 32'h0000_5A5A);
      ahb_write(entry_addr(0, 0, 1), 32'h0000_0A5A);
      ahb_write(entry_addr(4, 9, 0), 32'h4444_0909);
      ahb_write(entry_addr(6, 2, 0), 32'h6666_0202);

      for (int delay = 0; delay < 12; delay++) begin
        real width;
        width = delay % 2 == 0 ? fab_period * 3.0 : fab_period * 0.4;
        interrupted_by_fabric_reset(1'b1, delay, width, 32'hB000_0000 + delay);
        interrupted_by_fabric_reset(1'b0, delay, width, 32'h0);
      end

      // A fabric reset in idle, a write in the first cycle out of it
      fork
        fab_reset_checked(fab_period * 0.3, fab_period * 2.0);
        begin
          #(fab_period * 0.5);
          id = ahb_issue(1'b1, entry_addr(3, 6, 0), 32'h3636_3636);
        end
      join
      ahb_wait(id);
      ahb_check_resp(id, "write in the first cycle after a fabric reset", RESP_OKAY);

      for (int k = 0; k < 8; k++) begin
        ahb_expect(entry_addr(3, k, 0), 32'hFFFF_FFFF,
                   k == 5 ? 32'hB000_000B : k == 6 ? 32'h3636_3636 : 32'h3333_0000 + k,
                   "tile 3 entry after fabric resets");
        ahb_expect(entry_addr(3, k, 1), 32'h0000_FFFF, 32'h0000_0300 + k,
                   "tile 3 entry after fabric resets");
      end
      ahb_expect(entry_addr(0, 0, 0), 32'hFFFF_FFFF, 32'h0000_5A5A, "tile 0 entry after fabric resets");
      ahb_expect(entry_addr(0, 0, 1), 32'h0000_FFFF, 32'h0000_0A5A, "tile 0 entry after fabric resets");
      ahb_expect(entry_addr(4, 9, 0), 32'hFFFF_FFFF, 32'h4444_0909, "tile 4 entry after fabric resets");
    endtask

    // ------------------------------------------------------------------------
    // AHB-Lite run
    // ------------------------------------------------------------------------
    static task automatic test_ahb();
      logic [31:0] data;
      int          ids [$];
      int          id;

      ahb_noise = 1'b1;

      // Identification and unlisted words
      ahb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
      ahb_write(ADDR_ID, 32'h0);
      ahb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
      for (int tile = 0; tile < 8; tile++) begin
        ahb_expect(tile_reg(tile, 'h1EC), 32'hFFFF_FFFF, ENTRIES, "ENTRIES");
        ahb_write(tile_reg(tile, 'h1EC), 32'h0);
        ahb_expect(tile_reg(tile, 'h1EC), 32'hFFFF_FFFF, ENTRIES, "ENTRIES after a write");
      end
      foreach (UNLISTED[k]) begin
        ahb_write(UNLISTED[k], 32'hFFFF_FFFF);
        ahb_expect(UNLISTED[k], 32'hFFFF_FFFF, 32'h0, "unlisted word");
      end
      ahb_write(ADDR_PHASE, 32'hFFFF_FFFF);
      ahb_expect(ADDR_PHASE, 32'h0000_0001, 32'h0, "PHASE after a write");

      // Entry words read back
      for (int tile = 0; tile < 8; tile++) begin
        for (int k = 0; k < 3; k++) begin
          int index;
          logic [31:0] low;
          logic [31:0] high;
          index = k == 0 ? 0 : k == 1 ? ENTRIES - 1 : 3 * tile + 1;
          low = mix32(32'(tile * 64 + index));
          high = 32'hFFFF_0000 | (mix32(32'(tile * 64 + index + 999)) & 32'h3FFF);
          ahb_write(entry_addr(tile, index, 0), low);
          ahb_write(entry_addr(tile, index, 1), high);
          ahb_expect(entry_addr(tile, index, 0), 32'hFFFF_FFFF, low, "ENTRY_LO");
          ahb_expect(entry_addr(tile, index, 1), 32'h0000_FFFF, high, "ENTRY_HI");
        end
      end
      ahb_write(entry_addr(5, 9, 1), 32'h0000_FFFF);
      ahb_expect(entry_addr(5, 9, 1), 32'h0000_FFFF, 32'h0000_FFFF, "ENTRY_HI with region");
      ahb_write(entry_addr(5, 9, 1), 32'h0000_0000);

      // Sizes other than a word and misaligned addresses
      ahb_write(entry_addr(0, 4, 0), 32'h0404_0404);
      for (int size = 0; size < 8; size++) begin
        if (size == 2)
          continue;
        ahb_write(entry_addr(0, 4, 0), 32'hFFFF_FFFF, RESP_ERROR, 3'(size));
        ahb_read(entry_addr(0, 4, 0), data, RESP_ERROR, 3'(size));
      end
      for (int offset = 1; offset < 4; offset++) begin
        ahb_write(entry_addr(0, 4, 0) + 13'(offset), 32'hEEEE_EEEE, RESP_ERROR);
        ahb_read(entry_addr(0, 4, 0) + 13'(offset), data, RESP_ERROR);
        ahb_write(ADDR_LANDED + 13'(offset), 32'h0, RESP_ERROR);
      end
      ahb_expect(entry_addr(0, 4, 0), 32'hFFFF_FFFF, 32'h0404_0404, "entry after refused writes");

      // IDLE, BUSY and back-to-back transfers
      ahb_pipelined = 1'b1;
      ids.delete();
      ids.push_back(ahb_issue(1'b0, ADDR_ID, 32'h0, 3'b010, 2'b00));
      ids.push_back(ahb_issue(1'b1, entry_addr(1, 0, 0), 32'h1010_0000, 3'b010, 2'b10, 3'b011));
      ids.push_back(ahb_issue(1'b1, entry_addr(1, 0, 1), 32'h0000_1001, 3'b010, 2'b11, 3'b011));
      ids.push_back(ahb_issue(1'b1, entry_addr(1, 1, 0), 32'h1010_0101, 3'b010, 2'b01, 3'b011));
      ids.push_back(ahb_issue(1'b1, entry_addr(1, 1, 0), 32'h1010_0111, 3'b010, 2'b11, 3'b011));
      ids.push_back(ahb_issue(1'b1, entry_addr(1, 1, 1), 32'h0000_1011, 3'b010, 2'b11, 3'b011));
      ids.push_back(ahb_issue(1'b0, entry_addr(1, 0, 0), 32'h0, 3'b010, 2'b10, 3'b001));
      ids.push_back(ahb_issue(1'b0, entry_addr(1, 0, 1), 32'h0, 3'b010, 2'b11, 3'b001));
      ids.push_back(ahb_issue(1'b0, entry_addr(1, 1, 0), 32'h0, 3'b010, 2'b11, 3'b001));
      ids.push_back(ahb_issue(1'b0, entry_addr(1, 1, 1), 32'h0, 3'b010, 2'b11, 3'b001));
      ids.push_back(ahb_issue(1'b0, ADDR_ID, 32'h0, 3'b010, 2'b00));
      ids.push_back(ahb_issue(1'b1, 13'h1030, 32'h5, 3'b000, 2'b10));
      ids.push_back(ahb_issue(1'b0, ADDR_ID, 32'h0));
      foreach (ids[k])
        ahb_wait(ids[k]);
      ahb_pipelined = 1'b0;
      foreach (ids[k]) begin
        if (k == 11) begin
          if (!ahb_error[ids[k]])
            fail("byte write in a pipelined sequence not refused");
        end else if (ahb_error[ids[k]])
          fail($sformatf("pipelined transfer %0d refused", k));
      end
      if (ahb_rdata[ids[6]] !== 32'h1010_0000 || ahb_rdata[ids[7]][15:0] !== 16'h1001 ||
          ahb_rdata[ids[8]] !== 32'h1010_0111 || ahb_rdata[ids[9]][15:0] !== 16'h1011 ||
          ahb_rdata[ids[12]] !== ID_VALUE)
        fail($sformatf("pipelined reads %h %h %h %h %h", ahb_rdata[ids[6]], ahb_rdata[ids[7]],
                       ahb_rdata[ids[8]], ahb_rdata[ids[9]], ahb_rdata[ids[12]]));

      // Flags and counters, program writes during a phase
      load_case("ahb_status");
      program_case();
      start_case();
      exch_wait_until(case_base + 60);
      ahb_write(entry_addr(7, 0, 0), 32'h0000_0000, RESP_ERROR);
      ahb_write(entry_addr(4, 3, 1), 32'h0000_C000, RESP_ERROR);
      ahb_write(tile_reg(5, 'h1E0), 32'hF, RESP_OKAY);
      id = ahb_issue(1'b0, tile_reg(7, 'h1E0), 32'h0);
      ahb_wait(id);
      if (ahb_end[id] >= case_base + SYNC_LEAD + 199)
        fail($sformatf("LIVE read ends in cycle %0d, after the live window of tile 7",
                       ahb_end[id] - case_base));
      else if (ahb_rdata[id][8] !== 1'b1)
        fail("tile 7 LIVE reads 0 while its entry is live");
      finish_case(1'b0);
      ahb_read(ADDR_PHASE, data);
      if (data[31:16] < 16'd199 || data[31:16] > 16'd240)
        fail($sformatf("PHASE count %0d after a phase whose last kept word had count 199",
                       data[31:16]));
      ahb_expect(entry_addr(7, 0, 0), 32'hFFFF_FFFF, prog_list[prog_list.size() - 2].value,
                 "entry written during a phase");
      ahb_expect(entry_addr(4, 3, 1), 32'h0000_C000, 32'h0, "entry written during a phase");

      ahb_write(tile_reg(0, 'h1E0), 32'h2);
      ahb_expect(tile_reg(0, 'h1E0), 32'h30F, 32'h1, "FLAGS after clearing another bit");
      ahb_write(tile_reg(0, 'h1E0), 32'h1);
      ahb_expect(tile_reg(0, 'h1E0), 32'h30F, 32'h0, "FLAGS after clearing");
      ahb_write(tile_reg(1, 'h1E0), 32'h0);
      ahb_expect(tile_reg(1, 'h1E0), 32'h30F, 32'h2, "FLAGS after writing 0");
      ahb_write(tile_reg(1, 'h1E0), 32'hFFFF_FFFF);
      ahb_expect(tile_reg(1, 'h1E0), 32'h30F, 32'h0, "FLAGS after writing ones");
      ahb_write(tile_reg(2, 'h1E0), 32'h8);
      ahb_expect(tile_reg(2, 'h1E0), 32'h30F, 32'h0, "FLAGS after clearing");
      ahb_write(tile_reg(2, 'h1E4), 32'h1234);
      ahb_expect(tile_reg(2, 'h1E4), 32'hFFFF, 32'h0, "CORRECTED after a write");
      ahb_write(tile_reg(2, 'h1E8), 32'hFFFF);
      ahb_expect(tile_reg(2, 'h1E8), 32'hFFFF, 32'h0, "UNCORR after a write");
      ahb_write(ADDR_COLLISION, 32'h4);
      ahb_expect(ADDR_COLLISION, 32'hFF, 32'h8, "COLLISION after clearing another bit");
      ahb_write(ADDR_COLLISION, 32'h8);
      ahb_expect(ADDR_COLLISION, 32'hFF, 32'h0, "COLLISION after clearing");
      for (int bank = 0; bank < 8; bank++) begin
        ahb_write(13'(ADDR_LANDED + 4 * bank), 32'h5555);
        ahb_expect(13'(ADDR_LANDED + 4 * bank), 32'hFFFF, 32'h0, "LANDED after a write");
      end

      // Transfers while the exchange side is in reset
      fork
        exch_reset(cycle + 2, 40);
        begin
          exch_wait(10);
          ahb_read(ADDR_ID, data, RESP_ERROR);
          ahb_write(entry_addr(0, 4, 0), 32'h7777_7777, RESP_ERROR);
        end
      join
      exch_wait(20);
      ahb_expect(entry_addr(0, 4, 0), 32'hFFFF_FFFF, 32'h0404_0404, "entry written during reset");
      ahb_expect(ADDR_PHASE, 32'hFFFF_FFFF, 32'h0, "PHASE after an exchange reset");

      entry_sweep();
    endtask

    // Every entry word of every tile takes its own value and reads it back.
    // An exchange reset then clears every region mask and keeps the fields.
    static function automatic logic [31:0] sweep_word(input int tile, input int index, input int high);
      logic [31:0] value;
      value = mix32(32'(16'hE000 + 64 * tile + 2 * index + high));
      if (high)
        value = {value[31:16], 2'(1 + (tile + index) % 3), value[13:0]};
      return value;
    endfunction

    static task automatic entry_sweep();
      int ids [$];

      ahb_pipelined = 1'b1;
      for (int tile = 0; tile < 8; tile++)
        for (int index = 0; index < ENTRIES; index++)
          for (int high = 0; high < 2; high++)
            ids.push_back(ahb_issue(1'b1, entry_addr(tile, index, high), sweep_word(tile, index, high)));
      foreach (ids[k])
        ahb_wait(ids[k], 40000);
      foreach (ids[k])
        if (ahb_error[ids[k]])
          fail($sformatf("entry sweep: write %0d refused", k));

      ids.delete();
      for (int tile = 0; tile < 8; tile++)
        for (int index = 0; index < ENTRIES; index++)
          for (int high = 0; high < 2; high++)
            ids.push_back(ahb_issue(1'b0, entry_addr(tile, index, high), 32'h0));
      foreach (ids[k])
        ahb_wait(ids[k], 40000);
      foreach (ids[k]) begin
        int          tile;
        int          index;
        int          high;
        logic [31:0] expected;
        logic [31:0] mask;
        tile = k / (2 * ENTRIES);
        index = (k / 2) % ENTRIES;
        high = k % 2;
        expected = sweep_word(tile, index, high);
        mask = high ? 32'h0000_FFFF : 32'hFFFF_FFFF;
        if (ahb_error[ids[k]])
          fail($sformatf("entry sweep: read of tile %0d entry %0d word %0d refused", tile, index, high));
        else if ((ahb_rdata[ids[k]] & mask) !== (expected & mask))
          fail($sformatf("entry sweep: tile %0d entry %0d word %0d reads %h, expected %h", tile, index,
                         high, ahb_rdata[ids[k]], expected & mask));
      end

      ahb_pipelined = 1'b0;
      exch_reset(cycle + 2, 10);
      exch_wait(20);
      ahb_pipelined = 1'b1;
      ids.delete();
      for (int tile = 0; tile < 8; tile++)
        for (int index = 0; index < ENTRIES; index++)
          ids.push_back(ahb_issue(1'b0, entry_addr(tile, index, 1), 32'h0));
      foreach (ids[k])
        ahb_wait(ids[k], 40000);
      ahb_pipelined = 1'b0;
      foreach (ids[k]) begin
        int          tile;
        int          index;
        logic [31:0] expected;
        tile = k / ENTRIES;
        index = k % ENTRIES;
        expected = sweep_word(tile, index, 1) & 32'h0000_3FFF;
        if (ahb_error[ids[k]])
          fail($sformatf("entry sweep: read of tile %0d entry %0d after reset refused", tile, index));
        else if ((ahb_rdata[ids[k]] & 32'h0000_FFFF) !== expected)
          fail($sformatf("entry sweep: tile %0d entry %0d ENTRY_HI reads %h after an exchange reset, expected %h",
                         tile, index, ahb_rdata[ids[k]], expected));
      end
    endtask

  endclass

  initial begin
    exch_clk = 1'b0;
    wait (settings_done);
    forever begin
      #(exch_period / 2.0);
      exch_clk = 1'b1;
      #(exch_period / 2.0);
      exch_clk = 1'b0;
    end
  end

  // fab_clk runs from its own offset, so its edges drift against exch_clk
  initial begin
    fab_clk = 1'b0;
    wait (settings_done);
    #(fab_offset);
    forever begin
      #(fab_period / 2.0);
      fab_clk = 1'b1;
      #(fab_period / 2.0);
      fab_clk = 1'b0;
    end
  end

  always @(posedge exch_clk) begin
    cycle <= cycle + 1;
    edge_ns[(cycle + 1) % 131072] <= $realtime;
  end

  always @(posedge fab_clk) begin
    fab_cycle <= fab_cycle + 1;
  end

  // Inputs change at the falling edge. Outputs are sampled at the rising
  // edge, before the design's registers move, so both processes see the
  // values of the cycle that the edge ends.
  always @(negedge exch_clk) begin
    if (settings_done) begin
      Bench::drive_exchange();
      Bench::drive_reads();
    end
  end

  always @(posedge exch_clk) begin
    if (settings_done) begin
      Bench::sample_reads();
      if (ready_low_checks > 0)
        ready_low_checks--;
    end
  end

  always @(negedge fab_rst_n) begin
    fab_reset_seen = 1'b1;
    fab_since_rise = 0;
    ahb_ready_high_checks = 1'b0;
  end

  always @(posedge fab_rst_n) begin
    fab_release_ns = $realtime;
    fab_release_edges = 0;
    ahb_ready_high_checks = 1'b1;
  end

  always @(negedge fab_clk) begin
    if (settings_done)
      Bench::ahb_drive();
  end

  always @(posedge fab_clk) begin
    if (settings_done)
      Bench::ahb_sample();
  end

  initial begin
    errors = 0;
    cycle = 0;
    fab_cycle = 0;
    settings_done = 1'b0;
    case_live = 1'b0;
    case_base = 0;
    case_length = 0;
    read_tag = 0;
    ahb_next_id = 0;
    ahb_addr_busy = 1'b0;
    ahb_data_busy = 1'b0;
    ahb_error_first = 1'b0;
    ahb_pipelined = 1'b0;
    ahb_noise = 1'b0;
    ahb_checking = 1'b0;
    ahb_ready_low_checks = 0;
    ahb_ready_high_checks = 1'b0;
    fab_release_edges = 0;
    fab_release_ns = -1.0;
    fab_edge_ns = 0.0;
    fab_reset_seen = 1'b0;
    fab_since_rise = 0;
    fab_fall_ns = 0.0;
    fab_rise_ns = 0.0;
    in_exch_reset = 1'b1;
    ready_low_checks = 0;
    exch_first_ready = -1;
    variant_ok = 'hF;
    for (int port = 0; port < 2; port++) begin
      read_mode[port] = 0;
      port_check[port] = 1'b0;
      accepted[port] = 0;
      answered[port] = 0;
      requests_taken[port] = 0;
      responses_taken[port] = 0;
      first_valid[port] = -1;
      hold_valid[port] = 1'b0;
      hold_data[port] = '0;
      rd_req_valid[port] = 1'b0;
      rd_req_bank[port] = 2'b00;
      rd_req_row[port] = 8'h00;
      rd_rsp_ready[port] = 1'b0;
    end
    for (int bus = 0; bus < 8; bus++) begin
      bus_data[bus] = '0;
      bus_check[bus] = '0;
      bus_valid[bus] = 1'b0;
    end
    xs_sync = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 1'b0;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    exch_rst_n = 1'b0;
    fab_rst_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", exch_period))
      exch_period = 1.0;

    // fab_clk phase and period per run, each period at most 1% slower than 2 ns
    case (test_name)
      "collision":  begin fab_period = 2.0;   fab_offset = 1.13; end
      "reads":      begin fab_period = 2.013; fab_offset = 0.37; end
      "exch_reset": begin fab_period = 2.019; fab_offset = 0.91; end
      "fab_reset":  begin fab_period = 2.007; fab_offset = 1.55; end
      "ahb":        begin fab_period = 2.013; fab_offset = 0.23; end
      default:      begin fab_period = 2.0;   fab_offset = 0.37; end
    endcase
    void'($value$plusargs("fab_period_ns=%f", fab_period));
    void'($value$plusargs("fab_offset_ns=%f", fab_offset));
    Bench::build_lane_tables();
    case (test_name)
      "phase":   watchdog_ns = 400000.0;
      default:   watchdog_ns = 200000.0;
    endcase
    $display("test=%s exch_clk %0.4f ns fab_clk %0.4f ns offset %0.3f ns", test_name, exch_period,
             fab_period, fab_offset);
    settings_done = 1'b1;

    fork
      begin
        #(watchdog_ns);
        Bench::fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        Bench::finish_bench();
      end
    join_none

    Bench::power_on_reset();
    case (test_name)
      "workload":   Bench::test_workload();
      "latency":    Bench::test_latency();
      "partial":    Bench::test_partial();
      "idle":       Bench::test_idle();
      "program":    Bench::test_program();
      "collision":  Bench::test_collision();
      "ecc":        Bench::test_ecc();
      "reads":      Bench::test_reads();
      "phase":      Bench::test_phase();
      "exch_reset": Bench::test_exch_reset();
      "fab_reset":  Bench::test_fab_reset();
      "ahb":        Bench::test_ahb();
      default:      Bench::fail($sformatf("unknown test %s", test_name));
    endcase
    Bench::exch_wait(10);
    Bench::finish_bench();
  end

endmodule
