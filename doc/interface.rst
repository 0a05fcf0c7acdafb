Interface
=========

Nunatak-FW (top module ``nunatak_fw``) takes one key descriptor per frame
from the switch's parser, searches four rule tables and the connection
table, charges a meter and returns one verdict per key, in key order.
Software loads rules, connections, masks and meters through a 32-bit
register port. A TAP selects the test modes, runs memory BIST and reads its
status. This note gives what is seen at the ports and registers, and is
complete enough to verify the block from.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Name
     - Default
     - Meaning
   * - ``METERS``
     - 42
     - Number of meters, 16 to 48. A meter index at or above ``METERS``
       means no meter.
   * - ``IDCODE``
     - ``32'h14E4_6001``
     - TAP IDCODE: version 1, part number ``16'h4E46``, manufacturer
       ``11'h000``, bit 0 set. Chip integration assigns the manufacturer
       field.

Ports
-----

Every port is synchronous to the clock given, sampled or launched on its
rising edge, except where noted.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 117.5 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously, released through a
       synchronizer
   * - ``key_valid``
     - in
     - 1
     - clk
     - Key descriptor offered
   * - ``key_data``
     - in
     - 144
     - clk
     - Key descriptor
   * - ``key_ready``
     - out
     - 1
     - clk
     - Block takes a key at this edge if ``key_valid`` is high
   * - ``verdict_valid``
     - out
     - 1
     - clk
     - Verdict offered
   * - ``verdict_data``
     - out
     - 24
     - clk
     - Verdict
   * - ``verdict_ready``
     - in
     - 1
     - clk
     - Receiver takes the verdict at this edge if ``verdict_valid`` is high
   * - ``reg_clk``
     - in
     - 1
     -
     - Register-port clock, 25 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register-port reset, active low, released through a synchronizer
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - Access request
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - reg_clk
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - Access complete, high for one cycle
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - Read data, valid while ``reg_ack`` is high for a read, 0 otherwise
   * - ``tap_tck``
     - in
     - 1
     -
     - Test clock, up to 20 MHz, asynchronous to the other clocks
   * - ``tap_trst_n``
     - in
     - 1
     - async
     - TAP reset, active low, acts directly on the TAP controller and IR
   * - ``tap_tms``
     - in
     - 1
     - tap_tck
     - Test mode select
   * - ``tap_tdi``
     - in
     - 1
     - tap_tck
     - Test data in
   * - ``tap_tdo``
     - out
     - 1
     - tap_tck (falling)
     - Test data out, changes on the falling edge
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, 0 except in scan shift
   * - ``scan_in``
     - in
     - 8
     - clk or reg_clk
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk or reg_clk
     - Scan chain outputs, meaningful only in scan shift

The ports appear in the module header in the order of this table.
``key_ready`` and ``verdict_valid`` are 0 while the core is in reset,
``reg_ack`` and ``reg_rdata`` while the register port is, and ``tap_tdo``
while the TAP is. ``verdict_data`` has no meaning while ``verdict_valid``
is low.

Key link
--------

A key is transferred at a rising edge of ``clk`` where ``key_valid`` and
``key_ready`` are both high. We call that edge the accept edge E0. The
block places no condition on ``key_valid`` or ``key_data`` in cycles
without a transfer, so the sender can hold, change or withdraw an offer.
``key_ready`` does not depend on ``key_valid``.

Time in the core is divided into two-cycle slots whose phase is fixed by
the release of the core reset. ``key_ready`` can be high only in the first
cycle of a slot, so keys are accepted at most every second edge and the
slot phase is visible at the port through ``key_ready`` alone. Within
those cycles ``key_ready`` is high when all of the following hold:

- the core is out of reset and no init sweep is running,
- no BIST run is being entered, run or left,
- the slot is not taken by a register-port connection access,
- the verdicts held in the FIFO plus the keys in flight number fewer
  than 8.

With ``verdict_ready`` held high and no register-port connection access,
the block accepts a key in every slot, 58.75 M keys/s at 117.5 MHz.

