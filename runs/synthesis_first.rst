P1: first synthesis and the outline
===================================

The first run on the whole RTL read it through the slang front end, flattened
it and mapped it with the ABC area script at an 8.51 ns target. Yosys reported
30,408 cells, 16 of them SRAMs. Of the standard cells, 2,805 were buffers that
ABC had inserted, which the floorplan stage removes before it counts::

    [INFO RSZ-0026] Removed 2805 buffers.
    Synthesized netlist without ABC buffers: 27587 cells, 517414 um2 of standard cells, 2401638 um2 of macros
    [INFO RSZ-0042] Inserted 5312 tie sg13g2_tiehi instances.
    With tie cells: 32905 cells, 556010 um2 of standard cells
    Die 2842.56 x 1895.04 um, core 2822.40 x 1874.88 um, utilization 55.9%
    Channels 21 rows (79.38 um), tile pitch 124 rows

The outline follows from that count. The core holds cells and macros at 56%,
the die adds a 10.08 um margin on every side and stands at 3:2. The specification's
estimate of 2,800 by 1,870 um came out within 2%. The four channels share the
height left over by the eight macros and three back-to-back gaps, so they grew
to 21 rows against the specified 75 um.

Almost every tie cell is a kit artefact rather than logic. The SRAMs' bit
masks and delay pins need 2,064 of them, and every register without a reset
ties its RESET_B high, since the kit has no flop without a reset pin.

The RTL has grown since. With METERS at 42, the tracker and control units
complete, and each bank's registers kept apart in synthesis (P11), the same
count reads:

=============================  ============  ============
Figure                         P1            P11
=============================  ============  ============
Cells from Yosys, macros in    30,408        41,237
ABC buffers removed            2,805         8,796
Cells without ABC buffers      27,587        32,425
Standard-cell area (um2)       517,414       591,981
Flops                          6,571         7,391
Clock gates                    145           176
=============================  ============  ============

The outline is recomputed from the netlist on every run until the RTL is
frozen, so the die moves with the RTL (2,870.88 by 1,913.94 um in P11).
Placement in P1 used repair_design alone and is recorded in the placement
repair note.
