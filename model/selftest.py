import sys

from model.dca_model import (
    Agent, bank_of, set_of, read_hit_latencies, READ_HIT_BOUND, ZERO_LINE, FULL_MASK,
    RDSHARED, RDOWN, RDOWNNODATA, CLEANEVICT, DIRTYEVICT,
    RSP_IHITI, RSP_VHITV, RSP_IHITSE, RSP_SHITSE, RSP_IFWDM, RSP_VFWDV,
    SNP_DATA, SNP_INV, SNP_CUR, GO, GO_WRITEPULL, GO_WRITEPULL_DROP,
    GO_I, GO_S, GO_E, GO_M, GO_ERR, OKAY, SLVERR,
    REG_CONTROL, REG_STATUS, REG_HIT_COUNT, REG_MISS_COUNT, REG_SNOOP_COUNT, REG_WRITE_COUNT, REG_ERRLOG,
)


class Mismatch(Exception):
    pass


def expect(actual, wanted, what):
    if actual != wanted:
        raise Mismatch(f'{what}: got {actual!r}, expected {wanted!r}')


def line_data(value):
    return bytes([value & 0xFF]) * 64


def pattern(seed):
    return bytes((seed * 7 + byte) & 0xFF for byte in range(64))


def pop(queue):
    if not queue:
        raise Mismatch('expected an output, none was sent')
    return queue.popleft()


def lines_in_set(bank, set_index, count):
    low = bank ^ bank_of(set_index << 2)
    return [(tag << 8) | (set_index << 2) | low for tag in range(1, count + 1)]


def miss_and_fill(agent, line, arid=0, state=GO_S, data=None, go_first=True):
    agent.read(arid, line << 6)
    opcode, cqid, address = pop(agent.d2h_req)
    if opcode == CLEANEVICT:
        opcode, cqid, address = pop(agent.d2h_req)
    expect((opcode, address), (RDSHARED, line), 'read miss request')
    data = data if data is not None else pattern(line)
    if go_first:
        agent.h2d_rsp(GO, state, cqid)
        agent.h2d_data(cqid, data)
    else:
        agent.h2d_data(cqid, data)
        agent.h2d_rsp(GO, state, cqid)
    return pop(agent.r)


def full_beat(value):
    return (line_data(value), FULL_MASK)


# READS

def test_read_miss_then_hit():
    agent = Agent()
    line = 0x1234
    beat = miss_and_fill(agent, line, arid=3)
    expect(beat, (3, pattern(line), OKAY, True), 'R of the miss')
    expect(agent.line_state(line), 'S', 'installed state')
    agent.read(3, line << 6)
    expect(pop(agent.r), (3, pattern(line), OKAY, True), 'R of the hit')
    expect(len(agent.d2h_req), 0, 'requests for a hit')


def test_data_before_go_and_states():
    agent = Agent()
    miss_and_fill(agent, 0x40, state=GO_E, go_first=False)
    expect(agent.line_state(0x40), 'E', 'GO-E installs E')
    agent.snoop(SNP_CUR, 0x40, 7)
    expect(pop(agent.d2h_rsp), (RSP_VHITV, 7), 'SnpCur on E')
    agent.snoop(SNP_DATA, 0x40, 8)
    expect(pop(agent.d2h_rsp), (RSP_SHITSE, 8), 'SnpData on E')
    expect(agent.line_state(0x40), 'S', 'SnpData leaves S')
    agent.snoop(SNP_INV, 0x40, 9)
    expect(pop(agent.d2h_rsp), (RSP_IHITSE, 9), 'SnpInv on S')
    agent.snoop(SNP_INV, 0x40, 10)
    expect(pop(agent.d2h_rsp), (RSP_IHITI, 10), 'SnpInv on I')
    expect(len(agent.d2h_data), 0, 'data for clean snoops')


def test_go_i_and_go_err():
    agent = Agent()
    beat = miss_and_fill(agent, 0x80, state=GO_I)
    expect(beat[1], pattern(0x80), 'GO-I data returned')
    expect(agent.line_state(0x80), 'I', 'GO-I installs nothing')
    agent.read(1, 0x81 << 6)
    _, cqid, _ = pop(agent.d2h_req)
    agent.h2d_rsp(GO, GO_ERR, cqid)
    expect(pop(agent.r), (1, ZERO_LINE, SLVERR, True), 'GO-Err read')
    agent.h2d_data(cqid, pattern(1))
    expect(agent.errlog & 1, 1, 'data after GO-Err is unexpected')