Verdict link
------------

A verdict is transferred at a rising edge of ``clk`` where
``verdict_valid`` and ``verdict_ready`` are both high. Once
``verdict_valid`` is high, it and ``verdict_data`` stay unchanged until the
transfer. ``verdict_valid`` does not depend on ``verdict_ready``.

Every accepted key produces exactly one verdict, and verdicts leave in the
order the keys were accepted. The verdicts wait in an 8-entry FIFO, and
the credit rule of the key link keeps it from overflowing, so no verdict
is dropped while ``verdict_ready`` is low. A core reset discards the FIFO
and every key in flight.

When the FIFO is empty, ``verdict_valid`` for a key accepted at E0 rises
at E6, a latency of 6 cycles. The specification keeps one reserve stage on
the merge side for timing closure. If it is built, the latency is 7
cycles. The requirement is at most 8.

Formats
-------

Key descriptor
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``key_data`` bits
     - Field
   * - 143:112
     - Source IP address
   * - 111:80
     - Destination IP address
   * - 79:64
     - Source port
   * - 63:48
     - Destination port
   * - 47:40
     - Protocol
   * - 39:28
     - VLAN ID
   * - 27:24
     - Ingress port
   * - 23:8
     - Frame length in bytes
   * - 7:0
     - Tag, returned in the verdict

The match key is ``k[119:0] = key_data[143:24]``.

Rule word
~~~~~~~~~

A rule is a 128-bit word. Bits [63:0] are held in the bank's low SRAM and
bits [127:64] in its high SRAM, at the same address.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 127
     - Valid
   * - 126:123
     - Priority, the higher value wins
   * - 122:121
     - Action
   * - 120:115
     - Meter index
   * - 114:111
     - Reserved, stored as written and ignored
   * - 110:0
     - Masked match key bits [119:9]

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Action
     - Meaning
   * - 0
     - Deny
   * - 1
     - Permit
   * - 2
     - Permit and track (insert a connection on a connection miss)
   * - 3
     - Reserved, treated as deny and returned as 0

Rule index
~~~~~~~~~~

Table t (0 to 3) has its own 120-bit mask. The masked key is
``m = k & mask_t`` and the rule index is

