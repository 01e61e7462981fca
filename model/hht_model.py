# Flow heavy-hitter table reference model

from collections import deque
from dataclasses import dataclass

STAGES = 6
LANES = 4
BANKS = 8
ROWS = 128
INDEX_BITS = 10
ROW_BITS = 7
DIGEST_BITS = 40
COUNT_BITS = 24
DESC_KEY_BITS = 104
STAGE_KEY_BITS = 410
KEY_WORDS = 13
FIFO_DEPTH = 16
CRC_POLY = 0x0004820009

INGRESS_CYCLES = 2
STAGE_CYCLES = 6
EXPORT_CYCLES = 2

DIGEST_MASK = (1 << DIGEST_BITS) - 1
COUNT_MAX = (1 << COUNT_BITS) - 1
STAGE_KEY_MASK = (1 << STAGE_KEY_BITS) - 1
WORD_MASK = 0xFFFFFFFF

# register map
ID_VALUE = 0x48540001
REG_ID = 0x000
REG_CTRL = 0x001
REG_STATUS = 0x002
REG_THRESHOLD = 0x003
REG_STAGES = 0x004
REG_EPOCH_PERIOD = 0x005
REG_TABLE_ADDR = 0x008
REG_TABLE_LO = 0x009
REG_TABLE_HI = 0x00A
REG_DESC_TAKEN = 0x010
REG_DESC_REFUSED = 0x011
REG_DESC_MERGED = 0x012
REG_EXPORT_SENT = 0x013
REG_EXPORT_DROPPED = 0x014
REG_EXPORT_FLUSHED = 0x015
STAGE_BASE = 0x100
STAGE_SPAN = 0x40
STAGE_LANE_REQUESTS = 0x10
STAGE_LANE_LOSSES = 0x11
STAGE_CLEAR_DROPS = 0x12

CTRL_ENABLE = 1
CTRL_CLEAR = 2
STATUS_CORE_RESET = 1
STATUS_KEY_REFUSED = 2
STATUS_ENABLE_REFUSED = 4

TOP_COUNTERS = (REG_DESC_TAKEN, REG_DESC_REFUSED, REG_DESC_MERGED,
                REG_EXPORT_SENT, REG_EXPORT_DROPPED, REG_EXPORT_FLUSHED)


def key_address(stage, word):
    return STAGE_BASE + STAGE_SPAN * (stage - 1) + word


def stage_counter_address(stage, offset):
    return STAGE_BASE + STAGE_SPAN * (stage - 1) + offset


def latency_cycles(stages=STAGES):
    return INGRESS_CYCLES + STAGE_CYCLES * stages + EXPORT_CYCLES


# digest: Galois register, key shifted in from bit 103 down to bit 0
def digest_serial(key):
    remainder = 0
    for bit in range(DESC_KEY_BITS - 1, -1, -1):
        feedback = ((remainder >> (DIGEST_BITS - 1)) & 1) ^ ((key >> bit) & 1)
        remainder = (remainder << 1) & DIGEST_MASK
        if feedback:
            remainder ^= CRC_POLY
    return remainder


