r07: the current RTL laid out again, mutants
============================================

The base outline was rebuilt from commit 406b26f, with the classifier and
array fixes of 81edb38, port buffers at placement and the scan-shift reset
constraints, in a clean worktree of its own.

==============================  ===========  ===========
figure                          r04          r07
==============================  ===========  ===========
setup WNS, SS, final            +57.3 ps     +38.6 ps
hold WNS, SS / FF, final        +16.1 / +2.6 +9.4 / +2.8
router markers                  585          640
cells                           78,555       77,782
standard cells (um2)            13,133       13,013
utilization, final              47.6%        47.2%
==============================  ===========  ===========

Sign-off's mutant check on this commit, with the bench that sweeps every
queue::

    PASS  mutants      2 of 2 items passed, 412 s
    all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

Survivors still without a test that catches them:

* 2: ``u_filler.soon`` for one queue index never set. The flag only brings a
  channel's turn forward by a cycle, which the bench does not see at the ports
  with its present loads.
* 6: bit 45 of the pool's second write bus (a length bit of a buffered write).
  Neither the full-rate burst nor 192-byte packets reached it.
* 7: weight 0 of one scheduling row taken as a different weight. The model
  does not predict the weighted round-robin order, so a changed weight shows
  only where it changes a checked rule.
* 92, 101, 108 (control): credit reload and open-codeword terms of the filler
  that keep the same picks under the bench's loads.

These stay listed here until a test catches them; the bars are met.
