B1: the first clean make signoff
================================

B1 is ``make signoff`` from a fresh clone with ``build/`` linked to an
empty folder, at ten threads on this machine (15 cores, 47 GB). It began
as ``make flow-antenna`` at commit ae0c667, while the ECO scripts were
still changing, and went on as ``make signoff`` with newer commits pulled
into the clone between stages. The flow's content stamps show which
stages a pull touched. No pull changed an input of a stage that had
already run, so each stage ran with the inputs of the last commit,
5f79c97. The lead stage ran twice, and the views once more after a stop,
as described below. The figures up to the antenna stage equal those of
the base variant's last build (``eco_shared_steps.rst``).

Verdict: the sign-off command on B1's final database ends in SIGNOFF
PASS (31 checks; lock, frozen and levels not applicable), and so does its
``--release`` run. Eight of the nine own scripts pass. The SRAM clock lead
script fails on the hand-off SPEF, so B1 is not yet the sign-off of
record.

Stage times
-----------

Each time runs from the end of one stage's database to the end of the
next. The detailed route, the ECO stage and the closing ECO shared the
machine with other runs of three to four threads.

================================  ========  =========
Stage                             Time      Commit
================================  ========  =========
synthesis                         0:53      ae0c667
floorplan, scan, power grid       0:19      ae0c667
global placement                  7:47      ae0c667
detailed placement                3:59      ae0c667
scan stitching                    2:58      ae0c667
clock tree                        11:48     ae0c667
global route                      45:17     ae0c667
global route repair               32:07     ae0c667
detailed route                    79:49     ae0c667
antenna diodes                    61:04     ae0c667
ECO, two rounds                   81:50     5527b3c
closing ECO                       30:42     970abe7
SRAM clock lead, second run       38:21     41e36d1
fill, GDS, final netlist          4:33      41e36d1
views (30 files)                  24:04     41e36d1
sign-off command and own scripts  1:18        5f79c97
================================  ========  =========

The stages to the views took 7 hours 6 minutes. The ECO stage was cut
once by the end of a session and then ran in full.

ECO stage and closing ECO
-------------------------

The ECO stage took the antenna stage's result from -0.525 ns, with 73 slew
and 4 capacitance misses, to -0.086 ns with none in its first round (T1 on
the same input at three threads: -0.096 ns), and to -0.042 ns (TNS
-0.10 ns) in its second. It left 28 router markers. The closing ECO sized
2 drivers and buffered 4 on the extraction, moved 2 clock pins to near
leaf buffers and found no SRAM input over 0.50 ns. Its launching-register
step sized no register, as in T3. It routed the nets of the 28 markers
anew with the router's full schedule and kept its round at +0.034 ns, with
the worst slew at 82.7% and the worst capacitance at 85.2% of their
limits, and with 2 router markers.

Router markers left by the closing ECO
--------------------------------------

Both markers were on one net::

    violation type: Short
        srcs: net:net35960 net:VSS
        bbox = (2545.3400, 287.2800) - (2545.5400, 289.9450) on Layer Metal4

``net35960`` is a scan-enable branch from ``place35960`` (x = 1,768 um)
to four registers south of rule bank 1's high SRAM, whose lower edge lies
at y = 287.28 um. Its global route ran east on Metal5 along the SRAM's
lowest routing cells to x = 2,778 um and back, and the router came down
to Metal4 2.6 um inside the macro, onto one of the SRAM's Metal4 supply
pins. The Metal4 blockage over the SRAMs steers only the global route and
is taken off before every detailed route. The closing ECO had taken the
wire off and routed it again on the same guides, and the short stayed
through 60 iterations. The lead stage's first run routed only its own
changed nets. It moved the short 15 um east onto VDD, and would have
dropped its result for it, so it was stopped.

The lead stage now reconnects each net of its input's markers, so that
the incremental global route takes it up as a changed net, and blocks
Metal5 over the SRAMs while that global route runs (41e36d1). These steps
alone, on B1's closing database at four threads, routed ``net35960`` with
no marker, and the lead stage's second run had none.

SRAM clock lead
---------------

