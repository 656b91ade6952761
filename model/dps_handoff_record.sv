class dps_handoff_record;
  int     modem;
  int     chan;
  int     old_profile;
  int     new_profile;
  longint first;                  // earliest descriptor that may take the change
  longint latest;                 // latest one, -1 while unknown
  bit     released;
  bit     armed;                  // may have taken a change that software was rewriting
  bit     clear_ahead;            // old queue empty and long finished at the first descriptor
  bit     direct;                 // taken with the old queue empty, so no slot was opened
  int     members[$];             // descriptors that may or may not have taken it
  int     watch[$];               // old-queue packets the slot waits for

  function new();
    modem = 0;
    chan = 0;
    old_profile = 0;
    new_profile = 0;
    first = 0;
    latest = -1;
    released = 0;
    armed = 0;
    clear_ahead = 0;
    direct = 0;
  endfunction
endclass
