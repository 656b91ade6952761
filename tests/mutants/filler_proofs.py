#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

FILLER = 'rtl/dps_filler.sv'
PACKAGE = 'rtl/dps_pkg.sv'
CREDIT_WRITE = 'assign credit_write[p] = credit_event & (~credit_any | win[p]);'

# CLOCK GATES AS ENABLES
# The proofs hold scan_en at 0, as sign-off's mutant check does, and take each clock gate as the enable of the
# registers behind it, so that the model has one clock and its steps are cycles.
GATE = re.compile(r'dps_clock_gate\s+\w+\s*\(\s*\.clk\s*\(clk\),\s*\.enable\s*\((.*?)\),\s*'
                  r'\.test_enable\s*\(scan_en\),\s*\.gclk\s*\((\w+)\)\s*\);', re.S)


def ungate(text):
    out = ''
    pos = 0
    count = 0
    while True:
        gate = GATE.search(text, pos)
        if not gate:
            break
        enable, gclk = gate.group(1), gate.group(2)
        head = 'always_ff @(posedge %s) begin' % gclk
        block = text.index(head, gate.end())
        out += text[pos:gate.start()] + text[gate.end():block] + 'always_ff @(posedge clk) if (%s) begin' % enable
        pos = block + len(head)
        count += 1
    out += text[pos:]
    if count != 4 or 'dps_clock_gate' in out or re.search(r'posedge \w*gclk', out):
        sys.exit('filler_proofs: expected four clock gates in %s, found %d' % (FILLER, count))
    return out


# CREDIT WRITES (mutants 92 and 108)
# The credits staged for the loop equal the stored ones of the staged channel, or are all zero before its first
# opening pick. Under that invariant a credit write with the mutated enable leaves the store and the staged
# credits as the design's own enable does, so the mutant follows the design cycle for cycle.
CREDIT_CHECK = '''
  // FORMAL: CREDIT WRITES
  logic [15:0] credit_write_m;
  logic        staged_ok;

  for (genvar p = 0; p < 16; p++) begin : g_formal_write
    assign credit_write_m[p] = @MUTANT@;
  end

  always_comb begin
    staged_ok = l_chan < 3'(CHANNELS);
    for (int p = 0; p < 16; p++) begin
      if (l_valid && ch_credit_ok[l_chan] && l_credit[p] != q_credit[{l_chan, 4'(p)}]) staged_ok = 1'b0;
      if (l_valid && !ch_credit_ok[l_chan] && l_credit[p] != 8'h0) staged_ok = 1'b0;
    end
  end

  always_comb begin
    assert (staged_ok);
    for (int p = 0; p < 16; p++) begin
      assert (!staged_ok || (credit_write_m[p] ? credit_next[p] : l_credit[p]) == (credit_write[p] ? credit_next[p] : l_credit[p]));
      assert (!staged_ok || !loop_hit[l_chan]
              || (credit_write_m[p] ? credit_next[p] : q_credit[{l_chan, 4'(p)}])
                 == (credit_write[p] ? credit_next[p] : q_credit[{l_chan, 4'(p)}]));
    end
  end
'''

# REMAINDER OF CHANNEL 5 (mutant 102)
# rem5_m is the remainder of channel 5 as the mutant keeps it: on every edge of the channel's clock gate that is not
# a reset it loads the capacity register, and a loop write then overrides it. The control instead never takes the
# loop write. Wherever it differs from the
# design's, the channel is closed and nothing reads the remainder: no staging into the loop and no wish to be served.
# Three of the design's own invariants make this inductive: a sized pick in flight has its channel ending, a live
# loop has its channel open and not ending, and an end entry being queued has its channel closed or reopening.
REMAINDER_CHECK = '''
  // FORMAL: REMAINDER OF CHANNEL 5
  logic [19:0] rem5_m;
  logic        rem5_read;

  always_ff @(posedge clk) begin
    if (rst | loop_hit[5] | end_hit[5] | size_hit[5] | open_hit[5]) begin
      if (rst) begin
        rem5_m <= '0;
      end else begin
        if (@CONDITION@) begin
          rem5_m <= cap_value;
        end
        if (@LOOP@) begin
          rem5_m <= (do_cont | do_open) ? rem_next : l_rem;
        end
      end
    end
  end

  assign rem5_read = (~same & (next_chan == 3'd5 | next_chan == 3'd7)) | (ch_open[5] & ~ch_ending[5] & ~ch_cwo[5]);

  always_comb begin
    assert (rem5_m == ch_rem[5] || (!ch_open[5] && !want_r[5] && !rem5_read));
    assert (!sz_taken || ch_ending[sz_chan]);
    assert (!(l_valid && l_live) || (ch_open[l_chan] && !ch_ending[l_chan]));
    assert (!pk_end || !ch_open[pk_chan] || open_hit[pk_chan]);
  end
'''

