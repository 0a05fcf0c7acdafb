#!/usr/bin/env python3
"""Reference model of the firewall lookup block, and generator of the testbench programs.

The model processes keys and register accesses in program order, which is the order
the pipeline guarantees. Each testbench run is a program of records that the bench
executes, and every expected verdict and read value comes from the model.

Time-dependent behaviour is made deterministic by the stimulus:
- Runs that rely on a fixed time stamp stay below 65,000 core cycles after a core
  reset, so the default dividers (65,536 cycles) never tick. The bench enforces it.
- The ageing run sets a long time-stamp tick, waits for exact TIME values and issues
  each batch of keys right after the tick, so every key of a batch sees one time
  stamp. A TIME read after the batch confirms it.
- Meter ticks are checked against every possible tick phase. The bench requires the
  stream to be accepted back to back and keeps the phases that still match.
- Keys that race with a rule commit, a core reset or a BIST run carry the verdict
  before and after the event. The bench picks by order or by reset epoch.
"""

import argparse
import copy
import os
import random
import re
import sys

# CONSTANTS
MASK128 = (1 << 128) - 1
MASK120 = (1 << 120) - 1
IDCODE = 0x14E46001
ID_REGISTER = 0x4E460100
METERS = 32                          # the top's default, read from the RTL by meters_of_top
NO_METER = 63
FIXED_TIME_HORIZON = 65000           # cycles after a core reset with the default dividers

# Register map
REG_ID = 0x0000
REG_STATUS = 0x0001
REG_CONFIG = 0x0002
REG_TIME = 0x0003
REG_TICK_DIV = 0x0004
REG_METER_DIV = 0x0005
REG_TIMEOUT_NEW = 0x0006
REG_TIMEOUT_EST = 0x0007
REG_MASK = 0x0010
REG_COUNTER = 0x0020
REG_METER = 0x0100
REG_RULE = 0x2000
REG_CONN = 0x4000

CNT_KEYS, CNT_RULE_HIT, CNT_CONN_HIT, CNT_INSERT, CNT_INSERT_FAIL, \
    CNT_METER_EXCEEDED, CNT_EXPIRED, CNT_DENY = range(8)

STATUS_INIT_BUSY = 1 << 0
STATUS_TABLES_CLEARED = 1 << 1
STATUS_CORE_RESET = 1 << 2
STATUS_COMMIT_ERROR = 1 << 3
STATUS_BIST_ACTIVE = 1 << 4

DENY, PERMIT, TRACK, RESERVED = 0, 1, 2, 3
STATE_NEW, STATE_ESTABLISHED = 1, 2

# TAP instructions
IR_IDCODE = 0x1
IR_SCAN_MODE = 0x2
IR_MBIST_RUN = 0x3
IR_MBIST_STATUS = 0x4
IR_BYPASS = 0xF

# Program opcodes
OP_END, OP_KEY, OP_SYNC, OP_WRITE, OP_READ, OP_WAIT, OP_WAIT_TIME, OP_POLL, \
    OP_READY, OP_CORE_RESET, OP_REG_RESET_WRITE, OP_TAP_RESET, OP_TAP_IR, \
    OP_TAP_DR, OP_TAP_POLL, OP_COUNT_CHECK, OP_PHASE, OP_EPOCH, OP_NO_ACCEPT, \
    OP_HORIZON, OP_TAP_IDLE, OP_TICK_PERIOD, OP_TEST_RESET, OP_READ_RANGE, \
    OP_BACKGROUND_WAIT, OP_TAP_TLR, OP_TCK_PERIOD, OP_WATCHDOG, OP_RESET_ACCESS, \
    OP_CREDIT_CHECK, OP_INSERT_CHECK, OP_TAP_STOP_RESET = range(32)

# Key flags
KEY_ALT_SWITCH = 1 << 0
KEY_ALT_PHASE = 1 << 1
KEY_EPOCH = 1 << 2
KEY_MEASURE = 1 << 3
KEY_BACK_TO_BACK = 1 << 4
KEY_UNCHECKED = 1 << 5              # verdict taken but not judged (traffic in test mode)
KEY_EITHER = 1 << 6                  # either of two verdicts, kept by tag for an insert check

# Other flags
READ_ALT = 1 << 0
RESET_READ = 1 << 0                  # core reset: a register read is raised during the reset
RESET_ACCESS_READ = 1 << 1           # register-port reset: the access in flight is a read
TAP_FIRST_EDGE_LOW = 1 << 0          # TAP reset: TMS low at the first edge after release
POLL_SEE_BUSY = 1 << 0               # TAP poll: at least one poll must see the run going
POLL_FAULTS = 1 << 1                 # TAP poll: expect the next mask of +sram_faults
WRITE_BACKGROUND = 1 << 0            # register write from its own process, waited for later
TAP_FIGURE_START = 1 << 0            # TAP IR: print the Update-IR time as bist_start_ns
POLL_FIGURE_END = 1 << 2             # TAP poll: print the capture that shows done as bist_end_ns
ACCESS_WRITE = 1 << 0                # access across a core reset: a write
ACCESS_IN_RESET = 1 << 1             # access across a core reset: raised while rst_n is low
STOP_TCK_RUNNING = 1 << 0            # core reset under the TAP: TCK keeps running
STOP_DONE_CROSSING = 1 << 1          # core reset under the TAP: 0 also taken, done may still be crossing

# TAP controller states, numbered as in the bench
TAP_IDLE = 1
TAP_SELECT_DR = 2
TAP_CAPTURE_DR = 3
TAP_PAUSE_DR = 6


def meters_of_top(path=os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'rtl', 'nunatak_fw.sv')):
    """The default of the top's METERS parameter, which the bench runs with."""
    with open(path) as handle:
        found = re.search(r'parameter\s+int\s+METERS\s*=\s*(\d+)', handle.read())
    if not found:
        raise SystemExit('no METERS default found in %s' % path)
    return int(found.group(1))


# HASHES
def rotl9(value, amount):
    amount %= 9
    return ((value << amount) | (value >> (9 - amount))) & 0x1FF


def rule_fold(table, upper):
    result = 0
    for i in range(13):
        chunk = (upper >> (9 * i)) & (0x1FF if i < 12 else 0x7)
        result ^= rotl9(chunk, 5 * table + i)
    return result


def rule_index(table, masked):
    return (masked & 0x1FF) ^ rule_fold(table, masked >> 9)


def conn_hash(subtable, tuple_value):
    result = 0
    for i in range(12):
        chunk = (tuple_value >> (9 * i)) & (0x1FF if i < 11 else 0x1F)
        if subtable == 1:
            chunk = int(format(chunk, '09b')[::-1], 2)
            chunk ^= chunk >> 1
        result ^= rotl9(chunk, 2 * i + 4 * subtable + 1)
    if subtable == 1:
        result ^= 0x0A5
    return result


# KEY FORMAT
def make_key(src, dst, sport, dport, proto, vlan=0, port=0, length=64, tag=0):
    return (src << 112) | (dst << 80) | (sport << 64) | (dport << 48) | (proto << 40) \
        | (vlan << 28) | (port << 24) | (length << 8) | tag


def key_fields(key):
    return {
        'src': (key >> 112) & 0xFFFFFFFF,
        'dst': (key >> 80) & 0xFFFFFFFF,
        'sport': (key >> 64) & 0xFFFF,
        'dport': (key >> 48) & 0xFFFF,
        'proto': (key >> 40) & 0xFF,
        'vlan': (key >> 28) & 0xFFF,
        'port': (key >> 24) & 0xF,
        'length': (key >> 8) & 0xFFFF,
        'tag': key & 0xFF,
    }


def with_fields(key, **fields):
    values = key_fields(key)
    values.update(fields)
    return make_key(**values)


def reverse_key(key):
    f = key_fields(key)
    return make_key(f['dst'], f['src'], f['dport'], f['sport'], f['proto'],
                    f['vlan'], f['port'], f['length'], f['tag'])


def match_key(key):
    return (key >> 24) & MASK120


# Match key field positions (bit offset, width)
FIELD = {
    'src': (88, 32), 'dst': (56, 32), 'sport': (40, 16), 'dport': (24, 16),
    'proto': (16, 8), 'vlan': (4, 12), 'port': (0, 4),
}


def field_mask(*names, src_prefix=32, dst_prefix=32):
    mask = 0
    for name in names:
        offset, width = FIELD[name]
        bits = (1 << width) - 1
        if name == 'src':
            bits &= ~((1 << (32 - src_prefix)) - 1)
        if name == 'dst':
            bits &= ~((1 << (32 - dst_prefix)) - 1)
        mask |= bits << offset
    return mask


def canonical(key):
    f = key_fields(key)
    first = (f['src'] << 16) | f['sport']
    second = (f['dst'] << 16) | f['dport']
    if first <= second:
        value = (f['src'] << 72) | (f['dst'] << 40) | (f['sport'] << 24) | (f['dport'] << 8) | f['proto']
        return value, 0
    value = (f['dst'] << 72) | (f['src'] << 40) | (f['dport'] << 24) | (f['sport'] << 8) | f['proto']
    return value, 1


# TABLE WORDS
def rule_word(masked, priority, action, meter, reserved=0):
    return (1 << 127) | (priority << 123) | (action << 121) | (meter << 115) \
        | (reserved << 111) | (masked >> 9)


def conn_entry(tuple_value, direction, state, last_seen):
    return (1 << 127) | (direction << 126) | (state << 124) | ((last_seen & 0xFFFF) << 108) | tuple_value


def rule_address(table, index, word=0):
    return REG_RULE | (table << 11) | (index << 2) | word


def conn_address(subtable, bucket, way, word=0):
    return REG_CONN | (subtable << 12) | (bucket << 3) | (way << 2) | word


def verdict(tag, action, index, rule_hit, conn_hit, exceeded):
    return (tag << 16) | (action << 14) | (index << 3) | (rule_hit << 2) | (conn_hit << 1) | exceeded


# REFERENCE MODEL
class Model:
    def __init__(self, meters=None):
        self.meters = METERS if meters is None else meters
        self.core_reset()

    def core_reset(self):
        self.rules = [[0] * 512 for _ in range(4)]
        self.conn = {}
        self.masks = [MASK120] * 4
        self.default_action = 0
        self.tick_divider = 0xFFFF
        self.meter_divider = 0xFFFF
        self.timeout_new = 0x100
        self.timeout_established = 0x1000
        self.rate = [0] * 64
        self.burst = [0] * 64
        self.level = [0] * 64
        self.counters = [0] * 8
        self.now = 0
        self.status = STATUS_CORE_RESET | STATUS_TABLES_CLEARED
        self.staging = [0] * 4
        self.written = [False] * 3
        self.holding = 0

    def clear_tables(self):
        self.rules = [[0] * 512 for _ in range(4)]
        self.conn = {}
        self.status |= STATUS_TABLES_CLEARED

    # Connection table
    def expired(self, entry, now=None):
        now = self.now if now is None else now
        state = (entry >> 124) & 0x3
        last_seen = (entry >> 108) & 0xFFFF
        timeout = self.timeout_new if state == STATE_NEW else self.timeout_established
        return ((now - last_seen) & 0xFFFF) > timeout

    def live(self, entry):
        return entry >> 127 and not self.expired(entry)

    def sweep(self):
        for place in list(self.conn):
            entry = self.conn[place]
            if entry >> 127 and self.expired(entry):
                del self.conn[place]
                self.counters[CNT_EXPIRED] += 1

    def advance_time(self, now):
        self.now = now & 0xFFFF
        self.sweep()

    # Lookup
    def lookup(self, key):
        k = match_key(key)
        length = (key >> 8) & 0xFFFF
        tag = key & 0xFF
        best = None
        for table in range(4):
            masked = k & self.masks[table]
            index = rule_index(table, masked)
            word = self.rules[table][index]
            if word >> 127 and (word & ((1 << 111) - 1)) == masked >> 9:
                priority = (word >> 123) & 0xF
                if best is None or priority > best[2]:
                    best = (table, index, priority, (word >> 121) & 3, (word >> 115) & 0x3F)
        rule_hit = best is not None

        tuple_value, direction = canonical(key)
        buckets = [conn_hash(0, tuple_value), conn_hash(1, tuple_value)]
        hit = None
        for subtable in range(2):
            for way in range(2):
                place = (subtable, buckets[subtable], way)
                entry = self.conn.get(place, 0)
                if entry >> 127 and self.expired(entry):
                    del self.conn[place]
                    self.counters[CNT_EXPIRED] += 1
                    continue
                if entry >> 127 and entry & ((1 << 104) - 1) == tuple_value:
                    assert hit is None, 'duplicate connection entry in the model'
                    hit = place
        conn_hit = hit is not None

        if rule_hit:
            base = best[3]
        elif conn_hit:
            base = PERMIT
        else:
            base = self.default_action
        if base == RESERVED:
            base = DENY
        meter = best[4] if rule_hit else NO_METER
        metered = rule_hit and meter < self.meters and base != DENY
        exceeded = metered and self.level[meter] + length > self.burst[meter]
        if metered and not exceeded:
            self.level[meter] += length
        action = DENY if exceeded else base
        index = (best[0] << 9) | best[1] if rule_hit else 0

        inserted = None
        if conn_hit:
            entry = self.conn[hit]
            origin = (entry >> 126) & 1
            state = (entry >> 124) & 3
            if direction != origin:
                state = STATE_ESTABLISHED
            self.conn[hit] = conn_entry(tuple_value, origin, state, self.now)
        elif base == TRACK:
            loads = [sum(1 for way in range(2) if self.conn.get((s, buckets[s], way), 0) >> 127)
                     for s in range(2)]
            subtable = 0 if loads[0] <= loads[1] else 1
            if loads[subtable] == 2:
                self.counters[CNT_INSERT_FAIL] += 1
            else:
                way = 0 if not self.conn.get((subtable, buckets[subtable], 0), 0) >> 127 else 1
                inserted = (subtable, buckets[subtable], way)
                self.conn[inserted] = conn_entry(tuple_value, direction, STATE_NEW, self.now)
                self.counters[CNT_INSERT] += 1

        self.counters[CNT_KEYS] += 1
        self.counters[CNT_RULE_HIT] += rule_hit
        self.counters[CNT_CONN_HIT] += conn_hit
        self.counters[CNT_METER_EXCEEDED] += exceeded
        self.counters[CNT_DENY] += action == DENY
        result = verdict(tag, action, index, int(rule_hit), int(conn_hit), int(exceeded))
        return result, {'rule': best, 'conn_hit': hit, 'inserted': inserted, 'metered': metered,
                        'exceeded': exceeded, 'buckets': buckets, 'action': action}

    # Register port
    def table_entry(self, address):
        if REG_RULE <= address < REG_RULE + 0x2000:
            return self.rules[(address >> 11) & 3][(address >> 2) & 0x1FF]
        place = ((address >> 12) & 1, (address >> 3) & 0x1FF, (address >> 2) & 1)
        return self.conn.get(place, 0)

    def set_table_entry(self, address, value):
        if REG_RULE <= address < REG_RULE + 0x2000:
            self.rules[(address >> 11) & 3][(address >> 2) & 0x1FF] = value
            return
        place = ((address >> 12) & 1, (address >> 3) & 0x1FF, (address >> 2) & 1)
        if value >> 127:
            self.conn[place] = value
        else:
            self.conn.pop(place, None)
            if value:
                self.conn[place] = value

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == REG_STATUS:
            self.status &= ~(data & (STATUS_TABLES_CLEARED | STATUS_CORE_RESET | STATUS_COMMIT_ERROR))
        elif address == REG_CONFIG:
            self.default_action = data & 3
        elif address == REG_TICK_DIV:
            self.tick_divider = data & 0xFFFF
        elif address == REG_METER_DIV:
            self.meter_divider = data & 0xFFFF
        elif address == REG_TIMEOUT_NEW:
            self.timeout_new = data & 0xFFFF
        elif address == REG_TIMEOUT_EST:
            self.timeout_established = data & 0xFFFF
        elif REG_MASK <= address < REG_MASK + 16:
            table, word = (address - REG_MASK) >> 2, address & 3
            width = 24 if word == 3 else 32
            bits = ((1 << width) - 1) << (32 * word)
            self.masks[table] = (self.masks[table] & ~bits) | ((data << (32 * word)) & bits)
        elif REG_COUNTER <= address < REG_COUNTER + 8:
            self.counters[address - REG_COUNTER] = 0
        elif REG_METER <= address < REG_METER + 4 * self.meters:
            meter, field = (address - REG_METER) >> 2, address & 3
            if field == 0:
                self.rate[meter] = data & 0xFFFF
            elif field == 1:
                self.burst[meter] = data & 0xFFFFF
        elif REG_RULE <= address < REG_CONN + 0x2000:
            word = address & 3
            self.staging[word] = data
            if word < 3:
                self.written[word] = True
                return
            if all(self.written):
                value = sum(self.staging[i] << (32 * i) for i in range(4))
                self.set_table_entry(address, value)
            else:
                self.status |= STATUS_COMMIT_ERROR
            self.written = [False] * 3

    def read(self, address):
        if address == REG_ID:
            return ID_REGISTER
        if address == REG_STATUS:
            return self.status
        if address == REG_CONFIG:
            return self.default_action
        if address == REG_TIME:
            return self.now
        if address == REG_TICK_DIV:
            return self.tick_divider
        if address == REG_METER_DIV:
            return self.meter_divider
        if address == REG_TIMEOUT_NEW:
            return self.timeout_new
        if address == REG_TIMEOUT_EST:
            return self.timeout_established
        if REG_MASK <= address < REG_MASK + 16:
            table, word = (address - REG_MASK) >> 2, address & 3
            return (self.masks[table] >> (32 * word)) & (0xFFFFFF if word == 3 else 0xFFFFFFFF)
        if REG_COUNTER <= address < REG_COUNTER + 8:
            return self.counters[address - REG_COUNTER] & 0xFFFFFFFF
        if REG_METER <= address < REG_METER + 4 * self.meters:
            meter, field = (address - REG_METER) >> 2, address & 3
            return [self.rate[meter], self.burst[meter], self.level[meter], 0][field]
        if REG_RULE <= address < REG_CONN + 0x2000:
            if address & 3 == 0:
                self.holding = self.table_entry(address)
            return (self.holding >> (32 * (address & 3))) & 0xFFFFFFFF
        return 0


