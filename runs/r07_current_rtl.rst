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

Other checks on the same layout:

* The equivalence proof of the placed netlist: ``Verdict: EQUIVALENT (exit 0)``,
  in about three minutes.
* ``signoff --early`` on the placed DEF, with the scan-shift resets now
  asynchronous: ``PASS  constrained  19 of 19``, ``PASS  exceptions  3 of 3``,
  ``PASS  sdc  21 of 21``.
* The floorplan check passes, and the SLVT share of the final netlist is 1.9%.
* The scan shift passes on all eight chains (2,543 or 2,544 stages on clk, 89
  on hclk), and the four-state run from an unknown start finds no unknown
  control output after reset (the readies rise 131 clk cycles after release).

CI (``.ci/run`` with an empty HOME and no other environment, in a clean clone
of commit 0d5fbdd) took about 17 minutes: the sign-off part with mutants ran
beside synthesis, layout through placement, the equivalence proof (169 s) and
the early sign-off (about 12 minutes). Everything passed there except the
mutant bar, which the bench of commit 406b26f now meets.