# The remainder is linear in the key, so one table per key byte gives it.
def _byte_tables():
    columns = [digest_serial(1 << bit) for bit in range(DESC_KEY_BITS)]
    tables = []
    for byte in range(DESC_KEY_BITS // 8):
        table = [0] * 256
        for value in range(1, 256):
            low = value & -value
            table[value] = table[value ^ low] ^ columns[8 * byte + low.bit_length() - 1]
        tables.append(table)
    return columns, tables


DIGEST_COLUMNS, _DIGEST_TABLES = _byte_tables()


def digest(key):
    result = 0
    for table in _DIGEST_TABLES:
        result ^= table[key & 0xFF]
        key >>= 8
    return result


def stage_index(digest_value, stage_key):
    index = 0
    for bit in range(INDEX_BITS):
        select = (stage_key >> (DIGEST_BITS * bit)) & DIGEST_MASK
        parity = (digest_value & select).bit_count() & 1
        index |= (parity ^ ((stage_key >> (INDEX_BITS * DIGEST_BITS + bit)) & 1)) << bit
    return index


def pack_entry(digest_value, count):
    return (digest_value << COUNT_BITS) | count


@dataclass
class Clear:
    ingress: int
    stages: int
    export: int


class Table:
    """One hht instance, stepped one core cycle at a time."""

    def __init__(self, stages=STAGES, log=False):
        self.stages = stages
        self.cycle = 0
        self.pins = {}
        self.log = {} if log else None
        self.next_ident = 0
        self.reset()

    # core reset state
    def reset(self):
        self.keys = [0] * self.stages
        self.selects = [None] * self.stages
        self.offsets = [0] * self.stages
        self.index_cache = [dict() for _ in range(self.stages)]
        for stage in range(self.stages):
            self._prepare_key(stage)
        self.banks = [[0] * (BANKS * ROWS) for _ in range(self.stages)]
        self.enable = 0
        self.status = STATUS_CORE_RESET
        self.threshold = COUNT_MAX
        self.table_addr = 0
        self.table_entry = 0
        self.counters = {address: 0 for address in TOP_COUNTERS}
        self.lane_requests = [0] * self.stages
        self.lane_losses = [0] * self.stages
        self.clear_drops = [0] * self.stages
        self.arrivals = [dict() for _ in range(self.stages)]
        self.leaving = {}
        self.fifo = deque()
        self.held = False
        self.clear = None

    def _prepare_key(self, stage):
        key = self.keys[stage]
        self.selects[stage] = [(key >> (DIGEST_BITS * bit)) & DIGEST_MASK for bit in range(INDEX_BITS)]
        self.offsets[stage] = (key >> (INDEX_BITS * DIGEST_BITS)) & ((1 << INDEX_BITS) - 1)
        self.index_cache[stage] = {}

    def index(self, stage, digest_value):
        cache = self.index_cache[stage]
        index = cache.get(digest_value)
        if index is None:
            index = self.offsets[stage]
            for bit, select in enumerate(self.selects[stage]):
                index ^= ((digest_value & select).bit_count() & 1) << bit
            cache[digest_value] = index
        return index

    # one core cycle: outputs of cycle c, then the inputs of cycle c
    def step(self, rst_n, ready, valid, keys):
        cycle = self.cycle
        self.pins[cycle] = rst_n
        self.pins.pop(cycle - 8, None)

        if self.clear is not None and cycle == self.clear.export:
            self._flush_fifo()
        if self.clear is not None and cycle == self.clear.stages:
            self._zero_banks()

        offer = self.offer(cycle)

        # A register takes the reset at the third rising edge after the pin falls.
        if self.pins.get(cycle - 2, 1) == 0:
            self.reset()
            self.cycle += 1
            return offer

        self._export_write(cycle)
        popped = False
        if offer is not None and ready:
            self.fifo.popleft()
            self.counters[REG_EXPORT_SENT] = (self.counters[REG_EXPORT_SENT] + 1) & WORD_MASK
            popped = True
        self.held = offer is not None and not popped

        for stage in range(self.stages):
            self._stage_cycle(stage, cycle)
        self._ingress(cycle, valid, keys)
        self.cycle += 1
        return offer

    def offer(self, cycle):
        if self.fifo and self.fifo[0][1] <= cycle:
            return self.fifo[0][0], self.fifo[0][2]
        return None

    def _count(self, address, amount=1):
        self.counters[address] = (self.counters[address] + amount) & WORD_MASK

    def _ingress(self, cycle, valid, keys):
        taken = bin(valid).count("1")
        if taken == 0:
            return
        closed = self.clear is not None and cycle >= self.clear.ingress
        if not self.enable or closed:
            self._count(REG_DESC_REFUSED, taken)
            return
        self._count(REG_DESC_TAKEN, taken)
        lanes = [None] * LANES
        lowest = {}
        merged = 0
        for pipe in range(LANES):
            if not (valid >> pipe) & 1:
                continue
            value = digest(keys[pipe])
            if value in lowest:
                lane = lowest[value]
                lanes[lane] = (value, lanes[lane][1] + 1)
                merged += 1
            else:
                lowest[value] = pipe
                lanes[pipe] = (value, 1)
        self._count(REG_DESC_MERGED, merged)
        if self.log is not None:
            self.log.setdefault("ingress", {})[cycle] = (taken, merged)
        self.arrivals[0][cycle + INGRESS_CYCLES] = lanes

    def _stage_cycle(self, stage, cycle):
        lanes = self.arrivals[stage].pop(cycle, None)
        if lanes is None:
            return
        valid_lanes = sum(1 for lane in lanes if lane is not None)
        if self.clear is not None and cycle >= self.clear.stages:
            self.clear_drops[stage] = (self.clear_drops[stage] + valid_lanes) & WORD_MASK
            return

        bank_rows = self.banks[stage]
        first = stage == 0
        granted = set()
        out = [None] * LANES
        losses = 0
        for lane, entry in enumerate(lanes):
            if entry is None:
                continue
            lane_digest, lane_count = entry
            index = self.index(stage, lane_digest)
            bank = index >> 7
            if bank in granted:
                losses += 1
                out[lane] = entry
                continue
            granted.add(bank)
            stored = bank_rows[index]
            stored_digest = stored >> COUNT_BITS
            stored_count = stored & COUNT_MAX
            if stored_count and stored_digest == lane_digest:
                bank_rows[index] = pack_entry(lane_digest, min(stored_count + lane_count, COUNT_MAX))
            elif stored_count == 0:
                bank_rows[index] = pack_entry(lane_digest, lane_count)
            elif first or stored_count < lane_count:
                bank_rows[index] = pack_entry(lane_digest, lane_count)
                out[lane] = (stored_digest, stored_count)
            else:
                out[lane] = entry

        self.lane_requests[stage] = (self.lane_requests[stage] + valid_lanes) & WORD_MASK
        self.lane_losses[stage] = (self.lane_losses[stage] + losses) & WORD_MASK
        if self.log is not None:
            self.log.setdefault("stage", {})[(stage, cycle)] = (valid_lanes, losses)
            if first:
                self.log.setdefault("rows", []).append((cycle, list(lanes)))

        if any(entry is not None for entry in out):
            if stage + 1 < self.stages:
                self.arrivals[stage + 1][cycle + STAGE_CYCLES] = out
            else:
                self.leaving[cycle + STAGE_CYCLES] = out

    def _export_write(self, cycle):
        lanes = self.leaving.pop(cycle, None)
        if lanes is None:
            return
        if self.log is not None:
            self.log.setdefault("leaving", {})[cycle] = lanes
        room = FIFO_DEPTH - len(self.fifo)
        flushing = self.clear is not None and cycle >= self.clear.export
        for entry in lanes:
            if entry is None or entry[1] <= self.threshold:
                continue
            if flushing:
                self._count(REG_EXPORT_FLUSHED)
            elif room > 0:
                self.fifo.append((pack_entry(*entry), cycle + EXPORT_CYCLES, self.next_ident))
                self.next_ident += 1
                room -= 1
            else:
                self._count(REG_EXPORT_DROPPED)

    # Keep a record already offered and drop every other one.
    def _flush_fifo(self):
        head = self.fifo.popleft() if self.held and self.fifo else None
        self._count(REG_EXPORT_FLUSHED, len(self.fifo))
        self.fifo.clear()
        if head is not None:
            self.fifo.append(head)

    def _zero_banks(self):
        for stage in range(self.stages):
            self.banks[stage] = [0] * (BANKS * ROWS)

    # clear with the ingress, stages and export unit starting in given cycles
    def start_clear(self, ingress, stages, export):
        self.clear = Clear(ingress, stages, export)

    def end_clear(self):
        self.clear = None

    # clear on a quiet table, so only the FIFO and the rows are touched
    def clear_quiet(self):
        assert self.quiet()
        self.held = bool(self.fifo)
        self._flush_fifo()
        self._zero_banks()

    def quiet(self):
        if any(self.arrivals[stage] for stage in range(self.stages)) or self.leaving:
            return False
        return all(record[1] <= self.cycle for record in self.fifo)

    # Write a row directly, as a testbench does through the SRAM model of an idle table.
    def preload(self, stage, bank, row, digest_value, count):
        assert self.quiet()
        self.banks[stage - 1][(bank << 7) | row] = pack_entry(digest_value & DIGEST_MASK, count & COUNT_MAX)

    # register port
    def entry(self, stage, bank, row):
        if not 1 <= stage <= self.stages:
            return 0
        return self.banks[stage - 1][(bank << 7) | row]

    def reg_read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            return self.enable
        if address == REG_STATUS:
            return self.status
        if address == REG_THRESHOLD:
            return self.threshold
        if address == REG_STAGES:
            return self.stages
        if address == REG_TABLE_ADDR:
            return self.table_addr
        if address == REG_TABLE_LO:
            return self.table_entry & WORD_MASK
        if address == REG_TABLE_HI:
            return self.table_entry >> 32
        if address in self.counters:
            return self.counters[address]
        stage, offset = self._stage_field(address)
        if stage is None:
            return 0
        if offset < KEY_WORDS:
            return (self.keys[stage] >> (32 * offset)) & WORD_MASK
        if offset == STAGE_LANE_REQUESTS:
            return self.lane_requests[stage]
        if offset == STAGE_LANE_LOSSES:
            return self.lane_losses[stage]
        if offset == STAGE_CLEAR_DROPS:
            return self.clear_drops[stage]
        return 0

    def reg_write(self, address, data, quiet_clear=True):
        data &= WORD_MASK
        if address == REG_CTRL:
            if data & CTRL_ENABLE and self.status & STATUS_CORE_RESET:
                self.status |= STATUS_ENABLE_REFUSED
                self.enable = 0
            else:
                self.enable = data & CTRL_ENABLE
            if data & CTRL_CLEAR and quiet_clear:
                self.clear_quiet()
        elif address == REG_STATUS:
            self.status &= ~data & 7
        elif address == REG_THRESHOLD:
            self.threshold = data & COUNT_MAX
        elif address == REG_TABLE_ADDR:
            self.table_addr = data & 0x3FFF
            stage = (data >> 10) & 0xF
            self.table_entry = self.entry(stage, (data >> 7) & 7, data & 0x7F)
        else:
            stage, offset = self._stage_field(address)
            if stage is not None and offset < KEY_WORDS:
                if self.enable:
                    self.status |= STATUS_KEY_REFUSED
                else:
                    shift = 32 * offset
                    key = (self.keys[stage] & ~(WORD_MASK << shift)) | (data << shift)
                    self.keys[stage] = key & STAGE_KEY_MASK
                    self._prepare_key(stage)

    def _stage_field(self, address):
        if address < STAGE_BASE:
            return None, None
        stage = (address - STAGE_BASE) // STAGE_SPAN
        if stage >= self.stages:
            return None, None
        return stage, (address - STAGE_BASE) % STAGE_SPAN

    def counter_addresses(self):
        addresses = list(TOP_COUNTERS)
        for stage in range(1, self.stages + 1):
            for offset in (STAGE_LANE_REQUESTS, STAGE_LANE_LOSSES, STAGE_CLEAR_DROPS):
                addresses.append(stage_counter_address(stage, offset))
        return addresses
