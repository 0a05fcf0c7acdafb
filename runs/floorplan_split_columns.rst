P15 to P19: split tile columns and channel traffic
==================================================

R1 overflowed on Metal4 over the macro field. Before changing the floorplan
we ran the global router alone on P14's placed database, without timing
repair and with the clock nets left out (probe runs, four threads). With
the SRAMs as blocks the router also closed Metal5 over them::

    SRAMs as BLOCK: overflow H 28,950, V 18,034
    SRAMs as CORE:  overflow H  1,625, V 14,461

The kit's LEF obstructs Metal1 to Metal3 over the whole macro, and its
supply pins leave about 9% of Metal4 free (4.8% along y = 42 um). Wires
therefore cross a macro only east-west on Metal5, reached from outside its
footprint. The global-route stage keeps the SRAMs as plain cells while it
routes, so that Metal5 stays open.

We then counted the nets that leave each channel. On P18's placement every
bank sends 476 to 608 nets out of its channel, while a channel of 23 rows
carries about 320 horizontal tracks on Metal3 and Metal5 after the layer
adjustments. The bank interfaces are wide (tracker write entry 128 bits,
compare tuple 104, read entry 128, rule lookup key 111, register write
data 128, register read data 128). In a rule bank the register read and
write paths alone take 256 of them.

Floorplan steps, each placed and probed in the same way:

* P15 kept cells out of the channel middles (all rows but two capture rows
  along each pin edge) and put the logic in an east field. The 32-bit
  event counters then set the worst path, a ripple carry through
  ``u_csr.g_counter[5].value[31]`` (-1.229 ns). The counters now add by
  bytes with a kept carry, proven equal to the plain sum by Yosys ``sat
  -prove``.
* P16 split the columns: the west column at the west core edge, the east
  column at the east edge, the logic field between them, so that every
  channel opens towards the field. At a placement density of 0.45 the
  logic spread over the whole field and timing fell to -2.004 ns.
* P17 raised the placement density to 0.60, which packed the logic near
  the channel mouths and left the field centre free of overflow.
* P18 added a 40.32 um corridor, blocked during global placement, between each column and the
  core edge. Channel wires can leave by either end there and climb to
  Metal5 over the macros, and the key and verdict pins on the west edge
  reach the field the same way.
* P19 lets the tie cells be shared (see below).

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS / TNS (ns)
     - Probe overflow H / V
     - Note
   * - P14
     - -0.031 / -0.069
     - 1,625 / 14,461
     - both columns at the east
   * - P15
     - -1.229 / -6.005
     - 6,798 / 12,677
     - channel middles blocked
   * - P16
     - -2.004 / -80.5
     - 2,953 / 14,804
     - split columns, density 0.45
   * - P17
     - -0.054 / -0.159
     - 718 / 5,793
     - density 0.60
   * - P18
     - not timed
     - 116 / 1,231
     - corridors

The clock tree was built on P16 (run C5) with the SRAM branch taken from
the trunk through the field middle and along each channel. The lead at the
SRAM clock pins was 1.122 ns slow and 0.49 to 0.51 ns fast, and func WNS
after repair was -1.899 ns. On P17 the first tree failed its own lead
check (0.996 ns, under 1.0), because the register tree had become faster
than the SRAM branch. The stage now delays the register root by buffers
while the lead stays under 1.05 ns.

P18's probe overflow, binned by region from the congestion report, lay
entirely on the macro columns: 758 vertical over the macros, mostly over
the lower macro of the connection tiles in row 2 within 50 um of its pin
edge, 473 vertical and 116 horizontal inside the channels, 9 in the
corridors and none in the logic field. The sources over the macros are
buses that go to both connection banks of one column (``conn_entry_bank``,
``write_data``): the router joined the two channels straight over the
macros on the free Metal4 gaps.

Channel traffic, counted on P18's placement by the pin inside the channel
(connection bank 0)::

    128 sg13g2_sdfrbpq_1.RESET_B
    125 sg13g2_sdfrbpq_1.Q sg13g2_sdfrbpq_1.SCD
     43 SRAM.A_DIN
     40 sg13g2_buf_2.A
     38 sg13g2_nor2_1.A
     35 sg13g2_sdfrbpq_1.SCE
     15 SRAM.A_BIST_BM SRAM.A_BM

Every capture register has no reset, so its RESET_B is tied high, and the
tie placer had given each one its own tie cell outside the full channel:
128 single-load nets per channel, a quarter of its traffic. For P19 the
floorplan stage shares one tie among eight neighbouring bits of a register,
as it already did for the SRAM bit masks. That removed 4,655 tie cells over
the design (36,827 cells with ties at the floorplan, die 2876.64 x 1917.72
um at 56.0%, channels of 22 rows). The global-route stage also blocks
Metal4 over every macro while it routes, so that the two-channel buses turn
in the field.

Not yet measured: placed timing of P18 (its database was replaced by P19
before the timing report ran), and P19's figures, which the clock-tree and
global-route records give.