def test_no_join_after_go_i():
    agent = Agent()
    line = 0x88
    agent.read(0, line << 6)
    _, cqid, _ = pop(agent.d2h_req)
    agent.h2d_rsp(GO, GO_I, cqid)
    agent.read(1, line << 6)
    agent.h2d_data(cqid, pattern(1))
    expect(pop(agent.r), (0, pattern(1), OKAY, True), 'read that joined before the GO-I')
    opcode, cqid, _ = pop(agent.d2h_req)
    expect(opcode, RDSHARED, 'read after the GO-I asks again')
    agent.h2d_rsp(GO, GO_S, cqid)
    agent.h2d_data(cqid, pattern(2))
    expect(pop(agent.r), (1, pattern(2), OKAY, True), 'read after the GO-I')


def test_same_id_order():
    agent = Agent()
    miss_and_fill(agent, 0x200)
    agent.read(5, 0x300 << 6)
    agent.read(5, 0x200 << 6)
    expect(len(agent.r), 0, 'younger hit waits behind the older miss')
    _, cqid, _ = pop(agent.d2h_req)
    agent.h2d_rsp(GO, GO_S, cqid)
    agent.h2d_data(cqid, pattern(0x300))
    expect(pop(agent.r)[1], pattern(0x300), 'older read first')
    expect(pop(agent.r)[1], pattern(0x200), 'younger read second')


def test_eviction_pull_and_drop():
    agent = Agent()
    lines = lines_in_set(1, 5, 6)
    for line in lines[:4]:
        miss_and_fill(agent, line)
    agent.read(0, lines[0] << 6)
    pop(agent.r)
    agent.read(0, lines[4] << 6)
    opcode, cqid, victim = pop(agent.d2h_req)
    expect(opcode, CLEANEVICT, 'eviction request')
    expect(cqid, 32 + 2 * 1 + 0, 'victim CQID')
    expect(victim, lines[2], 'PLRU victim')
    expect(agent.line_state(victim), 'victim', 'victim slot holds the line')
    _, read_cqid, _ = pop(agent.d2h_req)
    agent.h2d_rsp(GO_WRITEPULL, 0, cqid, uqid=0x55)
    expect(pop(agent.d2h_data), (0x55, False, pattern(victim)), 'victim pull')
    agent.h2d_rsp(GO, GO_S, read_cqid)
    agent.h2d_data(read_cqid, pattern(lines[4]))
    pop(agent.r)
    agent.read(0, lines[5] << 6)
    opcode, cqid, victim = pop(agent.d2h_req)
    expect(opcode, CLEANEVICT, 'second eviction')
    agent.h2d_rsp(GO_WRITEPULL_DROP, 0, cqid)
    expect(len(agent.d2h_data), 0, 'drop sends no data')
    expect(agent.line_state(victim), 'I', 'dropped victim')


def test_sr01_snooped_victim_is_bogus():
    agent = Agent()
    lines = lines_in_set(2, 9, 5)
    for line in lines[:4]:
        miss_and_fill(agent, line)
    agent.read(0, lines[4] << 6)
    opcode, cqid, victim = pop(agent.d2h_req)
    expect(opcode, CLEANEVICT, 'eviction request')
    agent.snoop(SNP_INV, victim, 0x31)
    expect(pop(agent.d2h_rsp), (RSP_IHITSE, 0x31), 'snoop of the victim')
    agent.h2d_rsp(GO_WRITEPULL, 0, cqid, uqid=0x32)
    uqid, bogus, _ = pop(agent.d2h_data)
    expect((uqid, bogus), (0x32, True), 'pull of a snooped victim')


