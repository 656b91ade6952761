class dps_symbol_record;
  int     number;
  int     capacity;
  longint opened;                 // edge on which its request was taken
  longint last_pick;              // edge of its last segment command, else of its request
  int     used;                   // cost of its segments so far
  int     segments;
  int     opens_seg;
  int     opens_ncp;
  bit     fill;                   // ended by a rule 1 or rule 3 fill
  bit     end_seen;
  longint end_at;                 // edge of its end entry
  int     end_start;
  bit     seg_done;               // no more segments can arrive
  bit     paused;                 // picks were disabled while it was open

  function new();
    number = 0;
    capacity = 0;
    opened = 0;
    last_pick = 0;
    used = 0;
    segments = 0;
    opens_seg = 0;
    opens_ncp = 0;
    fill = 0;
    end_seen = 0;
    end_at = 0;
    end_start = 0;
    seg_done = 0;
    paused = 0;
  endfunction
endclass
