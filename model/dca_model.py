from collections import deque
from dataclasses import dataclass, field

# ENCODINGS
RDSHARED, RDOWN, RDOWNNODATA, CLEANEVICT, DIRTYEVICT = 0b00011, 0b00010, 0b00101, 0b01001, 0b01010
RSP_IHITI, RSP_VHITV, RSP_IHITSE, RSP_SHITSE, RSP_IFWDM, RSP_VFWDV = 0b00100, 0b00110, 0b00101, 0b00001, 0b01111, 0b10110
SNP_DATA, SNP_INV, SNP_CUR = 0b001, 0b010, 0b011
GO, GO_WRITEPULL, GO_WRITEPULL_DROP = 0b0100, 0b0101, 0b1000
GO_I, GO_S, GO_E, GO_M, GO_ERR = 0b0011, 0b0001, 0b0010, 0b0110, 0b0100
OKAY, SLVERR = 0b00, 0b10

LINE_I, LINE_S, LINE_E, LINE_P = 0, 1, 2, 3

# SIZES
BANKS = 4
SETS = 64
WAYS = 4
FILL_SLOTS = 2
VICTIM_SLOTS = 2
LINE_BYTES = 64
FULL_MASK = (1 << LINE_BYTES) - 1
ZERO_LINE = bytes(LINE_BYTES)
VICTIM_CQID_BASE = 32

# REGISTERS
REG_CONTROL = 0x0000
REG_STATUS = 0x0001
REG_HIT_COUNT = 0x0002
REG_MISS_COUNT = 0x0003
REG_SNOOP_COUNT = 0x0004
REG_WRITE_COUNT = 0x0005
REG_ERRLOG = 0x0006

CHANNEL_REQ, CHANNEL_RSP, CHANNEL_DATA = 0, 1, 2

# READ-HIT TIMING
READ_HIT_CYCLES = 9
READ_HIT_BOUND = 10


def bank_of(line):
    return (line ^ (line >> 2) ^ (line >> 4) ^ (line >> 6)) & 3


def set_of(line):
    return (line >> 2) & (SETS - 1)


def tag_of(line):
    return line >> 8


def merge_bytes(old, new, mask):
    out = bytearray(old)
    for byte in range(LINE_BYTES):
        if (mask >> byte) & 1:
            out[byte] = new[byte]
    return bytes(out)


def strobe_mask(strobes):
    return strobes & FULL_MASK


# CACHE STATE

@dataclass
class Way:
    state: int = LINE_I
    line: int = 0
    data: bytes = ZERO_LINE


@dataclass
class FillSlot:
    busy: bool = False
    line: int = 0
    way: int = 0
    entry: int = 0
    data: bytes | None = None
    granted: int | None = None      # GO state once the GO has arrived
    killed: bool = False            # a SnpInv turned the fill into GO-I


@dataclass
class VictimSlot:
    busy: bool = False
    line: int = 0
    data: bytes = ZERO_LINE
    snooped: bool = False


class Bank:
    def __init__(self):
        self.ways = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
        self.plru = [0] * SETS
        self.fill = [FillSlot() for _ in range(FILL_SLOTS)]
        self.victim = [VictimSlot() for _ in range(VICTIM_SLOTS)]

    def find(self, line):
        for way, entry in enumerate(self.ways[set_of(line)]):
            if entry.state != LINE_I and entry.line == line:
                return way, entry
        return None, None

    def touch(self, set_index, way):
        bits = self.plru[set_index]
        if way < 2:
            bits |= 1
            bits = (bits & ~2) | (2 if way == 0 else 0)
        else:
            bits &= ~1
            bits = (bits & ~4) | (4 if way == 2 else 0)
        self.plru[set_index] = bits

    def choose_victim(self, set_index):
        ways = self.ways[set_index]
        for way in range(WAYS):
            if ways[way].state == LINE_I:
                return way
        eligible = [ways[way].state != LINE_P for way in range(WAYS)]
        if not any(eligible):
            return None
        # Walk the tree and turn away from a half that has no eligible way.
        bits = self.plru[set_index]
        right = bool(bits & 1)
        if not any(eligible[2:] if right else eligible[:2]):
            right = not right
        base = 2 if right else 0
        second = bool(bits & (4 if right else 2))
        if not eligible[base + int(second)]:
            second = not second
        return base + int(second)

    def victim_slot_of(self, line):
        for index, slot in enumerate(self.victim):
            if slot.busy and slot.line == line:
                return index
        return None

    def granted_fill_of(self, line):
        for index, slot in enumerate(self.fill):
            if slot.busy and slot.line == line and slot.granted is not None:
                return index
        return None