def test_sr02_snpinv_after_go_e_before_data():
    agent = Agent()
    line = 0x777
    agent.read(2, line << 6)
    _, cqid, _ = pop(agent.d2h_req)
    agent.h2d_rsp(GO, GO_E, cqid)
    agent.snoop(SNP_INV, line, 0x40)
    expect(pop(agent.d2h_rsp), (RSP_IHITSE, 0x40), 'SnpInv on a granted fill')
    agent.read(3, line << 6)
    agent.h2d_data(cqid, pattern(1))
    expect(pop(agent.r), (2, pattern(1), OKAY, True), 'read accepted before the snoop')
    expect(agent.line_state(line), 'P', 'old data not installed, the way belongs to the new miss')
    opcode, cqid, address = pop(agent.d2h_req)
    expect((opcode, address), (RDSHARED, line), 'read after the snoop misses again')
    agent.h2d_rsp(GO, GO_S, cqid)
    agent.h2d_data(cqid, pattern(2))
    expect(pop(agent.r), (3, pattern(2), OKAY, True), 'read after the snoop sees new data')


def test_sr03_no_lost_invalidation():
    agent = Agent()
    lines = [lines_in_set(0, set_index, 1)[0] for set_index in (1, 2, 3)]
    for line in lines:
        miss_and_fill(agent, line)
    for uqid, line in enumerate(lines):
        agent.snoop(SNP_INV, line, uqid)
    for uqid in range(3):
        expect(pop(agent.d2h_rsp), (RSP_IHITSE, uqid), 'SnpInv response')
    for line in lines:
        expect(agent.line_state(line), 'I', 'invalidated line')
        miss_and_fill(agent, line, data=line_data(0xEE))


def test_sr04_forward_before_dirtyevict():
    agent = Agent()
    line = 0x900
    agent.write(4, line << 6, [(line_data(0xAB), 0xFF)])
    agent.expire_close_timers()
    opcode, cqid, _ = pop(agent.d2h_req)
    expect(opcode, RDOWN, 'partial write asks RdOwn')
    agent.h2d_rsp(GO, GO_E, cqid)
    agent.snoop(SNP_INV, line, 0x77)
    expect(len(agent.d2h_rsp), 0, 'snoop waits for the host data')
    agent.h2d_data(cqid, line_data(0x11))
    merged = bytes([0xAB] * 8 + [0x11] * 56)
    expect(pop(agent.d2h_rsp), (RSP_IFWDM, 0x77), 'forwarded line')
    expect(pop(agent.d2h_data), (0x77, False, merged), 'forwarded data')
    expect(len(agent.d2h_req), 0, 'no DirtyEvict after forwarding')
    expect(pop(agent.b), (4, OKAY), 'write completes')


def test_dr01_snpcur_waits_then_writeback():
    agent = Agent()
    line = 0x901
    agent.write(4, line << 6, [(line_data(0xCD), 0xF0)])
    agent.expire_close_timers()
    _, cqid, _ = pop(agent.d2h_req)
    agent.h2d_rsp(GO, GO_M, cqid)
    agent.snoop(SNP_CUR, line, 0x12)
    expect(len(agent.d2h_rsp), 0, 'snoop waits in the entry')
    agent.h2d_data(cqid, line_data(0x22))
    merged = bytes([0x22] * 4 + [0xCD] * 4 + [0x22] * 56)
    expect(pop(agent.d2h_rsp), (RSP_VFWDV, 0x12), 'SnpCur keeps the line')
    expect(pop(agent.d2h_data)[2], merged, 'SnpCur data')
    expect(pop(agent.d2h_req), (DIRTYEVICT, cqid, line), 'DirtyEvict follows')
    expect(len(agent.b), 0, 'no B before the pull')
    agent.h2d_rsp(GO_WRITEPULL, 0, cqid, uqid=0x99)
    expect(pop(agent.d2h_data), (0x99, False, merged), 'pull data')
    expect(pop(agent.b), (4, OKAY), 'B after the pull')


def test_full_write_and_lost_after_dirtyevict():
    agent = Agent()
    line = 0xA00
    miss_and_fill(agent, line)
    agent.write(1, line << 6, [full_beat(0x5A)])
    expect(agent.line_state(line), 'I', 'write invalidates the cached copy')
    expect(pop(agent.d2h_req)[0], RDOWNNODATA, 'full line asks RdOwnNoData')
    agent.h2d_rsp(GO, GO_E, 0)
    expect(pop(agent.d2h_req), (DIRTYEVICT, 0, line), 'DirtyEvict')
    agent.snoop(SNP_DATA, line, 0x21)
    expect(pop(agent.d2h_rsp), (RSP_IFWDM, 0x21), 'SnpData on a modified entry')
    pop(agent.d2h_data)
    agent.h2d_rsp(GO_WRITEPULL, 0, 0, uqid=0x22)
    expect(pop(agent.d2h_data)[:2], (0x22, True), 'pull after losing the line is bogus')
    expect(pop(agent.b), (1, OKAY), 'write completes')


