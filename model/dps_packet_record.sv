class dps_packet_record;
  int          id;
  int unsigned handle;
  int          modem;
  int          chan;
  int          len;
  int          tag;
  longint      sent;              // clk edge on which the port took it
  bit          allow[16];         // profiles the map allows
  int          profile;           // -1 until the first segment
  bit          parked;            // may have waited in a handoff slot
  bit          ambiguous;         // sent while a change was being written
  int          epoch;             // handoff key of its change, -1 if none
  int          done;              // bytes sent so far
  bit          started;
  bit          complete;
  int          last_symbol;
  longint      finished;          // edge of its last segment

  function new();
    id = 0;
    handle = 0;
    modem = 0;
    chan = 0;
    len = 0;
    tag = 0;
    sent = 0;
    foreach (allow[i]) allow[i] = 0;
    profile = -1;
    parked = 0;
    ambiguous = 0;
    epoch = -1;
    done = 0;
    started = 0;
    complete = 0;
    last_symbol = -1;
    finished = 0;
  endfunction

  function int allowed_count();
    int n = 0;
    foreach (allow[i]) if (allow[i]) n++;
    return n;
  endfunction

  function int only_profile();
    foreach (allow[i]) if (allow[i]) return i;
    return -1;
  endfunction
endclass
