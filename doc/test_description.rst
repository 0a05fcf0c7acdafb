Test description
================

Nunatak-FW is tested in production by full scan of its clk and reg_clk
logic, by a memory BIST that runs March C- on its sixteen 512x64 SRAMs, and
by a register-port pattern that covers the SRAMs' functional pins. An
IEEE 1149.1 TAP selects the test modes, starts BIST and reads its status.
The TAP logic itself is off the chains and is tested through its
instructions.

The figures below come from the RTL, from the Specification (sections
Clocks, resets and modes, and Test) and the Interface note (sections TAP
and Register port), and from our simulations of the final netlist of run
L2 (``base/6_final.v``, the netlist handed to the chip top). The
simulations are functional, with cell models taken from the kit's Liberty
and the kit's behavioural SRAM array, so they show logic and sequence but
no timing. Timing in each mode is covered by static timing at both
corners.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mode
     - Clocks
     - Held
   * - func
     - clk 117.5 MHz, reg_clk 25 MHz, tap_tck up to 20 MHz, asynchronous
     - ``scan_en`` 0, test mode and BIST mode clear (TAP holding
       ``IDCODE`` or ``BYPASS``)
   * - shift
     - clk and reg_clk from one 25 MHz waveform, tap_tck stopped
     - ``scan_en`` 1, ``SCAN_MODE`` current, TAP in Run-Test/Idle,
       ``rst_n``, ``reg_rst_n`` and ``tap_trst_n`` high
   * - capture
     - clk at 117.5 MHz or reg_clk at 25 MHz, one of them per capture,
       tap_tck stopped
     - ``scan_en`` 0, ``SCAN_MODE`` current, TAP in Run-Test/Idle,
       ``tap_trst_n`` high
   * - bist
     - clk 117.5 MHz, tap_tck up to 20 MHz
     - ``scan_en`` 0, ``MBIST_RUN`` or ``MBIST_STATUS`` current,
       ``rst_n`` high

Test mode is a TAP register that is set while ``SCAN_MODE`` is the current
instruction. It reaches the core through the buffer
``u_tap.u_test_mode_buf``. In test mode the reset synchronizers pass the
``rst_n`` and ``reg_rst_n`` pins straight to the registers, so the tester
controls every reset of the scanned logic.

Scan
----

Chains
~~~~~~

Every flip-flop of the clk and reg_clk domains is a scan flip-flop on one
of eight chains, from ``scan_in[i]`` to ``scan_out[i]``. The chains are
stitched from placement and hold 7,467 flip-flops. The chain report
(``runs/chain_report.txt``, generated from the final database) lists every
chain in shift order and is the reference for the pattern generator.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Chain
     - Flip-flops
     - Shift cycles
     - Lockup latches
   * - 0, 3, 5, 6
     - 933
     - 933
     - none
   * - 1, 2, 4
     - 934
     - 934
     - none
   * - 7
     - 933
     - 933
     - two, at the ends of the reg_clk run

The spread is 0.11%. No chain inverts, and a bit applied at ``scan_in[i]``
appears at ``scan_out[i]`` one shift cycle per flip-flop later. A full
load therefore takes 934 cycles, or 37.4 us at 25 MHz.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Shift clock
     - 25 MHz, clk and reg_clk driven from one waveform
   * - Shift enable
     - ``scan_en``, active high, static during shift
   * - Scan input
     - changed while the shift clock is low
   * - Scan output
     - strobed while the shift clock is low, before the next rising edge
   * - Resets
     - ``rst_n`` and ``reg_rst_n`` high through shift

Every clock gate (sg13g2_slgcp_1) has ``scan_en`` on its test enable, so
every gated flip-flop shifts.

Lockup latches
~~~~~~~~~~~~~~

The 87 reg_clk flip-flops form one run inside chain 7, after its first clk
flip-flop. A lockup latch (sg13g2_dllrq_1) sits at each end of the run. Its
enable is the clock of the launching domain, so it is transparent while
that clock is low and holds the bit across the capturing edge. It adds no
shift cycle. Positions are the lower-left corners of the placed cells.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 18 22 22

   * - Latch
     - Enable
     - Position (um)
     - After flip-flop
     - Launching flip-flop
     - Capturing flip-flop
   * - ``scan_lockup_7_0``
     - clk
     - 1603.68, 75.60
     - 1 of chain 7
     - ``u_csr.g_counter[5].value[30]``
     - ``u_reg_port.reg_rdata[30]``
   * - ``scan_lockup_7_1``
     - reg_clk
     - 1600.80, 52.92
     - 88 of chain 7
     - ``u_reg_port.reg_rdata[16]``
     - ``u_csr.g_counter[5].value[29]``