def test_write_go_err_and_malformed():
    agent = Agent()
    agent.write(2, 0x100 << 6, [full_beat(1)])
    _, cqid, _ = pop(agent.d2h_req)
    agent.h2d_rsp(GO, GO_ERR, cqid)
    expect(pop(agent.b), (2, SLVERR), 'GO-Err on the ownership request')
    agent.write(3, 0x200 << 6, [full_beat(1), full_beat(2)], burst=2)
    expect(pop(agent.b), (3, SLVERR), 'WRAP burst')
    agent.write(3, (0x3F << 6), [full_beat(1), full_beat(2)])
    expect(pop(agent.b), (3, SLVERR), 'burst across 4 KB')
    agent.read(6, 0x200 << 6, length=2, size=5)
    for beat in range(3):
        expect(pop(agent.r), (6, ZERO_LINE, SLVERR, beat == 2), 'narrow read beat')
    expect(len(agent.d2h_req), 0, 'malformed bursts send nothing')


def test_zero_strobe_and_b_order():
    agent = Agent()
    agent.write(1, 0x10 << 6, [(line_data(1), 0x1)])
    agent.write(2, 0x20 << 6, [(line_data(2), 0)])
    agent.write(3, 0x30 << 6, [full_beat(3)])
    opcode, cqid, _ = pop(agent.d2h_req)
    expect(opcode, RDOWNNODATA, 'full write closes at once')
    agent.h2d_rsp(GO, GO_E, cqid)
    pop(agent.d2h_req)
    agent.h2d_rsp(GO_WRITEPULL, 0, cqid)
    expect(len(agent.b), 0, 'B waits for the older AW')
    agent.expire_close_timers()
    _, first, _ = pop(agent.d2h_req)
    agent.h2d_rsp(GO, GO_E, first)
    agent.h2d_data(first, line_data(0))
    pop(agent.d2h_req)
    agent.h2d_rsp(GO_WRITEPULL, 0, first)
    expect([pop(agent.b) for _ in range(3)], [(1, OKAY), (2, OKAY), (3, OKAY)], 'B in AW order')


def test_dr07_close_waits_for_victim():
    agent = Agent()
    lines = lines_in_set(3, 7, 5)
    for line in lines[:4]:
        miss_and_fill(agent, line)
    agent.write(1, lines[0] << 6, [(line_data(9), 0xF)])
    agent.read(0, lines[4] << 6)
    opcode, victim_cqid, victim = pop(agent.d2h_req)
    expect((opcode, victim), (CLEANEVICT, lines[0]), 'the written line is the victim')
    pop(agent.d2h_req)
    agent.expire_close_timers()
    expect(len(agent.d2h_req), 0, 'close waits while a victim slot holds the line')
    agent.h2d_rsp(GO_WRITEPULL_DROP, 0, victim_cqid)
    expect(pop(agent.d2h_req)[0], RDOWN, 'RdOwn after the victim is gone')


def test_dr08_entry_reuse():
    agent = Agent()
    agent.write(1, 0x50 << 6, [(line_data(1), 0xFF)])
    agent.expire_close_timers()
    _, cqid, _ = pop(agent.d2h_req)
    agent.h2d_rsp(GO, GO_E, cqid)
    agent.h2d_data(cqid, line_data(0))
    pop(agent.d2h_req)
    agent.h2d_rsp(GO_WRITEPULL, 0, cqid)
    pop(agent.d2h_data)
    pop(agent.b)
    agent.write(1, 0x51 << 6, [(line_data(2), 0xFF00)])
    agent.expire_close_timers()
    opcode, cqid, _ = pop(agent.d2h_req)
    expect(opcode, RDOWN, 'reused entry starts with its own mask')
    agent.h2d_rsp(GO, GO_E, cqid)
    agent.h2d_data(cqid, line_data(7))
    pop(agent.d2h_req)
    agent.h2d_rsp(GO_WRITEPULL, 0, cqid)
    expect(pop(agent.d2h_data)[2], bytes([7] * 8 + [2] * 8 + [7] * 48), 'no bytes of the old line')


