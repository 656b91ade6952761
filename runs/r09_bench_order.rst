r09: the bench follows the weighted round robin
===============================================

The random run at seed 23 failed, and six mutants of r07 survived the
bench. Both came down to how much of the filler's pick order the reference
model knew. The model now keeps each channel's pointer and credits from its
picks and judges the order of every opening pick. The RTL was not changed.

Seed 23
-------

The run stopped with::

    BENCH FAIL: cycle 35392: channel 3 symbol 57 ended with 62 of 573 units left while packet 25ea35a4 (taken on edge 35101) waited

The fault was in the model. A trace of the filler's loop registers gives
the decision of the cycle before edge 35379, on channel 3 of symbol 57:

* capacity 573, used 511 by profile 0 (165 bytes, 318 units) and profile 4
  (53 bytes, 193 units), so 62 units are left with ``CW_OVERHEAD`` at 60,
* no eligible queue's segment fits (fit mask 0000), eligible queues with
  credit b966, pointer 5 after the pick of profile 4,
* rule 3 therefore picks profile 5, whose factor of 36 makes the 2 units
  over the overhead pay for no byte (``do_short``), no segment command
  follows, and the end entry carries start 511.

That is the interface specification's rule 3, including the case where the
pick sends nothing but the end entry. The model's symbol-end check excused
an end with room only when the waiting packet's own profile could buy no
byte. Packet 25ea35a4 is on profile 12 at factor 9, which would buy 3, so
the check failed. The check now walks the possible rule 3 winners from the
pointer, with the credits the model keeps, and excuses the end when one of
them pays for no byte.

To see whether the filler's picks follow the specification elsewhere in the
run, all 9,459 of its decisions were replayed against rules 2 and 3 with the
filler's own eligible and fit masks. Given the filler's credits, every pick
matches. With the credits as the specification defines them, the first
mismatch comes at edge 3795 (below).

The capacity run keeps a directed case: symbols of 70 units on channel 4,
where the pointer alternates between profile 2 at factor 200 (no byte) and
profile 9 at factor 4 (24 bytes). Six symbols end on a rule 3 pick that sends
nothing. The old check fails it on the first symbol::

    BENCH FAIL: cycle 1683: channel 4 symbol 0 ended with 70 of 70 units left while packet 07000057 (taken on edge 1637) waited

Credits of rule 1 picks
-----------------------

The interface specification lowers the winner's credit by one, not below 0,
at every pick under rules 1 to 3. The filler writes credits only at opening
picks (``credit_event`` is ``do_open | do_short`` in ``dps_filler``), so a
segment into the channel's open codeword leaves its queue's credit as it
was, and that queue later wins picks that the reloaded credits give to
another. ``+test=rule1_credit`` shows it in 1,263 edges::

    BENCH FAIL: cycle 1263: channel 0: profile 1 picked while profile 6 comes first from pointer 2 (credits 1 0 1 1 1 1 0 1 1 1 1 1 1 1 1 1)

A change of the filler was tried on a copy outside the repository and
passed, but the specification was settled the other way. A rule 1 pick
continues a codeword that its queue has already paid for, and its credit is
not checked, so weights count codewords, the unit of symbol capacity, and a
profile's share does not depend on how its packets split into segments. The
interface specification (section Scheduling) now says that a rule 1 pick
changes neither the credit nor the pointer, which is what the filler does.
The model follows each channel's credits through rule 1 picks by that rule
in every run, and ``+test=rule1_credit`` now passes with 288 order checks,
as do the random runs at seeds 20 and 23 (5,016 and 4,964 order checks).

Decision rate with more busy queues
-----------------------------------

A probe while looking at mutant 20 gave the workload's load (five channels,
64-byte packets, ``CW_BYTES`` 256) with more busy queues a channel:

=======================  ==================
busy queues a channel    decisions per edge
=======================  ==================
1                        1.0000
2                        0.6167
3                        0.4289
4                        0.1428
=======================  ==================

The interface specification states one decision per cycle when five
channels each hold a queue that never runs empty, and each channel here
does. While a queue's codeword is open, rule 1 serves only that queue, and
its next packet then waits 13 to 16 edges for its pool fetch, since the
prefetch entries are held by the channel's other queue. ``+test=rate_queues``
(two busy queues a channel, 0.6235) is a listed miss, run by
``make bench-misses``. The workload measures one busy queue a channel, the
load that the specification names, so this may also be read as a load the
specification does not cover. We list it until that is settled.

