class dps_cap_queue;
  logic [31:0] items[$];
  int          gaps[$];

  function void push(int chan, int capacity, int gap);
    logic [31:0] d;
    d[2:0] = 3'(chan);
    d[22:3] = 20'(capacity);
    d[31:23] = 9'($urandom);
    items.push_back(d);
    gaps.push_back(gap);
  endfunction

  function int waiting(int chan);
    int n = 0;
    foreach (items[i]) if (items[i][2:0] == chan) n++;
    return n;
  endfunction

  function void flush();
    items.delete();
    gaps.delete();
  endfunction
endclass
