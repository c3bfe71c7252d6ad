module llc_line_queue #(
  parameter int HEADER = 10,
  parameter int DEPTH  = 7
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         enqueue,
  input  logic [HEADER-1:0]            enqueue_header,
  input  logic [511:0]                 enqueue_data,

  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [HEADER-1:0]            out_header,
  output logic [511:0]                 out_data,

  output logic                         dequeue,
  output logic                         busy,
  output logic [DEPTH:0]               entry_valid,
  output logic [DEPTH:0][HEADER-1:0]   entry_header
);

  // slot A is the output register and slot B the skid behind it, so every port bit comes from a flop. out_ready
  // arrives late from the port, so it reaches the valids and the hold select of A, and never a gate enable, whose
  // clock pin sits ahead of the registers
  localparam int Ring = DEPTH - 1;

  logic a_valid_q;
  logic b_valid_q;

  assign out_valid = a_valid_q & rst_n;
  assign dequeue   = out_valid & out_ready;

  // incoming entry, from the ring else from enqueue, taken only while a slot was free at the start of the cycle
  logic slot_free;
  logic ring_empty;
  logic ring_pop;
  logic ring_push;
  logic incoming;
  logic open_a;
  logic open_b;
  logic hold_a;

  assign slot_free = ~(a_valid_q & b_valid_q);
  assign incoming  = slot_free & (enqueue | ~ring_empty);
  assign ring_pop  = slot_free & ~ring_empty;
  assign ring_push = enqueue & ~(slot_free & ring_empty);
  assign open_a    = incoming | (a_valid_q & b_valid_q);
  assign open_b    = a_valid_q & incoming;
  assign hold_a    = a_valid_q & ~out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      a_valid_q <= incoming | b_valid_q | (a_valid_q & ~dequeue);
      b_valid_q <= a_valid_q & ~dequeue & (b_valid_q | incoming);
    end
  end

  // ring behind the slots
  logic [HEADER-1:0] ring_header;
  logic [511:0]      ring_data;

  if (Ring > 0) begin : g_ring
    logic [Ring-1:0] held_q;
    logic [Ring-1:0] write_select_q;
    logic [Ring-1:0] read_select_q;
    logic [Ring-1:0][HEADER-1:0] stored_header;
    logic [Ring-1:0][511:0]      stored_data;

    assign ring_empty = ~|held_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_q         <= '0;
        write_select_q <= Ring'(1);
        read_select_q  <= Ring'(1);
      end else begin
        if (ring_push) begin
          write_select_q <= (Ring > 1) ? {write_select_q[Ring-2:0], write_select_q[Ring-1]} : write_select_q;
        end
        if (ring_pop) begin
          read_select_q <= (Ring > 1) ? {read_select_q[Ring-2:0], read_select_q[Ring-1]} : read_select_q;
        end
        held_q <= (held_q & ~(read_select_q & {Ring{ring_pop}})) | (write_select_q & {Ring{ring_push}});
      end
    end

    for (genvar i = 0; i < Ring; i++) begin : g_entry
      logic entry_clock;

      llc_clock_gate u_gate (
        .clk     (clk),
        .en      (ring_push & write_select_q[i]),
        .test_en (scan_en),
        .gclk    (entry_clock)
      );

      logic [HEADER-1:0] header_q;
      logic [511:0]      data_q;

      always_ff @(posedge entry_clock) begin
        header_q <= enqueue_header;
        data_q   <= enqueue_data;
      end

      assign stored_header[i]    = header_q;
      assign stored_data[i]      = data_q;
      assign entry_valid[i + 2]  = held_q[i];
      assign entry_header[i + 2] = header_q;
    end

    always_comb begin
      ring_header = '0;
      ring_data   = '0;
      for (int i = 0; i < Ring; i++) begin
        ring_header = ring_header | (stored_header[i] & {HEADER{read_select_q[i]}});
        ring_data   = ring_data | (stored_data[i] & {512{read_select_q[i]}});
      end
    end
  end else begin : g_no_ring
    assign ring_empty  = 1'b1;
    assign ring_header = '0;
    assign ring_data   = '0;
  end

  // output slots
  logic              take_enqueue;
  logic              a_clock;
  logic              b_clock;
  logic [HEADER-1:0] a_header_q;
  logic [511:0]      a_data_q;
  logic [HEADER-1:0] b_header_q;
  logic [511:0]      b_data_q;

  // the bank data arrives last, so it passes a single select besides the hold on its way into A
  assign take_enqueue = ~b_valid_q & ring_empty;

  llc_clock_gate u_a_gate (
    .clk     (clk),
    .en      (open_a),
    .test_en (scan_en),
    .gclk    (a_clock)
  );

  always_ff @(posedge a_clock) begin
    if (!hold_a) begin
      a_header_q <= take_enqueue ? enqueue_header : (b_valid_q ? b_header_q : ring_header);
      a_data_q   <= take_enqueue ? enqueue_data : (b_valid_q ? b_data_q : ring_data);
    end
  end

  llc_clock_gate u_b_gate (
    .clk     (clk),
    .en      (open_b),
    .test_en (scan_en),
    .gclk    (b_clock)
  );

  // B takes every entry that arrives while A is full, and its valid decides whether it is kept
  always_ff @(posedge b_clock) begin
    b_header_q <= ring_empty ? enqueue_header : ring_header;
    b_data_q   <= ring_empty ? enqueue_data : ring_data;
  end

  assign entry_valid[0]  = a_valid_q;
  assign entry_header[0] = a_header_q;
  assign entry_valid[1]  = b_valid_q;
  assign entry_header[1] = b_header_q;

  assign busy       = a_valid_q | b_valid_q | ~ring_empty;
  assign out_header = a_header_q;
  assign out_data   = a_data_q;

endmodule
