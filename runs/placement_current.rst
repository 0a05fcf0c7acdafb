P6 to P12: the placed design
============================

P6 ran the P5 flow on later RTL, in which the register read multiplexer of
fw_csr no longer limits the clock and METERS is 42. P7 added a second
repair_design after setup repair, to clear slow edges at the SRAM pins
(limit 0.6 ns). P8 lets eight neighbouring tie-high pins of an SRAM (bit
masks and A_DLY) share one tie cell::

    SRAM tie-high pins share their tie cells: 1792 fewer ties
    With tie cells: 35090 cells, 604251 um2 of standard cells
    Placed: 44267 cells, 814355 um2 of standard cells, utilization 59.9%

P9 dropped P7's second repair_design, which had changed nothing that P8 and
P9 can tell apart. P10 ran P9's flow on RTL in which each bank registers its
own copy of the init sweep. Its setup failures grew to 47 endpoints, and the
slowest path into an SRAM had shrunk from 1.26 ns in P8 to 0.65 ns::

    g_conn[2].u_bank.init_write/Q -> 9 x sg13g2_buf_1 -> g_rule[2].u_bank.u_sram_hi.u_macro/A_DIN[61]   0.65

Flat synthesis had merged the eight banks' equal copies into one flop, which
then drove all sixteen macros through a fanout tree across the die. The
meter and verdict logic (S6) had not changed between P9 and P10, yet failed
by 0.316 ns instead of 0.044 ns, which shows how little margin S6 has.

P11 sets keep on every flop of fw_rule_bank and fw_conn_bank during
synthesis, so each bank keeps its own init copy and BIST collar registers
(7,391 flops instead of 7,205). The slowest SRAM input path went back to
1.21 ns. Hold at the SRAM inputs got worse, from -0.28 to -0.59 ns with ideal
clocks, because the registers now sit next to the pins. The 1.0 to 1.2 ns
SRAM clock advance of the clock tree stage is meant for exactly this.

P11 still had eight slew misses of 2.6 ns against the 2.51 ns limit, on a
tracker write-data net that legalization had stretched. P12 runs
repair_design once more after detailed placement and legalizes its three
buffers. That cleared them and left timing as it was.

=========================  =========  =========  =========  =========  =========  =========  =========
Figure                     P6         P7         P8         P9         P10        P11        P12
=========================  =========  =========  =========  =========  =========  =========  =========
Cells w/o ABC buffers      31,559     31,559     31,559     31,559     31,608     32,425     32,425
Die width (um)             2870.88    2870.88    2865.12    2865.12    2865.12    2870.88    2870.88
Cells placed               46,200     46,312     44,267     44,266     44,605     43,818     43,821
Cell area placed (um2)     827,932    830,533    814,355    814,332    813,762    797,652    797,717
Utilization as placed      59.9%      60.0%      59.9%      59.9%      59.9%      59.4%      59.4%
WNS, func (ns)             -0.057     -0.057     -0.044     -0.044     -0.316     -0.058     -0.058
TNS, func (ns)             -0.179     -0.294     -0.145     -0.145     -5.638     -0.266     -0.266
Failing endpoints          10         11         7          7          47         7          7
Slowest SRAM input (ns)    not taken  not taken  1.26       not taken  0.65       1.21       1.21
Slew misses                14         12         4          4          8 or more  9          1
=========================  =========  =========  =========  =========  =========  =========  =========

The die is 3:2 in every run (1913.94 um high at 2870.88 um, 1910.16 at
2865.12). P12 by mode, at the slow corner for setup:

=========  ========  ========  ==============  ==============
Mode       WNS (ns)  TNS (ns)  Hold slow (ns)  Hold fast (ns)
=========  ========  ========  ==============  ==============
func       -0.058    -0.266    -0.591          -0.244
shift      3.306     0         -0.591          -0.244
capture    -0.058    -0.266    -0.591          -0.244
bist       -0.058    -0.266    -0.591          -0.244
=========  ========  ========  ==============  ==============

In P12 the seven failing endpoints, and all twenty of the worst, are enables
of the meter's level clock gates. Each starts at the merge result registered
at E5 and runs through the meter's select, add and burst compare (S6)::

    u_rule_merge.meter_select[16] -> u_meter.g_bucket[7].u_level_gate.u_gate/GATE    -0.058
    u_rule_merge.meter_select[16] -> u_meter.g_bucket[34].u_level_gate.u_gate/GATE   -0.049
    u_rule_merge.meter_select[16] -> u_meter.g_bucket[27].u_level_gate.u_gate/GATE   -0.024
    u_rule_merge.meter_select[16] -> u_meter.g_bucket[32].u_level_gate.u_gate/GATE    0.003

Every SRAM read into its capture register is met. The remaining slew miss is
at g_conn[0].u_bank.u_sram_hi.u_macro/A_DIN[23] (0.64 ns against 0.6 ns).
Hold fails at SRAM inputs, by up to 0.59 ns at A_BIST_DIN, until the clock
tree advances the SRAM clocks.

Early sign-off on P12's placed database gave SIGNOFF PARTIAL, with lock,
exceptions (14 exceptions, each with a reason and matching paths, no
blanket), constrained and sdc passed in all four modes, and placement not
applicable to this kit. Run with ``--only`` on the same database,
crossings (13 items), placement, macros, grid and size (32,421 logic cells
against a ceiling of 93,000) also passed. The floorplan check passed all 100
of its items, and failed as it must with signals allowed on Metal1.

Run times on eight threads, from a clean build folder (P7): synthesis 26 s,
floorplan 2 s, scan replacement 3 s, power grid 2 s, global placement 3 min
46 s, detailed placement 2 min 22 s, timing of four modes 41 s, in all 7 min
24 s. P11 took 8 min 1 s from synthesis to the picture, and P12's detailed
placement and timing 2 min 24 s. P12 repeated from synthesis gave the same
figures to the last digit, in 8 min 35 s. Early sign-off took 69 s on four
cores.

Not done or not checked at this stage: hold repair and the SRAM clock offset
(clock tree stage), global routing and so channel congestion, static IR drop,
chain stitching, lockup latches and chain balance. The outline still follows
the synthesized area, so the supply taps and the sign-off configuration's
sources move with every RTL change until the freeze.
