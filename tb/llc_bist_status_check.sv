`timescale 1ns/1ps

module llc_bist_status_check (
  input logic        clk,
  input logic        rst_n,
  input logic        done,
  input logic        fail,
  input logic [13:0] macro_fail
);

  logic        done_q;
  logic [14:0] fail_q;
  bit          settled = 1'b0;
  int          done_age = 0;
  int          fail_age = 0;
  int          rises = 0;
  int          failed_rises = 0;

  function automatic void violation(string what);
    $display("BENCH FAIL MBIST_STATUS: %s (time %0t)", what, $time);
    $error("%s", what);
  endfunction

  // Each status bit reaches tck through its own synchronizer, so fail and the macro fail bits change only while
  // done is low and at least two cycles away from any change of done. A core reset clears them all at once.
  always @(posedge clk) begin
    bit done_changed;
    bit fail_changed;

    done_changed = done !== done_q;
    fail_changed = {macro_fail, fail} !== fail_q;
    if (!rst_n) begin
      settled = 1'b0;
    end else if (!settled) begin
      settled = 1'b1;
      done_age = 2;
      fail_age = 2;
    end else begin
      if (fail_changed && done_changed)
        violation($sformatf("fail bits %h to %h at the edge where done went to %b", fail_q, {macro_fail, fail}, done));
      else if (fail_changed && done)
        violation($sformatf("fail bits %h to %h while done is high", fail_q, {macro_fail, fail}));
      else if (fail_changed && done_age < 2)
        violation($sformatf("fail bits %h to %h one cycle after done fell", fail_q, {macro_fail, fail}));
      else if (done_changed && fail_age < 2)
        violation($sformatf("done went to %b one cycle after the fail bits changed", done));
      if (done && !done_q) begin
        rises++;
        if (fail)
          failed_rises++;
      end
      done_age = done_changed ? 1 : done_age + (done_age < 2 ? 1 : 0);
      fail_age = fail_changed ? 1 : fail_age + (fail_age < 2 ? 1 : 0);
    end
    done_q = done;
    fail_q = {macro_fail, fail};
  end

  final
    $display("MBIST_STATUS check: done rose %0d times, %0d of them with fail", rises, failed_rises);

endmodule

// Bound by the project's own builds of the bench (make macro-probe and the activity runs), which compile every file
// in tb/. The signoff bench may not reach inside the design, and a netlist has no llc_mbist to bind to.
bind llc_mbist llc_bist_status_check u_status_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .done       (bist_done),
  .fail       (bist_fail),
  .macro_fail (bist_macro_fail)
);
