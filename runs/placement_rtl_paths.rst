P13 and P14: RTL fixes for the placed critical paths
====================================================

P12 left seven endpoints in S6, from the registered merge result through the
meter's select, add and burst compare into the level clock gates and the
verdict FIFO. Two RTL changes went into P13:

* The burst check is one carry chain. ``level + length > burst`` holds
  exactly when ``level + length + ~burst`` carries into bit 21, and a
  carry-save layer folds the three operands to two, so the compare no longer
  waits for the sum.
* Each level's clock gate opens for every charge from the registered one-hot
  select, and a refused charge writes the old level back. The burst check
  had been in the gate's enable, which has a larger setup than a flop.

P13 moved the worst paths elsewhere::

    g_conn[1].u_bank.read_entry[123] -> g_conn[1].u_bank.bist_fail[1]   -0.365
    u_key_in.match_key[58] -> u_mask_hash.bucket[17]                     -0.144
    u_rule_merge.meter_select[22] -> u_meter.g_bucket[41].level_q[5]     -0.009

The first is the BIST compare. The capture registers now sit under the
macro's 784 um pin edge, and the 64-bit compare gathered them into one flag
in a cycle. The second is S1: the 48-bit compare that picks the canonical
order fed the bucket hash, which ABC had built as a chain of XNOR gates.
P14 therefore added:

* the BIST compare registered per byte and gathered a cycle later, with the
  BIST guard steps lengthened from four to eight cycles so that the last
  read's flag is set before done,
* both tuple orders hashed in parallel, the compare only picking the result.

P14 also stitched the chains (8 chains of 933 and 934 flops, one lockup
latch) after the floorplan script was corrected to lay the tiles out from
the core as the tool snapped it to rows. The previous outline had fitted by
rounding luck and missed by 1.08 um once the synthesized area grew.

=============================  ==========  ==========
Figure                         P13         P14
=============================  ==========  ==========
WNS, func (ns)                 -0.365      -0.031
TNS, func (ns)                 -0.519      -0.069
WNS, shift (ns)                3.243       2.670
Hold slow / fast (ns)          -0.298 /    -0.477 /
                               -0.128      -0.196
Failing endpoints, func        3           8
Die (um)                       2876.64 x   2882.40 x
                               1917.72     1921.50
Standard-cell area placed      not         831,438
(um2)                          recorded
=============================  ==========  ==========

P14's eight failing endpoints all run from ``u_rule_merge.meter_select`` to
meter level registers and miss by 1 to 31 ps. Hold is still judged with
ideal clocks and waits for the SRAM clock advance of the clock tree stage.
Both runs are at the slow corner with 5% OCV and setup uncertainty, from
``make place flow-timing`` on eight threads. The logic cell count of the
synthesized netlist is 35,466 (the sign-off size check, buffers and ties
aside), against 32,421 at P12. The rise was not split by module, and
``METERS`` was left at 42.
