r08: structure, electrical and slack on the current layout
==========================================================

``signoff run signoff/dps_slice.toml --only structure,electrical,slack`` on the
layout of r07 (commit 406b26f), to see the fixes that followed r06.

Verdict lines::

    FAIL  structure    5 of 7 items passed
            fail constant_output: 2 constant outputs not listed: seg_data[58], seg_data[59]
            fail listed: 2 [[allow]] names that match no finding: crd_data[13], crd_data[14]
    PASS  electrical   13 of 13 items passed
    FAIL  slack        40 of 42 items passed
            fail hold/func/FF: -0.005228 ns, scan_in[0] to u_pool.pair[0].out_inverted[52]$_DFF_P_/SI;
                 14 of 37869 endpoints miss, by 0.04395 ns in all
            fail hold/scan_shift/FF: -0.005228 ns, the same 14 endpoints
    figures: period_ns=1.111 setup_slack_ns=0.049617 hold_slack_ns=-0.005228

The port buffers are in (electrical passes), and the scan-shift hold misses
from ``hresetn`` are gone. Setup slack is +49.6 ps.

Structure: with the current RTL the two top bits of the segment length are
constant, because a segment never exceeds the 12-bit ``CW_BYTES``, while the
credit count's bits 13 and 14 are now driven. The allow list follows that
(commit 5364e92); not yet re-run.

Hold: the input buffer that placement now puts on ``scan_in[0]`` makes the
first flops of chain 0 miss hold at the fast corner by up to 5.2 ps. The
flow repairs hold at both corners, but not enough on these paths. Open.
