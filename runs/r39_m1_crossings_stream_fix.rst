r39: M1 wires across a pin, and the stream fix laid out
=======================================================

This run cleared the V0.M1.AUX.3 marker of r38 with a step in the ECO, took
the stream fix of r37 with its two faults mended into the RTL, and laid out
both outlines of that RTL. Every layout ran with ``make OUTLINE=... final``
at 8 threads.

M1 wires across a pin
---------------------

The marker of r38 lies under a jog that the router made from M2 down to M1
and back: net ``u_filler._14998_`` leaves pin A1 of ``u_filler._30801_`` on
M2, drops to M1 at x 331.425 um, runs up 108 nm and climbs to M2 again. That
M1 wire crosses the end of the pin's horizontal arm, where the cell has a V0,
so the M1 at the V0 is no longer as wide as the arm. The cells' abstracts
show no V0, so the ECO now treats every crossing alike: an M1 wire of a net
that overlaps an M1 pin shape of the same net and reaches past it across
the shape's shorter side. The parts of the wire outside the pin are kept out
on M1, the net is routed again, and the keep-outs go after the route
(commit 04ab9b9). The base layout of r38 had 6 such wires among 3,558 M1
wire shapes, the reduced outline 7, and both markers of r38 are among them.

The first try routed the crossing nets alone. The router's final check then
reported 9,841 markers, 7,503 of them M1 spacing and 1,865 M1 corner
spacing on nets it never touched, with or without keep-outs and with a
global route around the edit; this is the behaviour that the mending rounds
already avoid. The step therefore routes the nets around the crossings
again with them until 3% of the nets are taken, and mends the route after
each pass.

======================================  ==============  ==============
604dd22 with the step                   base            reduced
======================================  ==============  ==============
crossings, round 1 / round 2            6 / 1           8 / 1
nets routed again, round 1 / round 2    4,512 / 3,278   5,433 / 7,614
crossings left                          0               0
router markers                          397             397
setup SS (ps), r38's flow in brackets   +41.8 (+46.3)   +1.0 (+0.5)
hold SS / FF (ps)                       +22.2 / +5.9    +21.5 / +7.3
limit violations                        0               0
======================================  ==============  ==============

