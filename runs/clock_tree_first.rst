C1 to C4: the first clock trees
===============================

These runs built the clock trees on P12's placed database after the scan
chains were stitched (7,330 scan flops in eight chains of 916 and 917, one
lockup latch). Figures come from placement estimates, with the libraries of
both corners loaded and each mode's constraints read in a session of its own.

The tree builder takes the 173 clock gates of the core clock as macros, puts
them on a tree of their own and balances the gated branches against the
registers with delay buffers::

    [INFO CTS-0011]  Clock net "clk" for macros has 173 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1744 sinks.
    [INFO CTS-0036]  inserted 67 delay buffers

With clusters of eight and 100 um between buffers, the core clock reaches its
registers 3.39 to 4.06 ns after the pin at the slow corner (median 3.71 ns)
and 1.75 to 2.21 ns at the fast corner. The builder chose sg13g2_buf_16 for
every level, so the 2,663 clock cells take 119,900 um2, 12.8% of the cell
area. A buffer list without sg13g2_buf_16 at the leaves is the first thing to
try in the next run.

SRAM clock branch
-----------------

The SRAM clock pins are taken off the core clock before the tree is built and
fed afterwards by a branch of our own from the clock pin: a trunk to the east
edge of the logic field, two splits to the four channel mouths, a run along
each channel to the column gap, then one buffer per tile and one per macro.
With a repeater every 300 um the branch was slower than the tree it had to
lead (lead 0.69 ns in C1). At 600 um it leads by 1.53 ns, and three delay
buffers at its root bring the mean lead to 1.16 ns::

    SRAM clock lead at the slow corner: 1.525 ns before delay
    SRAM clock lead at the slow corner: 1.160 ns with 3 delay buffers

After repair and legalization, ``scripts/sram_clock_offset.py`` gives for
all 32 SRAM clock pins::

    slow: lead 1.123 to 1.211 ns (mean 1.161), against the earliest register 0.939 ns
    fast: lead 0.582 to 0.623 ns (mean 0.601), against the earliest register 0.417 ns
    FAIL  slow lead 1.123 to 1.211 ns, outside 1.0 to 1.2 ns

The rule-bank pins lead by up to 1.211 ns, 11 ps over the limit, because
their launching registers arrive later than the connection banks'. The branch
should be tuned for a mean nearer 1.12 ns. The script failed as it must on
the placed database without a tree, where the pins lead by 4.9 to 14.2 ns.

Register port clock
-------------------

In shift mode clk and reg_clk are timed together. The reg_clk tree alone
arrived 2.67 ns before the core clock, which left every reg_clk to clk
crossing with a hold miss in shift (worst -1.557 ns at the fast corner, at
``u_csr.access_address[11]/D``). Delay cells at the reg_clk root now match the
two mean arrivals::

    reg_clk arrives 2.674 ns before clk at the slow corner
    reg_clk arrives 0.057 ns before clk with 9 delay cells

Repair
------

Three runs were stopped or failed on the way, each with its cause:

- C2 repaired setup with the implementation constraints, which leave scan
  enable free. Its paths into the register port (``reg_rdata/SCE``, -3.77 ns)
  exist in no mode, and the repair ground on them for 1,500 moves. Setup is
  now repaired in the functional mode.
- Reading a second set of constraints in one session keeps the first set's
  case analysis and exceptions. Shift hold therefore looked clean while the
  functional false paths between clk and reg_clk were still in force. The
  scripts now take off what differs by hand before reading the next mode.
- C3 freed test mode for hold repair. Through the reset bypass that times the
  TAP's test-mode register into both domains, and the repair stopped at the
  do-not-touch buffer (``RSZ-3009 insert_buffer failed on drvr_pin
  'u_tap.test_mode_register$_DFFE_PN0P_/Q'``). Test mode stays held, as it is
  in every mode.

One run exited with status 2 right after ``check_power_grid -net VDD``, with
no message. The same script passed on the next run. The database is now
written before the grid check, so a failing check leaves it for inspection.

C4, by mode (placement estimates, slow corner for setup):

=========  ========  ========  ==============  ==============
Mode       WNS (ns)  TNS (ns)  Hold slow (ns)  Hold fast (ns)
=========  ========  ========  ==============  ==============
func       -1.121    -13.87    0.147           0.033
shift      3.313     0         -0.012          0.033
capture    -1.121    -13.87    0.147           0.033
bist       -1.121    -13.87    0.147           0.033
=========  ========  ========  ==============  ==============

Hold repair added 646 delay cells with scan enable and BIST enable free and
136 more with the shift constraints. ``scripts/hold_buffers.py`` counts 782
sg13g2_dlygate4sd3_1 cells, 12,770 um2 or 1.36% of 939,175 um2.

Every failing setup endpoint is the enable of a meter level clock gate, as in
P12, but now 1.12 ns short instead of 0.06 ns::

    u_rule_merge.meter_select[41] clock     3.71 ns
    u_meter.g_bucket[31].u_level_gate clock 2.87 ns (one period later)
    _62899_/Y (sg13g2_o21ai_1)  0.10 pF, slew 1.44 ns, 1.17 ns   -> GATE    -1.12

The gate is clocked 0.84 ns before the register that launches its enable,
because it sits at the top of its own subtree, and the last gate of the
enable drives a long wire. The level registers of one bucket spread over
950 um, so each gate's subtree is three or four levels deep. Cloning each
level gate so that every copy drives at most eight nearby registers, with no
buffer below it, would take back most of the 0.84 ns.

=============================  ==========  ==========
Figure                         C1          C4
=============================  ==========  ==========
SRAM lead, slow, mean (ns)     0.69        1.16
SRAM lead, fast, mean (ns)     not taken   0.60
reg_clk to clk gap, slow (ns)  not built   0.06
Cells                          47,465      47,963
Cell area (um2)                not taken   939,175
Hold cells                     none        782
Stage time                     not taken   9 min 15 s
=============================  ==========  ==========

Not checked at this stage: clock-pin slew at the typical corner, port skew,
and the offsets with extracted parasitics.
