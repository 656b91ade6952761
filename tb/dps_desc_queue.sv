class dps_desc_queue;
  logic [79:0] items[$];
  int          gaps[$];
  logic [79:0] urgent[$];
  int unsigned next_handle;
  bit          scramble;           // spreads handles over all 32 bits

  function new();
    next_handle = 0;
    scramble = 0;
  endfunction

  function logic [79:0] build(int modem, int chan, int len, int tag);
    logic [79:0] d;
    d = '0;
    d[11:0] = 12'(modem);
    d[14:12] = 3'(chan);
    d[28:15] = 14'(len);
    // an odd multiplier keeps handles unique
    d[60:29] = scramble ? next_handle * 32'h9E37_79B1 : next_handle;
    d[66:61] = 6'(tag);
    d[79:67] = 13'($urandom);
    next_handle++;
    return d;
  endfunction

  function int unsigned push(int modem, int chan, int len, int gap);
    logic [79:0] d;
    d = build(modem, chan, len, $urandom % 64);
    items.push_back(d);
    gaps.push_back(gap);
    return d[60:29];
  endfunction

  // Goes ahead of the queued ones at the next falling edge.
  function int unsigned push_urgent(int modem, int chan, int len, int tag);
    logic [79:0] d;
    d = build(modem, chan, len, tag);
    urgent.push_back(d);
    return d[60:29];
  endfunction

  function int size();
    return items.size() + urgent.size();
  endfunction

  function void flush();
    items.delete();
    gaps.delete();
    urgent.delete();
  endfunction
endclass