Capture and masking
~~~~~~~~~~~~~~~~~~~

Only one of clk and reg_clk is pulsed in a capture. The two domains are
asynchronous in capture mode and their crossings are timed only as bounded
paths, so a capture that pulses both has no defined order. With one domain
pulsed, the other holds its scanned state and the crossing flip-flops
capture a stable value.

The pattern generator must also allow for the following:

- The SRAMs are black boxes. Their 1,024 read capture registers
  (``g_rule[t].u_bank.access_read_data[127:0]`` and
  ``g_conn[c].u_bank.read_entry[127:0]``) take the macro outputs with no
  logic in front and capture unknown values in a capture cycle.
- SRAM contents do not survive shift, because the shifted data drives the
  SRAM enables. No pattern may rely on a word written before a load.
- The 61 flip-flops of the tap_tck domain (controller, IR, mode registers,
  the 32-bit data register and the done synchronizer) are not scanned.
  They hold test mode through shift and capture, and ``tap_tdo`` stays 0.

The synchronizer first stages need no mask with one domain pulsed, and no
chain ends on one.

Scan test
~~~~~~~~~

1. Assert ``tap_trst_n`` with ``tap_tms`` high, release it, and load
   ``SCAN_MODE`` (``0010``). End in Run-Test/Idle and stop ``tap_tck``.
2. Hold ``rst_n`` and ``reg_rst_n`` high, set ``scan_en`` to 1 and shift
   the pattern in at 25 MHz on clk and reg_clk.
3. Set ``scan_en`` to 0 and apply the capture pulses of one domain.
4. Set ``scan_en`` to 1 and shift the response out while the next pattern
   shifts in.
5. Leave test mode by loading another instruction or resetting the TAP.

Netlist result
~~~~~~~~~~~~~~

``scripts/scan_shift.sh`` runs steps 1 and 2 on the final netlist with a
pseudo-random stream of twice the longest chain plus 64 bits per chain, and
checks every bit at ``scan_out`` after the length that the chain report
gives. On the final netlist of run L2 every chain passed, in 207 s with
the build. A chain report with chain 3 one cycle too long gave 7 of 8.

.. code-block:: text

   TAP: IR captured 0001 (expected 0001), SCAN_MODE loaded
   chain 0 pass: 999 bits arrived after 933 cycles, measured 933
   chain 1 pass: 998 bits arrived after 934 cycles, measured 934
   ...
   chain 7 pass: 999 bits arrived after 933 cycles, measured 933
   8 passed, 0 failed

TAP
---

``tap_tdi`` and ``tap_tms`` are sampled on the rising edge of ``tap_tck``.
``tap_tdo`` changes on the falling edge and is valid from the next rising
edge until the falling edge after it. It drives 0 outside Shift-IR and
Shift-DR instead of floating. Registers shift least significant bit first.
``tap_trst_n`` resets the controller and IR directly, so the first rising
edge after its release is taken, and ``tap_tms`` must be high at the
release.

The IR is 4 bits wide and captures ``0001``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 20 40

   * - IR
     - Instruction
     - DR length
     - Captured
     - Use
   * - ``0001``
     - ``IDCODE``
     - 32
     - ``32'h14E4_6001``
     - Selected in Test-Logic-Reset
   * - ``1111``
     - ``BYPASS``
     - 1
     - 0
     -
   * - ``0010``
     - ``SCAN_MODE``
     - 1
     - 0
     - Test mode while current
   * - ``0011``
     - ``MBIST_RUN``
     - 1
     - 0
     - Update-IR starts a BIST run, BIST mode while current
   * - ``0100``
     - ``MBIST_STATUS``
     - 17
     - ``{fail[15:0], done}``
     - BIST mode stays set if it was set. Otherwise the last result is
       read without a run
   * - other
     - acts as ``BYPASS``
     - 1
     - 0
     -