Mutants
-------

The bench gained three checks:

* the model's order check on rule 2 and rule 3 picks, judged only against
  queues that surely held their next cost: mid-packet, with their last
  segment at least 10 edges back and no segment command waiting since,
* the sweep's rounds use packets of two to four whole codewords, so that no
  rule 1 pick hides a credit change, and about 5,000 picks are judged there,
* every queue once on a quiet slice, held to the 9 edges of the interface
  specification.

``signoff run signoff/dps_slice.toml --only mutants`` before (``mutants_0``,
commit e2b8c85) and after (``mutants_1`` on commit a2be952, and the same
again as ``mutants_2`` on commit 96631ad):

========  ============  ============
draw      before        after
========  ============  ============
all       27 of 30      28 of 30
control   17 of 20      17 of 20
========  ============  ============

The report of the second run::

    PASS  mutants      2 of 2 items passed, 403 s
            note: survivor 6 (all): rtl/dps_pool.sv:180: bit 45 of 'bus2_data | buf_data[i]' stuck at 0, in the logic of u_pool.bus2_data (Yosys's $or, pin Y, bit 45 of 64)
            note: survivor 20 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_cutter.e_state (Yosys's $memwr_v2, pin DATA, bit 0 of 2)
            note: survivor 92 (control): rtl/dps_filler.sv:325: u_filler.win[2] stuck at 1 in '~credit_any | win[p]', in the logic of u_filler.credit_write
            note: survivor 101 (control): rtl/dps_filler.sv:597: u_filler.open_hit[5] stuck at 1 as the condition of 'if (open_hit[c]) begin', in the logic of u_filler.g_chan[5].rem_r
            note: survivor 108 (control): rtl/dps_filler.sv:325: u_filler.credit_any stuck at 0 in '~credit_any', in the logic of u_filler.credit_write
    all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

* 2 (``u_filler.soon`` never set for one queue) is caught by the latency
  run: ``latency: queue 31 took 10 edges on a quiet slice, expected 9``.
* 7 (weight 0 of row 59 taken as 0) is caught by the random run:
  ``channel 3: profile 11 picked with credit 0 while profile 0 held credit 2``.
* 20 (entry 10 of the cutter's prefetch buffer goes to WAIT instead of FREE
  when released) now survives. It was caught before only by the false
  symbol-end failure of the random run (the seed 23 fault, at edge 37583 of
  seed 20). The entry is lost after its first use and the cutter runs on 15
  entries, which changes a few pick orders but keeps one decision a cycle on
  five busy channels, the only rate that the interface specification sets.
* 6 (bit 45 of a buffered write on the pool's second bus) survives. No load
  has put a buffered write on that bus: in the twelve runs, eight more seeds
  of the random run and about 80 trial loads (full pool drains with
  re-enqueue over 1 to 16 queues, bursts on chosen banks) the buffer reached
  four entries, always of one bank pair, and never had two ready at once.
* 92 and 108 (``credit_write`` with ``win[2]`` stuck at 1 or ``credit_any``
  at 0) write a credit back with the value it already has, because the
  staged credits always equal the stored ones of the staged channel, or are
  all zero before its first opening pick, when every credit is written
  anyway. We found no input that tells them from the RTL.
* 101 (``open_hit[5]`` stuck at 1 for ``rem_r``) loads channel 5's remainder
  from the capacity register on an end or sizing edge, when the channel is
  closed. Nothing reads the remainder of a closed channel before the next
  capacity request loads it again.

Bench
-----

``signoff run signoff/dps_slice.toml --only lock,design,bench,coverage``
(``so_2``, commit 96631ad)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 15 s
    PASS  bench        16 of 16 items passed, 89 s
    PASS  coverage     3 of 3 items passed, 104 s
    figures: bench_enqueue_rate=1 bench_decision_rate=1 bench_cycles=15054 bench_first_segment_latency=10

``make bench`` passes all twelve runs in the four-state simulator and in
Verilator. The twelve runs take about 31 s in Verilator on this machine (random 9.6 s,
workload 4.0 s). The first-segment latency figure is now 10: the busy phase
of the latency run starts from the state that the quiet sweep leaves, and
two of its 16 descriptors take 10 edges, within the limit of 11.

Not run here: gate-level simulation, the layout checks and the whole
sign-off. The seed 23 run passes but is not among the twelve.
