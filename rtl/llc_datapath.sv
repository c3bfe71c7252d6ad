module llc_datapath (
  input  logic [3:0][255:0] bank_rdata,
  input  logic [3:0][3:0]   response_select,
  input  logic [3:0][3:0]   victim_select,
  input  logic [3:0][3:0]   write_select,
  input  logic [1:0][255:0] staged_data,
  input  logic [1:0][255:0] fill_data,
  output logic [255:0]      response_data,
  output logic [255:0]      victim_data,
  output logic [255:0]      bank_wdata
);

  // one bank is read per cycle; responses and victims each have their own select, with the keep folded in, and
  // every 64-bit slice has its own copy of both
  for (genvar s = 0; s < 4; s++) begin : g_slice
    assign response_data[64 * s +: 64] = (bank_rdata[0][64 * s +: 64] & {64{response_select[s][0]}})
                                       | (bank_rdata[1][64 * s +: 64] & {64{response_select[s][1]}})
                                       | (bank_rdata[2][64 * s +: 64] & {64{response_select[s][2]}})
                                       | (bank_rdata[3][64 * s +: 64] & {64{response_select[s][3]}});

    assign victim_data[64 * s +: 64] = (bank_rdata[0][64 * s +: 64] & {64{victim_select[s][0]}})
                                     | (bank_rdata[1][64 * s +: 64] & {64{victim_select[s][1]}})
                                     | (bank_rdata[2][64 * s +: 64] & {64{victim_select[s][2]}})
                                     | (bank_rdata[3][64 * s +: 64] & {64{victim_select[s][3]}});

    assign bank_wdata[64 * s +: 64] = (staged_data[0][64 * s +: 64] & {64{write_select[s][0]}})
                                    | (staged_data[1][64 * s +: 64] & {64{write_select[s][1]}})
                                    | (fill_data[0][64 * s +: 64] & {64{write_select[s][2]}})
                                    | (fill_data[1][64 * s +: 64] & {64{write_select[s][3]}});
  end

endmodule
