module llc_mbist (
  input  logic        clk,
  input  logic        clk_aon,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bist_run_tck,
  output logic        bist_mode,
  input  logic        core_drained,
  output logic        bist_active,
  output logic [13:0] bist_memory_active,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [13:0] bist_macro_fail,
  output logic        bist_exit,
  output logic        wake,

  output logic [13:0] bist_en,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_wbit,
  output logic [13:0] bist_cmp,
  output logic        bist_expect,
  output logic        bist_clear,
  input  logic [13:0] bist_mem_fail
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    DRAIN,
    RUN,
    TAIL,
    DONE
  } state_t;

  // macro index to group and depth, in the order of the fail bits
  localparam logic [27:0] MACRO_GROUP = {2'd3, 2'd3, 2'd2, 2'd2, 2'd1, 2'd1, 2'd0, 2'd0,
                                         2'd1, 2'd0, 2'd3, 2'd2, 2'd1, 2'd0};
  localparam logic [13:0] DEPTH_64    = 14'b00_0000_0010_0000;
  localparam logic [13:0] DEPTH_128   = 14'b00_0000_0001_1111;

  logic       run_sync;
  logic       run_prev_q;
  state_t     state_q;
  logic       exit_q;
  logic [1:0] group_q;
  logic [2:0] element_q;
  logic [7:0] addr_q;
  logic       phase_q;
  logic [2:0] tail_q;

  logic       start;
  logic       stop;
  logic       clock_en;
  logic       gclk;

  // run from the test clock domain
  llc_sync u_run_sync (
    .clk (clk_aon),
    .d   (bist_run_tck),
    .q   (run_sync)
  );

  // run edges are taken only out of reset, so a core reset ends a run for good
  assign start = run_sync & ~run_prev_q;
  assign stop  = ~run_sync & bist_mode;

  assign clock_en = !rst_n
                  | (run_sync ^ run_prev_q)
                  | stop
                  | (bist_mode & ~bist_done)
                  | exit_q;

  // the root gate must stay open while this is high
  always_ff @(posedge clk_aon) begin
    if (!rst_n)
      wake <= 1'b0;
    else
      wake <= clock_en;
  end

  llc_clock_gate u_gate (
    .clk     (clk),
    .en      (clock_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // march element decode
  logic       down;
  logic       two_ops;
  logic       op_write;
  logic       op_bit;
  logic       last_addr;
  logic       last_op;
  logic [2:0] next_element;

  always_comb begin
    down      = (element_q == 3'd3) || (element_q == 3'd4);
    two_ops   = (element_q != 3'd0) && (element_q != 3'd5);
    op_write  = (element_q == 3'd0) || phase_q;

    if (op_write)
      op_bit = (element_q == 3'd1) || (element_q == 3'd3);
    else
      op_bit = (element_q == 3'd2) || (element_q == 3'd4);

    last_addr    = down ? (addr_q == 8'd0) : (addr_q == 8'd255);
    last_op      = !two_ops || phase_q;
    next_element = element_q + 3'd1;
  end

  logic [13:0] en_next;

  always_comb begin
    for (int i = 0; i < 14; i++) begin
      en_next[i] = (MACRO_GROUP[2*i +: 2] == group_q);
      if (DEPTH_128[i])
        en_next[i] = en_next[i] && (addr_q[7] == 1'b0);
      if (DEPTH_64[i])
        en_next[i] = en_next[i] && (addr_q[7:6] == 2'd0);
    end
  end

  // control
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      run_prev_q  <= run_sync;
      state_q     <= IDLE;
      bist_mode   <= 1'b0;
      bist_done   <= 1'b0;
      bist_fail   <= 1'b0;
      bist_clear  <= 1'b0;
      exit_q      <= 1'b0;
      tail_q      <= 3'd0;
    end else begin
      run_prev_q <= run_sync;
      exit_q     <= 1'b0;
      bist_clear <= 1'b0;

      if (stop) begin
        state_q     <= IDLE;
        bist_mode   <= 1'b0;
        exit_q      <= 1'b1;
      end else begin
        case (state_q)
          IDLE: begin
            if (start) begin
              state_q   <= CLEAR;
              bist_mode <= 1'b1;
              bist_done <= 1'b0;
              tail_q    <= 3'd0;
            end
          end
          // The status bits cross to tck through a synchronizer each, so fail and the macro bits change only two
          // cycles after done has fallen, and are final two cycles before done rises: a capture that shows done
          // set then shows the final fail bits, with the crossing held to one cycle.
          CLEAR: begin
            tail_q <= tail_q + 3'd1;
            if (tail_q == 3'd1) begin
              state_q    <= DRAIN;
              bist_fail  <= 1'b0;
              bist_clear <= 1'b1;
            end
          end
          DRAIN: begin
            if (core_drained) begin
              state_q <= RUN;
            end
          end
          RUN: begin
            if (last_op && last_addr && element_q == 3'd5 && group_q == 2'd3) begin
              state_q <= TAIL;
              tail_q  <= 3'd0;
            end
          end
          TAIL: begin
            // the last read reaches its fail flop two edges after it leaves the bus
            tail_q <= tail_q + 3'd1;
            if (tail_q == 3'd2) begin
              bist_fail <= |bist_mem_fail;
            end
            if (tail_q == 3'd4) begin
              state_q   <= DONE;
              bist_done <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // every macro wrapper has its own copy of the active flag, kept from merging in synthesis, so that no register
  // drives the input selects of all fourteen macros
  logic active_set;
  logic active_clear;

  assign active_set   = (state_q == DRAIN) & core_drained;
  assign active_clear = stop | ((state_q == TAIL) & (tail_q == 3'd2));

  for (genvar m = 0; m < 14; m++) begin : g_active
    logic active_q;

    (* keep *)
    always_ff @(posedge gclk) begin
      if (!rst_n || active_clear)
        active_q <= 1'b0;
      else if (active_set)
        active_q <= 1'b1;
    end

    assign bist_memory_active[m] = active_q;
  end

  assign bist_active = bist_memory_active[0];

  // march sequencer
  always_ff @(posedge gclk) begin
    if (!rst_n || state_q != RUN || stop) begin
      group_q   <= 2'd0;
      element_q <= 3'd0;
      addr_q    <= 8'd0;
      phase_q   <= 1'b0;
    end else if (!last_op) begin
      phase_q <= 1'b1;
    end else begin
      phase_q <= 1'b0;
      if (!last_addr) begin
        addr_q <= down ? addr_q - 8'd1 : addr_q + 8'd1;
      end else if (element_q != 3'd5) begin
        element_q <= next_element;
        addr_q    <= (next_element == 3'd3 || next_element == 3'd4) ? 8'd255 : 8'd0;
      end else begin
        element_q <= 3'd0;
        addr_q    <= 8'd0;
        group_q   <= group_q + 2'd1;
      end
    end
  end

  // collar bus, one operation a cycle
  always_ff @(posedge gclk) begin
    if (!rst_n || state_q != RUN || stop)
      bist_en <= '0;
    else
      bist_en <= en_next;

    if (!rst_n || stop)
      bist_cmp <= '0;
    else
      bist_cmp <= bist_we ? 14'd0 : bist_en;
  end

  always_ff @(posedge gclk) begin
    bist_we     <= op_write;
    bist_addr   <= addr_q;
    bist_wbit   <= op_bit;
    bist_expect <= bist_wbit;
  end

  assign bist_exit       = exit_q;
  assign bist_macro_fail = bist_mem_fail;

endmodule
