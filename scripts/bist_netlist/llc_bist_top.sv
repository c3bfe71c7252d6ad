`timescale 1ns/1ps

module llc_bist_top;

  llc_bank_tb bench ();

  typedef enum logic [3:0] {
    RESET,
    IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  function automatic tap_state_t next_state(tap_state_t state, logic tms);
    case (state)
      RESET:      return tms ? RESET : IDLE;
      IDLE:       return tms ? SELECT_DR : IDLE;
      SELECT_DR:  return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return tms ? SELECT_DR : IDLE;
      SELECT_IR:  return tms ? RESET : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return tms ? UPDATE_IR : SHIFT_IR;
      default:    return tms ? SELECT_DR : IDLE;
    endcase
  endfunction

  function automatic string macro_list(logic [13:0] fails);
    string names [14] = '{"tag 0", "tag 1", "tag 2", "tag 3", "recency", "counters",
                          "data 0 low", "data 0 high", "data 1 low", "data 1 high",
                          "data 2 low", "data 2 high", "data 3 low", "data 3 high"};
    string text = "";
    for (int i = 0; i < 14; i++)
      if (fails[i])
        text = {text, text == "" ? "" : ", ", names[i]};
    return text == "" ? "none" : text;
  endfunction

  // Follow the TAP from the pins, as a tester would, and print every MBIST_STATUS word that the bench shifts out.
  // Nothing inside the netlist is probed, since its register names are not kept.
  tap_state_t  state = RESET;
  logic [3:0]  ir_shift = '0;
  logic [3:0]  instruction = IR_IDCODE;
  logic [15:0] status = '0;
  int          status_bits = 0;
  int          reads = 0;

  always @(posedge bench.tck or negedge bench.trst_n) begin
    if (!bench.trst_n) begin
      state       <= RESET;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        RESET: instruction <= IR_IDCODE;
        CAPTURE_DR: status_bits <= 0;
        SHIFT_IR: ir_shift <= {bench.tdi, ir_shift[3:1]};
        UPDATE_IR: instruction <= ir_shift;
        SHIFT_DR:
          if (instruction == IR_MBIST_STATUS && status_bits < 16) begin
            status[status_bits] <= bench.tdo;
            status_bits         <= status_bits + 1;
          end
        UPDATE_DR:
          if (instruction == IR_MBIST_STATUS) begin
            reads <= reads + 1;
            $display("MBIST_STATUS %h at %0.1f ns: done %b fail %b, failing macros: %s", status, $realtime,
                     status[0], status[1], macro_list(status[15:2]));
          end
        default: ;
      endcase
      state <= next_state(state, bench.tms);
    end
  end

  final
    $display("MBIST_STATUS reads %0d", reads);

endmodule
