r03: the testbench on the RTL
=============================

The self-checking bench was written from the interface specification, first
against a behavioural stand-in, and then run on the RTL in Verilator and in
the four-state simulator.

First run on the full RTL: all twelve runs failed at their first check, on
the same fault. A codeword that closed because its queue ran empty was sent
with ``close`` set and ``short`` clear::

    BENCH FAIL: cycle 772: channel 0: full codeword closed with 64 of 256 bytes

The cutter set ``short`` only for fills. It now sets it whenever a codeword
closes before it is full, as the specification's segment command defines it.
The same round found three more faults:

* A read started in the first cycle after ``hresetn`` rose answered OKAY with
  0. The slave's own reset, two ``hclk`` edges behind the pin, threw the
  address phase away. It now takes a transfer on the last reset edge.
* The burst enqueue rate after the never-used slots were spent was 0.9975:
  refills were asked for too late and spilled groups competed with E5 for
  the pool's write port. Refills now start whenever a group register is
  empty, and full groups of five move into it without a write.
* A fill's end entry: the model charged the fill its cost, the RTL the whole
  remainder. The specification now says that a fill takes the whole
  remainder, and the model follows it.

The decision rate with four busy queues was then 0.871. A queue fetches at
most one packet every four cycles, which equals its best pick rate, so the
specification now states five busy channels. At five the rate was still
0.8765, in an exact period of 81 edges with 71 picks. The cause was in the
cutter's dequeue arbiter: a queue's outstanding-dequeue flag cleared one cycle
after its answer, so a queue that lost the round robin in that cycle asked
again six cycles after its last request instead of four, and its prefetched
packet missed its turn.

==================  ===========  ===========
figure              before       after
==================  ===========  ===========
decision_rate       0.8765       1.0000
enqueue_rate        0.9975       1.0000
first seg. latency  9            9
runs passing        0 of 12      12 of 12
==================  ===========  ===========

Sign-off's bench check on commit 4cef575::

    PASS  bench        16 of 16 items passed, 63 s
    PASS  coverage     3 of 3 items passed, 83 s
    figures: bench_enqueue_rate=1 bench_decision_rate=1 bench_cycles=15051 bench_first_segment_latency=9

The same run failed the mutant check before any mutant was drawn: with no
mutant on, ``+test=handoff`` fails on the RTL as Yosys reads it (a packet of
modem 12 on profile 0 where the map gives 3), while it passes on the RTL in
Verilator and in the simulator. Synthesis warns of reads past the end of
arrays that are no longer a power of two once sized by CHANNELS, which read X
in simulation and any value in a netlist. That mismatch is open.
