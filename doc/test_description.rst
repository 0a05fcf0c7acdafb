Test description
================

Nunatak-FW is tested in production by full scan of its core and register
port logic, by a memory BIST that runs March C- on its sixteen SRAMs, and
by a short register-port pattern that covers the SRAMs' functional pins.
An IEEE 1149.1 TAP selects the test modes, starts BIST and reads its
status. This note gives the tester what it needs for each.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Mode
     - Clocks
     - Held
   * - func
     - clk 117.5 MHz, reg_clk 25 MHz, tap_tck up to 20 MHz, asynchronous
     - ``scan_en`` 0, test mode and BIST mode clear (TAP holding
       ``IDCODE`` or ``BYPASS``)
   * - shift
     - clk and reg_clk from one 25 MHz waveform, tap_tck stopped or
       ``tap_tms`` low
     - ``scan_en`` 1, ``SCAN_MODE`` current, TAP in Run-Test/Idle,
       ``rst_n``, ``reg_rst_n`` and ``tap_trst_n`` high
   * - capture
     - clk at 117.5 MHz (launch and capture pulses), reg_clk at 25 MHz,
       tap_tck stopped or ``tap_tms`` low
     - ``scan_en`` 0, ``SCAN_MODE`` current, TAP in Run-Test/Idle,
       ``tap_trst_n`` high
   * - bist
     - clk 117.5 MHz, tap_tck up to 20 MHz
     - ``scan_en`` 0, ``MBIST_RUN`` or ``MBIST_STATUS`` current,
       ``rst_n`` high

Test mode is the output of a TAP register and is set while ``SCAN_MODE``
is the current instruction. The TAP is not on any chain, so it keeps test
mode through shift and capture. In test mode the reset synchronizers pass
the raw ``rst_n`` and ``reg_rst_n`` pins, so the tester controls every
reset of the scanned logic directly.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Chains
     - 8, ``scan_in[i]`` to ``scan_out[i]``
   * - Shift clock
     - 25 MHz on clk and reg_clk together
   * - Shift enable
     - ``scan_en``, active high
   * - Length
     - equal within 2%, given by the chain report
   * - Lockup latch
     - sg13g2_dllrq_1 at every change of clock domain

Every flip-flop of the clk and reg_clk domains is on a chain, including
the synchronizer stages, and no chain ends on the first stage of a
synchronizer. The tap_tck domain (controller, IR, test and BIST mode
registers, data registers and the done synchronizer) is off the chains and
is tested through the TAP instructions below. Every clock gate
(sg13g2_slgcp_1) has ``scan_en`` on its test enable, so every flip-flop
shifts.

The chains are ordered from placement by the scan stage of the flow. The
chain report of the scan stage gives, for each chain, its length, its
flip-flops in shift order from ``scan_in`` to ``scan_out``, and the place
of every lockup latch. A lockup latch sits wherever a chain passes from a
clk flip-flop to a reg_clk flip-flop or back. Its enable is the clock of
the launching domain, so it is transparent while that clock is low and
holds the shifted bit across the capturing edge. The reg_clk flip-flops
form one run in a single chain, with a lockup latch at each end, and every
chain starts and ends on a clk flip-flop.

The SRAMs are black boxes to the pattern generator. The read capture
registers at their outputs capture unknown values in a capture cycle and
must be masked there. SRAM contents are not kept across scan, because the
shifted data drives the SRAM enables.

A scan test runs as follows:

1. Assert ``tap_trst_n`` with ``tap_tms`` high, release it, and load
   ``SCAN_MODE`` (``0010``) into the IR. End in Run-Test/Idle and stop
   ``tap_tck``.
2. Hold ``rst_n`` and ``reg_rst_n`` high, set ``scan_en`` to 1 and shift
   the pattern in at 25 MHz on clk and reg_clk.
3. Set ``scan_en`` to 0 and apply the capture pulses.
4. Set ``scan_en`` to 1 and shift the response out while the next pattern
   shifts in.
5. Leave test mode by loading another instruction or resetting the TAP.

TAP
---