# METER STREAM WITH TICKS
def meter_stream(rate, burst, lengths, divider, phase, level=0):
    """Exceeded flags of back-to-back keys on one meter with ticks every divider+1 cycles.

    Edges count from the first accept. Key k charges at edge 2k + 6, an even edge.
    A tick in the cycle that ends at edge e, with e - phase a multiple of divider + 1,
    drains at e when e is odd and is held to e + 1 when e is even.
    """
    period = divider + 1
    last_edge = 2 * len(lengths) + 8
    drains = {edge if edge % 2 else edge + 1 for edge in range(phase, last_edge, period)}
    flags = []
    for edge in range(last_edge + 2):
        if edge in drains:
            level = level - rate if level > rate else 0
        if edge % 2 == 0 and edge >= 6 and (edge - 6) // 2 < len(lengths):
            length = lengths[(edge - 6) // 2]
            exceeded = level + length > burst
            flags.append(exceeded)
            if not exceeded:
                level += length
    return flags, level


def meter_stream_unheld(rate, burst, lengths, divider, phase, level=0):
    """The same stream on a meter that drains on the tick's own edge from the registered level.

    A charge on the edge of a tick is lost. The generator uses it to show that a run
    tells the two meters apart.
    """
    period = divider + 1
    last_edge = 2 * len(lengths) + 8
    ticks = set(range(phase, last_edge, period))
    flags = []
    for edge in range(last_edge + 2):
        drained = level - rate if level > rate else 0
        if edge % 2 == 0 and edge >= 6 and (edge - 6) // 2 < len(lengths):
            length = lengths[(edge - 6) // 2]
            exceeded = level + length > burst
            flags.append(exceeded)
            if not exceeded:
                level += length
        if edge in ticks:
            level = drained
    return flags, level


# GF(2) SOLVER FOR HASH TARGETS
def solve_bits(base, free_bits, functions, targets, rng=None):
    """Flip some of free_bits in base so that every function(value) equals its target.

    The functions are affine over GF(2). With rng, a random member of the solution
    space is returned, so that several solves from one base differ. Returns None
    when there is no solution.
    """
    def evaluate(value):
        result = 0
        shift = 0
        for function in functions:
            result |= function(value) << shift
            shift += 9
        return result

    wanted = 0
    shift = 0
    for target in targets:
        wanted |= target << shift
        shift += 9
    start = evaluate(base)
    rows = []
    for bit in free_bits:
        rows.append((evaluate(base ^ (1 << bit)) ^ start, 1 << len(rows)))
    pivots = []
    kernel = []
    for column, combination in rows:
        for pivot_bit, pivot_column, pivot_combination in pivots:
            if column >> pivot_bit & 1:
                column ^= pivot_column
                combination ^= pivot_combination
        if column:
            pivots.append((column.bit_length() - 1, column, combination))
        else:
            kernel.append(combination)
    need = start ^ wanted
    combination = 0
    for pivot_bit, pivot_column, pivot_combination in sorted(pivots, reverse=True):
        if need >> pivot_bit & 1:
            need ^= pivot_column
            combination ^= pivot_combination
    if need:
        return None
    for vector in kernel:
        if rng is not None and rng.random() < 0.5:
            combination ^= vector
    value = base
    for i, bit in enumerate(free_bits):
        if combination >> i & 1:
            value ^= 1 << bit
    return value


# Key bit positions of the address and port fields
KEY_BITS = {
    'src': list(range(112, 144)), 'dst': list(range(80, 112)),
    'sport': list(range(64, 80)), 'dport': list(range(48, 64)),
    'src_low': list(range(112, 120)), 'dst_low': list(range(80, 88)),
    'src_mid': list(range(120, 128)),
}


def key_with_buckets(key, bucket0=None, bucket1=None, free=('sport', 'dport'), rng=None):
    """Flip free key bits so that the key's canonical tuple lands in the given buckets.

    The hashes are linear in the tuple, and the tuple is a fixed permutation of the key
    while the canonical order holds, so the search is a linear solve over GF(2).
    """
    direction = canonical(key)[1]
    functions, targets = [], []
    if bucket0 is not None:
        functions.append(lambda k: conn_hash(0, canonical(k)[0]))
        targets.append(bucket0)
    if bucket1 is not None:
        functions.append(lambda k: conn_hash(1, canonical(k)[0]))
        targets.append(bucket1)
    bits = [bit for name in free for bit in KEY_BITS[name]]
    result = solve_bits(key, bits, functions, targets, rng)
    assert result is not None, 'no solution for the bucket targets'
    assert canonical(result)[1] == direction, 'bucket solve moved the canonical order'
    for function, target in zip(functions, targets):
        assert function(result) == target
    return result


def flow_group(base_keys, bucket0, free=('sport', 'src_mid')):
    """Flows that share the bucket of both sub-tables.

    The first flow is placed in bucket0 of sub-table 0, and the others are solved for
    both of its buckets. The free bits reach only part of the sub-table-1 bucket
    space, so its bucket is taken from the first flow rather than chosen.
    """
    rng = random.Random(bucket0)
    first = key_with_buckets(base_keys[0], bucket0=bucket0, free=free, rng=rng)
    bucket1 = conn_hash(1, canonical(first)[0])
    group = [first] + [key_with_buckets(key, bucket0=bucket0, bucket1=bucket1, free=free, rng=rng)
                       for key in base_keys[1:]]
    assert len({canonical(key)[0] for key in group}) == len(group), 'flows of a group must differ'
    return group


# PROGRAM BUILDER
class Program:
    """A run of the testbench: records for the bench and the model that predicts them."""

    def __init__(self, name, model=None):
        self.name = name
        self.model = model or Model()
        self.records = []
        self.outstanding = 0
        self.tag = 0
        self.keys = 0
        self.epochs = 0
        self.notes = []

    def emit(self, op, flags=0, address=0, data=0, mask=0, count=0, first=0, second=0,
             third=0, epoch=0, expected=0, key=0):
        value = (op << 376) | (flags << 368) | ((address & 0xFFFF) << 352) \
            | ((data & 0xFFFFFFFF) << 320) | ((mask & 0xFFFFFFFF) << 288) \
            | ((count & 0xFFFFFFFF) << 256) | ((first & 0xFFFFFF) << 232) \
            | ((second & 0xFFFFFF) << 208) | ((third & 0xFFFFFF) << 184) \
            | ((epoch & 0xFF) << 176) | ((expected & 0xFFFFFFFF) << 144) | (key & ((1 << 144) - 1))
        self.records.append(value)
        if op in (OP_EPOCH, OP_CORE_RESET, OP_TEST_RESET, OP_TAP_STOP_RESET):
            self.epochs += 1

    def next_tag(self, key):
        key = (key & ~0xFF) | self.tag
        self.tag = (self.tag + 1) & 0xFF
        return key

    # Keys
    def key(self, key, gap=0, flags=0, measure=False, back_to_back=False):
        key = self.next_tag(key)
        result, detail = self.model.lookup(key)
        # The first key after a sync follows register accesses, so it cannot be back to back.
        back_to_back = back_to_back and self.outstanding > 0
        flags |= (KEY_MEASURE if measure else 0) | (KEY_BACK_TO_BACK if back_to_back else 0)
        self.emit(OP_KEY, flags=flags, count=gap, first=result, second=result, third=result, key=key)
        self.outstanding += 1
        self.keys += 1
        return result, detail

    def key_switch(self, key, after, group=0, gap=0):
        """A key that races with an event; after is the model as it stands after the event."""
        key = self.next_tag(key)
        before_model = copy.deepcopy(self.model)
        first, _ = before_model.lookup(key)
        second, _ = after.lookup(key)
        self.emit(OP_KEY, flags=KEY_ALT_SWITCH, address=group, count=gap, first=first,
                  second=second, third=second, key=key)
        self.outstanding += 1
        self.keys += 1
        return first, second

    def key_epoch(self, key, before, after, epoch, gap=0):
        key = self.next_tag(key)
        first, _ = before.lookup(key)
        second, _ = after.lookup(key)
        self.emit(OP_KEY, flags=KEY_EPOCH, count=gap, first=first, second=second, third=second,
                  epoch=epoch, key=key)
        self.outstanding += 1
        self.keys += 1
        return first, second

    def key_either(self, key, first_model, second_model, gap=0):
        """A key that races with a register write; each model stands for one side of it."""
        key = self.next_tag(key)
        first, _ = first_model.lookup(key)
        second, _ = second_model.lookup(key)
        self.emit(OP_KEY, flags=KEY_EITHER, count=gap, first=first, second=second, third=second, key=key)
        self.outstanding += 1
        self.keys += 1
        return key

    def key_phases(self, key, results, gap=0, back_to_back=True):
        key = self.next_tag(key)
        tag = key & 0xFF
        values = [(r & 0x00FFFF) | (tag << 16) for r in results]
        self.emit(OP_KEY, flags=KEY_ALT_PHASE | (KEY_BACK_TO_BACK if back_to_back else 0),
                  count=gap, first=values[0], second=values[1], third=values[2], key=key)
        self.outstanding += 1
        self.keys += 1
        return key

    def sync(self):
        self.emit(OP_SYNC)
        self.outstanding = 0

    # Register port
    def write(self, address, data, concurrent=False):
        if self.outstanding and not concurrent:
            self.sync()
        self.model.write(address, data)
        self.emit(OP_WRITE, address=address, data=data)

    def read(self, address, mask=0xFFFFFFFF, concurrent=False, expect=None):
        if self.outstanding and not concurrent:
            self.sync()
        value = self.model.read(address)
        if expect is not None:
            assert value & mask == expect & mask, \
                '%s: model reads %08x at %04x, the run expects %08x' % (self.name, value, address, expect)
        self.emit(OP_READ, address=address, data=value, mask=mask)
        return value

    def read_range(self, address, low, high):
        """A read whose value depends on a number of ticks that only lies within bounds."""
        if self.outstanding:
            self.sync()
        self.emit(OP_READ_RANGE, address=address, data=low, count=high)

    def background_write(self, address, data):
        """A write that waits for an event the program drives from the TAP.

        The model is not changed here: the caller applies the write where it lands.
        """
        self.emit(OP_WRITE, flags=WRITE_BACKGROUND, address=address, data=data)

    def read_either(self, address, first, second, mask=0xFFFFFFFF):
        if self.outstanding:
            self.sync()
        self.emit(OP_READ, flags=READ_ALT, address=address, data=first, mask=mask, count=second)

    def poll(self, address, value, mask, tries=400):
        if self.outstanding:
            self.sync()
        self.emit(OP_POLL, address=address, data=value, mask=mask, count=tries)

    def table_write(self, address, value, concurrent=False):
        for word in range(4):
            self.write(address | word, (value >> (32 * word)) & 0xFFFFFFFF, concurrent)

    def table_read(self, address, mask=MASK128):
        value = 0
        for word in range(4):
            value |= self.read(address | word, (mask >> (32 * word)) & 0xFFFFFFFF) << (32 * word)
        return value

    def write_rule(self, table, masked, priority, action, meter=NO_METER, concurrent=False,
                   check_free=True):
        index = rule_index(table, masked)
        if check_free:
            assert not self.model.rules[table][index] >> 127, \
                '%s: rule index %d of table %d is taken' % (self.name, index, table)
        self.table_write(rule_address(table, index), rule_word(masked, priority, action, meter),
                         concurrent)
        return index

    def set_mask(self, table, mask):
        for word in range(4):
            self.write(REG_MASK + 4 * table + word,
                       (mask >> (32 * word)) & (0xFFFFFF if word == 3 else 0xFFFFFFFF))

    def clear_counters(self):
        for counter in range(8):
            self.write(REG_COUNTER + counter, 0)

    def check_counters(self):
        for counter in range(8):
            self.read(REG_COUNTER + counter)

    # Control
    def wait(self, cycles):
        self.emit(OP_WAIT, count=cycles)

    def wait_time(self, value, tries=600):
        if self.outstanding:
            self.sync()
        self.emit(OP_WAIT_TIME, data=value, count=tries)
        self.model.advance_time(value)

    def phase(self, number):
        self.emit(OP_PHASE, count=number)

    def horizon(self, cycles=FIXED_TIME_HORIZON):
        self.emit(OP_HORIZON, count=cycles)

    def ready_pattern(self, mode, seed=1):
        self.emit(OP_READY, data=mode, count=seed)

    def end(self):
        self.sync()
        self.emit(OP_END)

    def reset_access(self, address, data, delay, cycles, write, before, after, in_reset=False, id_timeout=0):
        """A register access met by a core reset.

        before is the value that the access leaves (read data, or the read-back of a
        write) if it was acknowledged before rst_n fell, after the value otherwise. The
        model is reset; the caller writes the register again to know it.
        """
        if self.outstanding:
            self.sync()
        flags = (ACCESS_WRITE if write else 0) | (ACCESS_IN_RESET if in_reset else 0)
        self.emit(OP_RESET_ACCESS, flags=flags, address=address, data=data, count=delay, mask=cycles,
                  third=id_timeout, expected=after, key=before)
        self.model.core_reset()
        self.epochs += 1

    # TAP
    def tap_ir(self, instruction, length=4, pause_after=0, stop=0, status=0, status_mask=0, figure=False):
        """An IR scan; with stop, TCK stands low after the falling edge in Update-IR for
        that many clk cycles, and STATUS is read under status_mask at the end."""
        self.emit(OP_TAP_IR, flags=TAP_FIGURE_START if figure else 0, data=instruction, count=length,
                  address=pause_after, expected=stop, first=status, second=status_mask)

    def tap_stop_reset(self, state, status, restart=0, reset_delay=20, reset_cycles=4, running=False,
                       crossing=False):
        """A core reset after the falling edge of TCK in a controller state, and the
        MBIST_STATUS capture that follows. TCK stands low until restart clk cycles
        after the release, or with running keeps its period."""
        flags = (STOP_TCK_RUNNING if running else 0) | (STOP_DONE_CROSSING if crossing else 0)
        self.emit(OP_TAP_STOP_RESET, flags=flags, address=state, data=reset_delay, mask=reset_cycles,
                  count=restart, expected=status)
        self.model.core_reset()

    def tap_tlr(self, stop=0, status=0, status_mask=0):
        self.emit(OP_TAP_TLR, count=stop, data=status, mask=status_mask)

    def tck_period(self, nanoseconds):
        self.emit(OP_TCK_PERIOD, data=int(nanoseconds * 1000))

    def watchdog(self, cycles):
        self.emit(OP_WATCHDOG, count=cycles)

    def tap_dr(self, length, tdi, expect, mask=None, pause_after=0):
        mask = (1 << length) - 1 if mask is None else mask
        self.emit(OP_TAP_DR, data=tdi, count=length, mask=mask, expected=expect, address=pause_after)

    def tap_idle(self, cycles):
        self.emit(OP_TAP_IDLE, count=cycles)

    def write_hex(self, folder):
        path = os.path.join(folder, self.name + '.hex')
        with open(path, 'w') as handle:
            handle.write('// Generated by model/nunatak_model.py (run %s); do not edit.\n' % self.name)
            for line in self.notes:
                handle.write('// %s\n' % line)
            for value in self.records:
                handle.write('%096x\n' % value)
        return path


# COMMON SET-UP
def wait_init(program):
    program.poll(REG_STATUS, STATUS_TABLES_CLEARED, STATUS_INIT_BUSY | STATUS_TABLES_CLEARED)


def address(text):
    parts = [int(p) for p in text.split('.')]
    return (parts[0] << 24) | (parts[1] << 16) | (parts[2] << 8) | parts[3]


def random_client(rng, subnet='10.1'):
    a, b = [int(p) for p in subnet.split('.')]
    return address('%d.%d.%d.%d' % (a, b, rng.randrange(0, 256), rng.randrange(1, 255)))


# RUN: WORKLOAD
def run_workload(rng):
    p = Program('workload')
    p.notes.append('Sustained mix: service flows with inserts and hits, replies, blocked subnets, metered ports, misses.')
    p.horizon()
    wait_init(p)
    p.read(REG_ID)
    p.read(REG_STATUS, expect=STATUS_CORE_RESET | STATUS_TABLES_CLEARED)
    p.write(REG_STATUS, STATUS_CORE_RESET | STATUS_TABLES_CLEARED)
    p.read(REG_STATUS, expect=0)

    # Masks: exact flow, service, source subnet, VLAN and port
    masks = [
        field_mask('src', 'dst', 'sport', 'dport', 'proto'),
        field_mask('dst', 'dport', 'proto'),
        field_mask('src', src_prefix=24),
        field_mask('vlan', 'port'),
    ]
    for table, mask in enumerate(masks):
        p.set_mask(table, mask)
    p.write(REG_CONFIG, DENY)

    # Meters
    meter_settings = {0: (0, 60000), 1: (0, 30000), 2: (0, 200000), 3: (0, 9000),
                      4: (0, 45000), 5: (0, 15000), 8: (0, 25000), 9: (0, 12000)}
    for meter, (rate, burst) in meter_settings.items():
        p.write(REG_METER + 4 * meter, rate)
        p.write(REG_METER + 4 * meter + 1, burst)

    # Service rules, table 1
    servers = [address('192.168.10.%d' % i) for i in (5, 6, 7, 8)]
    services = []
    for i, (server, port, proto, action, meter) in enumerate([
            (servers[0], 443, 6, TRACK, 0), (servers[0], 80, 6, TRACK, 1),
            (servers[1], 53, 17, TRACK, 2), (servers[1], 123, 17, PERMIT, NO_METER),
            (servers[2], 8883, 6, TRACK, 3), (servers[2], 13400, 6, TRACK, 4),
            (servers[3], 30490, 17, TRACK, 5), (servers[3], 22, 6, DENY, NO_METER),
            (servers[3], 443, 6, TRACK, NO_METER), (servers[2], 514, 17, PERMIT, NO_METER)]):
        masked = make_key(0, server, 0, port, proto) >> 24 & masks[1]
        p.write_rule(1, masked, 8, action, meter)
        services.append((server, port, proto, action))

    # Blocked and management subnets, table 2
    blocked = [address('10.1.%d.0' % n) for n in (13, 66, 200)]
    for subnet in blocked:
        p.write_rule(2, (make_key(subnet, 0, 0, 0, 0) >> 24) & masks[2], 10, DENY)
    management = address('10.9.1.0')
    p.write_rule(2, (make_key(management, 0, 0, 0, 0) >> 24) & masks[2], 4, TRACK)

    # VLAN and port rules, table 3
    vlan_rules = [(100, 1, PERMIT, 8), (100, 2, PERMIT, 9), (200, 3, PERMIT, NO_METER),
                  (300, 4, RESERVED, NO_METER), (101, 5, TRACK, NO_METER)]
    for vlan, port, action, meter in vlan_rules:
        p.write_rule(3, (make_key(0, 0, 0, 0, 0, vlan, port) >> 24) & masks[3], 2, action, meter)

    # Exact flows, table 0
    exact = []
    for _ in range(4):
        flow = make_key(random_client(rng), servers[0], rng.randrange(1024, 65536), 443, 6)
        p.write_rule(0, match_key(flow) & masks[0], 15, DENY)
        exact.append(flow)

    p.read(rule_address(1, rule_index(1, (make_key(0, servers[0], 0, 443, 6) >> 24) & masks[1])))
    p.sync()

    # Traffic
    p.phase(1)
    flows = []
    for _ in range(420):
        server, port, proto, action = rng.choice(services)
        vlan, ingress = rng.choice([(100, 1), (100, 2), (200, 3), (101, 5)])
        flows.append(make_key(random_client(rng), server, rng.randrange(1024, 65536), port, proto,
                              vlan, ingress))
    opened = []
    lengths = [64, 64, 64, 128, 256, 512, 576, 1024, 1500, 1518]
    for i in range(3000):
        choice = rng.random()
        length = rng.choice(lengths)
        if choice < 0.30 or not opened:
            flow = flows[rng.randrange(len(flows))]
            key = with_fields(flow, length=length)
            if flow not in opened:
                opened.append(flow)
        elif choice < 0.62:
            flow = rng.choice(opened)
            key = with_fields(reverse_key(flow), vlan=200, port=7, length=length)
        elif choice < 0.72:
            subnet = rng.choice(blocked)
            key = make_key(subnet | rng.randrange(1, 255), rng.choice(servers), rng.randrange(1024, 65536),
                           rng.choice([80, 443, 22]), 6, 100, 1, length)
        elif choice < 0.84:
            vlan, ingress = rng.choice([(100, 1), (100, 2), (300, 4), (101, 5)])
            key = make_key(random_client(rng, '10.4'), address('172.16.0.%d' % rng.randrange(1, 9)),
                           rng.randrange(1024, 65536), rng.randrange(1, 1024), 17, vlan, ingress, length)
        elif choice < 0.88:
            key = make_key(management | rng.randrange(1, 255), rng.choice(servers),
                           rng.randrange(1024, 65536), 22, 6, 100, 2, length)
        elif choice < 0.90:
            key = with_fields(rng.choice(exact), length=length)
        else:
            key = make_key(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(16),
                           rng.getrandbits(16), rng.choice([6, 17, 1]), rng.getrandbits(12),
                           rng.getrandbits(4), length)
        p.key(key, measure=True)
    p.sync()

    # Read-back
    p.phase(2)
    p.check_counters()
    for meter in meter_settings:
        p.read(REG_METER + 4 * meter + 2)
    placed = sorted(p.model.conn)[:6] + sorted(p.model.conn)[-6:]
    for subtable, bucket, way in placed:
        p.table_read(conn_address(subtable, bucket, way))
    for subtable, bucket, way in [(0, 0, 0), (1, 511, 1)]:
        if (subtable, bucket, way) not in p.model.conn:
            p.table_read(conn_address(subtable, bucket, way))
    p.read(REG_STATUS, expect=0)
    p.end()
    counters = p.model.counters
    p.notes.append('Model counts: keys %d, rule hits %d, connection hits %d, inserts %d, insert failures %d, '
                   'meter exceeded %d, denied %d.' % (counters[CNT_KEYS], counters[CNT_RULE_HIT],
                                                       counters[CNT_CONN_HIT], counters[CNT_INSERT],
                                                       counters[CNT_INSERT_FAIL], counters[CNT_METER_EXCEEDED],
                                                       counters[CNT_DENY]))
    return p


def service_setup(program, default=DENY):
    """Masks and default action shared by the directed runs."""
    masks = [
        field_mask('src', 'dst', 'sport', 'dport', 'proto'),
        field_mask('dst', 'dport', 'proto'),
        field_mask('src', src_prefix=24),
        field_mask('vlan', 'port'),
    ]
    for table, mask in enumerate(masks):
        program.set_mask(table, mask)
    program.write(REG_CONFIG, default)
    return masks


def rule_key(masks, table, key):
    return match_key(key) & masks[table]


SERVER = address('192.168.10.5')
SERVER_B = address('192.168.10.6')


# RUN: CORE RESET
def run_reset_core(rng):
    p = Program('reset_core')
    p.notes.append('Core reset alone in mid-traffic, a request held across it, a reset between staged writes, a reset in test mode, '
                   'and resets that meet register accesses and STATUS writes.')
    p.horizon()
    wait_init(p)
    p.read(REG_STATUS, expect=STATUS_CORE_RESET | STATUS_TABLES_CLEARED)
    p.write(REG_STATUS, STATUS_CORE_RESET | STATUS_TABLES_CLEARED)
    masks = service_setup(p, PERMIT)
    p.write_rule(1, rule_key(masks, 1, make_key(0, SERVER, 0, 80, 6)), 5, DENY)
    p.write_rule(2, rule_key(masks, 2, make_key(address('10.1.7.0'), 0, 0, 0, 0)), 6, PERMIT, 0)
    p.write(REG_METER + 1, 1500)
    for meter in range(1, p.model.meters):
        p.write(REG_METER + 4 * meter, 0x0100 + meter)
        p.write(REG_METER + 4 * meter + 1, 0x8000 + meter)
    p.write(REG_TIMEOUT_EST, 0x2222)
    p.write(REG_TICK_DIV, 0x7777)
    p.write(REG_METER_DIV, 0x6666)
    p.write(REG_TIMEOUT_NEW, 0x0333)

    def mixed_key():
        choice = rng.randrange(3)
        if choice == 0:
            return make_key(random_client(rng), SERVER, rng.randrange(1024, 65536), 80, 6, 5, 1, 64)
        if choice == 1:
            return make_key(address('10.1.7.%d' % rng.randrange(1, 255)), SERVER_B, rng.randrange(1024, 65536),
                            443, 6, 5, 1, 100)
        return make_key(random_client(rng, '10.3'), SERVER_B, rng.randrange(1024, 65536), 53, 17, 5, 1, 80)

    # Traffic before the reset
    p.phase(1)
    for _ in range(40):
        p.key(mixed_key())
    p.sync()

    # Reset in mid-traffic, with a key offered through it and a read held across it
    p.phase(2)
    after = Model()
    for i in range(320):
        p.key_epoch(mixed_key(), p.model, after, epoch=1)
    p.wait(300)
    p.emit(OP_CORE_RESET, flags=RESET_READ, address=REG_ID, data=ID_REGISTER, count=12)
    p.sync()
    p.model = after
    p.emit(OP_COUNT_CHECK, address=REG_COUNTER + CNT_KEYS)
    p.emit(OP_COUNT_CHECK, address=REG_COUNTER + CNT_DENY)
    p.model.counters = [0] * 8
    p.clear_counters()

    # Everything in the core domain is back at its reset value
    p.read(REG_STATUS, expect=STATUS_CORE_RESET | STATUS_TABLES_CLEARED)
    for register in (REG_CONFIG, REG_TIME, REG_TICK_DIV, REG_METER_DIV, REG_TIMEOUT_NEW, REG_TIMEOUT_EST):
        p.read(register)
    for register in range(REG_MASK, REG_MASK + 16):
        p.read(register)
    for register in range(REG_METER, REG_METER + 4 * p.model.meters):
        if register & 3 != 3:
            p.read(register)
    p.table_read(rule_address(1, rule_index(1, rule_key(masks, 1, make_key(0, SERVER, 0, 80, 6)))))
    p.write(REG_STATUS, STATUS_CORE_RESET | STATUS_TABLES_CLEARED)
    p.read(REG_STATUS, expect=0)

    # Reset between the third and fourth write of a staged rule
    p.phase(3)
    masks = service_setup(p, PERMIT)
    target = make_key(random_client(rng), SERVER, 40000, 8080, 6, 5, 1, 64)
    masked = rule_key(masks, 1, target)
    index = rule_index(1, masked)
    word = rule_word(masked, 9, DENY, NO_METER)
    for part in range(3):
        p.write(rule_address(1, index, part), (word >> (32 * part)) & 0xFFFFFFFF)
    p.emit(OP_CORE_RESET, count=4)
    p.model.core_reset()
    p.write(rule_address(1, index, 3), (word >> 96) & 0xFFFFFFFF)
    p.read(REG_STATUS, expect=STATUS_CORE_RESET | STATUS_TABLES_CLEARED | STATUS_COMMIT_ERROR)
    p.table_read(rule_address(1, index))
    for _ in range(4):
        p.key(with_fields(target, sport=rng.randrange(1024, 65536)))
    p.key(target)
    p.read(REG_COUNTER + CNT_RULE_HIT, expect=0)

    # A whole rule after the reset commits and the error stays until cleared
    p.phase(4)
    masks = service_setup(p, PERMIT)
    p.write_rule(1, masked, 9, DENY)
    p.read(REG_STATUS, expect=STATUS_CORE_RESET | STATUS_TABLES_CLEARED | STATUS_COMMIT_ERROR)
    p.table_read(rule_address(1, index))
    for _ in range(30):
        p.key(mixed_key())
        p.key(with_fields(target, sport=rng.randrange(1024, 65536)))
    p.write(REG_STATUS, STATUS_COMMIT_ERROR)
    p.read(REG_STATUS, expect=STATUS_CORE_RESET | STATUS_TABLES_CLEARED)

    # A commit with a word missing is dropped and flagged
    p.write(rule_address(1, index, 0), 0)
    p.write(rule_address(1, index, 1), 0)
    p.write(rule_address(1, index, 3), 0)
    p.read(REG_STATUS, expect=STATUS_CORE_RESET | STATUS_TABLES_CLEARED | STATUS_COMMIT_ERROR)
    p.table_read(rule_address(1, index))
    p.key(target)
    p.check_counters()

    # Register-port reset while a table read waits for the init sweep. The read
    # raised in the first cycle after the release is served only once the core
    # has finished the dropped one, so it comes after the sweep.
    p.phase(5)
    p.emit(OP_CORE_RESET, count=4)
    p.model.core_reset()
    p.emit(OP_REG_RESET_WRITE, flags=RESET_ACCESS_READ, address=conn_address(0, 10, 0), count=3)
    p.read(REG_ID)
    p.read(REG_STATUS)

    # Core reset in test mode, where rst_n reaches the core without the
    # synchronizer. A pulse shorter than one cycle falls while the first key
    # stands between bank compare and merge, and no key accepted before it may
    # leave a verdict. Traffic is not defined in test mode, so the verdicts of
    # the keys served after the reset are taken but not judged.
    # The normal reset ahead of it gives the bench the time from release to the
    # first key_ready, which the test-mode reset must beat by the two
    # synchronizer edges.
    p.phase(6)
    wait_init(p)
    p.emit(OP_CORE_RESET, count=4)
    p.model.core_reset()
    wait_init(p)
    p.write(REG_STATUS, STATUS_CORE_RESET | STATUS_TABLES_CLEARED)
    p.write(REG_CONFIG, PERMIT)
    p.tap_ir(IR_SCAN_MODE)
    for _ in range(12):
        p.key(mixed_key(), flags=KEY_UNCHECKED)
    p.emit(OP_TEST_RESET, count=4)
    p.sync()
    p.model.core_reset()
    p.tap_ir(IR_BYPASS)
    p.emit(OP_COUNT_CHECK, address=REG_COUNTER + CNT_KEYS)
    p.read(REG_STATUS, expect=STATUS_CORE_RESET | STATUS_TABLES_CLEARED)
    p.read(REG_CONFIG, expect=0)
    p.clear_counters()
    for _ in range(20):
        p.key(mixed_key())
    p.check_counters()

    # Core resets that meet a register access 0 to 40 cycles after its
    # request rose. An access acknowledged before rst_n fell was undone by the
    # reset. Any other is performed once after it, so a write lands and a read
    # returns the value after the reset.
    p.phase(7)
    resets = [(REG_CONFIG, 0x1, 0), (REG_TIMEOUT_NEW, 0x1357, 0x100)]
    for number in range(30):
        register, value, reset_value = resets[number % 2]
        delay = rng.randrange(0, 41)
        cycles = (1, 4, 24)[number % 3]
        if number % 4 < 2:
            p.reset_access(register, value, delay, cycles, write=True, before=reset_value, after=value)
        else:
            p.write(register, value)
            p.reset_access(register, 0, delay, cycles, write=False, before=value, after=reset_value)
        p.write(register, reset_value)

    # A connection read met by the reset. Performed after it, the read waits
    # for the init sweep and returns 0, and ID is then served at once.
    flow_key = make_key(address('10.1.77.7'), SERVER_B, 45500, 7100, 17, 5, 1, 64)
    tuple_value = canonical(flow_key)[0]
    place = conn_address(0, conn_hash(0, tuple_value), 1)
    for delay, cycles in ((2, 4), (9, 4), (17, 4), (30, 4), (20, 1), (23, 1), (26, 1), (29, 1), (32, 1), (35, 1)):
        p.table_write(place, conn_entry(tuple_value, 0, STATE_NEW, 0))
        p.reset_access(place, 0, delay, cycles, write=False, before=tuple_value & 0xFFFFFFFF, after=0, id_timeout=10)
        p.read(place)

    # CORE_RESET cleared by a STATUS write whose request rose before the core
    # left reset stays set, whether the write was performed before the reset
    # or again after it.
    p.phase(8)
    for number in range(20):
        status = STATUS_CORE_RESET | STATUS_TABLES_CLEARED
        if number < 16:
            p.reset_access(REG_STATUS, STATUS_CORE_RESET, rng.randrange(0, 15), 2 + number % 4, write=True,
                           before=status, after=status)
        else:
            p.reset_access(REG_STATUS, STATUS_CORE_RESET, number - 15, 5, write=True, before=status, after=status,
                           in_reset=True)
    p.write(REG_STATUS, STATUS_CORE_RESET)
    p.read(REG_STATUS, expect=STATUS_TABLES_CLEARED)
    p.end()
    return p


# RUN: REGISTER-PORT AND TAP RESETS
def run_reset_reg_tap(rng):
    p = Program('reset_reg_tap')
    p.notes.append('Register-port reset and TAP reset, each alone in mid-traffic, with an access right after each.')
    p.horizon()
    wait_init(p)
    masks = service_setup(p, TRACK)
    p.write_rule(1, rule_key(masks, 1, make_key(0, SERVER, 0, 443, 6)), 5, TRACK, 2)
    p.write_rule(2, rule_key(masks, 2, make_key(address('10.1.66.0'), 0, 0, 0, 0)), 7, DENY)
    p.write(REG_METER + 8, 0)
    p.write(REG_METER + 9, 20000)
    p.write(REG_TIMEOUT_EST, 0x1000)

    flows = [make_key(random_client(rng), SERVER, rng.randrange(1024, 65536), 443, 6, 7, 2, 200)
             for _ in range(40)]

    def traffic(count):
        for _ in range(count):
            choice = rng.randrange(4)
            flow = rng.choice(flows)
            if choice == 0:
                p.key(flow, gap=rng.randrange(3))
            elif choice == 1:
                p.key(reverse_key(flow), gap=rng.randrange(3))
            elif choice == 2:
                p.key(make_key(address('10.1.66.%d' % rng.randrange(1, 255)), SERVER, 1000, 443, 6, 7, 2, 64),
                      gap=rng.randrange(3))
            else:
                p.key(make_key(random_client(rng, '10.5'), SERVER_B, rng.randrange(1024, 65536),
                               rng.randrange(1, 1024), 17, 7, 2, 90), gap=rng.randrange(3))

    # Register-port reset with a write in flight, verdicts taken with gaps
    p.phase(1)
    p.ready_pattern(1, seed=0x3A5C)
    traffic(300)
    p.wait(200)
    p.emit(OP_REG_RESET_WRITE, address=REG_TIMEOUT_EST, data=0x1234, count=1)
    p.read_either(REG_TIMEOUT_EST, 0x1000, 0x1234)
    p.wait(150)
    p.emit(OP_REG_RESET_WRITE, address=REG_METER + 4 * 10 + 1, data=0x4321, count=2)
    p.read_either(REG_METER + 4 * 10 + 1, 0, 0x4321)
    p.write(REG_TIMEOUT_EST, 0x1000)
    p.write(REG_METER + 4 * 10 + 1, 0)
    p.read(REG_TIMEOUT_EST)
    p.read(REG_ID)
    p.check_counters()

    # Register-port reset during a rule commit: the word is either old or new
    target = make_key(address('10.1.99.99'), address('172.16.99.99'), 1, 2, 6)
    masked = rule_key(masks, 0, target)
    index = rule_index(0, masked)
    word = rule_word(masked, 3, PERMIT, NO_METER)
    for part in range(3):
        p.write(rule_address(0, index, part), (word >> (32 * part)) & 0xFFFFFFFF)
    p.emit(OP_REG_RESET_WRITE, address=rule_address(0, index, 3), data=word >> 96, count=1)
    for part in range(4):
        p.read_either(rule_address(0, index, part), 0, (word >> (32 * part)) & 0xFFFFFFFF)
    p.read(REG_STATUS, mask=STATUS_COMMIT_ERROR, expect=0)
    p.table_write(rule_address(0, index), word)
    p.table_read(rule_address(0, index))
    p.key(with_fields(target, vlan=7, port=2))

    # TAP reset in mid-traffic, the first edge after release taking TMS low
    p.phase(2)
    p.tap_ir(IR_BYPASS)
    traffic(300)
    p.wait(100)
    p.emit(OP_TAP_RESET, flags=TAP_FIRST_EDGE_LOW, count=3)
    p.tap_dr(32, 0, IDCODE)
    p.tap_ir(IR_BYPASS)
    p.tap_dr(8, 0x5A, (0x5A << 1) & 0xFF)

    # TAP reset with TMS high at the first edge
    p.emit(OP_TAP_RESET, count=2)
    p.tap_dr(32, 0xFFFFFFFF, IDCODE)
    p.tap_ir(IR_IDCODE)
    p.tap_dr(32, 0, IDCODE)

    # Scans through the pause states, and empty scans
    p.tap_ir(IR_BYPASS, pause_after=2)
    p.tap_dr(12, 0xC35, (0xC35 << 1) & 0xFFF, pause_after=5)
    p.tap_dr(0, 0, 0)
    p.tap_ir(0, length=0)
    p.tap_dr(32, 0, IDCODE, pause_after=17)
    p.tap_ir(IR_MBIST_STATUS, pause_after=3)
    p.tap_dr(17, 0x1FFFF, 0)
    p.tap_ir(IR_IDCODE)
    p.sync()
    p.ready_pattern(0)
    p.check_counters()
    for subtable, bucket, way in sorted(p.model.conn)[:8]:
        p.table_read(conn_address(subtable, bucket, way))
    p.read(REG_METER + 8 + 2)

    # Register map corners: unmapped addresses, read-only registers, field widths
    p.phase(3)
    for register in (0x0008, 0x000F, 0x0028, 0x00FF, 0x0103, REG_METER + 4 * 50, 0x1000, 0x6000, 0xFFFF):
        p.read(register)
    p.write(0x0008, 0x1234)
    p.read(0x0008)
    p.write(REG_ID, 0)
    p.read(REG_ID)
    p.write(REG_TIME, 5)
    p.read(REG_TIME)
    p.write(REG_METER + 2, 77)
    p.read(REG_METER + 2)
    p.write(REG_STATUS, STATUS_INIT_BUSY | STATUS_BIST_ACTIVE)
    p.read(REG_STATUS)
    p.write(REG_MASK + 3, 0xFFFFFFFF)
    p.read(REG_MASK + 3)
    p.write(REG_TIMEOUT_EST, 0xABCD1234)
    p.read(REG_TIMEOUT_EST)
    p.write(REG_METER + 4 * 3 + 1, 0xFFFFFFFF)
    p.read(REG_METER + 4 * 3 + 1)
    p.write(REG_METER + 4 * 3, 0xFFFFFFFF)
    p.read(REG_METER + 4 * 3)
    p.write(REG_CONFIG, 0xFFFFFFFF)
    p.read(REG_CONFIG)
    for _ in range(6):
        p.key(make_key(random_client(rng, '10.5'), SERVER_B, rng.randrange(1024, 65536), 7, 17, 7, 9, 64))
    p.read(REG_COUNTER + CNT_DENY)
    p.end()
    return p


# RUN: RULE LOADS
def same_index_pair(rng, table, mask, base_key):
    """Two masked keys that differ in their stored part and share one index."""
    first = match_key(base_key) & mask
    index = rule_index(table, first)
    while True:
        upper = (first >> 9) ^ (rng.getrandbits(111) & (mask >> 9))
        if upper == first >> 9:
            continue
        low = index ^ rule_fold(table, upper)
        second = (upper << 9) | low
        if second & ~mask & MASK120 == 0 and second != first:
            return first, second


def run_rule_load(rng):
    p = Program('rule_load')
    p.notes.append('Rule commits during traffic, two rules on one index, and the 128-bit read holding register.')
    p.horizon()
    wait_init(p)
    masks = service_setup(p, DENY)
    base_rules = [
        (0, make_key(address('10.1.1.1'), SERVER, 5555, 80, 6), 15, DENY),
        (1, make_key(0, SERVER, 0, 80, 6), 5, PERMIT),
        (2, make_key(address('10.1.13.0'), 0, 0, 0, 0), 9, DENY),
        (3, make_key(0, 0, 0, 0, 0, 100, 1), 2, PERMIT),
    ]
    for table, key, priority, action in base_rules:
        p.write_rule(table, rule_key(masks, table, key), priority, action)

    # New rules, one per table, each committed during the stream
    p.phase(1)
    new_rules = [
        (0, make_key(address('10.1.2.2'), SERVER_B, 6000, 443, 6), 14, DENY),
        (1, make_key(0, SERVER_B, 0, 443, 6), 6, PERMIT),
        (2, make_key(address('10.1.99.0'), 0, 0, 0, 0), 8, DENY),
        (3, make_key(0, 0, 0, 0, 0, 200, 3), 3, PERMIT),
    ]
    afters = []
    for table, key, priority, action in new_rules:
        after = copy.deepcopy(p.model)
        masked = rule_key(masks, table, key)
        after.rules[table][rule_index(table, masked)] = rule_word(masked, priority, action, NO_METER)
        afters.append(after)

    def racing_key(group):
        if group == 0:
            return make_key(address('10.1.2.2'), SERVER_B, 6000, 443, 6, 1, 1, 64)
        if group == 1:
            return make_key(random_client(rng, '10.7'), SERVER_B, rng.randrange(1024, 65536), 443, 6, 1, 1, 64)
        if group == 2:
            return make_key(address('10.1.99.%d' % rng.randrange(1, 255)), SERVER, 3000, 25, 6, 1, 1, 64)
        return make_key(random_client(rng, '10.8'), address('172.16.1.1'), 2000, 161, 17, 200, 3, 64)

    def steady_key():
        choice = rng.randrange(4)
        if choice == 0:
            return make_key(random_client(rng), SERVER, rng.randrange(1024, 65536), 80, 6, 1, 1, 64)
        if choice == 1:
            return make_key(address('10.1.13.%d' % rng.randrange(1, 255)), SERVER, 4000, 80, 6, 1, 1, 64)
        if choice == 2:
            return make_key(address('10.1.1.1'), SERVER, 5555, 80, 6, 1, 1, 64)
        return make_key(random_client(rng, '10.6'), address('172.16.9.9'), 1000, 7, 17, 100, 1, 64)

    p.ready_pattern(1, seed=0x1F2E)
    for i in range(560):
        if rng.random() < 0.35:
            group = rng.randrange(4)
            p.key_switch(racing_key(group), afters[group], group=group, gap=rng.randrange(3))
        else:
            p.key(steady_key(), gap=rng.randrange(3))
    for table, key, priority, action in new_rules:
        p.wait(180)
        p.write_rule(table, rule_key(masks, table, key), priority, action, concurrent=True)
    p.sync()
    p.ready_pattern(0)
    p.model.counters = [0] * 8
    p.clear_counters()
    for group in range(4):
        for _ in range(3):
            p.key(racing_key(group))

    # Two rules with one index in one table: the second commit replaces the word
    p.phase(2)
    first, second = same_index_pair(rng, 2, masks[2], make_key(address('10.2.3.0'), 0, 0, 0, 0))
    index = rule_index(2, first)
    p.table_read(rule_address(2, index))
    p.write_rule(2, first, 7, PERMIT)
    p.table_read(rule_address(2, index))
    p.key((first << 24) | (SERVER_B << 80) | (1 << 8))
    p.write_rule(2, second, 11, DENY, check_free=False)
    p.table_read(rule_address(2, index))
    p.key((first << 24) | (SERVER_B << 80) | (1 << 8))
    p.key((second << 24) | (SERVER_B << 80) | (1 << 8))

    # Holding register: words 1 to 3 come from the word-0 read
    p.phase(3)
    p.write(REG_CONFIG, TRACK)
    flow = key_with_buckets(make_key(address('10.1.40.4'), SERVER_B, 33000, 9000, 6, 1, 1, 64), bucket0=77)
    place = conn_address(0, 77, 0)
    p.read(place)
    p.key(flow)
    assert (0, 77, 0) in p.model.conn, 'the holding-register flow must land in sub-table 0, way 0'
    p.read(place | 1)
    p.read(place | 2)
    p.read(place | 3)
    p.table_read(place)
    p.read(place)
    p.key(reverse_key(flow))
    p.key(flow)
    p.read(place | 3)
    p.read(place | 1)
    p.table_read(place)
    p.read(place)
    p.table_write(conn_address(0, 78, 1), conn_entry(canonical(flow)[0] ^ 0xFF, 0, STATE_NEW, 0))
    p.read(place | 2)
    p.read(place | 3)
    p.table_read(conn_address(0, 78, 1))
    p.check_counters()

    # Priority merge over every pair of tables, with equal priorities, and
    # verdicts held back long enough to fill the FIFO
    p.phase(4)
    matrix_masks = [field_mask('src', src_prefix=16), field_mask('dst', dst_prefix=16),
                    field_mask('sport'), field_mask('dport')]
    for table, mask in enumerate(matrix_masks):
        p.set_mask(table, mask)
    p.write(REG_CONFIG, DENY)
    priorities = [[3, 7, 9, 12], [3, 6, 9, 13], [2, 7, 10, 12], [3, 6, 10, 15]]
    actions = [PERMIT, DENY, RESERVED, TRACK]
    values = [[0x0A10 + i for i in range(4)], [0xAC10 + i for i in range(4)],
              [20000 + i for i in range(4)], [30000 + i for i in range(4)]]
    for table in range(4):
        for i in range(4):
            fields = [values[0][0] << 16, values[1][0] << 16, 0, 0]
            fields[table] = values[table][i] << 16 if table < 2 else values[table][i]
            key = make_key(fields[0], fields[1], fields[2], fields[3], 6)
            p.write_rule(table, rule_key(matrix_masks, table, key), priorities[table][i], actions[(table + i) % 4])
    p.ready_pattern(2)
    for _ in range(240):
        choice = [rng.randrange(5) for _ in range(4)]
        src = (values[0][choice[0]] << 16 if choice[0] < 4 else 0x0B00 << 16) | rng.getrandbits(16)
        dst = (values[1][choice[1]] << 16 if choice[1] < 4 else 0xAD00 << 16) | rng.getrandbits(16)
        sport = values[2][choice[2]] if choice[2] < 4 else 40000 + rng.randrange(1000)
        dport = values[3][choice[3]] if choice[3] < 4 else 50000 + rng.randrange(1000)
        p.key(make_key(src, dst, sport, dport, 6, 1, 1, 64))
    p.sync()
    p.ready_pattern(0)
    p.check_counters()
    p.end()
    return p


# RUN: ONE FLOW AT FULL RATE
def run_flow(rng):
    p = Program('flow')
    p.notes.append('Back-to-back keys of one flow in both directions, shared buckets, verdict rule cases, '
                   'a register write against keys in flight, CONFIG writes against new flows, and the credit '
                   'after a full FIFO.')
    p.horizon()
    wait_init(p)
    masks = service_setup(p, DENY)
    p.write_rule(1, rule_key(masks, 1, make_key(0, SERVER, 0, 443, 6)), 5, TRACK)
    p.write_rule(1, rule_key(masks, 1, make_key(0, SERVER_B, 0, 8443, 6)), 5, TRACK, 3)
    p.write(REG_METER + 12, 0)
    p.write(REG_METER + 13, 2000)

    # One flow, insert then hits in both directions at full rate
    p.phase(1)
    flow = make_key(address('10.1.20.20'), SERVER, 40001, 443, 6, 3, 2, 100)
    for i in range(40):
        p.key(flow if i % 2 == 0 else reverse_key(flow), back_to_back=i > 0)
    buckets = [conn_hash(s, canonical(flow)[0]) for s in range(2)]
    for subtable in range(2):
        for way in range(2):
            p.table_read(conn_address(subtable, buckets[subtable], way))
    p.read(REG_COUNTER + CNT_INSERT, expect=1)

    # Two new flows on one empty bucket pair in consecutive slots, the first
    # counterexample of the connection-table model: the second must see the first
    p.phase(2)
    pair = flow_group([make_key(address('10.1.23.%d' % (i + 1)), SERVER, 41200 + i, 443, 6, 3, 2, 100)
                       for i in range(2)], 150)
    pair_bucket1 = conn_hash(1, canonical(pair[0])[0])
    inserts = p.model.counters[CNT_INSERT]
    p.read(REG_COUNTER + CNT_INSERT)
    p.key(pair[0])
    p.key(pair[1], back_to_back=True)
    assert (0, 150, 0) in p.model.conn and (1, pair_bucket1, 0) in p.model.conn
    p.table_read(conn_address(0, 150, 0))
    p.table_read(conn_address(1, pair_bucket1, 0))
    p.table_read(conn_address(0, 150, 1))
    p.read(REG_COUNTER + CNT_INSERT, expect=inserts + 2)

    # Five flows on one bucket pair, back to back
    shared = flow_group([make_key(address('10.1.21.%d' % (i + 1)), SERVER, 41000 + i, 443, 6, 3, 2, 100)
                         for i in range(5)], 300)
    for flow_key in shared:
        p.key(flow_key, back_to_back=flow_key is not shared[0])
    for flow_key in shared:
        p.key(reverse_key(flow_key), back_to_back=True)
    for flow_key in shared:
        p.key(flow_key, back_to_back=True)
    for subtable, bucket in ((0, 300), (1, conn_hash(1, canonical(shared[0])[0]))):
        for way in range(2):
            p.table_read(conn_address(subtable, bucket, way))
    p.read(REG_COUNTER + CNT_INSERT_FAIL, expect=2)

    # Each insert followed by its reply in the next slot, then two slots later
    for bucket, distance in ((200, 1), (201, 2)):
        group = flow_group([make_key(address('10.1.22.%d' % (i + 1)), SERVER, 41100 + i, 443, 6, 3, 2, 100)
                            for i in range(5)], bucket)
        bucket1 = conn_hash(1, canonical(group[0])[0])
        order = []
        for i in range(0, 5, distance):
            batch = group[i:i + distance]
            order += batch + [reverse_key(flow_key) for flow_key in batch]
        for i, key in enumerate(order):
            p.key(key, back_to_back=i > 0)
        for subtable, way in ((0, 0), (0, 1), (1, 0), (1, 1)):
            p.table_read(conn_address(subtable, bucket1 if subtable else bucket, way))

    # Verdict rule cases
    p.phase(3)
    p.key(with_fields(reverse_key(flow), vlan=9))
    deny_reverse = reverse_key(flow)
    p.write_rule(0, rule_key(masks, 0, deny_reverse), 15, DENY)
    p.key(deny_reverse)
    p.key(flow)
    p.key(deny_reverse)

    # A denied key's insert is cancelled and the reply must insert
    guarded = make_key(address('10.1.30.30'), SERVER_B, 42000, 8443, 6, 3, 2, 100)
    p.write_rule(0, rule_key(masks, 0, guarded), 12, DENY)
    p.write_rule(3, rule_key(masks, 3, make_key(0, 0, 0, 0, 0, 4, 6)), 1, TRACK)
    for _ in range(2):
        p.key(make_key(random_client(rng), SERVER_B, rng.randrange(1024, 65536), 8443, 6, 3, 2, 100),
              back_to_back=True)
    p.key(guarded, back_to_back=True)
    p.key(with_fields(reverse_key(guarded), vlan=4, port=6), back_to_back=True)
    p.key(guarded, back_to_back=True)
    p.key(with_fields(reverse_key(guarded), vlan=4, port=6), back_to_back=True)

    # The same with the default action tracking
    p.write(REG_CONFIG, TRACK)
    other = make_key(address('10.1.31.31'), SERVER, 42001, 22, 6, 3, 2, 100)
    p.write_rule(0, rule_key(masks, 0, other), 12, DENY)
    p.key(other)
    p.key(reverse_key(other), back_to_back=True)
    p.key(other, back_to_back=True)
    p.key(reverse_key(other), back_to_back=True)
    p.write(REG_CONFIG, DENY)

    # Metered tracking: an exceeded key still inserts
    for i in range(8):
        p.key(make_key(address('10.1.32.%d' % (i + 1)), SERVER_B, 43000 + i, 8443, 6, 3, 2, 600),
              back_to_back=i > 0)
    p.key(make_key(address('10.1.32.8'), SERVER_B, 43007, 8443, 6, 3, 2, 600))
    p.read(REG_METER + 12 + 2)

    # A register write to the other way of a bucket against keys in flight on it
    p.phase(4)
    hot = key_with_buckets(make_key(address('10.1.50.50'), SERVER, 44000, 443, 6, 3, 2, 64),
                           bucket0=410, free=('sport',))
    p.key(hot)
    p.sync()
    assert (0, 410, 0) in p.model.conn
    installed = key_with_buckets(make_key(address('10.1.51.51'), SERVER_B, 45000, 8443, 6, 3, 2, 64),
                                 bucket0=410, free=('sport',))
    for i in range(240):
        p.key(hot if i % 2 else reverse_key(hot))
    p.wait(200)
    p.table_write(conn_address(0, 410, 1), conn_entry(canonical(installed)[0], 0, STATE_NEW, 0), concurrent=True)
    p.sync()
    p.table_read(conn_address(0, 410, 0))
    p.table_read(conn_address(0, 410, 1))
    p.key(installed)
    p.key(reverse_key(installed))
    inserts = p.read(REG_COUNTER + CNT_INSERT)

    # A register write that clears an entry, then the flow inserts again
    p.table_write(conn_address(0, 410, 1), 0)
    p.key(installed)
    p.key(reverse_key(installed))
    p.table_read(conn_address(0, 410, 1))
    p.check_counters()

    # Entries written with last-seen values around the live window, which wraps
    # below zero while TIME is smaller than the timeout
    p.phase(5)
    cases = [(STATE_NEW, 0xFF00), (STATE_NEW, 0xFEFF), (STATE_ESTABLISHED, 0xF000), (STATE_ESTABLISHED, 0xEFFF),
             (STATE_NEW, 0x0001), (STATE_ESTABLISHED, 0xFFFF), (STATE_NEW, 0x0000), (STATE_ESTABLISHED, 0x0002)]
    written = []
    for number in range(16):
        state, last_seen = cases[(number + number // 8) % 8]
        subtable, way = (number >> 1) & 1, number & 1
        flow_key = key_with_buckets(make_key(address('10.1.80.%d' % (number + 1)), SERVER_B, 48000 + number, 7000,
                                             17, 3, 2, 64), bucket0=100 + 2 * number, free=('sport',))
        tuple_value, direction = canonical(flow_key)
        bucket = conn_hash(subtable, tuple_value)
        p.table_write(conn_address(subtable, bucket, way), conn_entry(tuple_value, direction, state, last_seen))
        written.append(flow_key)
    for flow_key in written:
        p.key(reverse_key(flow_key))
    for flow_key in written:
        p.key(flow_key)
    p.check_counters()

    # Register reads of four fixed entries while new flows insert into other
    # buckets at full rate, so that each read slot follows a key that wrote
    # the same way. The entries are established at time 0 and never expire
    # in this run.
    p.phase(6)
    p.write(REG_CONFIG, TRACK)
    fixed = key_with_buckets(make_key(address('10.1.90.90'), SERVER_B, 49000, 7001, 17, 3, 2, 64),
                             bucket0=460, free=('sport',))
    fixed_buckets = [conn_hash(s, canonical(fixed)[0]) for s in range(2)]
    places = [(subtable, fixed_buckets[subtable], way) for subtable in range(2) for way in range(2)]
    for number, (subtable, bucket, way) in enumerate(places):
        p.table_write(conn_address(subtable, bucket, way),
                      conn_entry(canonical(fixed)[0] + number, 0, STATE_ESTABLISHED, 0))
    streamed = 0
    while streamed < 360:
        key = make_key(random_client(rng, '10.4'), SERVER_B, rng.randrange(1024, 65536), 7002, 17, 3, 2, 64)
        tuple_value = canonical(key)[0]
        if [conn_hash(s, tuple_value) for s in range(2)] == fixed_buckets or \
                conn_hash(0, tuple_value) == fixed_buckets[0] or conn_hash(1, tuple_value) == fixed_buckets[1]:
            continue
        p.key(key)
        streamed += 1
    for _ in range(2):
        for subtable, bucket, way in places:
            for word in range(4):
                p.read(conn_address(subtable, bucket, way, word), concurrent=True)
    p.sync()
    p.write(REG_CONFIG, DENY)
    p.check_counters()

    # New flows, one key per slot, while CONFIG changes between deny and track
    # at random moments. A key answered with track must have inserted its
    # entry and a denied one must have left none. Each flow has buckets of
    # its own, so the insert lands in way 0 of sub-table 0. The counters are
    # not followed from here on.
    p.phase(7)
    taken = [{bucket for subtable, bucket, way in p.model.conn if subtable == s} for s in range(2)]
    denying = copy.deepcopy(p.model)
    denying.default_action = DENY
    tracking = copy.deepcopy(p.model)
    tracking.default_action = TRACK
    for _ in range(3):
        flows = []
        while len(flows) < 64:
            key = make_key(random_client(rng, '10.12'), address('172.16.40.%d' % rng.randrange(1, 255)),
                           rng.randrange(1024, 65536), rng.randrange(7100, 7200), 17, 12, 3, 64)
            tuple_value = canonical(key)[0]
            buckets = [conn_hash(subtable, tuple_value) for subtable in range(2)]
            if buckets[0] in taken[0] or buckets[1] in taken[1]:
                continue
            _, detail = copy.deepcopy(tracking).lookup(key)
            assert detail['rule'] is None and detail['conn_hit'] is None
            assert detail['inserted'] == (0, buckets[0], 0)
            taken[0].add(buckets[0])
            taken[1].add(buckets[1])
            flows.append((key, buckets, tuple_value))
        p.write(REG_CONFIG, DENY)
        tags = [p.key_either(key, copy.deepcopy(denying), copy.deepcopy(tracking)) & 0xFF for key, _, _ in flows]
        for value in (TRACK, DENY, TRACK, DENY):
            p.wait(rng.randrange(0, 9))
            p.write(REG_CONFIG, value, concurrent=True)
        p.sync()
        for tag, (key, buckets, tuple_value) in zip(tags, flows):
            p.emit(OP_INSERT_CHECK, address=conn_address(0, buckets[0], 0), data=tuple_value & 0xFFFFFFFF, count=tag)
            p.read(conn_address(0, buckets[0], 1))
            p.read(conn_address(1, buckets[1], 0))
            p.read(conn_address(1, buckets[1], 1))

    # One verdict leaves a full FIFO, alternately at the edge that ends the
    # second and the first cycle of a slot, and key_ready must rise in the
    # next first cycle
    p.phase(8)
    p.emit(OP_CREDIT_CHECK, data=1)
    p.ready_pattern(3)
    for _ in range(32):
        p.key(make_key(random_client(rng, '10.13'), SERVER_B, rng.randrange(1024, 65536), 9999, 17, 3, 2, 64))
    p.wait(800)
    p.ready_pattern(0)
    p.sync()
    p.emit(OP_CREDIT_CHECK, data=0)
    p.end()
    return p


# RUN: AGEING AND TABLE FULL
def run_ageing(rng):
    p = Program('ageing')
    p.notes.append('Insert failure, ageing against exact time stamps, and sweep clears against keys in flight.')
    p.notes.append('TICK_DIV is 4095, so each batch of keys follows a tick and sees one time stamp.')
    wait_init(p)
    masks = service_setup(p, TRACK)
    p.write(REG_TICK_DIV, 4095)
    p.write(REG_TIMEOUT_NEW, 0)

    # Table full at time 0: four flows fill a bucket pair and the fifth fails
    p.phase(1)
    full = flow_group([make_key(address('10.1.60.%d' % (i + 1)), SERVER, 46000 + i, 443, 6, 3, 2, 64)
                       for i in range(5)], 5)
    for flow_key in full:
        p.key(flow_key)
    for flow_key in full:
        p.key(reverse_key(flow_key))

    # One expiring flow in every bucket of sub-table 0
    expiring = [key_with_buckets(make_key(address('10.2.%d.%d' % (b >> 8, b & 255)), SERVER_B, 1024 + b, 80, 6,
                                          3, 2, 64), bucket0=b, free=('sport',))
                for b in range(512)]
    for flow_key in expiring:
        p.key(flow_key)
    p.sync()
    p.read(REG_TIME, expect=0)
    p.check_counters()

    # Time 1: every new entry has expired. Replacement keys leave one idle slot after
    # each, where the sweep runs, and visit the buckets in a scrambled order so that
    # the sweep meets some key on its own bucket whatever its position.
    p.phase(2)
    p.wait_time(1)
    order = list(range(512))
    rng.shuffle(order)
    replacements = {}
    for b in order:
        flow_key = key_with_buckets(make_key(address('10.3.%d.%d' % (b >> 8, b & 255)), SERVER_B, 2048 + b, 80, 6,
                                             3, 2, 64), bucket0=b, free=('sport',))
        replacements[b] = flow_key
        p.key(flow_key, gap=2)
    for b in range(512):
        p.key(reverse_key(replacements[b]))
    p.sync()
    p.read(REG_TIME, expect=1)
    p.write(REG_TIMEOUT_NEW, 0x100)
    p.wait(1400)
    p.check_counters()
    for b in (0, 5, conn_hash(1, canonical(full[0])[0]), 255, 511):
        p.table_read(conn_address(0, b, 0))
        p.table_read(conn_address(1, b, 0))

    # Timeouts of new and established entries at their exact boundary
    p.phase(3)
    p.write(REG_TIMEOUT_NEW, 1)
    p.write(REG_TIMEOUT_EST, 2)
    p.wait_time(2)
    early = [make_key(address('10.4.1.%d' % (i + 1)), SERVER, 47000 + i, 443, 6, 3, 2, 64) for i in range(12)]
    late = [make_key(address('10.4.2.%d' % (i + 1)), SERVER, 47100 + i, 443, 6, 3, 2, 64) for i in range(12)]
    steady = [make_key(address('10.4.3.%d' % (i + 1)), SERVER, 47200 + i, 443, 6, 3, 2, 64) for i in range(12)]
    idle = [make_key(address('10.4.4.%d' % (i + 1)), SERVER, 47300 + i, 443, 6, 3, 2, 64) for i in range(12)]
    for flow_key in early + late + steady + idle:
        p.key(flow_key)
    for flow_key in steady + idle:
        p.key(reverse_key(flow_key))
    p.sync()
    p.read(REG_TIME, expect=2)

    p.wait_time(3)
    for flow_key in early:
        p.key(flow_key)
    p.sync()
    p.read(REG_TIME, expect=3)

    p.wait_time(4)
    for flow_key in early + late + steady:
        p.key(flow_key)
    p.sync()
    p.read(REG_TIME, expect=4)

    p.wait_time(5)
    for flow_key in idle + steady:
        p.key(reverse_key(flow_key))
    p.sync()
    p.read(REG_TIME, expect=5)
    p.wait(1400)
    p.check_counters()
    p.read(REG_TIME, expect=5)
    p.write(REG_TIMEOUT_NEW, 0x100)
    p.write(REG_TIMEOUT_EST, 0x1000)
    for flow_key in (early[0], late[0], steady[0], idle[0]):
        tuple_value = canonical(flow_key)[0]
        for subtable in range(2):
            bucket = conn_hash(subtable, tuple_value)
            for way in range(2):
                p.table_read(conn_address(subtable, bucket, way))

    # Time-stamp period with a short divider, measured by back-to-back reads
    p.phase(4)
    p.write(REG_TICK_DIV, 255)
    p.emit(OP_TICK_PERIOD, data=256, count=8, mask=80)
    p.end()
    return p


# RUN: METERS
def meter_phases(rate, burst, lengths, divider):
    results = []
    for phase in range(3):
        flags, _ = meter_stream(rate, burst, lengths, divider, phase % (divider + 1))
        results.append(flags)
    return results


def run_meter(rng):
    p = Program('meter')
    p.notes.append('Meter charges and exceeded frames without ticks, then back-to-back frames with ticks.')
    p.horizon()
    wait_init(p)
    masks = service_setup(p, DENY)
    port_key = make_key(address('10.1.70.1'), SERVER, 50000, 5000, 17, 10, 1, 64)
    stream_key = with_fields(port_key, dport=5001)
    p.write_rule(3, rule_key(masks, 3, port_key), 3, PERMIT, 0)
    p.write_rule(3, rule_key(masks, 3, make_key(0, 0, 0, 0, 0, 10, 2)), 3, PERMIT, 1)
    p.write_rule(3, rule_key(masks, 3, make_key(0, 0, 0, 0, 0, 10, 3)), 3, DENY, 2)
    p.write_rule(3, rule_key(masks, 3, make_key(0, 0, 0, 0, 0, 10, 4)), 3, PERMIT, NO_METER)
    p.write_rule(3, rule_key(masks, 3, make_key(0, 0, 0, 0, 0, 10, 5)), 3, TRACK, 1)
    p.write_rule(1, rule_key(masks, 1, make_key(0, SERVER, 0, 5000, 17)), 6, PERMIT, 15)
    p.write(REG_METER + 1, 5000)
    p.write(REG_METER + 5, 3000)
    p.write(REG_METER + 9, 100)
    p.write(REG_METER + 60, 7)
    p.write(REG_METER + 61, 1200)

    # Without ticks the levels only add up
    p.phase(1)
    for i in range(30):
        length = rng.choice([64, 128, 300, 700, 1500])
        choice = rng.randrange(6)
        vlan_port = [(10, 1), (10, 2), (10, 3), (10, 4), (10, 5), (11, 1)][choice]
        key = make_key(random_client(rng), address('172.16.5.5'), rng.randrange(1024, 65536), 99, 17,
                       vlan_port[0], vlan_port[1], length)
        p.key(key, back_to_back=i > 0)
    for i in range(12):
        p.key(with_fields(port_key, length=600), back_to_back=True)
    for i in range(6):
        p.key(with_fields(port_key, sport=50001 + i, vlan=12, length=400), back_to_back=True)
    for meter in (0, 1, 2, 15):
        p.read(REG_METER + 4 * meter + 2)
    p.read(REG_METER + 4 * 15)
    p.read(REG_METER + 4 * 15 + 1)
    p.write(REG_METER + 1, 9000)
    p.key(with_fields(port_key, length=1500))
    p.key(with_fields(port_key, length=64))
    p.read(REG_METER + 2)
    p.check_counters()
    p.clear_counters()

    def ticked_stream(divider, rate, burst, count):
        p.write(REG_METER_DIV, divider)
        p.write(REG_METER, rate)
        p.write(REG_METER + 1, burst)
        p.key(with_fields(stream_key, length=2 * rate))
        p.poll(REG_METER + 2, 0, 0xFFFFF)
        p.model.level[0] = 0
        lengths = [rng.choice([64, 128, 200, 256, 400, 512]) for _ in range(count)]
        results = meter_phases(rate, burst, lengths, divider)
        for phase in range(3):
            for wrong in range(divider + 1):
                unheld, _ = meter_stream_unheld(rate, burst, lengths, divider, wrong)
                if divider == 2:
                    assert unheld != results[phase], 'the stream does not tell a meter without the hold apart'
        for i, length in enumerate(lengths):
            values = []
            for phase in range(3):
                exceeded = results[phase][i]
                values.append(verdict(0, DENY if exceeded else PERMIT, (3 << 9) | rule_index(3, rule_key(masks, 3, port_key)),
                                      1, 0, int(exceeded)))
            p.key_phases(with_fields(stream_key, sport=51000 + i, length=length), values, back_to_back=i > 0)
        p.sync()
        p.poll(REG_METER + 2, 0, 0xFFFFF)
        p.poll(REG_METER + 4 * 15 + 2, 0, 0xFFFFF)
        for meter in range(64):
            if p.model.rate[meter]:
                p.model.level[meter] = 0
        p.model.counters[CNT_KEYS] += count
        p.model.counters[CNT_RULE_HIT] += count
        p.read(REG_COUNTER + CNT_KEYS, expect=count + 1)
        p.read(REG_COUNTER + CNT_RULE_HIT, expect=count + 1)
        p.model.counters = [0] * 8
        p.clear_counters()

    # Ticks every other cycle, then every third cycle so that they fall in both slot phases
    p.phase(2)
    ticked_stream(1, 40, 2400, 80)
    p.phase(3)
    ticked_stream(2, 90, 3000, 120)

    # Registers of every meter index, then one rule and two charges for each meter.
    # The divider goes back to its maximum, so no tick comes before the run ends.
    p.phase(4)
    p.write(REG_METER_DIV, 0xFFFF)
    # The low half of each burst differs from its rate, and the second pass
    # writes burst before rate, so a write that also loads the other register
    # of its meter shows in the read-back.
    for first, pattern in enumerate((0x5A5A5, 0xA5A5A)):
        for meter in range(48):
            writes = [(REG_METER + 4 * meter, (pattern ^ (meter * 0x0101)) & 0xFFFF),
                      (REG_METER + 4 * meter + 1, (pattern ^ (meter * 0x10101) ^ 0x0F0F0) & 0xFFFFF)]
            for register, value in (writes if first == 0 else writes[::-1]):
                p.write(register, value)
        for meter in range(48):
            p.read(REG_METER + 4 * meter)
            p.read(REG_METER + 4 * meter + 1)
    # Meter m is named by a rule of table m mod 4, so every table's meter decode is used
    def meter_key(meter, attempt):
        table = meter % 4
        src = address('10.2.%d.9' % (meter + 64 * attempt)) if table == 2 else address('10.3.0.%d' % (meter + 1))
        dst = address('172.16.8.%d' % (meter + 64 * attempt)) if table == 1 else address('172.16.7.7')
        vlan = 200 + meter + 64 * attempt if table == 3 else 77
        return make_key(src, dst, 2000 + meter + 97 * attempt, 99, 17, vlan, 6, 64)

    meter_keys = []
    for meter in range(p.model.meters):
        table = meter % 4
        attempt = 0
        while p.model.rules[table][rule_index(table, rule_key(masks, table, meter_key(meter, attempt)))] >> 127:
            attempt += 1
        meter_keys.append(meter_key(meter, attempt))
        p.write(REG_METER + 4 * meter + 1, 1000 + 16 * meter)
        p.write_rule(table, rule_key(masks, table, meter_keys[meter]), 3, PERMIT if meter % 3 else TRACK, meter)
    for meter in range(p.model.meters):
        key = meter_keys[meter]
        p.key(with_fields(key, length=600 + 8 * meter))
        p.key(with_fields(key, length=400 + 8 * meter))
        p.key(with_fields(key, length=400))
    for meter in range(p.model.meters):
        p.read(REG_METER + 4 * meter + 2)
    p.check_counters()

    # A burst of ticks between two divider writes drains every level. The
    # number of ticks is only known to lie between 1 and 200, and a rate of 1
    # keeps each level inside that window above zero.
    p.phase(5)
    for meter in range(p.model.meters):
        p.write(REG_METER + 4 * meter, 1)
    p.write(REG_METER_DIV, 1)
    p.write(REG_METER_DIV, 0xFFFF)
    for meter in range(p.model.meters):
        level = p.model.level[meter]
        assert level > 200, 'meter %d level %d is too low for the drain window' % (meter, level)
        p.read_range(REG_METER + 4 * meter + 2, level - 200, level - 1)
    p.end()
    return p


# RUN: TAP AND BIST
def run_tap_bist(rng):
    p = Program('tap_bist')
    p.notes.append('TAP instructions, a full March C- run polled over the TAP, and BIST entry and exit in mid-traffic.')
    p.horizon()
    wait_init(p)
    p.write(REG_STATUS, STATUS_CORE_RESET | STATUS_TABLES_CLEARED)

    # IDCODE after reset, instruction capture, BYPASS and an unused code
    p.phase(1)
    p.tap_dr(32, 0, IDCODE)
    p.tap_dr(32, 0x12345678, IDCODE)
    p.tap_ir(IR_IDCODE)
    p.tap_dr(32, 0, IDCODE)
    p.tap_ir(IR_BYPASS)
    p.tap_dr(8, 0xA5, (0xA5 << 1) & 0xFF)
    p.tap_dr(16, 0x8001, (0x8001 << 1) & 0xFFFF)
    p.tap_ir(0x7)
    p.tap_dr(8, 0x3C, (0x3C << 1) & 0xFF)

    # Test mode: traffic is not defined while it is set, so only the TAP side is
    # checked, and the core is checked after it clears
    masks = service_setup(p, PERMIT)
    p.write_rule(1, rule_key(masks, 1, make_key(0, SERVER, 0, 80, 6)), 5, DENY)
    p.write_rule(2, rule_key(masks, 2, make_key(address('10.1.8.0'), 0, 0, 0, 0)), 6, PERMIT)
    p.sync()
    p.tap_ir(IR_SCAN_MODE)
    p.tap_dr(8, 0x81, (0x81 << 1) & 0xFF)
    p.tap_idle(20)
    p.tap_ir(IR_BYPASS)
    p.tap_dr(8, 0x81, (0x81 << 1) & 0xFF)
    for _ in range(20):
        p.key(make_key(random_client(rng), SERVER, rng.randrange(1024, 65536), 80, 6, 1, 1, 64))
        p.key(make_key(address('10.1.8.%d' % rng.randrange(1, 255)), SERVER_B, 1000, 443, 6, 1, 1, 64))
    p.read(REG_ID)

    # BIST entry with keys in flight and exit with keys waiting
    p.phase(2)
    p.read(REG_STATUS, expect=0)
    for b in range(6):
        p.table_write(conn_address(b & 1, 100 + b, b >> 1 & 1),
                      conn_entry(0x123456789ABCDEF012345678 + b, 0, STATE_NEW, 0))
    cleared = copy.deepcopy(p.model)
    cleared.clear_tables()
    keys = []
    for i in range(80):
        if i % 2:
            keys.append(make_key(random_client(rng), SERVER, rng.randrange(1024, 65536), 80, 6, 1, 1, 64))
        else:
            keys.append(make_key(address('10.1.8.%d' % rng.randrange(1, 255)), SERVER_B, 1000, 443, 6, 1, 1, 64))
    for i, key in enumerate(keys):
        p.key_epoch(key, p.model, cleared, epoch=1, gap=6 if i < 40 else 0)
    p.wait(60)
    p.tap_ir(IR_MBIST_RUN)
    p.emit(OP_POLL, address=REG_STATUS, data=STATUS_BIST_ACTIVE, mask=STATUS_BIST_ACTIVE, count=100)
    p.emit(OP_EPOCH)
    p.emit(OP_NO_ACCEPT, data=1)
    p.tap_ir(IR_MBIST_STATUS)
    p.emit(OP_TAP_POLL, flags=POLL_SEE_BUSY, address=150, data=0, count=40)
    p.model.status |= STATUS_BIST_ACTIVE
    p.read(REG_STATUS, mask=STATUS_BIST_ACTIVE | STATUS_INIT_BUSY, expect=STATUS_BIST_ACTIVE, concurrent=True)
    p.model.status &= ~STATUS_BIST_ACTIVE
    p.emit(OP_NO_ACCEPT, data=0)
    p.tap_ir(IR_BYPASS)
    p.emit(OP_POLL, address=REG_STATUS, data=STATUS_TABLES_CLEARED,
           mask=STATUS_TABLES_CLEARED | STATUS_INIT_BUSY | STATUS_BIST_ACTIVE, count=200)
    p.sync()
    p.model = cleared
    p.model.counters = [0] * 8
    p.clear_counters()

    # Tables read zero and the core works after the exit
    p.phase(3)
    p.read(REG_STATUS, expect=STATUS_TABLES_CLEARED)
    for b in range(6):
        p.table_read(conn_address(b & 1, 100 + b, b >> 1 & 1))
    for table in range(4):
        p.table_read(rule_address(table, rule_index(1, rule_key(masks, 1, make_key(0, SERVER, 0, 80, 6)))))
    p.read(REG_MASK + 4)
    p.write_rule(1, rule_key(masks, 1, make_key(0, SERVER, 0, 80, 6)), 5, DENY)
    for _ in range(20):
        p.key(make_key(random_client(rng), SERVER, rng.randrange(1024, 65536), 80, 6, 1, 1, 64))
    p.check_counters()

    # Traffic that reads nonzero words from all sixteen macros leaves the
    # status of the last run as it was: rules in every table that the group
    # hits, and four entries filling both buckets of the group.
    group = flow_group([make_key(address('10.1.9.%d' % (i + 1)), SERVER_B, 46000 + i, 9000, 6, 0x7A5, 9, 64)
                        for i in range(4)], 333)
    p.write_rule(0, rule_key(masks, 0, group[0]), 9, TRACK)
    p.write_rule(1, rule_key(masks, 1, group[0]), 8, TRACK)
    # Table 2 matches on the source prefix alone, so a rule there has a zero
    # low half. A word without its valid bit but with a payload stands in.
    p.table_write(rule_address(2, rule_index(2, rule_key(masks, 2, group[0]))),
                  0x0123456789ABCDEF_FEDCBA9876543210 & ~(1 << 127))
    p.write_rule(3, rule_key(masks, 3, group[0]), 6, TRACK)
    for flow_key in group + group:
        p.key(flow_key)
    p.sync()
    p.tap_ir(IR_MBIST_STATUS)
    p.tap_dr(17, 0, 0x00001)
    p.tap_ir(IR_BYPASS)

    # A second run from idle reports the same status. Its Update-IR and the
    # first capture that shows done bound the power window of March C-.
    p.phase(4)
    p.tap_ir(IR_MBIST_RUN, figure=True)
    p.emit(OP_POLL, address=REG_STATUS, data=STATUS_BIST_ACTIVE, mask=STATUS_BIST_ACTIVE, count=100)
    p.tap_ir(IR_MBIST_STATUS)
    p.emit(OP_TAP_POLL, flags=POLL_FIGURE_END, address=0, data=0, count=80)
    p.tap_ir(IR_IDCODE)
    p.tap_dr(32, 0, IDCODE)
    p.emit(OP_POLL, address=REG_STATUS, data=STATUS_TABLES_CLEARED,
           mask=STATUS_TABLES_CLEARED | STATUS_INIT_BUSY | STATUS_BIST_ACTIVE, count=200)
    p.model.clear_tables()
    p.key(make_key(random_client(rng), SERVER, 1234, 80, 6, 1, 1, 64))

    # A rule written while BIST runs waits until BIST has been left and the
    # exit sweep has ended, and then lands
    late = make_key(address('10.1.8.77'), SERVER_B, 1000, 443, 6, 1, 1, 64)
    late_word = rule_word(rule_key(masks, 0, late), 14, DENY, NO_METER)
    late_address = rule_address(0, rule_index(0, rule_key(masks, 0, late)))
    p.tap_ir(IR_MBIST_RUN)
    p.emit(OP_POLL, address=REG_STATUS, data=STATUS_BIST_ACTIVE, mask=STATUS_BIST_ACTIVE, count=100)
    p.tap_ir(IR_MBIST_STATUS)
    for word in range(4):
        p.background_write(late_address | word, (late_word >> (32 * word)) & 0xFFFFFFFF)
    p.emit(OP_TAP_POLL, address=150, data=0, count=40)
    p.tap_ir(IR_BYPASS)
    p.emit(OP_BACKGROUND_WAIT)
    p.model.clear_tables()
    for word in range(4):
        p.model.write(late_address | word, (late_word >> (32 * word)) & 0xFFFFFFFF)
    p.read(REG_STATUS, mask=STATUS_TABLES_CLEARED | STATUS_INIT_BUSY | STATUS_BIST_ACTIVE,
           expect=STATUS_TABLES_CLEARED)
    p.table_read(late_address)
    p.key(late)

    # Core reset in the middle of a run: the run starts again after the init sweep
    p.phase(5)
    p.tap_ir(IR_MBIST_RUN)
    p.emit(OP_POLL, address=REG_STATUS, data=STATUS_BIST_ACTIVE, mask=STATUS_BIST_ACTIVE, count=100)
    p.tap_ir(IR_MBIST_STATUS)
    p.tap_dr(17, 0, 0)
    p.tap_idle(100)
    # A key is offered from before the reset until BIST mode is left. It must
    # wait through the reset, the init sweep and the new run, and is served
    # after the exit.
    p.emit(OP_NO_ACCEPT, data=1)
    after_reset = Model()
    p.key_epoch(make_key(random_client(rng), SERVER, 4321, 80, 6, 1, 1, 64), p.model, after_reset,
                epoch=p.epochs + 1)
    p.emit(OP_CORE_RESET, count=6)
    p.model = after_reset
    p.tap_dr(17, 0, 0)
    p.emit(OP_TAP_POLL, flags=POLL_SEE_BUSY, address=150, data=0, count=40)
    p.tap_ir(IR_BYPASS)
    p.emit(OP_NO_ACCEPT, data=0)
    p.emit(OP_POLL, address=REG_STATUS, data=STATUS_TABLES_CLEARED,
           mask=STATUS_TABLES_CLEARED | STATUS_INIT_BUSY | STATUS_BIST_ACTIVE, count=200)
    p.read(REG_STATUS)
    p.read(REG_MASK + 4)
    p.key(make_key(random_client(rng), SERVER, 1234, 80, 6, 1, 1, 64))
    p.end()
    return p


# RUN: TAP RESET DURING BIST
def pattern_word(register):
    value = 0
    for word in range(4):
        half = (register | word) & 0xFFFF
        value |= ((half << 16) | (~half & 0xFFFF)) << (32 * word)
    return value


def run_bist_trst(rng):
    p = Program('bist_trst')
    p.notes.append('TAP reset in the middle of March C-, then traffic, zero tables and production patterns.')
    p.horizon()
    wait_init(p)
    masks = service_setup(p, TRACK)
    p.write_rule(1, rule_key(masks, 1, make_key(0, SERVER, 0, 443, 6)), 5, PERMIT)
    flows = [make_key(random_client(rng), SERVER_B, rng.randrange(1024, 65536), 80, 6, 2, 2, 64)
             for _ in range(60)]
    for flow_key in flows:
        p.key(flow_key)
    p.sync()
    p.write(REG_STATUS, STATUS_CORE_RESET | STATUS_TABLES_CLEARED)
    p.read(REG_STATUS, expect=0)
    loaded = sorted(p.model.conn)[:4]

    # Reset of the TAP while March C- runs
    p.phase(1)
    p.tap_ir(IR_MBIST_RUN)
    p.emit(OP_POLL, address=REG_STATUS, data=STATUS_BIST_ACTIVE, mask=STATUS_BIST_ACTIVE, count=100)
    p.tap_ir(IR_MBIST_STATUS)
    p.tap_dr(17, 0, 0)
    p.tap_idle(150)
    p.emit(OP_TAP_RESET, count=3)
    p.emit(OP_POLL, address=REG_STATUS, data=STATUS_TABLES_CLEARED,
           mask=STATUS_TABLES_CLEARED | STATUS_INIT_BUSY | STATUS_BIST_ACTIVE, count=200)
    p.model.clear_tables()
    p.tap_dr(32, 0, IDCODE)

    # Sampled words of every macro read zero
    p.phase(2)
    samples = [0, 1, 127, 200, 255, 256, 384, 511]
    for table in range(4):
        for index in samples[::2] if table % 2 else samples[1::2]:
            p.read(rule_address(table, index, 0))
            p.read(rule_address(table, index, 3))
    for subtable in range(2):
        for way in range(2):
            for bucket in samples[::2] if way else samples[1::2]:
                p.read(conn_address(subtable, bucket, way, 0))
                p.read(conn_address(subtable, bucket, way, 3))
    for subtable, bucket, way in loaded:
        p.table_read(conn_address(subtable, bucket, way))

    # Traffic after the reset inserts into empty buckets
    p.phase(3)
    for flow_key in flows:
        p.key(flow_key)
    for flow_key in flows[:20]:
        p.key(reverse_key(flow_key))
    for _ in range(100):
        p.key(make_key(random_client(rng, '10.9'), SERVER_B, rng.randrange(1024, 65536), 80, 6, 2, 2, 64))
    p.check_counters()

    # Address-dependent data and its complement on some words of every table
    p.phase(4)
    rule_places = [rule_address(table, index) for table in range(4) for index in (0x000 + table, 0x155, 0x1FF - table)]
    conn_places = [conn_address(subtable, bucket, way) for subtable in range(2) for way in range(2)
                   for bucket in (0x0AA + way, 0x1F0 - subtable)]
    header = conn_entry(0, 0, STATE_NEW, 0) & ~((1 << 104) - 1)
    for place in rule_places:
        p.table_write(place, pattern_word(place))
    for place in conn_places:
        p.table_write(place, header | (pattern_word(place) & ((1 << 104) - 1)))
    for place in rule_places + conn_places:
        p.table_read(place)
    for place in rule_places:
        p.table_write(place, ~pattern_word(place) & MASK128)
    for place in conn_places:
        p.table_write(place, header | (~pattern_word(place) & ((1 << 104) - 1)))
    for place in rule_places + conn_places:
        p.table_read(place)
    p.read(REG_STATUS, expect=STATUS_TABLES_CLEARED)
    p.end()
    return p


# RUN: BIST RUNS STARTED AGAIN
BIST_IDLE = STATUS_BIST_ACTIVE | STATUS_INIT_BUSY
BIST_LEFT = STATUS_TABLES_CLEARED | BIST_IDLE


def bist_leave(program, tlr=False):
    """Leave BIST mode and wait until the exit sweep has ended.

    TABLES_CLEARED is cleared first, so that only this exit's sweep sets it again.
    """
    program.write(REG_STATUS, STATUS_TABLES_CLEARED, concurrent=True)
    if tlr:
        program.tap_tlr()
    else:
        program.tap_ir(IR_BYPASS)
    bist_left(program)


def bist_left(program):
    """Wait until the exit sweep of the last run has ended."""
    program.emit(OP_POLL, address=REG_STATUS, data=STATUS_TABLES_CLEARED, mask=BIST_LEFT, count=200)
    program.model.clear_tables()


def run_bist_rerun(rng):
    """BIST runs started again from every state of the one before, and the TAP update edge.

    Every MBIST_STATUS capture is judged by the bench against the runs that the TAP
    pins started: 17'h00000 until a done that comes at least 5,120 clk cycles after
    Update-IR of MBIST_RUN. With no rules and CONFIG permit, every key is permitted
    whatever BIST leaves in the tables, so keys can wait through any run.
    """
    p = Program('bist_rerun')
    p.notes.append('BIST runs started again during the exit sweep, while done, mid-run and during entry; '
                   'key_ready between runs; TCK stopped in Update-IR and Test-Logic-Reset.')
    p.watchdog(400000)
    wait_init(p)
    p.write(REG_STATUS, STATUS_CORE_RESET | STATUS_TABLES_CLEARED)
    p.write(REG_CONFIG, PERMIT)

    def permitted():
        return make_key(random_client(rng, '10.14'), SERVER_B, rng.randrange(1024, 65536), 7300, 17, 3, 2, 64)

    def start_and_poll(polls=70):
        p.tap_ir(IR_MBIST_RUN)
        p.tap_ir(IR_MBIST_STATUS)
        p.emit(OP_TAP_POLL, flags=POLL_SEE_BUSY, address=0, data=0, count=polls)

    # A complete run, then a new one loaded at once after BYPASS, in its exit sweep
    p.phase(1)
    start_and_poll()
    p.tap_ir(IR_BYPASS)
    start_and_poll()

    # MBIST_RUN loaded again while BIST mode is set, once after done and once
    # 2,260 cycles into a run
    p.phase(2)
    start_and_poll()
    bist_leave(p)
    p.tap_ir(IR_MBIST_RUN)
    p.tap_ir(IR_MBIST_STATUS)
    p.tap_idle(385)
    start_and_poll()

    # A run left during its entry by tap_trst_n, 10 to 22 clk cycles after
    # Update-IR. The run never finished, so the status reads 0.
    p.phase(3)
    bist_leave(p)
    for delay in (10, 22, 16, 13, 19):
        p.write(REG_STATUS, STATUS_TABLES_CLEARED)
        p.tap_ir(IR_MBIST_RUN)
        p.emit(OP_TAP_RESET, count=3, mask=delay)
        bist_left(p)
        p.tap_ir(IR_MBIST_STATUS)
        p.tap_dr(17, 0, 0)
        if delay == 22:
            start_and_poll()
            bist_leave(p)

    # Runs left by BYPASS or by Test-Logic-Reset and loaded again 50 to 320
    # clk cycles later, in the exit sweep, with a key offered in every cycle.
    # key_ready must stay low until the exit sweep of the new run has ended.
    p.phase(4)
    for _ in range(60):
        p.key(permitted())
    p.tap_ir(IR_MBIST_RUN)
    p.tap_idle(130)
    for number in range(14):
        if number % 2:
            p.tap_tlr()
        else:
            p.tap_ir(IR_BYPASS)
        p.tap_idle(round(number * 45 / 13))
        p.tap_ir(IR_MBIST_RUN)
        p.tap_idle(130)
    bist_leave(p)
    p.sync()

    # TCK stopped low after the falling edge in Update-IR of MBIST_RUN, with
    # keys offered: BIST is entered and the run ends while TCK stands, so the
    # first read after TCK starts again shows done. Then BYPASS and
    # Test-Logic-Reset, each with TCK stopped, end a run.
    p.phase(5)
    for _ in range(40):
        p.key(permitted())
    p.tap_ir(IR_MBIST_RUN, stop=7000, status=STATUS_BIST_ACTIVE, status_mask=STATUS_BIST_ACTIVE)
    p.tap_ir(IR_MBIST_STATUS)
    p.tap_dr(17, 0, 0x00001)
    p.tap_ir(IR_MBIST_RUN)
    p.tap_idle(20)
    p.write(REG_STATUS, STATUS_TABLES_CLEARED, concurrent=True)
    p.tap_ir(IR_BYPASS, stop=7000, status=STATUS_TABLES_CLEARED, status_mask=BIST_LEFT)
    p.tap_ir(IR_MBIST_RUN)
    p.tap_ir(IR_MBIST_STATUS)
    p.tap_idle(20)
    p.write(REG_STATUS, STATUS_TABLES_CLEARED, concurrent=True)
    p.tap_tlr(stop=7000, status=STATUS_TABLES_CLEARED, status_mask=BIST_LEFT)
    p.sync()
    p.model.clear_tables()
    p.tap_ir(IR_MBIST_STATUS)
    p.tap_dr(17, 0, 0)
    p.tap_ir(IR_BYPASS)
    for _ in range(10):
        p.key(permitted())
    p.end()
    return p


# RUN: BIST WITH FAULTY MACROS
RERUN_TCK = [(50, offset, 70) for offset in range(22)] + [(200, offset, 30) for offset in range(3)] \
    + [(1000, offset, 10) for offset in range(2)]

# Core resets with BIST mode set: controller state where TCK stops, clk cycles
# from the release of rst_n to the restart, and whether the run that follows
# the reset has set done by then (about 5,700 cycles after the release)
STOP_RESETS = [(TAP_SELECT_DR, 300, False), (TAP_SELECT_DR, 1500, False), (TAP_SELECT_DR, 3000, False),
               (TAP_SELECT_DR, 7000, True), (TAP_CAPTURE_DR, 300, False), (TAP_CAPTURE_DR, 1500, False),
               (TAP_IDLE, 1500, False), (TAP_IDLE, 7000, True), (TAP_PAUSE_DR, 1500, False)]

# With TCK running at 6 us instead: state and clk cycles from its falling edge there to rst_n
SLOW_RESETS = [(TAP_SELECT_DR, 20), (TAP_SELECT_DR, 300), (TAP_CAPTURE_DR, 20)]
SLOW_TCK_NS = 6000

FAULT_MASKS = (0xFFFF, 0x00FF, 0x0F0F, 0x3333, 0x5555) + (0x0800,) * (len(RERUN_TCK) + 1) \
    + (0x0800,) * (1 + len(STOP_RESETS) + len(SLOW_RESETS))
FAULT_PLUSARG = '+sram_faults=' + ','.join('%04x' % mask for mask in FAULT_MASKS)


def run_bist_fault(rng):
    """March C- against the SRAM model's stuck read bits, one mask of faulty macros per run.

    The first run has every macro faulty. The four after it give each macro its
    own pattern of four flags, so a status bit that reports another macro shows.
    The runs after those have SRAM 11 faulty and each starts in the exit sweep of
    the one before. The last ones start from core resets made while BIST mode is
    set, each entry taking the next mask. The bench takes the masks from the same
    plusarg as the SRAM model.
    """
    p = Program('bist_fault')
    p.notes.append('BIST runs with stuck read bits in chosen macros; needs %s.' % FAULT_PLUSARG)
    wait_init(p)
    p.watchdog(600000)
    masks = service_setup(p, PERMIT)
    for mask in FAULT_MASKS[:5]:
        p.tap_ir(IR_MBIST_RUN)
        p.emit(OP_POLL, address=REG_STATUS, data=STATUS_BIST_ACTIVE, mask=STATUS_BIST_ACTIVE, count=100)
        p.tap_ir(IR_MBIST_STATUS)
        p.emit(OP_TAP_POLL, flags=POLL_FAULTS, address=150, data=mask, count=40)
        p.tap_ir(IR_BYPASS)
        p.emit(OP_POLL, address=REG_STATUS, data=STATUS_TABLES_CLEARED,
               mask=STATUS_TABLES_CLEARED | STATUS_INIT_BUSY | STATUS_BIST_ACTIVE, count=200)
    p.model.clear_tables()

    # SRAM 11 faulty in every run from here. Each run is loaded again in the
    # exit sweep of the one before, and its status is polled without a pause
    # from a start that moves by one TCK cycle per run, then with TCK at 5 MHz
    # and 1 MHz. Done may show only with the flags of its own run.
    p.tap_ir(IR_MBIST_RUN)
    p.tap_ir(IR_MBIST_STATUS)
    p.emit(OP_TAP_POLL, flags=POLL_FAULTS, address=0, count=70)
    for period, offset, polls in RERUN_TCK:
        p.tck_period(period)
        p.tap_ir(IR_BYPASS)
        p.tap_idle(offset)
        p.tap_ir(IR_MBIST_RUN)
        p.tap_ir(IR_MBIST_STATUS)
        p.emit(OP_TAP_POLL, flags=POLL_FAULTS | POLL_SEE_BUSY, address=0, count=polls)
    p.tck_period(50)
    p.tap_ir(IR_BYPASS)
    p.emit(OP_POLL, address=REG_STATUS, data=STATUS_TABLES_CLEARED,
           mask=STATUS_TABLES_CLEARED | STATUS_INIT_BUSY | STATUS_BIST_ACTIVE, count=200)

    # The faults act in BIST only, so traffic afterwards is clean
    p.write_rule(1, rule_key(masks, 1, make_key(0, SERVER, 0, 80, 6)), 5, DENY)
    for _ in range(20):
        p.key(make_key(random_client(rng), SERVER, rng.randrange(1024, 65536), 80, 6, 1, 1, 64))
    p.check_counters()

    # Core resets with BIST mode set after a run that reads 17'h01001. The TAP
    # stands in one controller state with TCK stopped, or runs at 167 kHz, and
    # the first capture after the reset must read 0 until the next run's done,
    # then that run's flags. A Select-DR-Scan stop leaves one TCK edge before
    # the capture, too few for a done set during the stop to cross.
    stop_masks = FAULT_MASKS[-len(STOP_RESETS) - len(SLOW_RESETS):]
    p.tap_ir(IR_MBIST_RUN)
    p.tap_ir(IR_MBIST_STATUS)
    p.emit(OP_TAP_POLL, flags=POLL_FAULTS, address=0, count=70)
    for (state, restart, done), mask in zip(STOP_RESETS, stop_masks):
        p.tap_stop_reset(state, (mask << 1) | 1 if done else 0, restart=restart,
                         crossing=done and state == TAP_SELECT_DR)
        p.emit(OP_TAP_POLL, flags=POLL_FAULTS, address=0, count=70)
    for state, delay in SLOW_RESETS:
        p.tck_period(SLOW_TCK_NS)
        p.tap_stop_reset(state, 0, reset_delay=delay, running=True)
        p.tck_period(50)
        p.emit(OP_TAP_POLL, flags=POLL_FAULTS, address=0, count=70)
    bist_leave(p)
    p.end()
    return p


# DRIVER
RUNS = {
    'workload': run_workload,
    'reset_core': run_reset_core,
    'reset_reg_tap': run_reset_reg_tap,
    'rule_load': run_rule_load,
    'flow': run_flow,
    'ageing': run_ageing,
    'meter': run_meter,
    'tap_bist': run_tap_bist,
    'bist_trst': run_bist_trst,
    'bist_fault': run_bist_fault,
    'bist_rerun': run_bist_rerun,
}


def self_check():
    """The model against the worked example of the interface specification and a few rules of it."""
    failures = []
    key = 0xC0A80001_0A000002_1F90_0050_06_00A_3_0040_5A
    indices = [rule_index(table, match_key(key)) for table in range(4)]
    if indices != [0x011, 0x0E8, 0x1C7, 0x035]:
        failures.append('rule indices of the worked example: %s' % [hex(i) for i in indices])
    tuple_value, direction = canonical(key)
    if tuple_value != 0x0A000002_C0A80001_0050_1F90_06 or direction != 1:
        failures.append('canonical tuple of the worked example: %x, direction %d' % (tuple_value, direction))
    if (conn_hash(0, tuple_value), conn_hash(1, tuple_value)) != (0x1EF, 0x1C2):
        failures.append('buckets of the worked example: %x %x' % (conn_hash(0, tuple_value), conn_hash(1, tuple_value)))
    if canonical(reverse_key(key)) != (tuple_value, 0):
        failures.append('the reply must share the tuple with direction 0')

    model = Model()
    model.write(REG_CONFIG, TRACK)
    first, _ = model.lookup(key)
    second, detail = model.lookup(reverse_key(key))
    if (first >> 14) & 3 != TRACK or not second & 2:
        failures.append('an insert must be hit by the reverse direction')
    elif (model.conn[detail['conn_hit']] >> 124) & 3 != STATE_ESTABLISHED:
        failures.append('the reverse direction must establish the entry')
    flags, _ = meter_stream(0, 1000, [400, 400, 400], 0xFFFF, 70000)
    if flags != [False, False, True]:
        failures.append('a meter without ticks must exceed on the third frame')
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--out', default=os.path.join(os.path.dirname(__file__), '..', 'tests', 'cases'))
    parser.add_argument('--check', action='store_true', help='run the self-check only')
    parser.add_argument('runs', nargs='*')
    arguments = parser.parse_args()

    failures = self_check()
    for failure in failures:
        print('model check failed: %s' % failure)
    if failures or arguments.check:
        return 1 if failures else 0

    global METERS
    METERS = meters_of_top()
    names = arguments.runs or list(RUNS)
    for name in names:
        program = RUNS[name](random.Random('nunatak-' + name))
        path = program.write_hex(arguments.out)
        print('%s: %d records, %d keys -> %s' % (name, len(program.records), program.keys, os.path.normpath(path)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