def test_read_behind_write():
    agent = Agent()
    line = 0x600
    miss_and_fill(agent, line, data=line_data(1))
    agent.write(1, line << 6, [(line_data(2), 0xF)])
    agent.read(0, line << 6)
    opcode, cqid, _ = pop(agent.d2h_req)
    expect(opcode, RDOWN, 'the read closes the write')
    agent.h2d_rsp(GO, GO_E, cqid)
    agent.h2d_data(cqid, line_data(1))
    pop(agent.d2h_req)
    expect(len(agent.r), 0, 'read waits for the write')
    agent.h2d_rsp(GO_WRITEPULL, 0, cqid)
    written = pop(agent.d2h_data)[2]
    opcode, cqid, _ = pop(agent.d2h_req)
    expect(opcode, RDSHARED, 'read misses after the write')
    agent.h2d_rsp(GO, GO_S, cqid)
    agent.h2d_data(cqid, written)
    expect(pop(agent.r)[1], written, 'read sees the written bytes')


def test_dr03_last_entry_kept_for_a_read():
    agent = Agent(entries=24)
    for index in range(24):
        agent.write(index % 64, (0x1000 + index) << 6, [(line_data(index), 1)])
    expect(sum(entry is not None for entry in agent.table), 23, 'writes stop one entry short')
    agent.read(9, 0x2000 << 6)
    expect(pop(agent.d2h_req)[0], RDSHARED, 'the read still allocates')


def test_unexpected_messages():
    agent = Agent()
    agent.h2d_rsp(GO, GO_S, 5)
    expect(agent.errlog & 0x1FFF, 1 | (1 << 1) | (GO << 3) | (5 << 7), 'ERRLOG fields of the first')
    agent.snoop(0b111, 0x10, 1)
    agent.h2d_rsp(0b0001, 0, 1)
    agent.h2d_data(33, line_data(0))
    expect(agent.errlog >> 24, 4, 'ERRLOG count')
    expect(len(agent.d2h_rsp), 0, 'unknown snoop is not answered')
    agent.read(0, 0x10 << 6)
    _, cqid, _ = pop(agent.d2h_req)
    agent.h2d_rsp(GO_WRITEPULL, 0, cqid)
    agent.h2d_rsp(GO, GO_M, cqid)
    agent.h2d_rsp(GO, GO_S, cqid)
    agent.h2d_rsp(GO, GO_S, cqid)
    expect(agent.errlog >> 24, 7, 'pull for a read, GO-M for RdShared, second GO')
    agent.h2d_data(cqid, pattern(3))
    expect(pop(agent.r)[1], pattern(3), 'the read completes normally')
    agent.ring(0x00800000 | REG_ERRLOG, 0)
    expect(agent.errlog, 0, 'ERRLOG write clears')


def test_ring_registers():
    agent = Agent()
    read = lambda address: agent.ring(address, 0)
    header, data = read(REG_CONTROL)
    expect((header, data), (0x00400000, 0x10010), 'CONTROL reset value')
    header, data = agent.ring(0x00800000 | REG_CONTROL, 0xFFFF0020)
    expect((header, data), (0x00C00000, 0xFFFF0020), 'write answer')
    expect(read(REG_CONTROL)[1], 0x10020, 'CONTROL keeps bits 16:0')
    expect(read(REG_STATUS)[1], 0x1F, 'STATUS after the sweep')
    miss_and_fill(agent, 0x44)
    agent.read(0, 0x44 << 6)
    pop(agent.r)
    agent.snoop(SNP_CUR, 0x44, 0)
    agent.write(0, 0x45 << 6, [(line_data(0), 0), (line_data(1), 1 << 63)])
    expect([read(address)[1] for address in range(2, 6)], [1, 1, 1, 1], 'counters')
    agent.ring(0x00800000 | REG_HIT_COUNT, 1234)
    expect(read(REG_HIT_COUNT)[1], 0, 'a write clears a counter')
    agent.ring(0x00800000 | REG_CONTROL, 0x10)
    agent.snoop(SNP_CUR, 0x44, 0)
    expect(read(REG_SNOOP_COUNT)[1], 1, 'counters stop when disabled')
    expect(read(0x0007), (0x00500007, 0), 'unknown address')
    expect(agent.ring(0x03000002, 5), (0x02000002, 5), 'hop decremented')
    expect(agent.ring(0x00400002, 5), (0x00400002, 5), 'response passed on')
    agent.enter_reset()
    expect(read(REG_CONTROL), (0x00600000, 0), 'not ready in reset')
    agent.leave_reset()
    expect(read(REG_CONTROL)[1], 0x10010, 'reset value after rst_n')