.. list-table:: IDCODE fields
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Value
     - Field
   * - 31:28
     - ``4'h1``
     - Version
   * - 27:12
     - ``16'h4E46``
     - Part number
   * - 11:1
     - ``11'h000``
     - Manufacturer, assigned by chip integration
   * - 0
     - 1
     - Fixed by IEEE 1149.1

All data registers share one shift register. ``tap_tdi`` enters at bit 31
for ``IDCODE``, at bit 16 for ``MBIST_STATUS`` and at bit 0 for the bypass
register, so a bit shifted in appears at ``tap_tdo`` after exactly the DR
length. ``MBIST_STATUS`` holds done in bit 0 and the fail flag of SRAM i in
bit i + 1.

.. list-table:: MBIST_STATUS bits
   :header-rows: 1
   :widths: 12 12 76

   * - DR bit
     - Flag
     - SRAM instance
   * - 0
     - done
     -
   * - 2t + 1
     - 2t
     - ``g_rule[t].u_bank.u_sram_lo.u_macro``, rule table t (0 to 3),
       rule bits 63:0
   * - 2t + 2
     - 2t + 1
     - ``g_rule[t].u_bank.u_sram_hi.u_macro``, rule bits 127:64
   * - 9 + 2c
     - 8 + 2c
     - ``g_conn[c].u_bank.u_sram_lo.u_macro``, connection bank c (0 to 3),
       sub-table c / 2, way c mod 2, entry bits 63:0
   * - 10 + 2c
     - 9 + 2c
     - ``g_conn[c].u_bank.u_sram_hi.u_macro``, entry bits 127:64

From Run-Test/Idle back to Run-Test/Idle, an IR scan takes 10 TCK cycles
and a DR scan of n bits takes n + 5.

Memory BIST
-----------

BIST runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
up r0) on all sixteen macros at once through their BIST ports at the core
clock. That is 5,120 operations. Each macro has its own comparator and
sticky fail flag. From Update-IR of ``MBIST_RUN`` the RTL takes about 5,150
clk cycles (43.8 us at 117.5 MHz) to set done. These are two cycles for
the mode synchronizer, two to leave the functional state, three guards of
eight cycles and the 5,120 operations. For a run loaded during an init
sweep, the 5,150 cycles count from the end of that sweep. Loading
``MBIST_RUN`` again during a run restarts it from its last entry guard.
Done then needs two TCK cycles to cross into the TAP.

Procedure
~~~~~~~~~

1. Run clk at 117.5 MHz. Release ``rst_n`` and wait at least 600 clk
   cycles for the init sweep to end (``key_ready`` rose 517 cycles after
   the release in the netlist run).
2. Reset the TAP and read ``IDCODE``.
3. Load ``MBIST_RUN`` (``0011``). The run starts at Update-IR.
4. Load ``MBIST_STATUS`` (``0100``). BIST mode stays set, so the run goes
   on.
5. Read the 17-bit register until done (bit 0) is 1. From the Update-IR of
   step 3 until done every bit reads 0, also after an earlier run. If done is not seen within 100 us of step 3, the part fails.
6. The read that shows done also carries the sixteen fail flags. The part
   passes when every flag is 0.
7. Load any other instruction, such as ``BYPASS``, or reset the TAP. The
   core leaves BIST and writes zero to every SRAM word before it takes
   traffic again (``key_ready`` rose 536 clk cycles after Update-IR in the
   netlist run). ``MBIST_STATUS`` loaded afterwards returns the same result
   without starting a run.

At these clock rates a tester that does not poll can wait 1,000 TCK cycles
(50 us) in Run-Test/Idle after step 4 and read once. Done must then be 1.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Read
     - DR value (17 bits)
     - Meaning
   * - before done
     - ``17'h00000``
     - run in progress
   * - done, good part
     - ``17'h00001``
     - every SRAM passed
   * - done, SRAM i failed
     - bit i + 1 set, bit 0 set
     - for example ``17'h01001`` for SRAM 11
       (``g_conn[1].u_bank.u_sram_hi.u_macro``)

Netlist runs
~~~~~~~~~~~~

