# sampled ports of every interface: interface, clock of its budget, input and output budget in ps, ports
set views_sample {
  request  clk  400  450  {req_valid req_opcode[1] req_id[3] req_addr[6] req_addr[41] req_wdata[0] req_wdata[511] req_ready}
  response clk  400  450  {rsp_ready rsp_valid rsp_hit rsp_state[1] rsp_error rsp_id[0] rsp_data[0] rsp_data[511]}
  fill     clk  550  550  {fill_valid fill_id[0] fill_addr[6] fill_addr[41] fill_state[1] fill_data[0] fill_data[511] fill_ready}
  victim   clk  550  550  {vict_ready vict_valid vict_addr[6] vict_addr[41] vict_dirty vict_error vict_data[0] vict_data[511]}
  apb      pclk 5000 5000 {psel penable pwrite paddr[0] paddr[11] pwdata[0] pwdata[31] prdata[0] prdata[27] pready pslverr}
  tap      tck  5000 5000 {tms tdi tdo}
  scan     clk  500  500  {scan_in[0] scan_out[0] scan_en test_mode}
  scan     pclk 5000 5000 {scan_in[15] scan_out[15]}
}

# zero external delay on every sampled port, so that each slack reads the block's own share of the period
proc views_constrain {} {
  foreach {interface clock input output ports} $::views_sample {
    foreach name $ports {
      set port [get_ports $name]
      if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
      } else {
        set_output_delay 0 -clock $clock $port
      }
    }
  }
}

proc views_worst {side direction port} {
  set from [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.1f $worst]
}

# one row a port: interface, port, direction, setup slack, hold slack (ps)
proc views_write_slacks {file_name} {
  set out [open $file_name w]
  foreach {interface clock input output ports} $::views_sample {
    foreach name $ports {
      set port [get_ports $name]
      set direction [get_property $port direction]
      puts $out [join [list $interface $name $direction [views_worst max $direction $port] [views_worst min $direction $port]] \t]
    }
  }
  close $out
}