CASES = [
    # name, check, its placeholders, expected to prove
    ('108', CREDIT_CHECK, {'@MUTANT@': "credit_event & (~1'b0 | win[p])"}, True),
    ('92', CREDIT_CHECK, {'@MUTANT@': "credit_event & (~credit_any | ((p == 2) ? 1'b1 : win[p]))"}, True),
    ('credit_control', CREDIT_CHECK, {'@MUTANT@': "credit_event & (~credit_any | 1'b0)"}, False),
    ('102', REMAINDER_CHECK, {'@CONDITION@': "1'b1", '@LOOP@': 'loop_hit[5]'}, True),
    ('remainder_control', REMAINDER_CHECK, {'@CONDITION@': 'open_hit[5]', '@LOOP@': "1'b0"}, False),
]

SBY = '''[options]
mode {mode}
depth {depth}
timeout {timeout}

[engines]
smtbmc yices

[script]
read_slang -G CHANNELS=6 --top dps_filler dps_pkg.sv dps_filler.sv
prep -top dps_filler
memory_map
setundef -zero -init
opt_clean

[files]
dps_pkg.sv
dps_filler.sv
'''


def run_case(name, check, fills, work, mode, depth, timeout):
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    source = ungate(open(FILLER).read())
    end = source.rindex('endmodule')
    for key, value in fills.items():
        check = check.replace(key, value)
    source = source[:end] + check + source[end:]
    with open(os.path.join(folder, 'dps_filler.sv'), 'w') as out:
        out.write(source)
    shutil.copy(PACKAGE, os.path.join(folder, 'dps_pkg.sv'))
    with open(os.path.join(folder, 'proof.sby'), 'w') as out:
        out.write(SBY.format(mode=mode, depth=depth, timeout=timeout))
    result = subprocess.run(['sby', '-f', 'proof.sby'], cwd=folder, capture_output=True, text=True)
    with open(os.path.join(folder, 'sby.log'), 'w') as log:
        log.write(result.stdout + result.stderr)
    status = open(os.path.join(folder, 'proof', 'status')).read().split()[0] if os.path.exists(
        os.path.join(folder, 'proof', 'status')) else 'ERROR'
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--work', default='build/mutant_proofs')
    parser.add_argument('--depth', type=int, default=4)
    parser.add_argument('--control-depth', type=int, default=24)
    parser.add_argument('--timeout', type=int, default=1800)
    parser.add_argument('cases', nargs='*')
    args = parser.parse_args()
    if CREDIT_WRITE not in open(FILLER).read():
        sys.exit('filler_proofs: the credit write of %s is not the one these proofs cover' % FILLER)
    failed = 0
    for name, check, fills, expect in CASES:
        if args.cases and name not in args.cases:
            continue
        # A mutant that changes outputs must show a trace from the start, within the depth of a bounded check.
        if expect:
            status = run_case(name, check, fills, args.work, 'prove', args.depth, args.timeout)
        else:
            status = run_case(name, check, fills, args.work, 'bmc', args.control_depth, args.timeout)
        ok = status == ('PASS' if expect else 'FAIL')
        print('%s %-18s %s (expected %s)' % ('OK ' if ok else 'BAD', name, status, 'PASS' if expect else 'FAIL'))
        failed += not ok
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
