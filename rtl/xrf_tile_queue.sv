// ============================================================================
// xrf_tile_queue.sv -- kept-word queue with registered head
// ============================================================================

module xrf_tile_queue #(
  parameter int WIDTH = 140
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_word,
  input  logic             keep_ready,
  output logic             keep_valid,
  output logic [WIDTH-1:0] keep_word,
  output logic             overflow
);

  // The head register and three stored words make four places.
  localparam int STORE = 3;

  logic [STORE-1:0][WIDTH-1:0] store;
  logic [1:0]                  store_count;
  logic [1:0]                  read_pointer;
  logic [1:0]                  write_pointer;
  logic                        store_empty;
  logic                        full;
  logic                        accept;
  logic                        pop;
  logic                        head_free;
  logic                        head_load;
  logic                        store_read;
  logic                        store_write;
  logic                        head_clk;

  // ----------------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------------

  // A word that arrives while four are held is dropped, even in a cycle in
  // which the head is taken.
  assign store_empty = store_count == 2'd0;
  assign full        = keep_valid && store_count == 2'(STORE);
  assign accept      = write && !full;
  assign overflow    = write && full;
  assign pop         = keep_valid && keep_ready;
  assign head_free   = !keep_valid || pop;
  assign store_read  = head_free && !store_empty;
  assign head_load   = store_read || (head_free && accept);
  assign store_write = accept && !(head_free && store_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_valid    <= 1'b0;
      store_count   <= 2'd0;
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
    end else begin
      keep_valid  <= !head_free || !store_empty || accept;
      store_count <= store_count + 2'(store_write) - 2'(store_read);
      if (store_read) begin
        read_pointer <= (read_pointer == 2'(STORE - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      if (store_write) begin
        write_pointer <= (write_pointer == 2'(STORE - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Stored words
  // ----------------------------------------------------------------------------

  for (genvar k = 0; k < STORE; k++) begin : g_store

    logic             slot_clk;
    logic [WIDTH-1:0] slot_word;

    xrf_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (store_write && write_pointer == 2'(k)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= write_word;
    end

    assign store[k] = slot_word;

  end

  // ----------------------------------------------------------------------------
  // Head
  // ----------------------------------------------------------------------------

  xrf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (store_empty) begin
      keep_word <= write_word;
    end else begin
      keep_word <= store[read_pointer];
    end
  end

endmodule
