typedef class dps_ref_model;

class dps_ahb_ops;
  localparam int EXPECT_OK    = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_ANY   = 2;

  localparam int A_SCHED = 'h0400;
  localparam int A_MAP   = 'h8000;

  dps_ref_model model;
  longint       now;

  // TRANSFERS BY NUMBER
  bit          write[$];
  int          addr[$];
  int          size[$];
  int unsigned wdata[$];
  int unsigned rdata[$];
  bit          err[$];
  bit          aborted[$];
  bit          done[$];
  realtime     done_time[$];
  int          expect_resp[$];
  bit          verify[$];
  bit          hook[$];                // the model sees this access

  function new(dps_ref_model m);
    model = m;
    now = 0;
  endfunction

  function int post(bit w, int a, int s, int unsigned d, int e, bit v, bit h);
    if (h) model.ahb_begin(now, a, w && s == 2, d);
    write.push_back(w);
    addr.push_back(a);
    size.push_back(s);
    wdata.push_back(d);
    rdata.push_back(0);
    err.push_back(0);
    aborted.push_back(0);
    done.push_back(0);
    done_time.push_back(0);
    expect_resp.push_back(e);
    verify.push_back(v);
    hook.push_back(h);
    return write.size() - 1;
  endfunction

  function void reg_write(int a, int unsigned d);
    void'(post(1, a, 2, d, EXPECT_OK, 0, 1));
  endfunction

  function void reg_check(int a);
    void'(post(0, a, 2, 0, EXPECT_OK, 1, 1));
  endfunction

  function void map_modem(int m, int unsigned profiles);
    reg_write(A_MAP + 8 * m, profiles);
    reg_write(A_MAP + 8 * m + 4, (profiles & 15) << 4);
  endfunction

  function void change(int m, int c, int p);
    reg_write(A_MAP + 8 * m + 4, (p << 4) | c);
  endfunction

  function void set_factor(int c, int p, int weight, int factor);
    reg_write(A_SCHED + 4 * (c * 16 + p), (factor << 16) | weight);
  endfunction
endclass
