P1 to P2: timing-driven placement and setup repair
==================================================

P1 placed the first synthesis with wirelength-driven global placement and
repair_design only. At the slow corner with ideal clocks, 5% OCV and setup
uncertainty, the functional mode read::

    mode func setup_wns_ns -11.402 setup_tns_ns -3794.936 hold_wns_slow_ns -0.072 hold_wns_fast_ns -0.038

The worst path ran from the register port's address register through the
register read multiplexer, 28 cells deep. Eleven of them were sg13g2_buf_1
fanout trees that repair_design had built, each adding about 1.1 ns at slews
of 1.1 to 1.5 ns. The reset tree of the core domain looked the same.

P2 changed four things together, so the gain is not split between them:

* global placement became timing driven, which also runs repair_design
  inside the placer (worst slack -4.3 ns at its first timing pass, +17.7%
  area in its buffers),
* every stage sets the platform's don't-use list again, which the database
  does not keep,
* ports get buffers before placement,
* repair_timing -setup follows repair_design before legalization.

=============  ==========  ==========
Figure         P1          P2
=============  ==========  ==========
WNS (ns)       -11.402     -0.225
TNS (ns)       -3794.9     -1.169
Hold (ns)      -0.072      -0.416
Cells synth.   27,587      28,210
=============  ==========  ==========

Timing-driven placement did not crash on this kit with scan flops, although
it was reported to elsewhere. The RTL also changed between the runs (28,210
cells against 27,587), and the register read path was pipelined in it. Hold
in both runs comes from the SRAM inputs with ideal clocks, and waits for the
SRAM clock offset of the clock tree stage.

P2's worst paths were SRAM reads into capture registers that placement had
pulled away from their macros, which the capture register note follows up.
