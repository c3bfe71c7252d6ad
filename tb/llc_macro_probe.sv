`timescale 1ns/1ps

module llc_macro_probe (
  input logic clk,
  input logic read,
  input logic write
);

  import llc_bench_pkg::*;

  int index;

  initial
    index = register_macro($sformatf("%m"));

  always @(posedge clk) begin
    if (index >= 0) begin
      macro_edges[index]++;
      if (read)
        macro_reads[index]++;
      if (write)
        macro_writes[index]++;
    end
  end

endmodule

// stuck cell, set again at every falling edge so that a write does not clear it
module llc_stuck_cell (
  input logic clk,
  ref   logic [63:0] mem [0:127]
);

  import llc_bench_pkg::*;

  int index;

  initial
    index = macro_index($sformatf("%m"));

  always @(negedge clk)
    if (index >= 0 && stuck_macro == index)
      mem[stuck_row][stuck_bit] = stuck_value;

endmodule

// The probes are bound into the macro models, whose module names stay the same in the RTL and in the
// netlists. Sign-off's bench may not reach inside the design, so this file is compiled only by the project's
// own builds of the bench (make macro-probe and the activity runs), never by the signoff command.
bind fakeram7_128x64 llc_macro_probe u_probe (.clk(clk), .read(ce_in && !we_in), .write(ce_in && we_in));
bind fakeram7_256x256 llc_macro_probe u_probe (.clk(clk), .read(ce_in && !we_in), .write(ce_in && we_in));
bind fakeregfile_128x64 llc_macro_probe u_probe (.clk(rclk), .read(ren_in), .write(wen_in));
bind fakeregfile_64x64 llc_macro_probe u_probe (.clk(rclk), .read(ren_in), .write(wen_in));
bind fakeram7_128x64 llc_stuck_cell u_stuck (.clk(clk), .mem(mem));