``scripts/bist_netlist.sh`` runs the procedure above on a netlist with the
testbench ``tb/mbist_tap_tb.sv``. It polls ``MBIST_STATUS`` straight after
loading it, 22 TCK cycles per read, checks each DR length with marker
bits, and checks every SRAM's flag against the expected mask. A fault run
plants a stuck read bit in the chosen macros through the SRAM fault model,
which acts only while A_BIST_EN is high. We ran it on the final netlist of
run L2, with clk at 117.5 MHz and TCK at 20 MHz.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 14 14 16

   * - Run
     - Faulty SRAM
     - Fail flags
     - Done at read
     - TCK cycles
     - clk cycles
     - Result
   * - good
     - none
     - ``0000``
     - 41
     - 893
     - 5,247
     - pass
   * - fault
     - 11
     - ``0800``
     - 41
     - 893
     - 5,247
     - pass
   * - wait
     - none
     - ``0000``
     - 1
     - 1,013
     - 5,952
     - pass

TCK and clk cycles are counted from Update-IR of ``MBIST_RUN`` to the
Capture-DR that first showed done. In the polled runs that is 44.65 us and
includes up to one read of delay. The wait run read once after 1,000 TCK
cycles in Run-Test/Idle. The whole polled program, from the first reset
to the last read, took 1,253 TCK cycles.

The check was seen to fail on bad expectations. The fault run judged as a
good part, judged against SRAM 10 instead of 11, and read after a wait of
only 500 TCK cycles each failed.

Functional SRAM pins
--------------------

Scan cannot observe through the macros, and BIST drives their BIST pins,
so neither covers the nets from the last flip-flops to A_ADDR, A_DIN,
A_MEN, A_WEN and A_REN. A production pattern through the register port
covers them, and also A_DOUT and the tied bit-mask inputs (a stuck-at-0
mask bit stops the write). It runs in func mode with the protocol of the
Interface note, section Register port.

Every table word has a register address A (the address of its part 0, in
the RULE region ``0x2000`` to ``0x3FFF`` or the CONN region ``0x4000`` to
``0x5FFF``). Part p of the word is written at A + p with the data

.. code-block:: text

   pass 1:  D(A + p) = {~(A + p)[15:0], (A + p)[15:0]}
   pass 2:  ~D(A + p)

so every word holds its own data, and every data bit sees both values.

1. Reset the core (``rst_n``) and wait until ``STATUS.INIT_BUSY`` is 0.
2. Write ``0x0000FFFF`` to ``TIMEOUT_NEW`` and ``TIMEOUT_EST``. No entry
   can then expire, so the sweep leaves the written connection words
   alone.
3. Pass 1: write parts 0 to 3 of every word of both regions (4,096 words),
   then read parts 0 to 3 of every word and compare.
4. Pass 2: the same with the complement data.
5. Reset the core again and wait until the init sweep has ended.
6. For each connection bank c, exercise one refresh:

   a. Write the entry below at the bank's address.
   b. Send the key below on the key link. Its verdict must be
      ``0x5A4002`` (action permit, connection hit).
   c. Read the entry back. Part 3 must be ``0xA000000A`` with the time
      stamp in bits 27:12 (state established, last-seen refreshed), and
      parts 0 to 2 unchanged.
   d. Write zero to all four parts.

The key is the one of the Interface note, section Worked example. Its
buckets are ``9'h1EF`` in sub-table 0 and ``9'h1C2`` in sub-table 1, which
give the bank addresses below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Key (``key_data``)
     - ``144'hC0A80001_0A000002_1F90_0050_06_00A_3_0040_5A``
   * - Entry parts 0 to 3
     - ``0x501F9006``, ``0xA8000100``, ``0x000002C0``, ``0x9000000A``
       (valid, originator direction 0, state new, last-seen 0)
   * - Address of part 0, banks 0 to 3
     - ``0x4F78``, ``0x4F7C``, ``0x5E10``, ``0x5E14``

The two passes take 65,536 register accesses, about 20 ms at 25 MHz if an
access takes eight reg_clk cycles (an estimate). A_DLY is tied high, and
its net is not covered.

Not run
-------

- No scan capture pattern was generated or simulated, since the project has
  no pattern generator. Shift alone was simulated.
- The register-port pattern was not simulated on the netlist.
- The BIST and scan runs are zero-delay. They do not replace static timing
  in the shift, capture and bist modes.
