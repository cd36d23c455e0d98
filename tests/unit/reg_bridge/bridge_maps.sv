// Register maps of the four bridged domains, as the interface note lists them.
package bridge_maps;

  // core, sdram, rx, tx
  localparam logic [7:0] BASE [4] = '{8'h04, 8'h03, 8'h01, 8'h02};

  // Words are the address bits 6:2 within the domain's page.
  function automatic bit listed(input int d, input int word);
    case (d)
      0:       return word <= 2 || word >= 16;             // counts, then four engines of four words
      1:       return word <= 1 || (word >= 8 && word <= 15); // LOG_HEAD, LOG_INDEX, LOG_WORD[0:7]
      2:       return word <= 8;                           // CRC errors, relocks, seven lane delays
      default: return word <= 1;                           // replays, frames
    endcase
  endfunction

  function automatic bit writable(input int d, input int word);
    return d == 1 && word == 1;
  endfunction

  // Each domain's words hold values that no other domain's word holds.
  function automatic logic [31:0] reset_value(input int d, input int word);
    logic [31:0] value;
    if (!listed(d, word)) return '0;
    value = 32'(d * 64 + word + 1) * 32'h9E37_79B9;
    value ^= value >> 15;
    return {value[31:2], 2'(d)};
  endfunction

  // Answer latency in domain cycles: the core's registered port, the SDRAM's log fetch, the
  // link counters' single register.
  function automatic int latency_low(input int d, input int word);
    return d == 0 ? 2 : d == 1 ? (word >= 8 ? 8 : 2) : 1;
  endfunction

  function automatic int latency_high(input int d, input int word);
    return d == 0 ? 2 : d == 1 ? (word >= 8 ? 24 : 2) : 1;
  endfunction

endpackage
