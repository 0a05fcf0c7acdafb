L1 to F9: the SRAM clock lead on the routed database
====================================================

Starting point: E13's final database (record in ``eco_close.rst``), which
F8 signed off with SIGNOFF PASS, while the project's offset script read
the SRAM clock lead outside the specification's window (section Timing
budgets: 1.0 to 1.2 ns at slow, at least 0.45 ns at fast, DR-8). The flow
gains a stage after the closing ECO, ``flow/scripts/eco_lead.tcl``
(``make flow-lead``, database ``5_6_lead.odb``), which the fill stage now
reads. L1 and L2 used 10 threads.

What E13's database missed
--------------------------

``scripts/sram_clock_offset.py --spef`` on ``5_5_close.odb`` with the
closing stage's extraction::

    slow: lead 0.474 to 0.851 ns (mean 0.700), against the earliest register 0.243 ns
    fast: lead 0.208 to 0.365 ns (mean 0.303), against the earliest register 0.114 ns

A probe on the same database (4 threads, functional constraints) expanded
two SRAM clock paths at slow:

- The register tree: ``clk`` to ``clk_register_delay_0`` (sg13g2_buf_4,
  the clock tree stage's root delay) at 0.306 ns, the register tree's
  root at 0.883 ns, the leaf registers at about 3.0 ns.
- The SRAM branch: ``sram_clock_delay_0`` (sg13g2_buf_8, the clock tree
  stage's branch delay) at 0.141 ns, the trunk, and the SRAM pins at
  2.312 ns for rule bank 2 and 2.635 ns for connection bank 0, whose
  channel run passes the long ``sram_clock_trunk_2`` stage (0.495 ns).

The clock tree stage had set the lead to 1.15 ns on placement estimates.
Extracted, the register tree arrives about 0.44 ns earlier against the SRAM
branch, and the branch itself spreads over 0.32 ns. The spread is wider
than the window, so no delay at the register root alone fits it.

The same probe read the setup slack into the SRAMs at slow: 59 SRAM input
endpoints within 1.0 ns of failing, the worst ``A_REN`` of rule bank 2
(0.361 ns) and ``A_DIN[13]`` of connection bank 0's high SRAM (0.365 ns).
A longer lead takes that much time from these paths.

The stage
---------

The stage works on the closing stage's result and its own extraction, in
sessions of its own:

- choose: reads the extraction and measures every SRAM's lead as the
  offset script does (each pin against the mean of its launching
  registers, midway between early and late). Each candidate edit is then
  measured on placement estimates, and its change against the estimate of
  the unchanged database is added to the extracted lead. It takes the
  branch's ``sram_clock_delay_*`` buffers out, picks a delay chain for the
  register root (the shortest lead nearest 1.12 ns, at most 1.18 ns, at
  least 0.47 ns at fast), then for each SRAM a trim chain ahead of its own
  clock buffer (none, sg13g2_buf_1, sg13g2_dlygate4sd1_1 to sd3_1, or two
  of them) and that buffer's size (2, 4 or 8), nearest 1.12 ns inside
  1.05 to 1.18 ns with at least 0.47 ns at fast. The margins inside the
  specification's window stand for the gap between the estimate of a new
  net and its extraction. The choice is written to a file.
- apply: makes the edits, with the same chain ahead of reg_clk's tree as
  ahead of clk's (the clock tree stage matched the two for shift mode),
  legalizes only the new and resized cells, routes the changed nets
  again with the router's full schedule, and adds diodes where a net is
  over the antenna ratio.
- The stage extracts the result and runs the offset script on it. If the
  lead is missed, choose and apply run once more on that result.
- repair: where setup, slew or capacitance misses follow, sizing on the
  extraction as in the ECO rounds and hold repair, then the same
  legalization and route.

The result is kept if the lead is met at both corners and setup has no
negative slack, with no slew or capacitance miss, no router marker and no
net over the antenna ratio; otherwise the closing stage's result passes
unchanged.

L1: first run
-------------

The choose session read the extraction exactly as the offset script does
(0.474 to 0.851 ns at slow), and the branch's root buffer out gave the
shortest lead 0.577 ns::

    Lead ECO root {}: shortest lead 0.577 ns at slow, 0.253 ns at fast
    Lead ECO root {D1 D1 B1}: shortest lead 1.069 ns at slow, 0.455 ns at fast
    Lead ECO root {D2 D1}: shortest lead 1.055 ns at slow, 0.454 ns at fast
    Lead ECO root {D3}: shortest lead 1.157 ns at slow, 0.503 ns at fast
    Lead ECO root {D2 D2}: shortest lead 1.134 ns at slow, 0.492 ns at fast
    Lead ECO root {D2 D1 B1}: shortest lead 1.148 ns at slow, 0.493 ns at fast
    Lead ECO root chain: {D2 D2}

Two sg13g2_dlygate4sd2_1 went ahead of each register tree. The trims it
chose, with the predicted and the extracted lead at slow:

===============  ======================  =========  =========
SRAMs            trim, clock buffer      predicted  extracted
===============  ======================  =========  =========
conn 0 hi, lo    none, buf_4             1.136      1.139
                                         1.134      1.137
conn 1 hi, lo    buf_1, buf_8            1.140      1.146
                                         1.138      1.145
conn 2 hi, lo    dlygate4sd2, buf_2      1.118      1.121
                                         1.113      1.120
conn 3 hi, lo    dlygate4sd1, buf_8      1.158      1.162
                                         1.154      1.152
rule 0 hi, lo    dlygate4sd2, buf_4      1.110      1.113
                                         1.122      1.122
rule 1 hi        dlygate4sd2, buf_2      1.121      1.124
rule 1 lo        dlygate4sd2, buf_4      1.112      1.114
rule 2 hi        dlygate4sd2 + buf_1,    1.122      1.122
                 buf_8
rule 2 lo        2 x dlygate4sd1, buf_4  1.113      1.100
rule 3 hi        dlygate4sd2 + buf_1,    1.124      1.109
                 buf_2
rule 3 lo        dlygate4sd2 + buf_1,    1.109      1.092
                 buf_4
===============  ======================  =========  =========

The apply session added 31 cells and routed 40 nets again, with no
router marker and no net over the antenna ratio. Extracted, the offset
script passed::

    slow: lead 1.092 to 1.162 ns (mean 1.126), against the earliest register 0.798 ns
    fast: lead 0.473 to 0.503 ns (mean 0.486), against the earliest register 0.353 ns
    pass  sram_clock_offset
    Lead ECO pass 1: setup -0.324 ns, TNS -0.4 ns, 0 slew and 0 capacitance misses, 0 router markers, 0 nets over the antenna ratio, lead met

The estimate's deltas came within 0.017 ns of the extraction. Setup fell
where the probe had read it: ``A_DIN[13]`` (-0.32 ns) and ``A_DIN[9]``
(-0.12 ns) of connection bank 0's high SRAM, whose lead grew most (0.476
to 1.139 ns). In shift mode the gap between reg_clk's and clk's registers
stayed as the clock tree stage left it (placement estimates: -0.066 to
-0.073 ns at slow, 0.211 to 0.212 ns at fast).

L1 then ran the closing stage's repair session on this result, which
stopped in its step that puts buffers beside SRAM inputs::

    Closing ECO: SRAM input g_rule\[3\].u_bank.u_sram_lo.u_macro/A_DIN[11] at 0.506 ns at slow
    Error: eco_close.tcl, 386 invalid command name "NULL"

The step names its buffers ``eco_close_sram_N`` from 1, and E13's round had
already used those names on this database, so the new instance was not
created. The closing stage itself runs once on each database, so the flow
does not meet this, but the step is not safe to run twice. The stage got
a repair session of its own instead (sizing and hold only, as the probe
showed that sizing was enough), tried first by hand on a copy of L1's
``5_6_lead_clock1.odb`` (4 threads): two cells resized, ten hold buffers,
no router marker.

L2: the stage
-------------

The whole stage again, from ``5_5_close.odb``. Its choose and apply
sessions gave L1's edits and figures line for line. The repair session::

    ECO round lead, sizing pass 1 on the extraction: setup 0.044 ns (TNS 0.000), hold 0.133 ns at slow, 0.013 ns at fast
    [INFO RSZ-0032] Inserted 10 hold buffers.
    Lead ECO repair: 13 new, resized or moved cells, 27 nets routed again
    Lead ECO repair detailed route: 0 markers
    Lead ECO repair: 54636 cells, 1039395 um2 of standard cells, 0 nets over the antenna ratio

and on its own extraction::

    ECO, 5_6_lead_repair, func: setup 0.044 ns (TNS 0.000), hold 0.134 ns at slow, 0.014 ns at fast
    slow: lead 1.092 to 1.162 ns (mean 1.126), against the earliest register 0.798 ns
    fast: lead 0.473 to 0.503 ns (mean 0.486), against the earliest register 0.353 ns
    pass  sram_clock_offset
    Lead ECO result: 5_6_lead_repair.odb is kept

The worst path is E13's again (``u_meter.g_bucket[38].level_q[2]``, +0.04
ns). Cell area rose from 1,038,927 to 1,039,395 um2.

