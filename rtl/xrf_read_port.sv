// ============================================================================
// xrf_read_port.sv -- read port of one bank region
// ============================================================================

module xrf_read_port #(
  parameter int SLOTS = 6
) (
  input  logic              clk,
  input  logic              root_clk,
  input  logic              rst_n,
  input  logic              rst_n_early,
  input  logic              rst_n_sync,
  input  logic              scan_en,
  input  logic              req_valid,
  input  logic [1:0]        req_bank,
  input  logic [7:0]        req_row,
  output logic              req_ready,
  output logic              rsp_valid,
  output logic [127:0]      rsp_data,
  input  logic              rsp_ready,
  output logic [3:0]        read_request,
  output logic [7:0]        read_row,
  input  logic [3:0]        write_busy,
  input  logic [3:0][127:0] bank_data,
  output logic              busy_next
);

  localparam int BUFFER = SLOTS - 1;
  localparam int CBITS  = $clog2(SLOTS + 1);
  localparam int PBITS  = $clog2(BUFFER);

  localparam logic [CBITS-1:0] SLOTS_COUNT = CBITS'(SLOTS);
  localparam logic [PBITS-1:0] LAST_SLOT   = PBITS'(BUFFER - 1);

  logic                        accept;
  logic                        taken;
  logic                        capture_valid;
  logic [1:0]                  capture_bank;
  logic [7:0]                  capture_row;
  logic [CBITS-1:0]            outstanding;
  logic [CBITS-1:0]            outstanding_next;
  logic                        ready_q;
  logic [SLOTS-1:0][1:0]       queue_bank;
  logic [SLOTS-1:0][7:0]       queue_row;
  logic [CBITS-1:0]            queue_count;
  logic [CBITS-1:0]            push_index;
  logic                        queue_any;
  logic                        head_valid;
  logic [1:0]                  head_bank;
  logic [3:0]                  issue_select;
  logic                        issue;
  logic                        push;
  logic                        pop;
  logic                        queue_clk;
  logic [3:0]                  read_select;
  logic [3:0]                  arrive_select;
  logic                        arrive;
  logic [127:0]                arrive_data;
  logic                        response_valid;
  logic                        out_free;
  logic                        direct;
  logic [CBITS-1:0]            fifo_count;
  logic                        fifo_any;
  logic                        fifo_push;
  logic                        fifo_pop;
  logic [PBITS-1:0]            fifo_read;
  logic [PBITS-1:0]            fifo_write;
  logic [BUFFER-1:0][127:0]    fifo_data;
  logic                        out_clk;

  // ----------------------------------------------------------------------------
  // Port handshakes
  // ----------------------------------------------------------------------------

  // The outputs fall with the early reset, before the synchronous reset has
  // reached the registers behind them. The settling flops' output keeps them
  // low from the early reset's release until the internal reset has asserted,
  // which a pulse shorter than two edges would otherwise leave open.
  assign req_ready = ready_q && rst_n && rst_n_early && rst_n_sync;
  assign rsp_valid = response_valid && rst_n_early && rst_n_sync;
  assign accept    = req_valid && req_ready;
  assign taken     = rsp_valid && rsp_ready;

  // ----------------------------------------------------------------------------
  // Request capture and free slots
  // ----------------------------------------------------------------------------

  assign outstanding_next = outstanding + CBITS'(accept) - CBITS'(taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      outstanding   <= '0;
      ready_q       <= 1'b1;
    end else begin
      capture_valid <= accept;
      outstanding   <= outstanding_next;
      ready_q       <= outstanding_next < SLOTS_COUNT;
    end
  end

  always_ff @(posedge clk) begin
    capture_bank <= req_bank;
    capture_row  <= req_row;
  end

  // The term leaves out a response taken in this cycle, so the block-root
  // gate passes one more edge after the last response of a burst. It keeps
  // the response ready input off the block-root enable, whose register
  // sits at the centre of the spine, far from both read ports.
  assign busy_next = rst_n && (accept || outstanding != '0);

  // ----------------------------------------------------------------------------
  // Request queue and issue
  // ----------------------------------------------------------------------------

  // A captured request goes straight to the bank registers when the queue is
  // empty and its bank takes no write. Otherwise it waits in order here.
  assign queue_any  = queue_count != '0;
  assign head_valid = queue_any || capture_valid;
  assign head_bank  = queue_any ? queue_bank[0] : capture_bank;
  assign read_row   = queue_any ? queue_row[0] : capture_row;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_request[b] = head_valid && head_bank == 2'(b);
    end
  end

  assign issue_select = read_request & ~write_busy;
  assign issue        = |issue_select;
  assign push         = capture_valid && (queue_any || !issue);
  assign pop          = issue && queue_any;
  assign push_index   = queue_count - CBITS'(pop);

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + CBITS'(push) - CBITS'(pop);
    end
  end

  xrf_clock_gate u_queue_gate (
    .clk         (root_clk),
    .enable      (!rst_n || capture_valid || queue_any),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  for (genvar k = 0; k < SLOTS; k++) begin : g_queue

    localparam int NEXT = (k + 1 < SLOTS) ? k + 1 : k;

    always_ff @(posedge queue_clk) begin
      if (push && push_index == CBITS'(k)) begin
        queue_bank[k] <= capture_bank;
        queue_row[k]  <= capture_row;
      end else if (pop) begin
        queue_bank[k] <= queue_bank[NEXT];
        queue_row[k]  <= queue_row[NEXT];
      end
    end

  end

  // ----------------------------------------------------------------------------
  // Read pipeline
  // ----------------------------------------------------------------------------

  // Issue at edge R+2, bank access at R+3, data captured at R+4
  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      read_select   <= 4'd0;
      arrive_select <= 4'd0;
    end else begin
      read_select   <= issue_select;
      arrive_select <= read_select;
    end
  end

  assign arrive = |arrive_select;

  always_comb begin
    arrive_data = 128'd0;
    for (int b = 0; b < 4; b++) begin
      arrive_data = arrive_data | ({128{arrive_select[b]}} & bank_data[b]);
    end
  end

  // ----------------------------------------------------------------------------
  // Response buffer
  // ----------------------------------------------------------------------------

  // The output register holds the oldest response and the buffer the rest,
  // which together make SLOTS places.
  assign out_free  = !response_valid || taken;
  assign fifo_any  = fifo_count != '0;
  assign direct    = arrive && out_free && !fifo_any;
  assign fifo_push = arrive && !direct;
  assign fifo_pop  = out_free && fifo_any;

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      fifo_count     <= '0;
      fifo_read      <= '0;
      fifo_write     <= '0;
    end else begin
      response_valid <= (response_valid && !taken) || direct || fifo_pop;
      fifo_count     <= fifo_count + CBITS'(fifo_push) - CBITS'(fifo_pop);
      if (fifo_push) begin
        fifo_write <= (fifo_write == LAST_SLOT) ? '0 : fifo_write + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read <= (fifo_read == LAST_SLOT) ? '0 : fifo_read + 1'b1;
      end
    end
  end

  // A slot is written whenever data arrive while the output register is held,
  // even when the response is taken in that cycle. The write pointer moves only
  // on a real push, so the gate enable needs no input pin.
  for (genvar k = 0; k < BUFFER; k++) begin : g_fifo

    logic slot_clk;

    xrf_clock_gate u_slot_gate (
      .clk         (root_clk),
      .enable      (!rst_n || (arrive && fifo_write == PBITS'(k) && (response_valid || fifo_any))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      fifo_data[k] <= arrive_data;
    end

  end

  xrf_clock_gate u_out_gate (
    .clk         (root_clk),
    .enable      (!rst_n || response_valid || arrive),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (fifo_pop) begin
      rsp_data <= fifo_data[fifo_read];
    end else if (direct) begin
      rsp_data <= arrive_data;
    end
  end

endmodule