``signoff run signoff/dps_slice.toml --only drc -j 3`` on that base layout
took 1,131 s, and its only failure was the pending row that no longer had a
marker under it::

    FAIL  drc          3 of 4 items passed, 1131 s
            fail pending/*: nothing fails under the pending row dps_slice*:drc: remove the row
            note: the deck ran on 97 of the die's 484 windows; --seed draws others

The same check of the reduced outline of the stream fix below (commit
e2da61c, the RTL of 664a403 with the step) gave the same result in 1,052 s.
The row is gone from the pending list.

The stream fix
--------------

The change of r37 was taken again with both faults of its review mended
(commits 667c591 to 17dec30):

* The cutter's guess of a direct take from the queue manager's E4 counts a
  queue as empty when its last packet leaves S2 on that edge, so a load no
  longer waits a fourth cycle for S1.
* The filler's one-candidate test reads the channel's ``q_elig | soon`` less
  the picked queue, the same bits as the wish, so a cost written in the loop
  cycle is seen and a single busy channel keeps its turn.

The latency test now sends pairs of descriptors to two queues of one
channel on a quiet slice, 1 to 10 edges apart; on the unmended change it
fails with ``latency: descriptors 2 edges apart on one channel took 9 and 10
edges on a quiet slice``. The two stream loads of the listed misses moved
into the bench as loads ``2s,16s`` of the seed-3 run, so
``tests/cases/bench_misses.txt`` is empty and the ``rate_stream`` row left
the pending list. A new test, ``prefetch_all``, fills every queue of one
profile on each channel with no symbol open and counts the credits that come
back, which catches survivor 30 of the draw of all modules (an inverted
``idle_more`` of queue 18, which fetches one next packet instead of two):
``BENCH FAIL: cycle 9353: prefetch_all: profile 2 of every channel gave 17
credits back with no symbol open, expected 18``. Its failing case is in
``tests/cases/bench_cases.txt``.

Results:

* Verilator, the stream at seeds 1 to 40 over 1, 2, 4 and 16 busy queues
  with 64-byte packets and over 2 with mixed sizes: 200 of 200 runs give
  1.0000 decisions per edge (r37: 0.8000 at four to seven seeds).
* Four-state simulator, the stream over 2 busy queues at ``+seed=3`` with the
  simulator's seeds 1 to 10: 1.0000 (r37's miss was at its seed 2).
* Every run of design.json passes in both simulators.
* ``signoff run ... --only bench,coverage,mutants -j 2``: bench 16 of 16,
  coverage passed, mutants 29 of 30 and 17 of 20; with ``prefetch_all``
  ``--only mutants`` catches 30 of 30 and 17 of 20 (survivors 92, 103 and
  109, proved by ``make mutant-proofs``).
* Synthesis at 4 threads: 78,390 cells and 30,302.2 um2, against 77,893
  cells and 30,231.8 um2 for commit 2bbe439 in the same setting.

Layouts of the stream fix with the M1 step (commit e2da61c), flow's final
report:

================================  ==============  ==============
                                  base            reduced
================================  ==============  ==============
setup SS / FF (ps)                +44.3 / +258.9  +9.0 / +251.8
hold SS / FF (ps)                 +20.2 / +7.8    +21.0 / +6.9
limit violations                  0               0
router markers                    397             397
crossings left                    0               0
================================  ==============  ==============

The review of the mended change
-------------------------------

A fresh review worked the changed rules through queue switches at a codeword
boundary, a queue that empties during a fetch and on the guess edge, a
splice into a queue whose next packet is held, a core reset in mid-traffic,
the load's wait for S1 and the first-segment latency. It found the load's
wait bounded at three cycles (the only ways a queue goes from held to empty
between E4 and E5 are covered), the lost turn gone, both new registers
cleared by reset, and enqueue and the codeword rule untouched. A monitor on
the first version of the change saw 24 loads of 7,200 rounds wait four
cycles; the mended change never went past three in 6,957 loads. No check at
the ports catches that fourth cycle, because the load's latency stays within
the plan's 27 edges. It found three faults:

* The guess still takes an enqueue as a direct take when the enqueue of the
  same cycle or a splice goes to the same queue first (a stream A, B, B to
  empty queues behind a waiting load), and the pick withheld for the load is
  lost while L1 takes the load. The guess on the queue flags alone always
  withheld that pick, so this is no new cost. An exact guess (commit
  cfefe0a) passed every bench run and the 200 stream runs, and synthesized
  to 78,462 cells, but its reduced outline left a buffer of the ECO's limit
  repair 58 ps past the slew limit on 41 um of routed wire
  (``load_slew36766/A``, 378.5 ps against 320; base +55.7 ps, reduced +21.1
  ps setup). A limit repair on the extracted wires after the route fixed that
  pin but left another at 325.7 ps, and its mending did not settle (402
  markers after four rounds), with a global route around it 717; a 30%
  slew margin in the ECO's repair gave four such pins (383.7 ps worst). The
  exact guess was taken back (commit d955d14) and the fault is listed.
* A second descriptor to another queue of the same channel, taken 1 to 4
  edges after the first, reaches its first segment in up to 14 edges with
  the other channels busy (14 at one edge apart, 13 at two, 12 at three, 13
  at four, 9 from five on), the same on the release's RTL. The first is
  then still in the enqueue pipeline, so its channel is not idle; the
  interface specification now says that such a descriptor counts as held
  (commit 3bcbb83). The bench checks such pairs on a quiet slice only.
* The interface specification states one decision per cycle with no
  exception for the claim of S1 behind three or more direct takes, which
  the plan accepts and the README lists since r28. The decision rate of the
  ``load_wait`` test was not measured.

Not checked: synthesis timing of the new ``single`` term after the rotating
priority pick (it met in both layouts), and the whole sign-off of these
layouts, which r40 ran.
