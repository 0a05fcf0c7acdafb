Design review
=============

The architecture was reviewed before design work by readers who had no
part in it and worked from the requirements and the plan alone. Each
finding below comes with a concrete failing case. Findings DR-1 to DR-8
come from the first reading, and R2-1 to R2-6 from a second reading of the
plan after those fixes. R3-1 to R3-7 come from a reading of the split-column
floorplan (Specification, section Floorplan) against the requirements, with
the floorplan and pin scripts, and were checked against the databases of run
P19 where a database could show them. Every fix is now part of the Specification or the
Interface note. A finding is closed when the test or run named beside it
passes.

A finding is high when it gives a wrong verdict, lost state or a sign-off
failure in normal use, and medium when it needs a rare event or has a
software workaround.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 24 20 12

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - DR-1
     - A closure stage between the bank results and S5 moves the
       write-back to E8, where the key accepted at E6 reads the same
       single-port macros, and one access is lost. At E9 three younger keys
       would face a two-entry record, and a flow is inserted twice.
     - high
     - The write edge stays odd and the record holds (W - 3) / 2 entries.
       The reserve stage goes on the merge and meter side, and the merge
       result gates the insert at W.
     - Murphi pipeline model at the chosen depth. Bench run ``flow``: a
       new flow at full rate in both directions, one insert then hits, no
       duplicate entry.
     - fixed; test passes on RTL
   * - DR-2
     - A drained level registered from the old level drops a charge
       written on the same edge. At level 1,000, a charge of 64 and a
       drain of 100 on one edge leave 900 instead of 964, and the meter
       passes up to three times its rate.
     - medium
     - Ticks take effect only in the slot cycle that has no meter write.
     - Bench run ``meter``: back-to-back frames on one meter, ticks in
       both slot phases, levels against the reference model.
     - fixed; test passes on RTL
   * - DR-3
     - A rule table is direct-mapped, so two rules whose indices agree
       cannot both stand in one table. Of 512 random rules offered
       first-come, about 324 are placed.
     - medium
     - No hardware change, since the requirement asks for one hash per
       table. The specification states the table as 512 words and derives
       the usable fill, and software reads a word before it commits a rule
       there.
     - Bench run ``rule_load``: two rules with one index in one table, outcome
       as the Interface note states. Fill derived in the Specification,
       section Rule tables.
     - fixed; test passes on RTL
   * - DR-4
     - BIST mode set at any phase of clk changes A_BIST_EN within one
       cycle of sweep reads and write-backs, which the macro forbids. The
       first March write can be lost and report a false fail, and on exit
       a key's write-back is ignored.
     - high
     - BIST mode is synchronized, traffic, sweep and register access are
       drained, and a clk-domain register switches A_BIST_EN with A_MEN and
       A_BIST_MEN at 0 for a cycle on each side. The exit is the reverse.
     - Bench run ``tap_bist``: entry and exit in mid-traffic. Assertion in the
       SRAM wrapper on every macro's pins around each A_BIST_EN change.
     - fixed; test passes on RTL
   * - DR-5
     - A TAP reset during March C- returns to traffic with all-ones words
       in buckets 0 to 255. They read as valid entries and full buckets,
       and software is not told.
     - medium
     - Every exit from BIST runs the init sweep with ``key_ready`` low and
       sets the sticky ``TABLES_CLEARED`` bit.
     - Bench run ``bist_trst``: ``tap_trst_n`` asserted mid-BIST, then
       traffic. Every table word reads zero and the bit is set.
     - fixed; test passes on RTL
   * - DR-6
     - A register-port connection write or a sweep clear lands between a
       key's read and its write-back. The key's write, or a younger key
       that missed the record, overwrites it and deletes a flow or the
       installed entry.
     - high
     - Every writer of a bucket (key, sweep, register access) reads, is
       patched from the record, writes at W and enters the record.
     - Both Murphi models include sweep and register accesses. Bench run
       ``flow``: a register write against keys in flight on the same
       bucket. Bench run ``ageing``: sweep clears against keys in flight.
     - fixed; test passes on RTL
   * - DR-7
     - ``rst_n`` alone between parts 2 and 3 of a staged rule write clears
       the staging register, and the held part-3 request then commits a
       rule that is three quarters zero.
     - medium
     - A written flag per part, a commit with a flag missing is dropped and
       flagged, and a sticky core-reset bit.
     - Bench run ``reset_core``: ``rst_n`` pulsed alone between the third
       and fourth write of a rule, then traffic and a read-back.
     - fixed; test passes on RTL
   * - DR-8
     - With an SRAM clock offset of 0.5 ns, data changes 0.83 ns after the
       SRAM edge at the slow corner against a hold of 1.04 to 1.10 ns
       (slack about -0.3 ns). At the fast corner the buffered offset
       shrinks to 0.25 ns (slack -0.03 to -0.07 ns).
     - high
     - The offset is 1.0 to 1.2 ns at slow and at least 0.45 ns at fast,
       measured at every SRAM clock pin against its launching registers.
     - SRAM clock offset script on the routed database. Sign-off hold
       slack at both corners. Hold-buffer area script.
     - fixed: on L2's routed database the offset script reads 1.092 to
       1.162 ns at slow and 0.473 to 0.503 ns at fast, F9's hold slack is
       +0.017 ns at fast in every mode, and hold buffers are 0.51% of the
       cell area (runs L2 and F9)
   * - R2-1
     - The verdict for a connection hit was undefined. A reply of a
       tracked flow that matches no rule took the default action, so with
       a default of deny the flow was cut, and a deny rule against a live
       connection had no stated outcome.
     - high
     - An explicit deny rule wins, a live connection turns a rule miss
       into permit, and otherwise the default action applies.
     - Bench run ``flow``: replies of tracked flows under a default of
       deny, and a deny rule installed over a live connection.
     - fixed; test passes on RTL
   * - R2-2
     - Neither scan nor BIST tests the SRAMs' functional input nets. Scan
       cannot observe through the macros, and BIST drives the A_BIST pins,
       so a stuck address or data net at A_ADDR or A_DIN escapes
       production test.
     - medium
     - A production pattern in the Test description writes address-dependent
       data and its complement to every table word through the register
       port, reads all back, and exercises one refresh per connection
       bank.
     - Bench run ``bist_trst`` (its last phase) on RTL, repeated on the final netlist.
     - fixed; the bench subset passes on RTL, the full pattern is for the tester
   * - R2-3
     - Polling ``MBIST_STATUS`` aborted the run, because loading any
       instruction other than ``MBIST_RUN`` cleared BIST mode. The status
       could not be read before done without stopping the test.
     - high
     - BIST mode stays set while ``MBIST_RUN`` or ``MBIST_STATUS`` is the
       current instruction.
     - Bench run ``tap_bist``: status polled during the run, run completes and
       all sixteen flags are read. Final-netlist BIST run.
     - fixed; test passes on RTL
   * - R2-4
     - With the reserve stage, the tracker decides before the merge result
       is known. For a key that a rule denies while the default is permit
       and track, the cancelled insert was still in the record, and the
       next key of the flow hit an entry that was never written.
     - medium
     - The registered merge result cancels the insert in the record as well
       as at the write enable. This applies without the reserve stage too.
     - Murphi pipeline model. Bench run ``flow``: a denied new flow
       followed at once by its reply.
     - fixed; test passes on RTL
   * - R2-5
     - The TAP ignored the first two TCK edges after ``tap_trst_n`` was
       released, because the reset passed a release synchronizer. A tester
       that leaves Test-Logic-Reset on the first edge lost its place in the
       state sequence.
     - medium
     - The controller and IR are reset directly by ``tap_trst_n``, and TMS
       is held high at the release, as IEEE 1149.1 requires.
     - Bench run ``reset_reg_tap``: TMS low on the first TCK edge after the
       release, then an IDCODE read.
     - fixed; test passes on RTL
   * - R2-6
     - A connection entry read as four 32-bit parts came from four table
       reads, so a key that refreshed or replaced the entry between them
       gave a word that mixed two flows.
     - medium
     - A read of part 0 captures all 128 bits in a holding register, and
       parts 1 to 3 come from it.
     - Bench run ``rule_load``: entries read while keys refresh and replace
       them, each read one whole entry.
     - fixed; test passes on RTL
   * - R3-1
     - A 22-row channel has 198 tracks on Metal3 and on Metal5. The Metal5
       supply straps cross it three or four times, and after the layer
       adjustments about 266 tracks remain, against 364 to 496 nets that
       leave a bank once the reset ties are shared.
     - high
     - Open. The register read and write data paths to the banks can be
       narrowed in the RTL, and the Metal5 straps and rail via stacks in
       the channels can be thinned. Neither is done yet.
     - Global route of run R2, overflow per channel in
       ``global_route_split.rst``
     - open
   * - R3-2
     - The macros' VDD! band along the pin edge may fall between two
       Metal5 VDD straps for one macro position in seven, which would leave
       the macro's periphery unfed.
     - high
     - Not reproduced. On P19's power grid every macro's VDD! pin has 80
       Metal4 to Metal5 vias on four or five strap rows, and VDDARRAY! 192.
     - Via count on ``2_3_power_grid.odb`` of P19, and the sign-off grid
       check on the routed database
     - not reproduced; grid check not yet run
   * - R3-3
     - The SRAM clock lead is tuned and reported on the mean arrival of the
       launching registers, while hold depends on the earliest. A spread
       of 0.17 ns at the fast corner would turn a 0.45 ns mean lead into a
       hold miss.
     - medium
     - The offset script reports the earliest and latest launching
       register beside the mean. On C6 the earliest leads by 0.975 ns slow
       and 0.402 ns fast, on L2 by 0.798 ns and 0.353 ns. Sign-off hold at
       both corners is the judge: F9 meets it, +0.017 ns at fast.
     - Sign-off ``slack`` in every mode at the fast corner
     - closed by F9's hold slack
   * - R3-4
     - Rows in the corridors beside the macros have no TopMetal1 strap
       above them, and cells land there once the blockages turn soft.
     - medium
     - Partly reproduced. PSM-0040 reports every VDD and VSS shape of P19
       connected, and the west corridor rails between y = 300 and 600 um
       carry 407 supply vias. 74 cells stand in the corridors after the
       clock tree (port buffers and the SRAM clock root), which the
       Specification now states.
     - Power grid check of every stage; sign-off ``grid`` and ``lvs``
     - open until the sign-off grid check passes
   * - R3-5
     - West inputs run at least 784 um on one layer across the west column
       before the first cell row, which breaks the antenna ratio at a
       sg13g2_buf_4 gate (ratio 499 against 200).
     - low
     - Open. The router's antenna repair and sign-off ``antenna`` judge it.
     - Antenna report of the detailed route
     - open
   * - R3-6
     - The supply taps stand up to 12.5 um from the segment centres,
       because the strap pair offset subtracts half a strap and half the
       gap instead of a whole strap and half the gap.
     - low
     - Open. The taps stay within the floorplan check's 20 um.
     - Floorplan check
     - open
   * - R3-7
     - The Specification kept the corridors and channel middles free of
       cells for the whole flow, and two budget notes still named 75 um
       channels and the east tiles.
     - low
     - The text now follows the flow: hard blockages during global
       placement, soft afterwards.
     - Specification, section Tiles and channels
     - fixed in the text

Two budget notes were recorded without a fault. The capture flip-flop's
setup on the SRAM read path takes about a third of a nanosecond, which the
read-path budget in the Specification includes. A grid at the platform's
default strap density, fed at the edges only, would exceed the IR limit,
so the grid is planned with at least 7% per rail on Metal5 and TopMetal1.