The closing database missed the lead (0.487 to 0.849 ns at slow, 0.210 to
0.362 ns at fast). The lead stage put the root chain {D2 D2} on clk and
reg_clk and a trim on each SRAM clock, which met the lead on its own
extraction at once: 1.102 to 1.167 ns at slow and 0.473 to 0.500 ns at
fast. Setup then read -0.157 ns. The repair session sized 15 drivers and
buffered 6, ``place29789`` (F9's sg13g2_buf_1 into 162 fF) among them, now
an sg13g2_buf_4. The result, +0.059 ns with no slew or capacitance miss,
no router marker, no net over the antenna ratio and the lead still met,
was kept.

The own script measures the lead again on the final database with the
hand-off SPEF, and there it fails::

    slow: lead 1.126 to 1.204 ns (mean 1.162), against the earliest register 0.841 ns
    fast: lead 0.408 to 0.434 ns (mean 0.422), against the earliest register 0.283 ns
    FAIL  slow lead 1.126 to 1.204 ns, outside 1.0 to 1.2 ns
    FAIL  fast lead 0.408 ns, under 0.45 ns

The same script on the same final database gives, with four sets of
parasitics:

========================================  ===============  ===============
Parasitics of 6_final.odb                 Lead, slow (ns)  Lead, fast (ns)
========================================  ===============  ===============
flow extraction as B1 ran it              1.103 to 1.167   0.473 to 0.500
flow extraction from 77ee496              1.126 to 1.204   0.408 to 0.434
hand-off SPEF (C only x1.12, x0.88)       1.126 to 1.204   0.408 to 0.434
sign-off's extraction (C x1.12, x0.88)    1.126 to 1.204   0.408 to 0.434
========================================  ===============  ===============

The flow's extraction (``extract_spef.tcl``) applied its corner factors
one after the other, 1.12 for slow and then 0.88/1.12 for fast, to
resistance and capacitance. ``adjust_rc`` scales the extracted values,
not the last adjusted ones, so the flow's slow SPEF carried 1.12 times the
nominal resistance and its fast SPEF 0.786 times the nominal resistance
and capacitance (net ``_00000_``: 0.435 fF at fast against 0.487 fF in
the view SPEF). The view SPEF and the sign-off command scale only the
capacitance, by 1.12 and 0.88 (the command through ``*C_UNIT`` in its
SPEF), and the two gave the same lead on every pin. With the right
parasitics the SRAM clocks arrive later at fast (connection bank 0's high
SRAM at 1.146 ns against 0.989 ns), and the lead falls to 0.41 ns. Every
stage from the antenna stage on had closed on the flow's extraction.

The extraction now scales the capacitance alone, each corner against the
extracted values (77ee496). On B1's final database it gives the view
SPEF's lead exactly (1.126 to 1.204 ns, 0.408 to 0.434 ns), and the fast
net ``_00000_`` reads 0.487 fF. The antenna, ECO, closing and lead stages
will close on it in the next clean run, which B1 could not include.

Sign-off
--------

``make signoff`` ran the command (``signoff run`` with six jobs) on
B1's final database and the own scripts beside it. A ``--release`` run of
the command on the same database ran at the same time with four jobs::

    SIGNOFF PASS nunatak_fw: 31 passed; not applicable: lock, frozen, levels

The run inside ``make signoff`` (1 hour 18 minutes with the own
scripts) printed::

    SIGNOFF PASS nunatak_fw: 31 passed; not applicable: lock, frozen, levels

``make signoff`` then failed (exit 2) on the SRAM clock lead script.

The own scripts printed::

    pass  chain_report: chain report: PASS, written to runs/chain_report.txt
    pass  scan_shift: 8 passed, 0 failed
    pass  bist_netlist: 3 passed, 0 failed
    pass  xcheck: xcheck netlist: PASS
    FAIL  sram_clock_lead: FAIL  fast lead 0.408 ns, under 0.45 ns
    pass  hold_buffers: pass  hold_buffer_area_pct 0.51 (limit 10)
    pass  clock_report: pass  clock_report
    pass  views: 7 passed, 0 failed
    pass  views_fail: check_views.sh failed on the 4 planted faults, as it must

The rebuilt check passed 13 of 13, since the committed LEF and Liberty
views were taken from B1's views before the command ran (5f79c97). The
record check passed 20 of 20 against ``signoff.csv`` (F9's figures), so
no figure moved more than it allows and the file was left as it is.
Excerpts are in ``signoff_b1_excerpts.txt``.

Before and after F9
-------------------

================================  ======================  ======================
Figure                            F9 (L2's database)      B1 (clean)
================================  ======================  ======================
command verdict                   SIGNOFF PASS, 30        SIGNOFF PASS, 31
setup, slow (ns)                  +0.055                  +0.116
hold, fast (ns)                   +0.017                  +0.013
worst slew, slow (ns)             0.506 of 0.595 (85%)    0.489 of 0.595 (82%)
worst capacitance, slow (fF)      296.5 of 300 (99%)      255.5 of 300 (85%)
clk port skew, slow (ns)          0.311                   0.310
clock slew, typical (ps)          122.1                   121.8
IR drop, VDD / VSS                0.29% / 0.32%           0.30% / 0.32%
power, BIST run (mW)              81.31                   81.28
cell area (um2)                   1,039,395               1,040,508
wire length (m)                   8.439                   8.452
router markers, LVS               0, clean                0, clean
hold buffers                      326, 0.51%              326, 0.51%
SRAM lead, view SPEF (ns)         not measured            1.126-1.204 / 0.408
SRAM lead, flow extraction (ns)   1.092-1.162 / 0.473     1.103-1.167 / 0.473
================================  ======================  ======================

F9's worst path (``g_conn[1].u_bank.init_write`` into ``A_MEN`` of
connection bank 1's low SRAM) is no longer among the worst: the lead
stage's repair took its ``place29789`` to sg13g2_buf_4. B1's worst setup
path runs from ``u_rule_merge.meter_select[31]`` through the meter's
bucket select into ``u_meter.g_bucket[38].level_q[2]``, the S6 path of the
specification. The worst capacitance fell from 99% to 85% of the limit
with the 10% headroom of the ECO stages. F9's own lead check ran on the
flow's extraction as it then was, so F9's lead on sign-off's parasitics
is not known.

Not run
-------

- A second clean run at one commit from start to end. B1 crossed
  commits, although no pull changed the inputs of a stage that had run.
- The lock check ran N/A in B1, because the clone lies outside the
  folder that holds the locked limits. ``signoff lock`` in the main
  checkout at the same commit passed.
- The lead stage's new marker step acted once, on one net.
- No stage has run with the corrected extraction (77ee496). It was only
  used to measure the lead on B1's final database.
- The marker step moved into the shared ECO steps after B1, and the
  closing ECO takes it too. Neither stage has run with that version.