.. code-block:: text

   h_t(m)  = m[8:0] ^ G_t(m[119:9])
   G_t(u)  = XOR over i = 0..12 of rotl9(c_i, (5*t + i) mod 9)
   c_i     = u[9*i+8 : 9*i]        for i = 0..11
   c_12    = {6'b0, u[110:108]}

where ``u`` is 111 bits wide and ``rotl9(x, r)`` rotates a 9-bit value
left by r. A rule of table t at word w hits key k when it is valid, its
bits [110:0] equal ``m[119:9]`` and ``w = h_t(m)``. The bank reads word
``h_t(m)``, so the last condition holds by construction. The word thus
completes the stored key. A rule stored at word w matches the masked key
whose nine low bits are ``w ^ G_t(stored bits)``, so software places a
rule at the index computed from its own key.

Each table has exactly one legal word for each masked key, so two rules of
one table whose indices agree cannot both be installed. A commit to a word
replaces what was there, so software reads the word before it commits a
rule there.

Among the tables that hit, the highest priority wins, and on equal
priority the lowest table number wins.

Connection entry
~~~~~~~~~~~~~~~~

A connection entry is a 128-bit word, bits [63:0] in the bank's low SRAM
and bits [127:64] in its high SRAM.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 127
     - Valid
   * - 126
     - Originator direction (the direction bit of the key that inserted it)
   * - 125:124
     - State: ``01`` new, ``10`` established
   * - 123:108
     - Last-seen time stamp
   * - 107:104
     - Reserved, written as 0
   * - 103:0
     - Canonical 5-tuple

State codes ``00`` and ``11`` are never written by the hardware, and
software must not write them. An entry holding one expires under one of
the two timeouts, and how a key treats it is otherwise not specified.
Every hardware write stores 0 in bits [107:104].

Canonical tuple and direction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both directions of a flow map to one entry. VLAN ID and ingress port are
left out because a routed flow changes them between directions. With the
48-bit values ``A = {source IP, source port}`` and
``B = {destination IP, destination port}`` compared unsigned:

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Case
     - Tuple [103:0]
     - Direction
   * - A <= B
     - ``{source IP, destination IP, source port, destination port, protocol}``
     - 0
   * - A > B
     - ``{destination IP, source IP, destination port, source port, protocol}``
     - 1

In the tuple, bits [103:72] are the first address, [71:40] the second
address, [39:24] the first port, [23:8] the second port and [7:0] the
protocol. Note that a flow with A = B has direction 0 both ways, so it
never becomes established.

Connection hashes
~~~~~~~~~~~~~~~~~

The connection table has two sub-tables (s = 0, 1) of 512 buckets with two
ways each. A tuple ``v`` maps to bucket ``H_s(v)`` in each sub-table:

.. code-block:: text

   H_s(v)  = XOR over i = 0..11 of rotl9(e_i, (2*i + 4*s + 1) mod 9),
             then XOR 9'h0A5 when s = 1
   e_i     = d_i                   for s = 0
   e_i     = r_i ^ (r_i >> 1)      for s = 1
   r_i     = d_i with its nine bits in reverse order
   d_i     = v[9*i+8 : 9*i]        for i = 0..10
   d_11    = {4'b0, v[103:99]}

Sub-table 1 folds each chunk bit-reversed and Gray-coded. A fold of
rotated chunks alone keeps the parity of the tuple and treats every chunk
alike, so ``H_1`` would depend on ``H_0`` and flows that share a bucket in
one sub-table would share one in the other. With this fold the two indices
are independent linear functions over the whole tuple, over the two ports
and over either address (rank 18 in each case), and over the 16 bits of
one port they reach rank 16. Two flows between one pair of hosts that
differ only in the source port therefore never share both buckets.

Sub-table s, way w is held in connection bank ``2*s + w``, at SRAM address
equal to the bucket.

Worked example
~~~~~~~~~~~~~~

With every mask at its reset value (all ones), the key

``key_data = 144'hC0A80001_0A000002_1F90_0050_06_00A_3_0040_5A``

(192.168.0.1 port 8080 to 10.0.0.2 port 80, TCP, VLAN 10, ingress port 3,
64 bytes, tag ``8'h5A``) gives:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Value
     - Result
   * - ``h_0``, ``h_1``, ``h_2``, ``h_3``
     - ``9'h011``, ``9'h0E8``, ``9'h1C7``, ``9'h035``
   * - Canonical tuple
     - ``104'h0A000002_C0A80001_0050_1F90_06``
   * - Direction
     - 1
   * - ``H_0``, ``H_1``
     - ``9'h1EF``, ``9'h1C2``

The reply (10.0.0.2 port 80 to 192.168.0.1 port 8080) has the same tuple
and buckets, with direction 0.

Verdict
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``verdict_data`` bits
     - Field
   * - 23:16
     - Tag of the key
   * - 15:14
     - Action (0, 1 or 2)
   * - 13:3
     - Rule index ``{table[1:0], word[8:0]}`` on a rule hit, else 0
   * - 2
     - Rule hit
   * - 1
     - Connection hit
   * - 0
     - Meter exceeded

Lookup
------

Verdict rule
~~~~~~~~~~~~

An explicit deny rule wins. A live connection turns a rule miss into
permit. Otherwise the default action (``CONFIG.DEFAULT_ACTION``) applies.
A metered key is one whose winning rule names a meter below ``METERS`` and
whose base action is not deny.

.. code-block:: text

   if rule_hit:       base = rule_action      (3 -> 0)
   else if conn_hit:  base = 1
   else:              base = default_action   (3 -> 0)
   metered  = rule_hit && meter_index < METERS && base != 0
   exceeded = metered && level[meter_index] + frame_length > burst[meter_index]
   if metered && !exceeded:  level[meter_index] += frame_length
   action   = exceeded ? 0 : base
   insert   = !conn_hit && base == 2

The same rule as a table, with ``-`` for a value that does not matter:

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 14 14 12 20

   * - Rule hit
     - Rule action
     - Conn. hit
     - Meter
     - Action
     - Insert
     - Level charged
   * - yes
     - 0 or 3
     - \-
     - \-
     - 0
     - no
     - no
   * - yes
     - 1 or 2
     - \-
     - none or within burst
     - rule action
     - if action 2 and no connection hit
     - yes, if it names a meter below ``METERS``
   * - yes
     - 1 or 2
     - \-
     - exceeded
     - 0
     - if action 2 and no connection hit
     - no
   * - no
     - \-
     - yes
     - \-
     - 1
     - no
     - no
   * - no
     - \-
     - no
     - \-
     - default (3 gives 0)
     - if default is 2
     - no

Note that an exceeded meter denies the key but does not stop its insert.

Connection tracking
~~~~~~~~~~~~~~~~~~~

An entry is live when it is valid and not expired. It is expired when
``(now - last_seen) mod 2^16`` is greater than the timeout of its state
(``TIMEOUT_NEW`` for ``01``, ``TIMEOUT_EST`` for ``10``). A key probes
bucket ``H_0`` of sub-table 0 and bucket ``H_1`` of sub-table 1, four
entries in all. Its connection hit is a live entry with an equal tuple.
After its decision the key writes its two buckets back:

- A hit refreshes the entry: last-seen becomes ``now``, and a key whose
  direction differs from the originator direction sets the state to
  established. A hit is refreshed whatever the rule says, also on deny.
- An insert writes ``{1, direction, 2'b01, now, 4'b0, tuple}`` into the
  sub-table with fewer live entries in its probed bucket (sub-table 0 on a
  tie), in its first way that is not live (way 0 first). When all four
  entries are live the insert fails and ``CNT_INSERT_FAIL`` counts it.
- Every expired entry in the two buckets is cleared to 0 (or replaced by
  the insert) and counted in ``CNT_EXPIRED``.

``now`` is the ``TIME`` value in some cycle between the key's accept edge
and its write-back, seven cycles later. A testbench should keep a time-stamp
tick away from that window when it checks an entry at the edge of its
timeout.

The hardware never creates two live entries with one tuple. If software
writes such a pair into the probed entries, the key reports one hit and
refreshes one of the copies. Which one is not specified. An entry written
at a bucket other than ``H_s`` of its tuple never hits and is cleared when
it expires.

A sweep engine takes every idle slot (no key, no register-port connection
access, no init sweep, no BIST). It reads one bucket index in both
sub-tables, clears the expired entries and counts them, then moves on to
the next index, wrapping after 511. An expired entry is therefore cleared
within 512 idle slots even if no key probes it.

Meters and time base
~~~~~~~~~~~~~~~~~~~~

Each meter m below ``METERS`` has a rate (16 bits), a burst (20 bits) and a
level (20 bits). The charge is the read-modify-write of the verdict rule,
done in one cycle, so a key in the next slot sees the level left by the
key before it. With the reset burst of 0, every metered key of non-zero
length is exceeded, so software sets a meter before a rule names it.

A meter tick drains every level, ``level = level > rate ? level - rate :
0``. A prescaler issues a meter tick every ``METER_DIV + 1`` core cycles.
A tick takes effect only in the second cycle of a slot, the cycle in which
no charge is written. A tick that arrives in the first cycle is held and
applied in the next cycle, and a held tick merged with a new one drains
once, so ``METER_DIV = 0`` drains at the same rate as ``METER_DIV = 1``.

The time stamp ``TIME`` is a 16-bit counter that wraps, cleared by a core
reset. Its prescaler counts core cycles from 0 and, when the count reaches
``TICK_DIV`` or more, returns to 0 and advances ``TIME`` by one, so the
period is ``TICK_DIV + 1`` cycles. The meter prescaler works the same way
with ``METER_DIV``. A write to a divider leaves its prescaler's count as
it is.

Register port
-------------

Protocol
~~~~~~~~

The master raises ``reg_req`` together with ``reg_write``, ``reg_addr``
and, for a write, ``reg_wdata``, and holds all of them until it samples
``reg_ack`` high. ``reg_ack`` is high for exactly one ``reg_clk`` cycle,
and for a read ``reg_rdata`` carries the data in that cycle. The master
drops ``reg_req`` in the cycle after it samples ``reg_ack`` and keeps it
low for at least one cycle before the next request. The number of cycles
to the acknowledge is not fixed. An access outside the table regions is
acknowledged within 10 ``reg_clk`` cycles of ``reg_req`` rising, at the
rated clocks, unless a reset holds it as given under Resets. Every access
is acknowledged, including one to an unmapped address.

Inside, the request crosses into the core clock by a four-phase level
handshake through synchronizers, and the address and data stay stable
while the request level is high.

Register map
~~~~~~~~~~~~

Addresses are 16-bit word addresses, and every register is 32 bits wide.
Bits not listed in a register read 0 and ignore writes. An unmapped
address reads 0 and ignores writes. Every register is in the core domain
and is reset by ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 14 38

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x4E460100``
     -
   * - ``0x0001``
     - ``STATUS``
     - RO, W1C
     - ``0x00000005``
     - see below
   * - ``0x0002``
     - ``CONFIG``
     - RW
     - 0
     - [1:0] ``DEFAULT_ACTION``
   * - ``0x0003``
     - ``TIME``
     - RO
     - 0
     - [15:0] current time stamp
   * - ``0x0004``
     - ``TICK_DIV``
     - RW
     - ``0x0000FFFF``
     - [15:0] time-stamp tick every ``TICK_DIV + 1`` core cycles
   * - ``0x0005``
     - ``METER_DIV``
     - RW
     - ``0x0000FFFF``
     - [15:0] meter tick every ``METER_DIV + 1`` core cycles
   * - ``0x0006``
     - ``TIMEOUT_NEW``
     - RW
     - ``0x00000100``
     - [15:0] timeout of new entries, in time-stamp ticks
   * - ``0x0007``
     - ``TIMEOUT_EST``
     - RW
     - ``0x00001000``
     - [15:0] timeout of established entries, in time-stamp ticks
   * - ``0x0010 + 4t + w``
     - ``MASK`` t word w
     - RW
     - all ones
     - word 0 = mask[31:0], 1 = [63:32], 2 = [95:64], 3 [23:0] =
       [119:96] (word 3 resets to ``0x00FFFFFF``)
   * - ``0x0020``
     - ``CNT_KEYS``
     - RO, WC
     - 0
     - keys accepted
   * - ``0x0021``
     - ``CNT_RULE_HIT``
     - RO, WC
     - 0
     - verdicts with a rule hit
   * - ``0x0022``
     - ``CNT_CONN_HIT``
     - RO, WC
     - 0
     - verdicts with a connection hit
   * - ``0x0023``
     - ``CNT_INSERT``
     - RO, WC
     - 0
     - connections inserted
   * - ``0x0024``
     - ``CNT_INSERT_FAIL``
     - RO, WC
     - 0
     - inserts refused because all four probed entries were live
   * - ``0x0025``
     - ``CNT_METER_EXCEEDED``
     - RO, WC
     - 0
     - verdicts with meter exceeded
   * - ``0x0026``
     - ``CNT_EXPIRED``
     - RO, WC
     - 0
     - expired entries removed by a lookup or the sweep
   * - ``0x0027``
     - ``CNT_DENY``
     - RO, WC
     - 0
     - verdicts with action deny
   * - ``0x0100 + 4m``
     - ``METER`` m ``RATE``
     - RW
     - 0
     - [15:0] drained per meter tick
   * - ``0x0101 + 4m``
     - ``METER`` m ``BURST``
     - RW
     - 0
     - [19:0] highest level
   * - ``0x0102 + 4m``
     - ``METER`` m ``LEVEL``
     - RO
     - 0
     - [19:0] current level
   * - ``0x2000`` to ``0x3FFF``
     - ``RULE``
     - RW
     - 0 after init
     - [12:11] table, [10:2] word, [1:0] 32-bit part
   * - ``0x4000`` to ``0x5FFF``
     - ``CONN``
     - RW
     - 0 after init
     - [12] sub-table, [11:3] bucket, [2] way, [1:0] 32-bit part

RO registers ignore writes. WC marks a counter that any write clears. The
counters are 32 bits wide and wrap. The verdict counters count a verdict
when it enters the FIFO, whether or not it has left. Meter registers exist
for m below ``METERS`` only, and ``0x0103 + 4m`` is unmapped. Part p of a
table word carries bits [32p+31:32p] of the 128-bit rule or entry.

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 10 20 15 55

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - ``INIT_BUSY``
     - RO
     - An init sweep is running
   * - 1
     - ``TABLES_CLEARED``
     - W1C
     - Sticky, set when an init sweep ends
   * - 2
     - ``CORE_RESET``
     - W1C
     - Sticky, set by a core reset
   * - 3
     - ``COMMIT_ERROR``
     - W1C
     - Sticky, set when a table commit is dropped
   * - 4
     - ``BIST_ACTIVE``
     - RO
     - Set from the start of BIST entry until the init sweep that ends
       BIST has ended

After a core reset ``STATUS`` reads ``0x00000005`` while the init sweep
runs and ``0x00000006`` once it has ended. If BIST mode is still set,
``BIST_ACTIVE`` is set as well, from the start of that sweep.

Table access
~~~~~~~~~~~~

A table word is 128 bits and is written in four 32-bit parts. A write of
part 0, 1 or 2 stores it in a staging register and sets that part's written
flag. A write of part 3 stores part 3 and commits all 128 bits to the word
it addresses if flags 0 to 2 are all set. Otherwise the commit is dropped
and ``COMMIT_ERROR`` is set. Either way the flags are cleared and the write
is acknowledged, for a commit after the SRAM write. The staging register
is common to both table regions, and only the address of part 3 chooses
the target, so parts 0 to 2 may be written at any table address. Writing a
part again replaces it. A core reset clears the flags.

A read of part 0 reads the addressed word into a 128-bit holding register
and returns bits [31:0]. A read of part 1, 2 or 3 returns those bits from
the holding register without a table access, whatever its other address
bits. The holding register is common to both regions and is cleared by a
core reset. Reading parts 0 to 3 in order therefore returns one word as it
stood at a single moment, even while keys refresh it.

Rule accesses use the second cycle of a slot, which lookups leave free, so
they never delay a key. A connection access takes a whole key slot and
passes through the tracker like a key: it reads the bucket, sees every
earlier write of that bucket, and a write replaces the whole entry.
A connection read returns the entry as stored, expired or not, and writes
nothing back. A connection write changes only its own entry and counts
nothing in ``CNT_EXPIRED``.

Every access to either table region waits, without an acknowledge, while
``INIT_BUSY`` or ``BIST_ACTIVE`` is set. Other registers do not wait.

TAP
---

The TAP follows IEEE 1149.1. TDI and TMS are sampled on the rising edge of
``tap_tck`` and TDO changes on the falling edge. Outside Shift-IR and
Shift-DR ``tap_tdo`` drives 0. The IR is 4 bits wide and captures
``4'b0001``. Registers shift least significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - Code
     - Instruction
     - DR length
     - Effect
   * - ``0001``
     - ``IDCODE``
     - 32
     - Selected in Test-Logic-Reset, captures ``IDCODE``
   * - ``1111``
     - ``BYPASS``
     - 1
     - Captures 0
   * - ``0010``
     - ``SCAN_MODE``
     - 1
     - Bypass register. Test mode is set while this instruction is current
   * - ``0011``
     - ``MBIST_RUN``
     - 1
     - Bypass register. Update-IR starts a BIST run
   * - ``0100``
     - ``MBIST_STATUS``
     - 17
     - Captures ``{fail[15:0], done}``, done in bit 0
   * - other
     -
     - 1
     - Acts as ``BYPASS``

The IR, test mode and BIST mode take their new values on the falling
edge of ``tap_tck`` in Update-IR, and their reset values on the falling
edge in Test-Logic-Reset, so TCK may be stopped low there. BIST mode is set
at Update-IR of ``MBIST_RUN`` and stays set while the current instruction
is ``MBIST_RUN`` or ``MBIST_STATUS``, so polling the status does not stop
the run. Any other instruction, or Test-Logic-Reset, clears it and ends
the run. ``MBIST_STATUS`` alone does not set BIST mode and then returns
the result of the last run.

Every Update-IR of ``MBIST_RUN`` starts a run, also while BIST mode is
already set or an exit is still under way. A run under way then starts
again from its first element. From that Update-IR ``MBIST_STATUS`` reads 0
until the run's done, which comes at least 5,120 ``clk`` cycles later.
Done then stays until the next Update-IR of ``MBIST_RUN`` or a core reset,
and the fail field is that of the run that set done. A run left before
done leaves done at 0. ``key_ready`` falls within five ``clk`` cycles of
the Update-IR and stays low until the exit sweep of that run has ended.
Fail bit i belongs to SRAM i, numbered as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - SRAM
     - Bank
     - Half
   * - 2t, 2t+1 (0 to 7)
     - Rule bank of table t
     - low (bits 63:0), high (bits 127:64)
   * - 8+2c, 9+2c (8 to 15)
     - Connection bank c (sub-table c/2, way c mod 2)
     - low, high

A run writes and reads every word of all sixteen SRAMs (March C-, 5,120
operations at the core clock), then writes zero to every word on exit, so
the rule and connection tables are empty afterwards and
``TABLES_CLEARED`` is set. Masks, meter settings and other registers keep
their values. While BIST is entered, run or left, ``key_ready`` is low,
the sweep stops and table accesses wait. Keys already accepted complete,
and their verdicts leave normally.

A run loaded while an init sweep runs is entered once that sweep has
ended. If BIST mode is set and cleared again while the init sweep of an
exit runs, no run is entered and that sweep ends the exit. If this happens
during the init sweep after a core reset, no run is entered either, but
the sweep starts again from word 0 when BIST mode clears, and
``key_ready`` stays low until about 535 ``clk`` cycles after the Update-IR
that cleared it. A BIST mode shorter than two ``clk`` cycles may not reach
the core. Then no run is entered and the tables keep their contents, and
``MBIST_STATUS`` returns the previous result, or 0 if the run request
reached the core without BIST mode.

Traffic is defined only while test mode and BIST mode are clear.
``scan_en`` must be 0 in functional operation.

Resets
------

Each clock domain has its own reset, and a reset of one domain leaves the
other two running. No port accepts a transfer while the logic behind it is
in reset or initializing.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted, in mid-traffic
     - First cycle after release
   * - ``rst_n``
     - Every key in flight and every verdict in the FIFO is discarded.
       ``key_ready`` and ``verdict_valid`` go low at once. Registers,
       masks, meters, counters, time base, staging flags and holding
       register take their reset values. A BIST run stops and done
       clears. ``reg_ack`` and ``reg_rdata`` go low at once,
       and a register-port request is held without an acknowledge.
     - The core leaves reset two ``clk`` edges after the release and
       starts the init sweep (512 cycles, every word of the sixteen SRAMs
       written to 0). ``key_ready`` stays low until the sweep has ended, so
       a key offered in the first cycle waits. A pending or new register
       access is served as soon as the core is out of reset, a table access
       once the sweep has ended.
   * - ``reg_rst_n``
     - ``reg_ack`` stays low and requests are ignored. A request in flight
       is dropped at the register port. If the core had already taken it,
       the core completes it (a write lands) and discards the acknowledge,
       so the master must reissue an unacknowledged access and cannot tell
       whether it landed. Keys, verdicts and core registers are
       untouched.
     - The port leaves reset two ``reg_clk`` edges after the release and
       takes a request only once the core side is idle. A request raised in
       the first cycle is held by the master and served then, acknowledged
       once.
   * - ``tap_trst_n``
     - The TAP goes to Test-Logic-Reset and the IR to ``IDCODE``. Test mode
       and BIST mode clear. If BIST mode had reached the core, the core
       leaves BIST as on any exit, with the init sweep, so the tables are
       empty afterwards. Otherwise traffic is untouched.
     - The TAP controller and IR are reset directly by the pin, without a
       synchronizer, so the first rising ``tap_tck`` edge after the release
       is taken. ``tap_tms`` must be high at the release, as IEEE 1149.1
       requires.

A register access whose ``reg_ack`` the master has not sampled high when
``rst_n`` is asserted is performed after the reset exactly once, whether
or not the core had performed it before, and is acknowledged once, because
its request is still raised. A write therefore lands after the reset, and
a read returns a value from after the reset. An acknowledge cut short by
the reset and not sampled by the master has not been given.

A ``STATUS`` write clears ``CORE_RESET`` if its ``reg_req`` rose after the
fourth rising ``reg_clk`` edge that follows the release of ``rst_n``, and
leaves it set if its ``reg_req`` rose before the third. A write raised
between those two edges may do either. A clear raised before the reset and
performed again after it therefore leaves the bit set, so software sees
every core reset. The write's other bits act as usual.

A part-3 table
write that meets a core reset finds its flags cleared, so it is dropped
with ``COMMIT_ERROR``, and never commits a partly zero word.

If BIST mode is still set when the init sweep after a core reset ends, a
new BIST run starts from the beginning.

Ordering
--------

Requests can meet on one address or resource in the following cases. Keys,
register-port connection accesses and sweep steps all pass through the
tracker in slot order, and each sees the result of every earlier one, so
together they behave as if served one at a time in that order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Key and register-port connection access on one bucket
     - Served in slot order. A key accepted before ``reg_req`` rises is
       ordered before the access, and a key accepted after ``reg_ack`` has
       been seen is ordered after it. A key in between falls on either side,
       and the access is never split around it.
   * - Sweep step and key on one bucket
     - Served in slot order. The order is free to software, because an
       expired entry never hits and either writer clears it, counted once.
   * - Rule commit and a lookup of that word
     - The lookup sees the whole old or the whole new word. A key accepted
       after the commit's ``reg_ack`` has been seen uses the new word, and a
       key accepted before its ``reg_req`` rises uses the old one.
   * - ``CONFIG`` written while keys are in flight
     - Each key uses one value of ``DEFAULT_ACTION`` for both its verdict
       and its insert. A key accepted before the write's ``reg_req`` rises
       uses the old value, and a key accepted after its ``reg_ack`` has been
       seen uses the new one.
   * - Meter ``RATE`` or ``BURST`` written while a key charges that meter
     - The charge uses the values held before the write's edge, and the
       write takes effect from the next cycle.
   * - Meter tick and a charge of one meter
     - The tick waits for the cycle after the charge, so the drain always
       starts from the charged level.
   * - Keys of one flow back to back, either direction
     - As if served one at a time. A new flow's first key inserts and the
       key in the next slot hits that entry, with the state set to
       established if its direction differs. Two keys of a new flow never
       insert it twice.
   * - Keys of two new flows on one bucket back to back
     - The second insert sees the first and takes the next free way, or
       fails if none is left.
   * - Insert cancelled by the merge result
     - A key whose final verdict asks for no insert leaves no entry, and
       the next key does not see one.
   * - Counter event and a clearing write in one core cycle
     - The counter is cleared and the event is counted, so it reads 1.
   * - Sticky ``STATUS`` bit set and cleared in one core cycle
     - The set wins.
   * - Register read of a counter, ``TIME`` or a meter ``LEVEL`` being
       updated
     - The order is free. The read returns the value before or after the
       update, never a mix.
   * - Table access during an init sweep or BIST
     - Waits until both have ended.
   * - BIST start during traffic
     - ``key_ready`` falls, accepted keys complete, and the run starts once
       no key or write-back is in flight.