def test_write_count_strobes():
    agent = Agent()
    count = lambda: agent.ring(REG_WRITE_COUNT, 0)[1]
    agent.write(1, 0x80 << 6, [full_beat(1), (line_data(2), 0), (line_data(3), 0x1), (line_data(4), 0)])
    expect(count(), 2, 'beats with strobes of a mixed burst')
    agent.write(2, 0xC0 << 6, [(line_data(5), 0)] * 3)
    expect(count(), 2, 'burst with all strobes low')
    agent.write(3, 0x100 << 6, [full_beat(6), full_beat(7)], size=5)
    agent.write(3, 0x13F << 6, [full_beat(8), full_beat(9)])
    expect(count(), 2, 'malformed bursts')
    agent.ring(0x00800000 | REG_CONTROL, 0x10)
    agent.write(4, 0x140 << 6, [full_beat(10), (line_data(11), 0xF0)])
    expect(count(), 2, 'counters disabled')
    agent.ring(0x00800000 | REG_CONTROL, 0x10010)
    agent.ring(0x00800000 | REG_WRITE_COUNT, 0)
    agent.write(5, 0x180 << 6, [(line_data(12), 0), (line_data(13), 1 << 40)])
    expect(count(), 1, 'count after a clearing write')


def test_sr05_read_hit_bound():
    offers = [0, 1, 2, 3, 4, 5]
    host = list(range(0, 12))
    latencies, _ = read_hit_latencies(offers, host, cycles=40)
    expect(max(latencies) <= READ_HIT_BOUND, True, f'read hit latencies {latencies}')
    _, host_wait = read_hit_latencies(range(0, 200), range(0, 200, 3), cycles=240)
    expect(host_wait <= 4, True, f'host wait {host_wait} under a one-bank read stream')


# EXPECTED FAILURES

def wrong_sr01_expects_valid_pull():
    agent = Agent()
    lines = lines_in_set(2, 9, 5)
    for line in lines[:4]:
        miss_and_fill(agent, line)
    agent.read(0, lines[4] << 6)
    _, cqid, victim = pop(agent.d2h_req)
    agent.snoop(SNP_INV, victim, 1)
    agent.h2d_rsp(GO_WRITEPULL, 0, cqid, uqid=2)
    expect(pop(agent.d2h_data)[1], False, 'deliberately wrong: snooped victim pulled as valid')


def wrong_sr05_yield_once_per_read():
    latencies, _ = read_hit_latencies([0, 1, 2, 3, 4, 5], range(0, 12), cycles=40, yield_rule='once')
    expect(max(latencies) <= READ_HIT_BOUND, True, f'latencies {latencies} with the yield-once rule')


TESTS = [value for name, value in sorted(globals().items()) if name.startswith('test_')]
EXPECTED_FAILURES = [wrong_sr01_expects_valid_pull, wrong_sr05_yield_once_per_read]


def main():
    passed = failed = 0
    for test in TESTS:
        try:
            test()
        except Mismatch as error:
            print(f'FAIL {test.__name__}: {error}')
            failed += 1
        else:
            print(f'PASS {test.__name__}')
            passed += 1
    for test in EXPECTED_FAILURES:
        try:
            test()
        except Mismatch as error:
            print(f'PASS {test.__name__} (fails as expected: {error})')
            passed += 1
        else:
            print(f'FAIL {test.__name__}: a wrong expectation was not caught')
            failed += 1
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
