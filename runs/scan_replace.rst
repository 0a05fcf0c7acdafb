S1: scan replacement by odb
===========================

Scan replacement runs between the floorplan and the power grid, because the
kit's own scan_replace is known to crash once the grid exists. We first tried
odb's swapMaster on each flop, which keeps names and connections. It refuses
every swap, since the scan twin has two more pins::

    [WARNING ODB-0045] Failed(termSize) to swap: sg13g2_dfrbpq_1 -> sg13g2_sdfrbpq_1 _64426_
    swapMaster _64426_: 0

The stage now rebuilds each flop under its own name with the twin's master,
reconnects every pin, joins SCE to scan_en and ties SCD to the flop's own Q,
so that shift holds every flop until the chains are stitched. The TAP domain
is found by tracing clocks and left alone.

In P12 the stage reported:

=========  =======  ======  ========
Domain     Flops    Scan    Non-scan
=========  =======  ======  ========
clk        7,243    7,243   0
reg_clk    87       87      0
tap_tck    61       0       61
=========  =======  ======  ========

All 7,330 scan flops will go on the chains once they are stitched from
placement. Not checked here: chain order, lockup latches and the scan_out
ports, which stay tied low until the stitching stage.