# TABLE AND NIC TRANSACTIONS

@dataclass
class WriteBurst:
    awid: int
    beats: int
    well_formed: bool
    done: int = 0
    resp: int = OKAY
    answered: bool = False


@dataclass
class ReadBeat:
    arid: int
    line: int
    last: bool
    well_formed: bool
    data: bytes | None = None
    resp: int = OKAY
    returned: bool = False
    served: bool = False
    missed: bool = False
    blocked_by: int | None = None   # entry that must retire before a fresh lookup


@dataclass
class Entry:
    kind: str                       # 'read' or 'write'
    line: int
    state: str = 'merge'            # see Agent._step_entry
    request: int | None = None
    go_state: int | None = None
    host_data: bytes | None = None
    data: bytes = ZERO_LINE
    mask: int = 0
    bursts: list = field(default_factory=list)
    readers: list = field(default_factory=list)
    waiting_snoop: tuple | None = None
    lost: bool = False
    bank: int = 0
    fill_slot: int = 0


class Agent:
    def __init__(self, entries=32):
        assert 24 <= entries <= 32
        self.entries = entries
        self.reset()

    # RESET

    def reset(self):
        self.banks = [Bank() for _ in range(BANKS)]
        self.table = [None] * self.entries
        self.read_queues = {}
        self.read_order = []
        self.write_bursts = deque()
        self.pending_beats = deque()
        self.victim_requests = {}
        self.control = 16 | (1 << 16)
        self.counters = {REG_HIT_COUNT: 0, REG_MISS_COUNT: 0, REG_SNOOP_COUNT: 0, REG_WRITE_COUNT: 0}
        self.errlog = 0
        self.in_reset = False
        self.d2h_req = deque()
        self.d2h_rsp = deque()
        self.d2h_data = deque()
        self.r = deque()
        self.b = deque()
        self.log = []

    def enter_reset(self):
        self.reset()
        self.in_reset = True

    def leave_reset(self):
        self.in_reset = False

    # NIC READ

    def read(self, arid, addr, length=0, size=6, burst=1):
        assert not self.in_reset
        well_formed = self._burst_ok(addr, length, size, burst)
        queue = self.read_queues.setdefault(arid, deque())
        for beat in range(length + 1):
            line = (addr >> 6) + beat
            item = ReadBeat(arid, line, beat == length, well_formed)
            if not well_formed:
                item.data, item.resp, item.served = ZERO_LINE, SLVERR, True
            queue.append(item)
        self._settle()

    @staticmethod
    def _burst_ok(addr, length, size, burst):
        if burst != 1 or size != 6 or length > 63 or addr % LINE_BYTES:
            return False
        first_page = addr >> 12
        last_page = (addr + (length + 1) * LINE_BYTES - 1) >> 12
        return first_page == last_page

    # NIC WRITE

    def write(self, awid, addr, beats, length=None, size=6, burst=1):
        assert not self.in_reset
        if length is None:
            length = len(beats) - 1
        assert len(beats) == length + 1
        well_formed = self._burst_ok(addr, length, size, burst)
        record = WriteBurst(awid, length + 1, well_formed)
        if not well_formed:
            record.resp = SLVERR
            record.done = record.beats
        self.write_bursts.append(record)
        if well_formed:
            self._count(REG_WRITE_COUNT, sum(1 for _, strobes in beats if strobe_mask(strobes)))
            for index, (data, strobes) in enumerate(beats):
                mask = strobe_mask(strobes)
                if mask == 0:
                    record.done += 1
                else:
                    self.pending_beats.append(((addr >> 6) + index, bytes(data), mask, record))
        self._settle()

    def expire_close_timers(self):
        # The close timer of CONTROL[15:0] has run out for every entry still merging.
        if self.control & 0xFFFF == 0:
            return
        for entry in self.table:
            if entry is not None and entry.kind == 'write' and entry.state == 'merge':
                entry.state = 'closing'
        self._settle()

    # HOST SNOOP

    def snoop(self, opcode, line, uqid):
        assert not self.in_reset
        if opcode not in (SNP_DATA, SNP_INV, SNP_CUR):
            self._unexpected(CHANNEL_REQ, opcode, 0)
            return
        self._count(REG_SNOOP_COUNT)
        index, entry = self._entry_of(line)
        if entry is not None and entry.kind == 'write':
            if entry.state == 'merge':
                entry.state = 'closing'
            if entry.state == 'wait_data':
                # The GO has arrived but the host data has not: the snoop waits in the entry.
                entry.waiting_snoop = (opcode, uqid)
                self._settle()
                return
            if entry.state in ('modified', 'pull') and not entry.lost:
                self._forward(entry, opcode, uqid)
                self._settle()
                return
        self._answer_from_bank(opcode, line, uqid)
        self._settle()

    def _forward(self, entry, opcode, uqid):
        if opcode == SNP_CUR:
            self.d2h_rsp.append((RSP_VFWDV, uqid))
        else:
            self.d2h_rsp.append((RSP_IFWDM, uqid))
            entry.lost = True
        self.d2h_data.append((uqid, False, entry.data))

    def _answer_from_bank(self, opcode, line, uqid):
        bank = self.banks[bank_of(line)]
        way, found = bank.find(line)
        if found is not None and found.state in (LINE_S, LINE_E):
            if opcode == SNP_INV:
                found.state = LINE_I
                self.d2h_rsp.append((RSP_IHITSE, uqid))
            elif opcode == SNP_DATA:
                found.state = LINE_S
                self.d2h_rsp.append((RSP_SHITSE, uqid))
            else:
                self.d2h_rsp.append((RSP_VHITV, uqid))
            return
        slot = bank.victim_slot_of(line)
        if slot is not None:
            # Every snoop marks the victim, so its pull is sent bogus.
            bank.victim[slot].snooped = True
            self.d2h_rsp.append((RSP_VHITV if opcode == SNP_CUR else RSP_IHITSE, uqid))
            return
        slot = bank.granted_fill_of(line)
        if slot is not None:
            fill = bank.fill[slot]
            if fill.killed or fill.granted not in (GO_S, GO_E):
                self.d2h_rsp.append((RSP_IHITI, uqid))
            elif opcode == SNP_INV:
                fill.killed = True
                self.d2h_rsp.append((RSP_IHITSE, uqid))
            elif opcode == SNP_DATA:
                fill.granted = GO_S
                self.d2h_rsp.append((RSP_SHITSE, uqid))
            else:
                self.d2h_rsp.append((RSP_VHITV, uqid))
            return
        self.d2h_rsp.append((RSP_IHITI, uqid))

    # HOST RESPONSES AND DATA

    def h2d_rsp(self, opcode, state, cqid, uqid=0):
        assert not self.in_reset
        if opcode not in (GO, GO_WRITEPULL, GO_WRITEPULL_DROP):
            self._unexpected(CHANNEL_RSP, opcode, cqid)
            return
        if cqid >= VICTIM_CQID_BASE:
            self._victim_rsp(opcode, cqid, uqid)
            self._settle()
            return
        entry = self.table[cqid] if cqid < self.entries else None
        if entry is None:
            self._unexpected(CHANNEL_RSP, opcode, cqid)
            return
        if opcode == GO:
            allowed = {RDSHARED: (GO_S, GO_E, GO_I, GO_ERR),
                       RDOWN: (GO_E, GO_M, GO_ERR),
                       RDOWNNODATA: (GO_E, GO_M, GO_ERR)}.get(entry.request, ())
            waiting_go = entry.state in ('requested', 'wait_go')
            if not waiting_go or entry.go_state is not None or state not in allowed:
                self._unexpected(CHANNEL_RSP, opcode, cqid)
                return
            entry.go_state = state
            if entry.kind == 'read':
                self.banks[entry.bank].fill[entry.fill_slot].granted = state
        elif opcode == GO_WRITEPULL:
            if entry.state != 'pull':
                self._unexpected(CHANNEL_RSP, opcode, cqid)
                return
            self.d2h_data.append((uqid, entry.lost, entry.data))
            self._retire_write(cqid, OKAY)
        else:
            self._unexpected(CHANNEL_RSP, opcode, cqid)
            return
        self._settle()

    def _victim_rsp(self, opcode, cqid, uqid):
        index = cqid - VICTIM_CQID_BASE
        if index >= 2 * BANKS or opcode == GO or cqid not in self.victim_requests:
            self._unexpected(CHANNEL_RSP, opcode, cqid)
            return
        bank = self.banks[index // 2]
        slot = bank.victim[index % 2]
        if opcode == GO_WRITEPULL:
            self.d2h_data.append((uqid, slot.snooped, slot.data))
        bank.victim[index % 2] = VictimSlot()
        del self.victim_requests[cqid]

    def h2d_data(self, cqid, data):
        assert not self.in_reset
        entry = self.table[cqid] if cqid < self.entries else None
        expects = (entry is not None and entry.request in (RDSHARED, RDOWN)
                   and entry.host_data is None and entry.go_state != GO_ERR
                   and entry.state in ('requested', 'wait_go', 'wait_data'))
        if not expects:
            self._unexpected(CHANNEL_DATA, 0, cqid)
            return
        entry.host_data = bytes(data)
        if entry.kind == 'read':
            self.banks[entry.bank].fill[entry.fill_slot].data = bytes(data)
        self._settle()

    # REGISTER RING

    def ring(self, header, data):
        hop, write = header >> 24, (header >> 23) & 1
        response = (header >> 22) & 1
        if response or hop:
            return (header if response else header - (1 << 24)), data
        address = header & 0xFFFF
        answer = (header & 0x00FFFFFF) | (1 << 22)
        if self.in_reset:
            return answer | (1 << 21), (data if write else 0)
        if address == REG_CONTROL:
            if write:
                self.control = data & 0x1FFFF
            return answer, (data if write else self.control)
        if address == REG_STATUS:
            if write:
                return answer | (1 << 20), data
            return answer, 0x1F
        if address in self.counters:
            if write:
                self.counters[address] = 0
            return answer, (data if write else self.counters[address])
        if address == REG_ERRLOG:
            if write:
                self.errlog = 0
            return answer, (data if write else self.errlog)
        return answer | (1 << 20), (data if write else 0)

    def _count(self, register, amount=1):
        if self.control & (1 << 16):
            self.counters[register] = (self.counters[register] + amount) & 0xFFFFFFFF

    def _count_miss(self, beat):
        if not beat.missed:
            beat.missed = True
            self._count(REG_MISS_COUNT)

    def _unexpected(self, channel, opcode, cqid):
        count = min((self.errlog >> 24) + 1, 255)
        fields = self.errlog & 0x1FFF
        if not self.errlog & 1:
            fields = 1 | (channel << 1) | ((opcode & 0xF) << 3) | ((cqid & 0x3F) << 7)
        self.errlog = (count << 24) | fields
        self.log.append(('unexpected', channel, opcode, cqid))

    # INTERNAL PROGRESS

    def _entry_of(self, line):
        for index, entry in enumerate(self.table):
            if entry is not None and entry.line == line:
                return index, entry
        return None, None

    def _free_entries(self):
        return sum(entry is None for entry in self.table)

    def _allocate(self, entry):
        index = self.table.index(None)
        self.table[index] = entry
        return index

    def _settle(self):
        progress = True
        while progress:
            progress = False
            progress |= self._step_writes()
            for index, entry in enumerate(self.table):
                if entry is not None:
                    progress |= self._step_entry(index, entry)
            progress |= self._step_reads()
            progress |= self._step_responses()

    def _step_writes(self):
        progress = False
        while self.pending_beats:
            line, data, mask, record = self.pending_beats[0]
            index, entry = self._entry_of(line)
            if entry is not None:
                if entry.kind != 'write' or entry.state != 'merge':
                    return progress
                entry.data = merge_bytes(entry.data, data, mask)
                entry.mask |= mask
            else:
                # The last free entry is kept for a read.
                if self._free_entries() < 2:
                    return progress
                entry = Entry('write', line, data=merge_bytes(ZERO_LINE, data, mask), mask=mask)
                self._allocate(entry)
            entry.bursts.append(record)
            if entry.mask == FULL_MASK:
                entry.state = 'closing'
            self.pending_beats.popleft()
            progress = True
        return progress

    def _step_entry(self, index, entry):
        bank = self.banks[bank_of(entry.line)]
        if entry.kind == 'write':
            return self._step_write_entry(index, entry, bank)
        return self._step_read_entry(index, entry, bank)

    def _step_write_entry(self, index, entry, bank):
        if entry.state == 'closing':
            way, found = bank.find(entry.line)
            if found is not None and found.state in (LINE_S, LINE_E):
                found.state = LINE_I
            if bank.victim_slot_of(entry.line) is not None:
                return False
            entry.request = RDOWNNODATA if entry.mask == FULL_MASK else RDOWN
            self.d2h_req.append((entry.request, index, entry.line))
            entry.state = 'wait_go'
            return True
        if entry.state == 'wait_go' and entry.go_state is not None:
            if entry.go_state == GO_ERR:
                self._retire_write(index, SLVERR)
                return True
            entry.state = 'wait_data' if entry.request == RDOWN else 'modified'
            return True
        if entry.state == 'wait_data' and entry.host_data is not None:
            entry.data = merge_bytes(entry.host_data, entry.data, entry.mask)
            entry.state = 'modified'
            return True
        if entry.state == 'modified':
            if entry.waiting_snoop is not None:
                opcode, uqid = entry.waiting_snoop
                entry.waiting_snoop = None
                self._forward(entry, opcode, uqid)
            if entry.lost:
                # The line went to the host with the forwarded data, so no DirtyEvict is sent.
                self._retire_write(index, OKAY)
                return True
            self.d2h_req.append((DIRTYEVICT, index, entry.line))
            entry.state = 'pull'
            return True
        return False

    def _retire_write(self, index, resp):
        entry = self.table[index]
        for record in entry.bursts:
            record.done += 1
            if resp == SLVERR:
                record.resp = SLVERR
        self.table[index] = None

    def _step_read_entry(self, index, entry, bank):
        if entry.state == 'alloc':
            set_index = set_of(entry.line)
            way = bank.choose_victim(set_index)
            fill = next((n for n, slot in enumerate(bank.fill) if not slot.busy), None)
            slot = next((n for n, slot in enumerate(bank.victim) if not slot.busy), None)
            if way is None or fill is None:
                return False
            target = bank.ways[set_index][way]
            if target.state != LINE_I and slot is None:
                return False
            if target.state != LINE_I:
                bank.victim[slot] = VictimSlot(True, target.line, target.data)
                cqid = VICTIM_CQID_BASE + 2 * bank_of(entry.line) + slot
                self.victim_requests[cqid] = target.line
                self.d2h_req.append((CLEANEVICT, cqid, target.line))
            bank.ways[set_index][way] = Way(LINE_P, entry.line)
            bank.touch(set_index, way)
            bank.fill[fill] = FillSlot(True, entry.line, way, index)
            entry.fill_slot = fill
            entry.request = RDSHARED
            self.d2h_req.append((RDSHARED, index, entry.line))
            entry.state = 'requested'
            return True
        if entry.state != 'requested':
            return False
        fill = bank.fill[entry.fill_slot]
        set_index = set_of(entry.line)
        way = bank.ways[set_index][fill.way]
        if entry.go_state == GO_ERR:
            for reader in entry.readers:
                reader.data, reader.resp, reader.served = ZERO_LINE, SLVERR, True
        elif entry.go_state is None or entry.host_data is None:
            return False
        elif entry.go_state in (GO_S, GO_E) and not fill.killed:
            # Install, then the waiting reads return by a lookup.
            bank.ways[set_index][fill.way] = Way(LINE_S if fill.granted == GO_S else LINE_E,
                                                 entry.line, entry.host_data)
            for reader in entry.readers:
                reader.blocked_by = None
            bank.fill[entry.fill_slot] = FillSlot()
            self.table[index] = None
            return True
        else:
            for reader in entry.readers:
                if not reader.served or reader.data is None:
                    reader.data, reader.served = entry.host_data, True
        way.state = LINE_I
        bank.fill[entry.fill_slot] = FillSlot()
        self.table[index] = None
        return True

    def _step_reads(self):
        progress = False
        for queue in self.read_queues.values():
            for beat in queue:
                if not beat.returned:
                    progress |= self._try_read(beat)
                    break
        return progress

    def _try_read(self, beat):
        if beat.served:
            return False
        if beat.blocked_by is not None:
            if self.table[beat.blocked_by] is not None and self.table[beat.blocked_by].line == beat.line:
                return False
            beat.blocked_by = None
        line = beat.line
        bank = self.banks[bank_of(line)]
        index, entry = self._entry_of(line)
        if entry is not None:
            if beat in entry.readers:
                return False
            if entry.kind == 'write':
                if entry.state == 'merge':
                    entry.state = 'closing'
                beat.blocked_by = index
                return True
            fill = bank.fill[entry.fill_slot] if entry.state == 'requested' else None
            if fill is not None and (fill.killed or entry.go_state in (GO_I, GO_ERR)):
                # Reads that come after a SnpInv, GO-I or GO-Err do not take that fill.
                beat.blocked_by = index
                return True
            entry.readers.append(beat)
            self._count_miss(beat)
            return True
        if bank.victim_slot_of(line) is not None:
            return False
        way, found = bank.find(line)
        if found is not None and found.state in (LINE_S, LINE_E):
            beat.data, beat.served = found.data, True
            bank.touch(set_of(line), way)
            if not beat.missed:
                self._count(REG_HIT_COUNT)
            return True
        if self._free_entries() < 1:
            return False
        entry = Entry('read', line, state='alloc', bank=bank_of(line))
        entry.readers.append(beat)
        self._allocate(entry)
        self._count_miss(beat)
        return True

    def _step_responses(self):
        progress = False
        for arid, queue in self.read_queues.items():
            while queue and queue[0].served:
                beat = queue.popleft()
                beat.returned = True
                self.r.append((arid, beat.data, beat.resp, beat.last))
                progress = True
        while self.write_bursts and self.write_bursts[0].done == self.write_bursts[0].beats:
            record = self.write_bursts.popleft()
            self.b.append((record.awid, record.resp))
            progress = True
        return progress

    # OBSERVATION

    def line_state(self, line):
        bank = self.banks[bank_of(line)]
        way, found = bank.find(line)
        if found is not None:
            return {LINE_S: 'S', LINE_E: 'E', LINE_P: 'P'}[found.state]
        if bank.victim_slot_of(line) is not None:
            return 'victim'
        return 'I'

    def status(self):
        return 0x1F


# READ-HIT ISSUE TIMING

def read_hit_latencies(read_offers, host_arrivals, cycles=64, yield_rule='delay'):
    # The 'delay' rule yields only for a head read with no delay yet and lowers
    # arready for a cycle after a yield. The 'once' rule only forbids two yields
    # in a row, which lets a read wait in the AR register and then yield (11 cycles).
    offers = deque(sorted(read_offers))
    host = deque(sorted(host_arrivals))
    host_waiting = deque()
    pipe = deque()                  # accept cycles: ARB stage, then the AR port register
    arready_low = False
    held_last = False
    latencies = []
    host_wait = 0
    for cycle in range(cycles):
        while host and host[0] <= cycle:
            host_waiting.append(host.popleft())

        # ARB decision
        issued_read = False
        yielded = False
        if pipe:
            delay = cycle - pipe[0] - 1
            host_old = bool(host_waiting) and cycle - host_waiting[0] >= 2
            may_yield = delay == 0 if yield_rule == 'delay' else not held_last
            if host_old and may_yield:
                yielded = True
            else:
                latencies.append(READ_HIT_CYCLES + delay)
                pipe.popleft()
                issued_read = True
        if not issued_read and host_waiting:
            host_wait = max(host_wait, cycle - host_waiting.popleft())
        held_last = yielded

        # AR handshake
        if len(pipe) < 2 and not arready_low and offers and offers[0] <= cycle:
            offers.popleft()
            pipe.append(cycle)
        arready_low = yielded and yield_rule == 'delay'
    return latencies, host_wait