F9: full sign-off of L2's final database
----------------------------------------

``make flow-final`` and ``make views`` after L2; variant ``l2`` holds
copies of the final database, DEF, netlist and GDS.
``signoff run signoff/nunatak_fw.toml -D variant=l2 -j 6 --record`` with
``signoff/pending`` empty; the run took about 88 minutes, and drc reported after
81::

    SIGNOFF PASS nunatak_fw: 30 passed; not applicable: frozen, rebuilt, levels, record

==========  =====================================================  =====================================
Check       F9                                                     F8
==========  =====================================================  =====================================
slack       setup +0.055 ns at slow (clk, func, capture, bist),    +0.085 ns, from
            from ``g_conn[1].u_bank.init_write`` to the            ``u_rule_merge.meter_select[41]``;
            ``A_MEN`` pin of connection bank 1's low SRAM;         hold +0.017 ns
            hold +0.017 ns at fast in every mode
routing     no marker                                              no marker
lvs         pass                                                   pass
antenna     no net over a rule                                     no net
clocks      clock-pin slew 122.12 ps at typical (at most 150),     the same; register mean 3.027 ns
            port skew 0.311 ns at slow for clk (at most 0.5),
            register mean 3.606 ns at slow
electrical  no pin over; worst slew 0.5057 ns of 0.5952 and worst  the same
            capacitance 296.5 fF of 300, on the same pins as F8
