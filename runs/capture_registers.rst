P3 to P5: read capture registers under the SRAM pins
====================================================

In P2 the worst path was an SRAM read into a capture register placed far
from its macro::

    6.792 ^ g_conn[1].u_bank.u_sram_hi.u_macro/A_DOUT[61]
    6.976 ^ place28546/X (sg13g2_buf_16)
    8.134 ^ place28545/X (sg13g2_buf_8)
    -0.225 slack (VIOLATED)

The access time takes 6.8 ns of the 8.51 ns period, so the specification puts each
capture register at its pin with nothing between. Placement instead pulled
the east column's registers west, towards the tracker they feed.

P3 fenced each tile's 128 capture registers into the channel between its two
macros (odb regions of type INCLUSIVE). Global placement ran with them, but
detailed placement crashed in its padding check::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    Signal 11 received
     2# odb::dbInst::getMaster() const
     4# dpl::PlacementDRC::checkPadding(...)

Without padding it ran for 42 minutes on one thread without finishing, and
we stopped it. We dropped the fences.

P4 moves each capture register after global placement instead: under its
output pin, in the first two channel rows past the pin-edge halo, in
alternating rows, so that 64 registers of 16.8 um fit along a 784 um edge.
Detailed placement then legalizes them with everything else. In P4, 211 of
the 1,024 registers were not moved, most of them in rule banks 1 to 3,
because timing-driven placement had put buffers between pin and register.
P5 takes those buffers out first, level by level, and then all 1,024
registers sit under their pins.

==========================  ===========  ===========  ===========
Figure                      P2           P4           P5
==========================  ===========  ===========  ===========
Capture registers at pins   not placed   813          1,024
Worst SRAM read slack (ns)  -0.225       -0.414       met
WNS (ns)                    -0.225       -0.887       -0.887
TNS (ns)                    -1.169       -3.094       -1.010
==========================  ===========  ===========  ===========

The WNS of P4 and P5 was no SRAM path. It was the register read multiplexer
of fw_csr again (u_csr.access_address to u_csr.acknowledge_read_data,
-0.887 ns) in the RTL of that time, which has since been reworked (P6).