``tap_tdi`` and ``tap_tms`` are sampled on the rising edge of ``tap_tck``.
``tap_tdo`` changes on the falling edge and is strobed at the next falling
edge. Registers shift least significant bit first. ``tap_trst_n`` resets
the controller and IR directly, so the first rising edge after its release
is taken, and ``tap_tms`` must be high at the release.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 24 36

   * - IR
     - Instruction
     - DR length
     - Captured
     - Use
   * - ``0001``
     - ``IDCODE``
     - 32
     - ``32'h14E4_6001``
     - Selected in Test-Logic-Reset. Bits 11:1 (manufacturer) are set by
       chip integration.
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
     - BIST mode stays set while current
   * - other
     - acts as ``BYPASS``
     - 1
     - 0
     -

The IR is 4 bits wide and captures ``0001``.

Memory BIST
-----------

BIST runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
up r0) on all sixteen macros at once through their BIST ports, at the core
clock. Each macro has its own comparator and sticky fail flag. A run is
5,120 operations plus a few cycles to enter, about 44 us at 117.5 MHz.

1. Run clk at 117.5 MHz. Release ``rst_n`` and wait at least 1,000 clk
   cycles, so that the core's init sweep has ended.
2. Reset the TAP, and check ``IDCODE``.
3. Load ``MBIST_RUN`` (``0011``). The run starts at Update-IR.
4. Load ``MBIST_STATUS`` (``0100``). BIST mode stays set, so the run goes
   on.
5. Pass through Capture-DR and shift 17 bits out. Bit 0, shifted out
   first, is done. Repeat until done is 1. If done is not seen within
   100 us, the part fails.
6. The capture that shows done also carries the sixteen fail flags in
   bits 16 to 1, which read 0 until done is seen. The part passes when
   every flag is 0.
7. Load another instruction or reset the TAP. The core leaves BIST and
   writes zero to every SRAM word (512 cycles) before it takes traffic.

.. list-table:: Fail flag numbering
   :header-rows: 1
   :widths: 15 15 35 35

   * - Flag
     - DR bit
     - Bank
     - Macro
   * - 2t
     - 2t + 1
     - Rule bank of table t (0 to 3)
     - low half, rule bits 63:0
   * - 2t + 1
     - 2t + 2
     - Rule bank of table t
     - high half, rule bits 127:64
   * - 8 + 2c
     - 9 + 2c
     - Connection bank c (0 to 3), sub-table c / 2, way c mod 2
     - low half
   * - 9 + 2c
     - 10 + 2c
     - Connection bank c
     - high half

The macro instance of flag 2t is ``g_rule[t].u_bank.u_sram_lo.u_macro``,
and of flag 8 + 2c ``g_conn[c].u_bank.u_sram_lo.u_macro``, with
``u_sram_hi`` for the odd flags.

Functional SRAM pins
--------------------

Scan cannot observe through the macros, and BIST drives their BIST pins,
so neither covers the nets from the last flip-flops to A_ADDR, A_DIN,
A_MEN, A_WEN and A_REN. A production pattern through the register port
covers them, and also A_DOUT and the tied bit-mask inputs (a stuck-at-0
mask bit stops the write). It runs in func mode with the register-port
protocol of the Interface note.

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
6. For each connection bank c (sub-table s = c / 2, way w = c mod 2),
   exercise one refresh:

   a. Write the entry below at the bank's address.
   b. Send the key below on the key link. Its verdict must be
      ``0x5A4002`` (action permit, connection hit).
   c. Read the entry back. Part 3 must be ``0xA000000A`` with the time
      stamp in bits 27:12 (state established, last-seen refreshed), and
      parts 0 to 2 unchanged.
   d. Write zero to all four parts.

The refresh uses the flow of the worked example in the Interface note.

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
     - ``0x4F78``, ``0x4F7C``, ``0x52D0``, ``0x52D4``

The two passes take 65,536 register accesses, about 20 ms at 25 MHz if an
access takes eight reg_clk cycles (an estimate). A_DLY is tied high, and
its net is not covered.