IR drop     0.29% VDD, 0.32% VSS at 81.3 mW (pass)                 the same
drc         pass (862 rules)                                       pass
==========  =====================================================  =====================================

The worst setup path moved into an SRAM input, as the lead takes its
time from those paths: connection bank 1's lead grew from 0.579 to 1.145
ns. The clock latency figure rose from 3.356 to 3.948 ns (the two delay
cells at the register root), and the timing views' clock to
``verdict_valid`` from 3.9676 to 4.5338 ns at slow and from 1.7077 to
1.9519 ns at fast. Excerpts are in ``signoff_f9_excerpts.txt``; the 18
figures of the run are in ``signoff.csv``.

Own checks on L2's database (each run by hand on the copies in variant
``l2``, outputs outside the checkout):

- ``scripts/sram_clock_offset.py --spef`` (the stage's extraction of
  ``5_6_lead.odb``): slow lead 1.092 to 1.162 ns (mean 1.126), fast 0.473
  to 0.503 ns (mean 0.486), pass; against the earliest launching register
  0.798 ns slow and 0.353 ns fast.
- ``scripts/clock_report.py --spef`` (same extraction), a report that
  this session added; it failed, as it must, on the stitched database
  before the clock tree (no built tree on any clock). Mean insertion delay
  and skew at the registers, slow corner, with E13's database in
  brackets: clk 3.634 ns and 0.806 ns (3.055 and 0.806), reg_clk 3.950
  and 0.070 ns (3.358 and 0.065), tap_tck 0.941 and 0.093 ns (the same);
  at fast clk 1.518 and 0.355 ns (1.271 and 0.355). reg_clk's registers
  stay about 0.3 ns later than clk's once extracted, as on E13.
  Utilization 63.6% with the macros.
- ``scripts/hold_buffers.py``: 326 hold cells, 5,323 um2 of 1,039,395 um2,
  0.51% (limit 10%), pass.
- ``scripts/scan_shift.sh --database``: ``8 passed, 0 failed``.
- ``scripts/xcheck.sh --netlist``: ``12900 samples, 171 keys accepted, 167
  verdicts, 0 unknown, 0 errors``, PASS.
- ``scripts/check_views.sh`` and ``scripts/check_views_fails.sh`` on the
  views of L2: 5 of 5 items pass, and the check failed on its planted view
  as it must.
- A fresh clone of the commit that added the stage passed ``make ci``
  with CI=true and an empty HOME.

Left open: the clock tree stage still sets the lead on placement
estimates, which the lead stage then corrects by about 0.44 ns; the
stage's legalization, reroute, route and diode steps are a third copy of
the ECO round's and the closing stage's; and the closing stage's SRAM-input
buffers are named from 1 in every run, so that step fails on a database
that already has them.
