r18: the reduced outline from the base's stitched netlist
=========================================================

In run r15 the reduced outline swapped in its scan flops and stitched its
chains anew from the synthesized netlist. Its stitch follows its own
placement, so the chain order differed from the base, and the frozen item
counted 17,903 changes (every scan twin with its SI and SE inputs).

The reduced outline now starts from the netlist that the base writes after
its stitch stage (``build/base/6_scan_stitch.v``), and make builds that
netlist first when it is missing or out of date. Its swap and stitch stages
copy the database on with a DEF, and the stitch stage copies the base's
``scan_chains.txt``. The frozen item of the reduced outline starts from the
same netlist (commits b6be1be and a980aa9).

The first run from that netlist was stopped in its clock tree stage. Its floorplan
measured 12,461.2 um2 of cells against the base's 12,100.3 um2, because the
base's timing-driven global placement has sized its cells (438 um2 more
there) and the stitch has added the 528 buffers of the scan enable tree. The reduced die therefore came out
125.82 um high from y 8.10 um instead of 123.66 um, and its north, east and
west pins would have moved. The floorplan now takes the base die's height
from the base's stitch DEF for the reduced outline, a short change to the
floorplan script. The base's floorplan database came out byte for byte
as before, so the base layout of r15 kept its stamps and was not laid out
again.

Results
-------

The layout of commit a980aa9 was built with ``make OUTLINE=shrink gds``, and
the frozen item was run alone with ``signoff run
signoff/dps_slice_shrink.toml --only frozen``.

==============================  ==============  ==============  ==============
figure                          r15 reduced     r18 reduced     r18 probe
==============================  ==============  ==============  ==============
commit                          da96c32         a980aa9         bb3b5ff
die                             354.294 x       354.294 x       354.294 x
                                123.660 um      123.660 um      123.660 um
frozen item, logic changes      17,903          12,347          0
setup WNS, SS, placed           +85.7 ps        +84.6 ps        +65.1 ps
setup WNS, SS, final            +43.5 ps        +75.7 ps        +34.9 ps
hold WNS, SS / FF, final        +24.8 / +8.3    +24.9 / +8.0    +23.0 / +8.0
router markers, final           425             424             428
cells, final                    79,103          80,215          80,809
utilization, placed / final     50.6% / 53.2%   50.9% / 53.6%   50.9% / 53.6%
middle band, placed             53.5%           53.6%           53.6%
==============================  ==============  ==============  ==============

The frozen figure of r15 comes from its sign-off with the configuration of
commit e9b10e3. The frozen item of commit a980aa9 still fails::

    OPEN  frozen       0 of 1 items passed, 104 s
            fail logic: 12347 changes: u_classifier.back_word[0] (its logic differs from remap13364.Y, remap13383.Y and 16 more on), ...

The scan flops and chains now match, and what remains comes from setup
repair, which rebuilds cones of logic (1,091 at placement and 1,521 after
the tree in the reduced outline). The logic item allows only sizes, buffers,
inverter pairs, cloned gates and swaps of like pins. The base outline's
repair does the same (1,550 and 566 cones), which its equivalence proof
covers, but the base has no frozen item.

A probe on a branch of its own (commit bb3b5ff, not for merging) gave
``repair_timing -setup`` the option ``-skip_pin_swap`` in the reduced outline
at placement, after the tree, after global routing and in the ECO. The
frozen item then passed, and its only failure was the pending row that no
longer had anything under it::

    FAIL  frozen       1 of 2 items passed, 115 s
            fail pending/*: nothing fails under the pending row dps_slice_shrink:frozen: remove the row

That repair leaves 40.8 ps less setup slack at the end (+34.9 ps against
+75.7 ps). The pending row gives the cause and stays until the placement,
tree, routing and ECO scripts take such a change.

The scan shift passed on every chain of the reduced outline, both in the
layout of commit a980aa9 and in the probe::

    chain 0: PASS, 2543 stages on clk, 2607 bits
    chain 2: PASS, 2544 stages on clk, 2608 bits
    chain 7: PASS, 89 stages on hclk, 153 bits

Its ``scan_chains.txt`` is the base's, byte for byte, and the floorplan check
traced all eight chains on the placed DEF in that order (17,893 of 17,893
scan flops on a chain, every item passed).

Kept pins and cases
-------------------

``make compare-pins`` now compares the final DEFs, and also fails on an east
or west pin of either outline below the top of the strip (8.10 um here)::

    318 north, east and west pins compared, 98 south pins, south edge moved up 8.100 um, east and west pins above 8.100 um
    PASS kept pins

``make OUTLINE=shrink check-cases`` (commit 7546f59) gave::

    PASS case moved_pin: FAIL 1 north, east or west pins moved: ['hwdata[3]']
    PASS case pin_in_strip: FAIL 1 east or west pins of the base outline in the bottom strip below 8.100 um: ['cap_valid']
    PASS case moved_lef_pin: FAIL dps_slice.lef: pins differ from the DEF: 0 missing [], 0 extra [], 1 with other shapes ['hwdata[3]']
    PASS case scan_cut: chain 2: FAIL, 2544 stages on clk, 1304 of 2608 bits wrong
    PASS case scan_swap: chain 3: FAIL, 2543 stages on clk, 776 of 2607 bits wrong

The target itself failed, as it must, on a case whose check passed (the good
DEFs) and on one that failed with another message.

Sign-off target
---------------

``make signoff`` (commit 083929d) runs both whole sign-offs with
``--record``, one after the other, then the kept pins and each outline's own
checks, and fails at the end if any of them failed. It was run only with a
stub in place of the sign-off command. With the base FAIL and the reduced
outline OPEN, both runs and every check ran and make named the failures and
exited non-zero. With both OPEN and the own checks passing, it exited 0.

Not run
-------

- No whole sign-off of either outline, and no sign-off item of the new
  reduced layout except frozen.
- The equivalence proof of the reduced outline's placed netlist
  (``make OUTLINE=shrink equiv``) and the unknowns after reset (``x-sim``).
- ``check-cases`` on the base outline. The base layout was not laid out
  again, and its views and figures are those of r15.
- The cases of the views check for a cut view and two-corner models, of
  ``x-sim`` and of the SLVT share are not in ``check-cases``.
